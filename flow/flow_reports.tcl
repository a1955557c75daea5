# Flow check reports of the final database

source flow/settings.tcl
source flow/read_corners.tcl
read_db $build_dir/final/$design_top.odb
set ::clock_tree_built 1
source flow/read_modes.tcl
set reports $build_dir/flow_check
file mkdir $reports
set block [ord::get_db_block]
set summary [open $reports/summary.txt w]

# Count placement faults
set placement_faults [catch {check_placement}]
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

# Count opens and dead ends in the wiring
source tools/wiring_faults.tcl
puts $summary "wiring_faults $wiring_faults"
close $summary

# Check the constraints
check_setup -verbose > $reports/check_setup.txt

# Time every scene on extracted wires
extract_parasitics -ext_model_file $rc_rules -for_timing
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay min_max -format end -group_path_count 1 -digits 1 > $reports/$scene.txt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
