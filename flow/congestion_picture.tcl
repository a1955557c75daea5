# Congestion picture of the globally routed placement

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Route the placement of the global-route stage again
#
# The layout tool keeps no global routes in its DEF, so the open router routes
# that stage's placement again, on the flow's layers, for the picture.
read_def $::env(PICTURE_DEF)
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -congestion_report_file $::env(PICTURE_DIR)/congestion.rpt

# Draw the congestion over the macros and cells, without wires
save_image -resolution 0.5 -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {{Nets/Signal} false} -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} -display_option {{Nets/Clock} false} \
    $::env(PICTURE_DIR)/scd_congestion.png
