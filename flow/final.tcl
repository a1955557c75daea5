# Fill, final views and timing of scd

source flow/settings.tcl
source flow/read_corners.tcl
set routed_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "5_2_route"}]
read_db $build_dir/$routed_stage.odb
set ::clock_tree_built 1
source flow/read_modes.tcl
set reports $build_dir/reports
set final_dir $build_dir/final
file mkdir $final_dir

# Fill the rows and connect the supplies of every cell
#
# Remove the placement blockages first, because the filler leaves them empty.
# The empty pin-room strips cut the n-wells between two buffer macros off from
# their row-end taps.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
filler_placement $fill_cells
global_connect
check_placement

# Save the views before extraction, which drops the router's patches
write_db $final_dir/$design_top.odb
write_def $final_dir/$design_top.def
write_verilog $final_dir/$design_top.v

# Extract and time every mode at both corners
extract_parasitics -ext_model_file $rc_rules -for_timing
file delete $reports/final_timing.txt
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/final_${scene}_setup.txt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final_${scene}_hold.txt
    report_checks -scenes $scene -path_delay min_max -format end -group_path_count 1 -digits 1 >> $reports/final_timing.txt
}
report_worst_slack -max -digits 1 > $reports/final_wns.txt
report_worst_slack -min -digits 1 > $reports/final_hold.txt
report_tns -digits 1 > $reports/final_tns.txt
report_tns -min -digits 1 >> $reports/final_tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
source flow/clock_report.tcl
report_design_area > $reports/final_area.txt
check_setup -verbose > $reports/final_check_setup.txt
report_design_area

# Write the parasitics for hand-off
extract_parasitics -ext_model_file $rc_rules
write_spef $final_dir/$design_top.spef
