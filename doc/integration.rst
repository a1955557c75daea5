Sausalito-SCD integration notes
===============================

Sausalito-SCD is delivered as a hard block for the read-channel SoC, which
places two copies, one per actuator. This note tells you what the top level
has to provide and what you get with the block.

Revisions
---------

Seven levels of the block ship. Four have the same outline, pins, macros and
power grid. ``scd`` and ``scd_eco`` also share their clock tree. ``scd_fast``
has a clock tree built by the same script on its own placement, and
``scd_fast_m1`` shares the speed grade's cells, placement and clock tree.
``scd_compact`` is the base decoder in a shorter outline for a cost-down SoC,
with the same macros, pin edges and pin order (section *Compact derivative*),
and ``scd_compact_m1`` shares its base layers, cells, placement and clock
tree:

====================  ================================================================
revision              function
====================  ================================================================
``scd``               the base decoder; ``ID`` reads revision 1, ``CTRL[1]`` is
                      ignored and reads 0
``scd_eco``           the base decoder with the a-priori value scaled by 3/4 in every
                      engine while ``CTRL.SCALE`` is 1; ``ID`` reads revision 2
``scd_fast``          the speed grade: the base decoder closed with ``clk_core`` at
                      1.3 GHz (769 ps), with the base's RTL and register map, so
                      ``ID`` reads revision 1, and with spare cells for later changes
``scd_fast_m1``       the speed grade after a metal-only ECO: ``det_ext`` carries
                      the negation of the speed grade's value, and ``ID`` reads
                      revision 3
``scd_compact``       the base decoder from the base's synthesized netlist in an
                      outline of 518.184 by 98.01 um; ``ID`` reads revision 1
``scd_compact_m1``    the derivative after a metal-only ECO: the a-priori scaling
                      of ``scd_eco`` behind ``CTRL.SCALE``; ``ID`` reads revision 2
``scd_rf``            the base decoder with one bank of two-port register files for
                      each engine's forward metrics, in an outline of 461.16 by
                      98.01 um; ``ID`` reads revision 1
====================  ================================================================

``CTRL.SCALE`` is 0 after a register reset, and with it left at 0 ``scd_eco``
behaves exactly as ``scd`` at every port and in every cycle. Firmware reads
``ID`` to learn the revision, and turns the scaling on by writing ``CTRL`` with
bit 1 set. Every ``CTRL`` write stores bit 1, so a re-arm must write 0x3 to
keep the scaling on. A change reaches the passes that start after its
``reg_ack``; to switch whole codewords, change it while the scheduler is in
HALT. The specification's section *Functional ECO: a-priori scaling* gives
the details.

``scd_compact_m1`` behaves as ``scd_eco`` at every port and in every cycle,
so firmware drives the scaling on it exactly as on ``scd_eco``, with the same
``CTRL`` and ``ID``, and a ``CTRL`` write that changes ``SCALE`` while the core
is ready takes up to 80 ``clk_reg`` cycles. With ``SCALE`` left at 0 it
behaves as ``scd_compact``. Its views, pins and outline are the derivative's.

``scd_fast_m1`` is the speed grade for the new SoC, whose detector takes the
a-priori value with the opposite sign to the LLR that it gives. Its
``det_ext`` carries the two's complement negation of the speed grade's value,
lane by lane and in the same cycle, so connect it straight to that detector.
Every other port behaves as in ``scd_fast``. Firmware must compare the
revision for equality, because revision 3 has bit 9 set but no scaling.

Spare cells and later changes
-----------------------------

The speed grade carries 72 spare groups in its base layers for later
metal-only changes: four at the north port registers, four at the south port
registers and two at the soft output of every engine slot, six at the register
port and six over the rest of the west end. A group holds an inverter, a
buffer, two NAND2, two NOR2, an AND2, an OR2, two XOR2, two XNOR2, an AOI21,
an OAI21, an AO22 that serves as a 2:1 mux, and a scan flop, with one tie cell
that holds every input low. Every port register has a group of each kind
within 25 um (14.2 um at worst in ``fast_09``). ``scd_fast_m1`` uses 61 of the
1,152 spare cells: ten in each engine slot (three NAND2, two NOR2, three XOR2
and two XNOR2) and one OR2 in the west end, so 1,091 are free for the next
change.

A later change follows ``scd_fast_m1``: patch the RTL and bench on a copy,
synthesize the patched RTL, map the difference onto the nearest free spares
with the ECO script, and route only the changed nets with every cell locked.
The negation took about 130 ps of the detector output budget at 769 ps: the
worst ``det_ext`` path went from +198.6 to +68.7 ps in the layout tool (run
``m1_03``), and sign-off reads +114.9 ps on it. A change that needs a register
must use a spare flop: hang its clock pin on the nearest leaf net, join it to
the nearest scan chain between two flops of the same leaf, list it as an
exception of the frozen check, and check the skew and the port registers' 35
ps window again. The specification's section *Spare cells and a metal-only
ECO* gives the rules.

The a-priori scaling needs setup slack behind the a-priori input registers.
The project's slack check, on each level's final layout at SS, gives the
worst slack from the a-priori registers over the six engines:

====================  ====================================================
level                 slack behind the a-priori registers
====================  ====================================================
``scd``               398.8 to 430.6 ps
``scd_fast``          355.9 to 382.5 ps, the same on ``scd_fast_m1``
``scd_compact``       372.3 to 420.9 ps
``scd_compact_m1``    the scaling is in: 13.4 ps of reserve left at the
                      second a-priori register (engine 2), 19.0 to
                      243.7 ps in the other engines
``scd_rf``            357.8 to 393.4 ps
====================  ====================================================

In ``scd_eco`` the functional ECO has used this slack.

Views
-----

``make views`` writes the hand-off views of ``scd`` into
``build/flow/views``, those of ``scd_eco`` into ``build/eco/flow/views``,
those of ``scd_fast`` into ``build/fast/tree/build/flow/views``, those of
``scd_fast_m1`` into ``build/fast_m1/flow/views``, those of ``scd_compact``
into ``build/compact/tree/build/flow/views``, those of ``scd_compact_m1``
into ``build/compact_m1/flow/views`` and those of ``scd_rf`` into
``build/rf/tree/build/flow/views``:

====================================  ====================================================
file                                  contents
====================================  ====================================================
``scd.gds``                           merged layout, standard cells as instances
``scd.lef``                           abstract, pins on M4 (west) and M5 (north, south)
``scd_slow.lib``                      timing model at SS (0.63 V, 100 C)
``scd_typical.lib``                   timing model at TT
``scd_fast.lib``                      timing model at FF
``scd.v``                             final netlist, scan chains included
``scd_slow.spef`` and the others      extracted parasitics for each corner
``scd_func.sdc``                      constraints of mode ``func``
``scd_shift.sdc``                     constraints of mode ``shift``
====================================  ====================================================

Each timing model is written in a session that has only its own corner
loaded, from the function constraints without the port driving cells, so the
clock port's driver is not counted into every arc. The kit has one set of
extraction rules, so the three SPEF files hold the same extraction.

Placement at the top level
--------------------------

The block is a strip of 600.48 by 98.01 um (``scd_compact``: 518.184 by 98.01 um). Its north edge faces the
detector, its south edge the LDPC decoder, and its west edge the firmware
domain and the clock source. Lane ``e`` of both data interfaces sits over
engine slot ``e``, counted from the west. Place the block unflipped, so that
the lanes stay in order along the edges.

Compact derivative
------------------

``scd_compact`` is a strip of 518.184 by 98.01 um (a core of 513.864 by
93.15 um), with the same edges as the base: the detector on the north, the
LDPC decoder on the south, the firmware domain and the clock source on the
west. The west end is 16.2 um wide, and engine slot ``e`` starts at
``x0 = 18.36 + 82.944 e`` um from the die's west edge, so the lanes stand at a
pitch of 82.944 um. Take the new SoC's detector and LDPC lanes at that pitch.

The west-edge pins stand where the base has them, on M4 with the same die
height. Each lane's 15 pins stand on M5 as a group, 0.096 um apart, in the
base's order within the lane (``compact/base_pin_order.tcl`` lists it). Pin
centres of the final layout ``compact_05``, in um from the die's west edge:

====  ========================  ========================
lane  north (``det_*``)         south (``ldpc_*``)
====  ========================  ========================
0     71.532 to 72.876          70.092 to 71.436
1     153.804 to 155.148        153.036 to 154.380
2     238.476 to 239.820        236.844 to 238.188
3     322.668 to 324.012        321.420 to 322.764
4     402.156 to 403.500        401.868 to 403.212
5     486.348 to 487.692        485.100 to 486.444
====  ========================  ========================

Each group stands up to 1.44 um from where the earlier layout ``compact_04``
had it. The north pins of a lane may stand anywhere in its north strip, from ``x0 + 35.52`` to
``x0 + 63.93`` um, and the south pins in its south east strip, from
``x0 + 50.75`` to ``x0 + 63.93`` um, if a later layout moves them. Its clock,
hold and power figures are in the sections below.

``scd_compact_m1`` has the derivative's outline, pins and clock tree, with 37
new sinks on existing leaves: 35 spare flops on ``clk_core`` leaves and 2 on
``clk_reg`` leaves, none behind a clock gate. Of its 1,152 spare logic cells
and flops, 443 are used and 709 stay free. The run record of the metal-only
scaling lists the used ones by kind and slot.

Register-file derivative
------------------------

``scd_rf`` behaves as ``scd`` at every port and in every cycle, with the same
registers and ``ID``, so firmware drives it as the base. It is a strip of
461.16 by 98.01 um (a core of 456.84 by 93.15 um) with the base's edges: the
detector on the north, the LDPC decoder on the south, the firmware domain
and the clock source on the west. Engine slot ``e`` starts at
``x0 = 18.36 + 73.44 e`` um from the die's west edge, so the lanes stand at a
pitch of 73.44 um. It holds 30 macros instead of 42 (the interface
description, section *Memories*).

The west-edge pins stand where the base has them, on M4 with the same die
height. Each lane's 15 pins stand on M5 as a group, 0.096 um apart, in the
base's order within the lane. Pin centres of the final layout ``rf_05``, in
um from the die's west edge:

====  ========================  ========================
lane  north (``det_*``)         south (``ldpc_*``)
====  ========================  ========================
0     61.932 to 63.276          61.548 to 62.892
1     137.580 to 138.924        136.716 to 138.060
2     211.020 to 212.364        210.156 to 211.500
3     284.460 to 285.804        283.596 to 284.940
4     357.900 to 359.244        357.036 to 358.380
5     431.340 to 432.684        430.476 to 431.820
====  ========================  ========================

The north groups of lanes 1 to 5 repeat at the slot pitch exactly
(``x0 + 45.78`` um), and their south groups too (``x0 + 44.916`` um). The pin
placer put lane 0's north group 2.208 um and its south group 1.728 um further
west. If a later layout moves them, the north pins of a lane may stand
anywhere from ``x0 + 35.52`` to ``x0 + 47.194`` um, over the north strip, and
the south pins from ``x0 + 34.66`` to ``x0 + 46.33`` um, over the south east
strip.

Its IR budget per macro differs from the other levels': each of the 12
register files counts 1.6 mW, because it writes and reads in the same cycle
while a window is in flight, so the forward metrics keep their 19.2 mW in
all. The 256x32 buffers count 0.6 mW and the edge stores 1.5 mW as before.
Over a register file, which is 8.36 um wide, two VDD and two VSS M5 straps
reach its M4 supply bars. The project's own IR run at placement, with every
macro at its budget (203.0 mW in all), read a worst drop of 2.01% on VDD and
2.02% on VSS at the slow corner, and 0.94% and 0.97% over the register files.

Supplies
--------

The supply pins ``VDD`` and ``VSS`` are straps on M7 that run north to south.
Connect them from M8 at the top level. The block's signals stay at M7 and
below, so M8 and M9 above the block are free for the top level's grid. The
block's own static IR drop is judged by the sign-off command against 3% of
the supply, assuming 0.8 mW per 128x64, 1.5 mW per 64x256 and 0.6 mW per
256x32 macro, and in ``scd_rf`` 1.6 mW per register file. Drops at the two
levels add, so budget the top level's share of the drop with the block's
measured figure. The whole sign-offs give, with the workload at TT (the
scaling on in ``scd_eco`` and ``scd_compact_m1``):

====================  ============  ==============  ==================
level                 power (mW)    in macros (mW)  IR drop VDD, VSS
====================  ============  ==============  ==================
``scd``               149.2         108.3           0.61%, 0.55%
``scd_eco``           147.9         107.1           0.60%, 0.54%
``scd_fast``          156.8         112.2           0.54%, 0.65%
``scd_fast_m1``       156.8         112.2           0.54%, 0.65%
``scd_compact``       148.9         108.4           0.44%, 0.45%
``scd_compact_m1``    147.8         107.2           0.43%, 0.45%
``scd_rf``            147.1         106.4           0.77%, 0.78%
====================  ============  ==============  ==================

