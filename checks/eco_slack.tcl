# Setup slack at the a-priori registers

source flow/settings.tcl
set slack_goal 300.0
set reserve_floor 0.0
set apri_registers {ldpc_apri_in apri_second}
set second_register apri_second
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

# Judge a spent reserve against the floor
#
# A level that scales the a-priori value ahead of the second register spends
# the reserve there by design, so the goal cannot hold. Its figure is the
# slack left at that register's data pins, and every path at and behind the
# a-priori registers must keep the floor.
set spent [expr {[info exists ::env(CHECK_RESERVE_SPENT)] && $::env(CHECK_RESERVE_SPENT)}]
set limit [expr {$spent ? $reserve_floor : $slack_goal}]
if {$spent} {
    puts "slack check: $database, slow corner, mode func, reserve spent, floor $reserve_floor ps"
} else {
    puts "slack check: $database, slow corner, mode func, goal $slack_goal ps"
}

# Worst setup slack from each engine's a-priori registers
set failures 0
set least {}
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
    set status [expr {$slack >= $limit ? "PASS" : "FAIL"}]
    if {$status eq "FAIL"} {
        incr failures
    }
    puts [format "%s: engine %d, %d registers, worst slack %.1f ps, from %s to %s" $status $engine [llength $registers] $slack $start $end]
    if {!$spent} {
        continue
    }

    # Take the reserve left at the second register's data pins
    set ends [get_pins -quiet "g_engine\\\[$engine\\\].u_engine.$second_register\\\[*\\\]*/D"]
    set paths [find_timing_paths -to $ends -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts "FAIL: engine $engine has no timed path to the [llength $ends] data pins of $second_register"
        incr failures
        continue
    }
    set path [lindex $paths 0]
    set reserve [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set status [expr {$reserve >= $reserve_floor ? "PASS" : "FAIL"}]
    if {$status eq "FAIL"} {
        incr failures
    }
    puts [format "%s: engine %d, reserve left %.1f ps at %s, from %s to %s" $status $engine $reserve $second_register $start $end]
    if {$least eq "" || $reserve < [lindex $least 0]} {
        set least [list $reserve $engine]
    }
}

if {$spent} {
    if {$least ne ""} {
        puts [format "slack check: reserve left at the second a-priori register %.1f ps (engine %d), the level's figure in place of the %.1f ps goal" \
            {*}$least $slack_goal]
    }
    if {$failures > 0} {
        puts "FAIL: slack check, $failures paths of $engines engines below $reserve_floor ps"
        exit 1
    }
    puts "PASS: slack check, every engine keeps $reserve_floor ps at and behind its a-priori registers"
    exit 0
}
if {$failures > 0} {
    puts "FAIL: slack check, $failures of $engines engines below $slack_goal ps"
    exit 1
}
puts "PASS: slack check, every engine keeps $slack_goal ps at its a-priori registers"
