# Clock skew and port register arrival

source flow/settings.tcl
set skew_limit 60.0
set port_window 35.0
if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
}
set database $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set failures 0

proc verdict {passed text} {
    global failures
    if {$passed} {
        puts "PASS: $text"
    } else {
        puts "FAIL: $text"
        incr failures
    }
}

# Read the layout and one corner
if {![file exists $database]} {
    puts "FAIL: no database at $database"
    exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
switch $corner {
    slow { set libraries $slow_libs }
    fast { set libraries [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }] }
    default { puts "FAIL: unknown corner $corner"; exit 1 }
}
foreach lib $libraries {
    read_liberty $lib
}
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
puts "clock check: $database, corner $corner, mode $mode"

# Constraints with the tree propagated
set ::clock_tree_built 1
read_sdc constraints/scd_$mode.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    puts "clock check: parasitics from $::env(CHECK_SPEF)"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "clock check: no SPEF given, parasitics estimated from placement"
}

# Rising-edge arrival at a clock pin, midway between early and late as the
# port budgets count it
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Skew over every sink of the core clock, SRAM clock pins included
set sinks [all_registers -clock clk_core -clock_pins]
set arrivals {}
set unclocked 0
foreach pin $sinks {
    set time [arrival $pin]
    if {$time eq ""} {
        incr unclocked
        continue
    }
    dict set arrivals [get_full_name $pin] $time
}
if {[dict size $arrivals] == 0} {
    puts "FAIL: no clock pin of clk_core has an arrival"
    exit 1
}
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set macros 0
dict for {name time} $arrivals {
    if {[get_property [get_cells -of_objects [get_pins $name]] is_memory]} {
        incr macros
    }
    if {$time == $earliest} { set earliest_pin $name }
    if {$time == $latest} { set latest_pin $name }
}
puts [format "clk_core: %d sinks (%d SRAM clock pins), arrival %.1f to %.1f ps" [dict size $arrivals] $macros $earliest $latest]
puts "  earliest $earliest_pin"
puts "  latest   $latest_pin"
verdict [expr {$unclocked == 0}] "every clk_core sink has an arrival ($unclocked without)"
verdict [expr {$latest - $earliest <= $skew_limit}] \
    [format "clk_core skew %.1f ps, limit %.0f ps (%s, %s)" [expr {$latest - $earliest}] $skew_limit $corner $mode]

# Registers on the data lanes and on the register port
set port_groups {
    clk_core {det_llr[*] det_valid[*] det_start[*] ldpc_apri[*] ldpc_valid[*] ldpc_start[*]}
    clk_core {det_ext[*] det_ext_valid[*] ldpc_ext[*] ldpc_ext_valid[*]}
    clk_reg  {reg_req reg_write reg_addr[*] reg_wdata[*]}
    clk_reg  {reg_ack reg_rdata[*]}
}
set port_registers {clk_core {} clk_reg {}}
foreach {clock ports} $port_groups {
    set ports [get_ports $ports]
    if {[get_property [lindex $ports 0] direction] eq "input"} {
        set ends [get_fanout -from $ports -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $ports -startpoints_only -flat]
    }
    foreach cell [get_cells -quiet -of_objects $ends] {
        if {[get_property $cell is_sequential] || [get_property $cell is_memory]} {
            dict lappend port_registers $clock [get_full_name $cell]
        }
    }
}

# Each port register against the mean arrival of its clock
foreach clock {clk_core clk_reg} {
    set registers [lsort -unique [dict get $port_registers $clock]]
    if {[llength $registers] == 0} {
        verdict 0 "no port registers found on $clock"
        continue
    }
    set mean [mean_clock_arrival $clock]
    set worst 0.0
    set worst_name ""
    set outside 0
    foreach name $registers {
        foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock"] {
            set time [arrival $pin]
            if {$time eq ""} {
                continue
            }
            set offset [expr {$time - $mean}]
            if {abs($offset) > $port_window} {
                incr outside
            }
            if {abs($offset) >= abs($worst)} {
                set worst $offset
                set worst_name [get_full_name $pin]
            }
        }
    }
    puts [format "%s: %d port registers, mean arrival %.1f ps, worst offset %+.1f ps at %s" $clock [llength $registers] $mean $worst $worst_name]
    verdict [expr {$outside == 0}] \
        [format "%s port registers within %.0f ps of the mean arrival (%d outside, %s, %s)" $clock $port_window $outside $corner $mode]
}

if {$failures > 0} {
    puts "FAIL: clock check, $failures failures ($corner, $mode)"
    exit 1
}
puts "PASS: clock check ($corner, $mode)"
