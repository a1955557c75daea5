# Setup slack at the a-priori registers

source flow/settings.tcl
set slack_goal 300.0
set apri_registers {ldpc_apri_in apri_second}
if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
}
set database $::env(CHECK_DB)

# Read the layout at the slow corner, mode func
if {![file exists $database]} {
    puts "FAIL: no database at $database"
    exit 1
}
source flow/read_design.tcl
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}

# Take ideal clocks only for a preview before the clock tree
set ideal [expr {[info exists ::env(CHECK_IDEAL_CLOCKS)] && $::env(CHECK_IDEAL_CLOCKS)}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc constraints/scd_func.sdc
if {$ideal} {
    puts "slack check: ideal clocks, a preview that does not judge the routed layout"
} else {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    puts "slack check: parasitics from $::env(CHECK_SPEF)"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "slack check: no SPEF given, parasitics estimated from placement"
}
puts "slack check: $database, slow corner, mode func, goal $slack_goal ps"

# Worst setup slack from each engine's a-priori registers
set failures 0
for {set engine 0} {$engine < $engines} {incr engine} {
    set registers {}
    foreach register $apri_registers {
        lappend registers {*}[get_cells -quiet "g_engine\\\[$engine\\\].u_engine.$register\\\[*\\\]*"]
    }
    if {[llength $registers] == 0} {
        puts "FAIL: engine $engine has no a-priori registers ($apri_registers)"
        incr failures
        continue
    }
    set paths [find_timing_paths -from $registers -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts "FAIL: engine $engine has no timed path from its [llength $registers] a-priori registers"
        incr failures
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set status [expr {$slack >= $slack_goal ? "PASS" : "FAIL"}]
    if {$status eq "FAIL"} {
        incr failures
    }
    puts [format "%s: engine %d, %d registers, worst slack %.1f ps, from %s to %s" $status $engine [llength $registers] $slack $start $end]
}

if {$failures > 0} {
    puts "FAIL: slack check, $failures of $engines engines below $slack_goal ps"
    exit 1
}
puts "PASS: slack check, every engine keeps $slack_goal ps at its a-priori registers"
