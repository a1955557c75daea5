# Pictures of the routed layout: whole block, one engine slot, congestion

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set out_dir $::env(PICTURE_DIR)

# Draw the whole routed block at about 2,000 pixels across
read_def $::env(PICTURE_ROUTED_DEF)
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / double([[ord::get_db_block] getDefUnits])}]
save_image -resolution [expr {$die_width / 2000.0}] $out_dir/scd_routed_full.png

# Draw engine slot 2 with the clock nets over the cells and macros
#
# Signal wires are hidden, so the leaf tree, the macros' pin room and the
# channel cells stand out.
set slot_left [expr {$::env(PICTURE_SLOT_LEFT)}]
set slot_right [expr {$::env(PICTURE_SLOT_RIGHT)}]
save_image -area [list $slot_left 0 $slot_right [expr {[$die dy] / double([[ord::get_db_block] getDefUnits])}]] \
    -resolution 0.08 -display_option {{Nets/Signal} false} -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} -display_option {{Nets/Clock} true} $out_dir/scd_slot_2.png

# Draw the congestion of a global route of the final placement
#
# The layout tool keeps no global routes in its DEF, so the open router
# routes the globally routed stage's placement again with the flow's layers.
