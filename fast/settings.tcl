# Flow settings of the speed grade scd_fast
#
# Appended to the base revision's flow/settings.tcl in the speed grade's own
# tree (fast/make_tree.py), so that these lines override the base's. The
# constraints carry the fast period; what else changes is set here.

# Hold repair margin on the global routes (ps)
#
# In fast_01 the worst FF hold end (an edge-store data pin) left global
# routing at 18 ps, the router kept 11.4 ps and sign-off's extraction 9.0 ps,
# under the 10 ps margin. The SRAM inputs and the input ports are padded
# below 23 ps, and the other ends below 16 ps (fast/global_route.patch).
set hold_margin_route 23

# Register port's spare groups in the west end
#
# Laid out from the mended netlist, the register port's cells spread east of
# the west end, and four of the register port's groups stood in engine 0's
# slot at their median, where the spare census does not count them.
set spare_register_port_in_west_end 1
