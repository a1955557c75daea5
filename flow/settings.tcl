# Flow settings

set design_top scd
set flow_threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

# Platform files
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram7_128x64 fakeram7_256x32 fakeram7_64x256}
set macro_lefs [lmap macro $macro_masters { string cat $platform_dir/lef/$macro.lef }]

# Slow-corner Liberty, RVT first, macros last
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macro_masters {
    lappend slow_libs $platform_dir/lib/NLDM/$macro.lib
}

# Fast-corner Liberty in the same order
#
# The SRAMs have a typical view only, which serves both corners.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set rc_rules $platform_dir/rcx_patterns.rules

# Cells kept out of synthesis and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Floorplan
#
# The outline is frozen at 58% starting utilization. The derivation is in the
# specification, section Floorplan.
set site asap7sc7p5t
set row_height 0.27
set core_rows 345
set core_width 596.16
set core_margin_x 2.16
set core_margin_y 2.43
set west_end_width 35.1
set engines 6
set slot_back_gap 0.54
set macro_pin_room 4.0
set macro_pin_layer M4
set macro_stack_gap 0.96
set macro_pin_room_density 40
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_macro_halo 0.54
set narrow_gap_limit 14.0
set target_utilization 58.0
set utilization_tolerance 3.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 4.32
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_spacing 0.256
set m7_strap_pitch 10.8
set v6_cut_pitch 0.08

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Scan
set scan_chains 12
set scan_balance_limit 0.10
set scan_mixed_chain 11
set scan_lockup_cell DLLx1_ASAP7_75t_R
set synchronizer_stages {stage_first stage_second sync_first sync_second}
set scan_mux_cell AO22x1_ASAP7_75t_R
set scan_inverter_cell INVx2_ASAP7_75t_R
set scan_gate_cell AND2x2_ASAP7_75t_R

# Placement
set place_density 0.62
set place_seed 1
set setup_slack_goal -42
set placed_utilization_limit 68.0
set port_buffer_cell BUFx4_ASAP7_75t_R
set repair_slew_margin 20
set eco_slack_reserve 340

# Clock tree
#
# The trunk and the taps are laid by hand, and the tree builder fills in the
# leaves below each tap. Port registers must stay within 35 ps of the mean
# arrival, so the taps are balanced to a few ps.
set clock_wire_layer M5
set clock_trunk_cell BUFx12f_ASAP7_75t_L
set clock_trunk_spacing 80.0
set clock_leaf_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_tap_step 16
set clock_delay_cell HB4xp67_ASAP7_75t_L
set clock_delay_step 60
set hold_delay_cells */HB*xp67_ASAP7_75t_*

# Hold repair margins (ps)
#
# Sign-off must keep 10 ps of hold at FF, the block's margin for the top
# level's flat timing. Detailed routing and extraction took up to 7 ps from an
# end that global routing had left at its margin, so the repair on the global
# routes pads every end below 18 ps.
set hold_margin 5
set hold_margin_route 18

# Routing
set fill_cells [lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]
set fill_cells [concat {*}$fill_cells]

