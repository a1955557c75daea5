First routed layout
===================

The first run from synthesis to GDS reached a clean route. Two floorplan faults
appeared only at detailed routing and were fixed in the floorplan script.

* The router found no access to any of the 7,266 macro pins, because the
  macro origins did not lie on the 0.048 um M4 track pitch. The origins are now
  snapped to it.
* Stacked macros abutted, and the pins at their shared edge gave 26
  violations. They now stand 0.96 um apart under a placement blockage, which
  took the router to zero.

The clock tree is built from the floorplan: a trunk from the west edge to the
block's centre, a tap per engine slot, and leaf trees below the taps, with the
SRAM clock pins on the register tree. In mode ``shift`` the first tree failed
hold by up to 310 ps on every crossing from ``clk_reg`` to ``clk_core``,
because ``clk_reg`` had almost no insertion delay. Its root is now delayed to
the core's mean arrival.

==================================  ===========  ===========
figure                              func SS      func FF
==================================  ===========  ===========
worst setup slack                   +16.6 ps     +291.8 ps
worst hold slack                    +19.4 ps     +8.6 ps
clk_core mean latency               397 ps       246 ps
clk_core spread over 13,612 flops   24.6 ps      26.6 ps
port registers from the mean        9.0 ps       6.4 ps
==================================  ===========  ===========

Global routing ended without overflow, the router reported no violation, no
net was left open, and no supply pin was unconnected. About 4,350 hold buffers
were inserted, most of them on the port input registers, where 5% derate on a
tree of about 400 ps costs some 80 ps of hold at SS. A shorter trunk would
save many of them and was not tried.

Not checked in this run: the sign-off command's own extraction and timing, the
GDS decks, IR drop, and the ECO stage, which had nothing to fix. The final
stage's SPEF gave about 200 ps less clock latency when read back than the
session's extraction, so the figures above come from the session.
