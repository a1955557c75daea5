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
set sync_first_pattern {*stage_first*}
set sync_second_from stage_first
set sync_second_to stage_second

# Placement
set place_density 0.62
set place_seed 1
set setup_slack_goal -42
set placed_utilization_limit 68.0
