# Sausalito-SCD constraints, mode func
#
# Times are in ps and capacitances in fF.

# Clocks
create_clock -name clk_core -period 833 [get_ports clk_core]
create_clock -name clk_reg -period 6666 [get_ports clk_reg]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Widen the derate on the SRAMs because their Liberty is a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# Lengthen the SRAM setup and hold times by 10% too, since they come from the
# same typical view.
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram7_*]

# Hold the test inputs off in function.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core clk_reg}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# Detector interface, north edge
set detector_inputs [get_ports {det_llr[*] det_valid[*] det_start[*]}]
set detector_outputs [get_ports {det_ext[*] det_ext_valid[*]}]
set_input_delay {*}$core_outside -max 375 $detector_inputs
set_input_delay {*}$core_outside -min 0 $detector_inputs
set_output_delay {*}$core_outside -max 333 $detector_outputs
set_output_delay {*}$core_outside -min 0 $detector_outputs

# LDPC interface, south edge
set ldpc_inputs [get_ports {ldpc_apri[*] ldpc_valid[*] ldpc_start[*]}]
set ldpc_outputs [get_ports {ldpc_ext[*] ldpc_ext_valid[*]}]
set_input_delay {*}$core_outside -max 333 $ldpc_inputs
set_input_delay {*}$core_outside -min 0 $ldpc_inputs
set_output_delay {*}$core_outside -max 333 $ldpc_outputs
set_output_delay {*}$core_outside -min 0 $ldpc_outputs

# Register port, west edge
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 3300 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 3300 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# Scan ports
#
# They are idle in function and get a plain budget on the clock of their
# chain. Chain 11 ends in the register domain behind the lock-up latch.
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set reg_scan_outputs [get_ports {scan_out[11]}]
set_input_delay {*}$core_outside -max 333 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 333 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$reg_outside -max 333 $reg_scan_outputs
set_output_delay {*}$reg_outside -min 0 $reg_scan_outputs

# Resets
#
# Both enter two-flop synchronizers with an asynchronous clear, which retime
# the release. Bound the path to the clear pins and drop its hold check,
# which has no meaning for an asynchronous input.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 6666 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# Crossings between clk_core and clk_reg
#
# Every crossing is held data behind a two-flop synchronizer, so each
# direction is bounded to one core period and has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
