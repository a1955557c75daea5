# Placement of scd

source flow/settings.tcl
source flow/read_design.tcl
read_db $build_dir/2_grid.odb
read_sdc constraints/scd_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# First placement, to order the chains
global_placement -density $place_density -random_seed $place_seed
source flow/scan_stitch.tcl

# Timing-driven placement
global_placement -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
source tools/repair_design.tcl
detailed_placement
repair_timing -setup
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
set reports $build_dir/reports
report_worst_slack -max -digits 1 > $reports/place_wns.txt
report_tns -digits 1 > $reports/place_tns.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_design_area > $reports/place_area.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Save
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
