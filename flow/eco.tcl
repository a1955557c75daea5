# Timing ECO on the routed scd

source flow/settings.tcl
source flow/read_corners.tcl
read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
source flow/read_modes.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set reports $build_dir/reports
set block [ord::get_db_block]

# Time on extracted wires
extract_parasitics -ext_model_file $rc_rules -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note the pins of every net before the repair
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names [lmap pin [$net getITerms] { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set before [net_pins]

# Repair inside an incremental global route
#
# Cells that stand keep their places, so that only new and resized cells move.
global_route -start_incremental
set frozen {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend frozen $inst
    }
}
repair_design
repair_timing -setup

# Pad hold to 17 ps with the delay cells allowed
#
# Sign-off's extraction reads an end up to 7 ps worse than the layout tool's
# on the routed database (fast_05, an input port), mostly where launch and
# capture hang on different clock taps. The margin is sign-off's 10 ps and
# those 7 ps.
unset_dont_use [get_lib_cells $hold_delay_cells]
set hold_repair_margin 17
source tools/repair_hold_missed.tcl
set_dont_use [get_lib_cells $hold_delay_cells]
detailed_placement
foreach inst $frozen {
    if {![catch {$inst getName}]} {
        $inst setPlacementStatus PLACED
    }
}

# Drop the wires of every net whose pins changed
set after [net_pins]
set touched 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "eco: $touched nets rerouted"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# Save
write_db $build_dir/5_3_eco.odb
write_def $build_dir/5_3_eco.def
extract_parasitics -ext_model_file $rc_rules -for_timing
report_worst_slack -max -digits 1 > $reports/eco_wns.txt
report_worst_slack -min -digits 1 > $reports/eco_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
