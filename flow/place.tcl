# Placement of scd

source flow/settings.tcl
source flow/read_design.tcl
read_db $build_dir/2_grid.odb
read_sdc constraints/scd_func.sdc
source flow/eco_reserve.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# First placement, to order the chains
global_placement -density $place_density -random_seed $place_seed
source flow/scan_stitch.tcl

# Timing-driven placement
global_placement -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement

# Buffer the ports next to their pins, then repair slew and load
buffer_ports -inputs -outputs
source tools/repair_design.tcl

# Buffer the ports that buffer_ports leaves out
#
# Case analysis holds scan_en and scan_mode, and through scan_mode the gated
# scan outputs, so buffer_ports counts them as constant. They switch in shift
# and get a buffer each here. The clock pins get theirs from the clock tree.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$port getNet]
    if {$name in {clk_core clk_reg} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$net getITerms]
    if {[llength $pins] == 0} {
        continue
    }
    if {[llength $pins] == 1 && [regexp {^BUF} [[[[lindex $pins 0] getInst] getMaster] getName]]} {
        continue
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000) / 1000.0}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000) / 1000.0}]
    set base [string map {[ _ ] {}} $name]
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name ${base}_port_buffer \
        -net_name ${base}_buffered -location [list $x $y]
    puts "place: buffered port $name"
}
estimate_parasitics -placement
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
