# Sausalito-SCD constraints, mode shift
#
# Times are in ps and capacitances in fF. The tester drives both clock pins
# in step, so the two clocks are timed as one domain here.

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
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

# Hold test mode and shift on, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core clk_reg}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# Tester budget, core side
set core_inputs [get_ports {det_llr[*] det_valid[*] det_start[*] ldpc_apri[*] ldpc_valid[*] ldpc_start[*] scan_in[*] scan_mode scan_en rst_core_n}]
set core_outputs [get_ports {det_ext[*] det_ext_valid[*] ldpc_ext[*] ldpc_ext_valid[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Tester budget, register side
#
# Chain 11 ends in the register domain behind the lock-up latch.
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_reg_n}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[11]}]
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs
