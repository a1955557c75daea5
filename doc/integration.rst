Sausalito-SCD integration notes
===============================

Sausalito-SCD is delivered as a hard block for the read-channel SoC, which
places two copies, one per actuator. This note tells you what the top level
has to provide and what you get with the block.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views``:

==============================  =================================================
file                            contents
==============================  =================================================
``scd.gds``                     merged layout, standard cells as instances
``scd.lef``                     abstract, pins on M4 (west) and M5 (north, south)
``scd_slow.lib``                timing model at SS (0.63 V, 100 C)
``scd_fast.lib``                timing model at FF
``scd.v``                       final netlist, scan chains included
``scd.spef``                    extracted parasitics
``scd_func.sdc``                constraints of mode ``func``
``scd_shift.sdc``               constraints of mode ``shift``
==============================  =================================================

Each timing model is written in a session that has only its own corner
loaded, from the function constraints without the port driving cells, so the
clock port's driver is not counted into every arc.

Placement at the top level
--------------------------

The block is a strip of 600.48 by 98.01 um. Its north edge faces the
detector, its south edge the LDPC decoder, and its west edge the firmware
domain and the clock source. Lane ``e`` of both data interfaces sits over
engine slot ``e``, counted from the west. Place the block unflipped, so that
the lanes stay in order along the edges.

Supplies
--------

The supply pins ``VDD`` and ``VSS`` are straps on M7 that run north to south.
Connect them from M8 at the top level. The block's signals stay at M7 and
below, so M8 and M9 above the block are free for the top level's grid. The
block's own static IR drop is judged by the sign-off command against 3% of
the supply, assuming 0.8 mW per 128x64, 1.5 mW per 64x256 and 0.6 mW per
256x32 macro. Drops at the two levels add, so budget the top level's share
of the drop with the block's measured figure.

Clocks and resets
-----------------

``clk_core`` (1.2 GHz) and ``clk_reg`` (150 MHz) are asynchronous to each
other and both enter at the west edge. They are driven by the top level's
clock buffers (BUFx8). The port budgets count from the block's mean clock
arrival, which the timing models carry as clock-tree delay, so balance the
top level's tree to the block's clock pins with the models' latency.

Both resets are asynchronous and active low, and each needs at least four
cycles of its own clock. The reset sequence and what each reset does alone
are given in the interface description, section Resets.

Firmware sequence
-----------------

After power-up, or after any core reset, firmware must:

1. wait for ``STATUS.READY``,
2. write ``LIMITS`` if the reset values do not suit,
3. write ``CTRL.ARM``,
4. queue the first pass of a codeword (``DESC`` with ``FIRST`` set) and the
   next descriptor,
5. have the SoC start the streams after at least 256 idle cycles.

Keep the queue fed ahead of every pass start. A window that finds the queue
empty is dropped, and the block halts until it is re-armed. After a framing
error the block halts too, and the codeword restarts with its first pass.

Test
----

In mode ``shift`` both clock pins run at 100 MHz, ``scan_mode`` and
``scan_en`` are high, and the twelve chains run from ``scan_in[c]`` to
``scan_out[c]``. Chain 11 ends in the register domain behind a lock-up
latch. ``scan_out`` is held low while ``scan_mode`` is 0.
