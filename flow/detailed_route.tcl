# Detailed route of scd

source flow/settings.tcl
source flow/read_corners.tcl
read_db $build_dir/5_1_groute.odb
set ::clock_tree_built 1
source flow/read_modes.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set reports $build_dir/reports
set block [ord::get_db_block]

# Connect the supplies of the cells added since the grid, then route
global_connect
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Save before extraction, which drops the router's patches
write_db $build_dir/5_2_route.odb
write_def $build_dir/5_2_route.def

# Gather what the flow check reads
set summary [open $reports/route_summary.txt w]
set report [open $reports/route_drc.rpt]
puts $summary "router_violations [regexp -all -line {^violation type} [read $report]]"
close $report
source tools/wiring_faults.tcl
puts $summary "wiring_faults $wiring_faults"

# Count placement faults
set placement_faults [catch {check_placement} message]
puts $summary "placement_faults $placement_faults"

# Count supply pins on no net and grid faults
set open_supplies 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
puts $summary "unconnected_supply_pins $open_supplies"
set grid_faults 0
foreach net {VDD VSS} {
    incr grid_faults [catch {check_power_grid -net $net}]
}
puts $summary "power_grid_faults $grid_faults"

# Count signal nets with several pins and no wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts $summary "unrouted_nets $unrouted"

# Check the constraints
check_setup -verbose > $reports/route_check_setup.txt

# Time every scene on extracted wires
extract_parasitics -ext_model_file $rc_rules -for_timing
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay min_max -format end -group_path_count 1 -digits 1 > $reports/route_${scene}.txt
}
close $summary
report_worst_slack -max -digits 1 > $reports/route_wns.txt
report_worst_slack -min -digits 1 > $reports/route_hold.txt
report_tns -digits 1 > $reports/route_tns.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
