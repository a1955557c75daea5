# Global route of scd

source flow/settings.tcl
source flow/read_corners.tcl
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
source flow/read_modes.tcl
source flow/eco_reserve.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports

# Route
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the routes and route the changes again
global_route -start_incremental
source tools/repair_design.tcl
repair_timing -setup

# Repair hold with the delay cells allowed
unset_dont_use [get_lib_cells $hold_delay_cells]
source tools/repair_hold.tcl
set_dont_use [get_lib_cells $hold_delay_cells]
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing

# Reports
foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts "scene $scene"
    report_worst_slack -max -digits 1
    report_checks -scenes $scene -path_delay max -format end -group_path_count 1 -digits 1
    report_checks -scenes $scene -path_delay min -format end -group_path_count 1 -digits 1
}
report_worst_slack -max -digits 1 > $reports/groute_wns.txt
report_worst_slack -min -digits 1 > $reports/groute_hold.txt
report_tns -digits 1 > $reports/groute_tns.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/groute_paths.txt
report_design_area > $reports/groute_area.txt
source flow/clock_report.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

# Save
write_db $build_dir/5_1_groute.odb
write_def $build_dir/5_1_groute.def
