# Floorplan of scd

source flow/settings.tcl
source flow/read_design.tcl
read_verilog $build_dir/synth/$design_top.v
link_design $design_top
read_sdc constraints/scd_func.sdc

# Outline
set core_height [expr {$core_rows * $row_height}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_margin_x}]
set die_height [expr {$core_top + $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
puts "floorplan: die $die_width x $die_height um, core $core_width x $core_height um"

# Engine slots
set slot_width [expr {($core_width - $west_end_width) / $engines}]
proc snap {value step} {
    expr {round($value / $step) * $step}
}
proc slot_left {engine} {
    global core_left west_end_width slot_width
    expr {$core_left + $west_end_width + $engine * $slot_width}
}

# Macro columns
#
# The west column (edge store over bank A) is mirrored so that its pins face
# east, the east column (bank B under the input buffer) keeps its pins facing
# west, and the output buffer stands in the channel with its pins facing the
# input buffer.
#
# A narrower slot takes the stepped arrangement: bank A stands under the west
# half of the edge store against the slot's west edge, so that the pocket
# behind it joins the channel's south half, and the output buffer stands in
# the middle of that wider south half, its pins facing east. Orientations and
# the east column are those of the columns arrangement.
#
# A slot of the register-file derivative takes the bands arrangement. In the
# south band the bank's low half (pins east) and its high half (pins west)
# face each other across one strip, and the output buffer stands across a
# second strip with its pins facing west. In the north band the edge store
# (pins east) faces the input buffer (pins west) across one strip. The north
# band's macros stand flush with the top of the core.
if {![info exists slot_arrangement]} {
    set slot_arrangement columns
}
if {$slot_arrangement ni {columns stepped bands}} {
    error "floorplan: slot arrangement $slot_arrangement is not columns, stepped or bands"
}
source flow/macro_columns.tcl
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
# Macro pins lie on every M4 track when the macro's origin is on the track
# pitch, so each origin is lifted to the next multiple of it.
set pin_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $macro_pin_layer]]
set pin_track_pitch [expr {[lindex [$pin_grid getGridPatternY 0] 2] / 1000.0}]
# Stack the columns with a gap, because the router cannot reach the lowest
# and highest pins of two macros that abut.
set second_row [expr {21.6 + $macro_stack_gap}]
set third_row [expr {43.2 + 2 * $macro_stack_gap}]
set placed 0
foreach inst $macros {
    set name [$inst getName]
    if {![llength [set found [macro_role $name]]]} {
        error "floorplan: macro $name is outside the engine hierarchy"
    }
    lassign $found engine role
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    set left [slot_left $engine]
    set right [expr {$left + $slot_width}]
    set west_column [expr {$left + $slot_back_gap / 2}]
    set west_face [expr {$west_column + 33.25}]
    set east_column [expr {$right - $slot_back_gap / 2 - 16.72}]
    if {$slot_arrangement eq "stepped"} {
        set west_face [expr {$west_column + $width}]
    }
    set flush_top 0
    if {$slot_arrangement eq "bands"} {
        set top_row [expr {$core_height - $height}]
        switch $role {
            u_forward_bank.u_low  { set x $west_column; set y 0; set orient MY }
            u_forward_bank.u_high { set x [expr {$west_column + $width + $band_strip}]; set y 0; set orient R0 }
            u_output_buffer       { set x [expr {$west_column + 2 * (8.36 + $band_strip)}]; set y 0; set orient R0 }
            u_edge_store          { set x $west_column; set y $top_row; set orient MY; set flush_top 1 }
            u_input_buffer        { set x [expr {$west_column + 33.25 + $band_strip}]; set y $top_row; set orient R0; set flush_top 1 }
            default { error "floorplan: unknown macro role $role" }
        }
    } else {
        switch $role {
            u_bank_a_low    { set x [expr {$west_face - $width}]; set y 0;          set orient MY }
            u_bank_a_high   { set x [expr {$west_face - $width}]; set y $second_row; set orient MY }
            u_edge_store    { set x $west_column;                  set y $third_row;  set orient MY }
            u_bank_b_low    { set x $east_column;                  set y 0;          set orient R0 }
            u_bank_b_high   { set x $east_column;                  set y $second_row; set orient R0 }
            u_input_buffer  { set x $east_column;                  set y $third_row;  set orient R0 }
            u_output_buffer {
                if {$slot_arrangement eq "stepped"} {
                    set bank_face [expr {$west_column + 16.72}]
                    set x [expr {($bank_face + $east_column - $width) / 2}]
                    set y 0
                } else {
                    set channel [expr {$east_column - $west_face - $width}]
                    set x [expr {$west_face + 0.55 * $channel}]
                    set y [expr {floor(($core_height - $height) / $row_height) * $row_height}]
                }
                set orient MY
            }
            default { error "floorplan: unknown macro role $role" }
        }
    }
    set x [snap $x 0.054]
    if {$flush_top} {
        set y [expr {floor(($core_bottom + $y) / $pin_track_pitch + 1e-6) * $pin_track_pitch}]
    } else {
        set y [expr {ceil(($core_bottom + $y) / $pin_track_pitch - 1e-6) * $pin_track_pitch}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr placed
}
puts "floorplan: $placed macros placed"

# Room for hold buffers in front of macro pins
#
# The blockage starts clear of the row-end caps, which may not lie under it.
foreach inst $macros {
    set box [$inst getBBox]
    set lower [expr {[$box yMin] / 1000.0}]
    set upper [expr {[$box yMax] / 1000.0}]
    if {[$inst getOrient] eq "MY"} {
        set face [expr {[$box xMax] / 1000.0 + $tap_macro_halo + 0.54}]
        set region [list $face $lower [expr {$face + $macro_pin_room}] $upper]
    } else {
        set face [expr {[$box xMin] / 1000.0 - $tap_macro_halo - 0.54}]
        set region [list [expr {$face - $macro_pin_room}] $lower $face $upper]
    }
    create_blockage -region $region -max_density $macro_pin_room_density
}

# Keep cells out of the gaps between stacked macros
foreach inst $macros {
    set box [$inst getBBox]
    set top [expr {[$box yMax] / 1000.0}]
    foreach other $macros {
        set other_box [$other getBBox]
        set bottom [expr {[$other_box yMin] / 1000.0}]
        if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
            $bottom > $top && $bottom - $top < 2 * $macro_stack_gap} {
            create_blockage -region [list [expr {[$box xMin] / 1000.0}] $top [expr {[$box xMax] / 1000.0}] $bottom]
        }
    }
}

# Taps
#
# Row pieces narrower than the limit are removed, because the tap cell rule
# cannot be met in them.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $tap_macro_halo -halo_width_y $tap_macro_halo -row_min_width $narrow_gap_limit

# Pins
#
# The base and the speed grade take every pin from the pin file, which holds
# the places that the base's pins have had in every release, so that a new
# netlist moves none. A level that keeps the base's pin order in another
# outline gives the order file in its settings instead. That file places the
# west-edge pins where the base has them, with the same die height, and lists
# each lane's pins in the base's order.
if {![info exists pin_order_file]} {
    source flow/pins.tcl
} else {
    source $pin_order_file
    set clock_y [expr {$die_height / 2}]
    place_pin -pin_name clk_core -layer $pin_layer_horizontal -location [list 0 $clock_y] -force_to_die_boundary
    place_pin -pin_name clk_reg -layer $pin_layer_horizontal -location [list 0 [expr {$clock_y - 8}]] -force_to_die_boundary
    for {set engine 0} {$engine < $engines} {incr engine} {
        set north [dict get $base_lane_order [list north $engine]]
        set south [dict get $base_lane_order [list south $engine]]
        if {$slot_arrangement eq "bands"} {
            # Each lane's pins stand over its strips: the north pins between the
            # edge store and the input buffer, the south pins between the bank's
            # high half and the output buffer.
            set slot_macro [lmap role {u_edge_store u_input_buffer u_forward_bank.u_high u_output_buffer} {
                [$block findInst "g_engine\[$engine\].u_engine.$role.u_macro"] getBBox }]
            lassign [lmap box $slot_macro { list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] }] \
                edge_store input_buffer bank_high output_buffer
            set_io_pin_constraint -pin_names $north \
                -region top:[expr {[lindex $edge_store 1] + 2}]-[expr {[lindex $input_buffer 0] - 2}] -group -order
            set_io_pin_constraint -pin_names $south \
                -region bottom:[expr {[lindex $bank_high 1] + 2}]-[expr {[lindex $output_buffer 0] - 2}] -group -order
            continue
        }

        # The output buffer stands at the south edge, so the lane's south pins
        # go over the strip east of it, clear of its pin room.
        set right [expr {[slot_left $engine] + $slot_width - $slot_back_gap / 2 - 16.72 - 2}]
        set left [expr {[slot_left $engine] + $slot_back_gap / 2 + 33.25 + 2}]
        set_io_pin_constraint -pin_names $north -region top:$left-$right -group -order
        set buffer [$block findInst "g_engine\[$engine\].u_engine.u_output_buffer.u_macro"]
        set buffer_east [expr {[[$buffer getBBox] xMax] / 1000.0 + $tap_macro_halo + 0.54 + $macro_pin_room}]
        set_io_pin_constraint -pin_names $south -region bottom:$buffer_east-$right -group -order
    }
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# Scan flops
source flow/scan_swap.tcl

# Save
file mkdir $build_dir/reports
report_design_area
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