Power and IR drop rest on typical-only views of the SRAMs and register files,
so they are estimates.

Clocks and resets
-----------------

``clk_core`` (1.2 GHz, 1.3 GHz in ``scd_fast`` and ``scd_fast_m1``) and
``clk_reg`` (150 MHz) are asynchronous to each other and both enter at the
west edge. They are driven by the top level's clock buffers (BUFx8). The port
budgets count from the block's mean clock arrival, which the timing models
carry as clock-tree delay, so balance the top level's tree to the block's
clock pins with the models' latency. Every level has its own tree, except that
``scd_eco`` keeps the base's, ``scd_fast_m1`` the speed grade's and
``scd_compact_m1`` the compact derivative's. ``scd_eco`` and
``scd_compact_m1`` add 37 new sinks each to the tree that they keep. The whole
sign-offs of the layouts ``route_07``, ``eco_04``, ``fast_09``, ``m1_03``,
``compact_05``, ``cm1_08`` and ``rf_05`` give these mean insertion delays in
function mode, in ps:

====================  ========  ========  ========  ========  ========  ========
level                 core SS   core TT   core FF   reg SS    reg TT    reg FF
====================  ========  ========  ========  ========  ========  ========
``scd``               414.6     315.9     260.5     411.5     291.8     225.8
``scd_eco``           415.1     316.3     260.9     412.6     292.5     226.3
``scd_fast``          404.1     307.9     253.8     401.4     282.3     216.9
``scd_fast_m1``       404.1     307.9     253.9     401.4     282.3     216.9
``scd_compact``       378.6     286.8     235.4     398.4     279.7     214.8
``scd_compact_m1``    379.0     287.1     235.7     400.7     281.2     215.8
``scd_rf``            363.5     275.0     225.4     350.8     247.6     190.7
====================  ========  ========  ========  ========  ========  ========

The port registers of both clocks are clocked close to their clock's mean
arrival, within the 35 ps that the port budgets allow. The whole sign-offs
give the worst offset at any corner in function mode, in ps:

====================  ============  ============
level                 ``clk_core``  ``clk_reg``
====================  ============  ============
``scd``               10.3          0.5
``scd_eco``           10.2          0.7
``scd_fast``          11.2          2.0
``scd_fast_m1``       11.0          2.0
``scd_compact``       14.0          0.8
``scd_compact_m1``    13.8          0.7
``scd_rf``            10.7          2.9
====================  ============  ============

Both resets are asynchronous and active low, and each needs at least four
cycles of its own clock. The reset sequence and what each reset does alone
are given in the interface description, section Resets.

Hold at the boundary
--------------------

The block keeps 10 ps of hold at FF at its boundary and inside, in both
modes, for the few ps that flat timing at the top level reads worse than the
block alone. The input delays are 0 ps at the minimum, counted from the mean
clock arrival. The worst hold at FF in function mode, inside the block, from
the inputs of the register port, the detector lanes, the LDPC lanes and the
scan chains, and to the outputs, in ps (``make port-hold
PORT_HOLD_LEVEL=LEVEL`` on each level's whole sign-off layout and its FF
parasitics):

====================  ============  ========  ========  ========  ========  ========
level                 inside        register  detector  LDPC      scan      outputs
====================  ============  ========  ========  ========  ========  ========
``scd``               15.0, 15.0    18.0      17.4      20.0      15.9      56.8
``scd_eco``           13.9, 13.9    13.9      17.5      20.1      16.0      57.0
``scd_fast``          13.6, 13.6    20.6      25.1      26.3      25.1      47.4
``scd_fast_m1``       13.6, 13.6    20.6      24.7      25.7      24.5      48.6
``scd_compact``       13.5, 13.5    24.1      20.3      22.3      22.1      54.7
``scd_compact_m1``    13.6, 13.3    23.6      21.4      23.3      22.5      54.6
``scd_rf``            14.1, 14.1    20.5      23.8      25.3      24.0      57.8
====================  ============  ========  ========  ========  ========  ========

The column inside is the whole sign-off's worst hold at FF in function and in
shift mode. The inputs are split by class from the same timing: the open
timer, with only the FF corner loaded, read each level's layout, the
parasitics that its whole sign-off extracted at FF and the level's function
constraints, and reported the worst hold path from each group of inputs and
to the outputs. Its worst hold over all paths and its worst hold to the
outputs equal the sign-off's in every level.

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
