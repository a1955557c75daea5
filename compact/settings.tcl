# Flow settings of the compact derivative scd_compact
#
# Appended to the base revision's flow/settings.tcl in the derivative's own
# tree (fast/make_tree.py, level compact), so that these lines override the
# base's. The derivative lays out the base's synthesized netlist at the base's
# clock and constraints; only the outline and what follows from it change.
# The derivation is in the specification, section Compact derivative, and in
# the floorplan document, section Compact derivative.

# Outline from 68% starting utilization
#
# The base's 345 rows; the core width gives 68% with the scan flops, the spare
# cells, the taps and the macros. The west end is 300 sites and each slot
# 1,536 sites, so that the macros of every slot stand alike on the site grid.
set core_width 513.864
set west_end_width 16.2
set target_utilization 68.0
set start_utilization_tolerance 0.5
set placed_utilization_limit 76.0

# Slots of 82.944 um in the stepped arrangement
set slot_arrangement stepped

# Pins in the base's order, the west edge where the base has them
set pin_order_file compact/base_pin_order.tcl

# Hold repair margin on the global routes (ps), as the speed grade's
#
# The SRAM inputs and the input ports are padded below 23 ps, and the other
# ends below 16 ps (fast/global_route.patch); the timing ECO pads to 17 ps
# (flow/eco.tcl).
set hold_margin_route 23

# Lane pins over the channels, clear of the output buffer at the south edge
set pins_clear_of_edge_macros 1

# Spare groups at the edge of the soft-output cone, and engine 0's inside
# its slot, though its logic spills west
#
# Groups at the cone's median cost the speed grade's soft output about 17 ps
# on average over three placements; at its edge they cost the soft output
# 12 ps and the recursions about 5 ps.
set spare_soft_output_place edge
set spare_targets_in_slot 1
