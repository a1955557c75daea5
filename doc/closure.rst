Sausalito-SCD closure record
============================

Seven levels of the decoder ship: the base revision ``scd``, its functional
ECO ``scd_eco``, the speed grade ``scd_fast`` and its metal-only ECO
``scd_fast_m1``, the compact derivative ``scd_compact`` and its metal-only
scaling ``scd_compact_m1``, and the register-file derivative ``scd_rf``. Every
layout ends with the timing ECO that pads hold to 17 ps. The base and the
speed grade take every pin from the file of the places that the base's pins
have had in every release, and the derivatives place theirs in the base's
order.

The figures below come from the whole sign-off of each level's layout
(``signoff run`` with ``--record``, one level after another), with the
sign-off command's extraction, 5% OCV and the specification's uncertainties,
unless one of the project's own checks or the layout tool is named. They are
sign-offs of single layouts and not a release run: no ``make release`` has
rebuilt these layouts yet. The run record *Forward seed across a flush: one
layout round for every level* gives the runs.

==================  ==============  ====================  ==============
level               layout          made on               whole sign-off
==================  ==============  ====================  ==============
``scd``             ``route_07``    its own synthesis     SIGNOFF PASS
``scd_eco``         ``eco_04``      ``route_07``          SIGNOFF PASS
``scd_fast``        ``fast_09``     its own synthesis     SIGNOFF PASS
``scd_fast_m1``     ``m1_03``       ``fast_09``           SIGNOFF PASS
``scd_compact``     ``compact_05``  the base's synthesis  SIGNOFF PASS
``scd_compact_m1``  ``cm1_08``      ``compact_05``        SIGNOFF PASS
``scd_rf``          ``rf_05``       its own synthesis     SIGNOFF PASS
==================  ==============  ====================  ==============

Sign-off requires 0 ps of hold, and every level keeps the 10 ps at FF in both
modes that the specification holds for the top level.

Timing by mode and corner
-------------------------

Worst slack in ps. The shift mode runs both clocks at 100 MHz.

============  ======  ==============  ==============  ==============  ==============
mode          corner  ``scd`` setup   ``scd`` hold    ECO setup       ECO hold
============  ======  ==============  ==============  ==============  ==============
func          SS      +30.7           +35.0           +30.6           +35.0
func          TT      +207.3          +26.3           +207.1          +22.4
func          FF      +248.6          +15.0           +248.4          +13.9
shift         SS      +4718.2         +35.0           +4717.8         +35.0
shift         TT      +4790.8         +26.3           +4790.6         +22.4
shift         FF      +4832.1         +15.0           +4831.9         +13.9
============  ======  ==============  ==============  ==============  ==============

The worst setup end of both is the posterior of engine 0's soft-output unit
(``posterior_q[8]``). The worst hold of ``scd`` at FF is a forward-metric
write into engine 2's bank B. In ``scd_eco`` the worst hold at FF is 13.9 ps
in both modes, from ``reg_addr[3]`` into ``u_regport.request_kind[2]``.

Both clocks run in step in shift mode, so the capture of the register port's
new ``request_payload[9]`` into ``u_scheduler.held_payload[9]`` is timed for
hold there. The layout tool reads that capture better than sign-off does, so
the ECO's stage pads the 14 core registers that register-port registers feed
7 ps above its margin.

Other figures
-------------

============================================  ==========================  ==========================
figure                                        ``scd``                     ``scd_eco``
============================================  ==========================  ==========================
``clk_core`` insertion, SS / TT / FF (ps)     414.6 / 315.9 / 260.5       415.1 / 316.3 / 260.9
``clk_reg`` insertion, SS / TT / FF (ps)      411.5 / 291.8 / 225.8       412.6 / 292.5 / 226.3
core skew, sign-off and own check at SS (ps)  32.1, 33.7                  32.2, 33.5
port registers from the mean (ps)             10.5                        10.5
clock slew at TT (ps)                         27.7                        28.7
power, workload at TT (mW)                    149.2                       147.9
static IR drop, VDD and VSS                   0.61%, 0.55%                0.60%, 0.54%
utilization, routed                           59.8%                       59.9%
cells synthesized, placed                     62,504, 71,887              62,135, 72,263
SLVT share (own census)                       6.8%                        6.9%
scan chains (own check)                       12 of 1,140 to 1,141 flops  12 of 1,141 to 1,165 flops
ECO-point slack at SS (own check)             398.8 to 430.6 ps           used by the scaler
wire length (um)                              635,623                     644,649
router DRC, DRC deck, LVS                     0, 0, clean                 0, 0, clean
============================================  ==========================  ==========================

The port-register figure is the worst offset from the mean arrival of either
clock in either mode. The power of ``scd_eco`` is that of its workload with the
scaling on (``scale_workload``).

Timing exceptions
-----------------

Both revisions use the same constraints. The sign-off command counts
12 exceptions on 74 endpoints (``scd``) and 76 (``scd_eco``), each with its
reason in the SDC. None touches the recursions.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - exception
     - reason
   * - ``set_max_delay 833`` and ``set_false_path -hold`` from ``rst_core_n``
     - ``rst_core_n`` enters a two-flop synchronizer with an asynchronous
       clear, which retimes the release; hold has no meaning for an
       asynchronous input
   * - ``set_max_delay 6666`` and ``set_false_path -hold`` from ``rst_reg_n``
     - the same for ``rst_reg_n`` and its synchronizer
   * - ``set_max_delay 833`` and ``set_false_path -hold``, ``clk_reg`` to
       ``clk_core``
     - every crossing is held data behind a two-flop synchronizer (request), so
       the path is bounded to one core period and has no hold check
   * - ``set_max_delay 833`` and ``set_false_path -hold``, ``clk_core`` to
       ``clk_reg``
     - the same for the acknowledge, ready and answer path back to the register
       port

The flow also tightens the paths from the a-priori input registers of the
base by a ``set_max_delay`` (``flow/eco_reserve.tcl``) through placement and
global routing, to keep the ECO's setup reserve. Sign-off never reads it.
Case analysis holds ``scan_mode`` and ``scan_en`` at 0 in ``func`` and at 1 in
``shift``.

The ECO
-------

``eco_04`` is the functional ECO made on ``route_07`` by the ECO scripts.

=====================================  ======
figure                                 count
=====================================  ======
cells added                            424
cells moved                            0
cells resized                          0
base cells removed (dead logic)        48
nets routed again                      692 (805 by sign-off's count)
=====================================  ======

The added cells are 356 cells of logic copied from the ECO's synthesis (the
scaler, the enable path and the register port), 37 new flops, and 31 buffers
for slew and hold. The frozen check keeps ports, pins, pin order, outline and
the clock tree. Its only exceptions are the 37 new flops, which are new sinks
on existing clock leaves. The power grid equals the base's shape for shape
(own check, 66,794 VDD and 66,112 VSS shapes).

Speed grade
-----------

``scd_fast`` is the base RTL closed with ``clk_core`` at 769 ps, with 72
spare groups in its base layers (layout ``fast_09``). Its constraints are the
base's with the period, the ``rst_core_n`` bound and both crossing bounds at
769 ps, so it has the same 12 exceptions on 74 endpoints. Its ports, pins,
pin order and outline are those of ``route_07``, as the frozen check shows.
Worst slack in ps:

============  ======  ==============  ==============
mode          corner  setup           hold
============  ======  ==============  ==============
func          SS      +50.5           +33.8
func          TT      +169.2          +23.0
func          FF      +223.1          +13.6
shift         SS      +4815.0         +18.5
shift         TT      +4837.5         +23.0
shift         FF      +4850.7         +13.6
============  ======  ==============  ==============

The worst setup end is a state sum of engine 0's soft-output unit, and the
worst hold at FF a scan hop from engine 4 into engine 5's forward seed
receiver.

=======================================  ========================
figure                                   ``fast_09``
=======================================  ========================
``clk_core`` insertion, SS / TT / FF     404.1 / 307.9 / 253.8 ps
``clk_reg`` insertion, SS / TT / FF      401.4 / 282.3 / 216.9 ps
core skew, sign-off and own check at SS  32.2 ps, 26.5 ps
port registers from the mean             11.2 ps
clock slew at TT                         28.4 ps
power, workload at TT; IR drop VDD, VSS  156.8 mW; 0.54%, 0.65%
utilization, routed                      60.4%
cells synthesized, placed                62,731, 73,868
SLVT share (own census)                  13.0%
ECO-point slack at SS (own check)        355.9 to 382.5 ps
wire length                              616,251 um
router DRC, DRC deck, LVS                0, 0, clean
=======================================  ========================

Spare cells
~~~~~~~~~~~

================================  ==========================
figure (own census)               ``fast_09``
================================  ==========================
spare groups                      72, 10 in each engine slot
                                  and 12 in the west end
spare cells, tie cells            1,152, 72
share of the cells                1.66% of 73,868
worst reach from a port register  14.2 um (limit 25 um)
spare area                        153.3 um2
================================  ==========================

The register port's groups stand in the west end by a setting of the speed
grade, as in the register-file derivative. Laid out from the new netlist, the
register port's cells spread east of the west end, and four of its groups had
stood in engine 0's slot (``fast_08``). The sign-off checks needed no entry
for the spare cells: the structure, equivalence and frozen checks pass with
them unconnected, and ``[[allow]]`` lists only the unread register-port
inputs and the lock-up latch.

Where the groups stand costs setup. A study on the grid database of the
earlier layout ``fast_07`` placed the speed grade over three seeds with the
groups as placed, with the soft-output groups at the edge of their cone, and
with no groups (run record *Speed grade runs fast_06 onward*). At the cone's
median the groups cost the soft output about 17 ps and the recursions 20 to
29 ps on average, and at the cone's edge 12 ps and about 5 ps. ``scd_fast``
keeps its soft-output groups at the median, because the metal-only ECO is
made on its base layers, and ``scd_compact`` and ``scd_rf`` place theirs at
the edge.

Metal-only ECO
~~~~~~~~~~~~~~

``scd_fast_m1`` is ``fast_09`` after the metal-only ECO ``m1_03``, made by the
same stage on the new speed-grade layout. Worst slack in ps:

============  ======  ==============  ==============
mode          corner  setup           hold
============  ======  ==============  ==============
func          SS      +50.5           +33.8
func          TT      +169.2          +23.0
func          FF      +222.5          +13.6
shift         SS      +4815.1         +18.5
shift         TT      +4837.5         +23.0
shift         FF      +4850.7         +13.6
============  ======  ==============  ==============

=======================================  =================================
figure                                   ``m1_03``
=======================================  =================================
spare cells used                         61 (18 NAND2, 12 NOR2, 18 XOR2,
                                         12 XNOR2, 1 OR2)
cells added, moved, removed, resized     0, 0, 0, 0
nets routed again                        143 (144 by sign-off's count)
worst ``det_ext`` setup at SS            +114.9 ps (layout tool: +68.7 ps,
                                         +198.6 ps before the change)
``clk_core`` insertion, SS / TT / FF     404.1 / 307.9 / 253.9 ps
port registers from the mean             11.0 ps
power, workload at TT; IR drop VDD, VSS  156.8 mW; 0.54%, 0.65%
router DRC, DRC deck, LVS                0, 0, clean
=======================================  =================================

The frozen check keeps the ports, the base layers, the pins, the pin order,
the outline and the clock tree of ``fast_09`` with no exception. The change's
paths are not the worst, so the level's setup and hold equal the speed grade's
within 0.6 ps. The project's own checks on ``m1_03`` (``make m1-checks``)
passed on the layout: the flow check, the census of the spares in use, the
equivalence proof of the final netlist, scan, reset, clocks, the ECO-point
slack and the SLVT census, and the trace comparison of 24 runs with
``scd_fast`` in both simulators. The layout stage also refused its bad input,
a spare moved to a far group.

Register comparison
~~~~~~~~~~~~~~~~~~~

Synthesis rebuilt the logic of nine registers of engine 0's command delay line
so that they match the RTL only in states reachable from reset: ``apply_arm``,
``apply_config``, ``apply_flush``, ``apply_push``, ``own_clear``, ``own_read``
and ``stage_valid[2]``, ``stage_valid[3]`` and ``stage_valid[5]`` of
``g_engine[0].u_engine.u_lane_control``. Every level lists exactly these under
``[[retimed]]`` in its sign-off configuration, and ``scd_eco`` also the bit-9
stages of every engine's patched line (``stage_scale``, ``command_pass[9]``
and ``payload_scale``). The ``rtl`` comparison of the whole sign-offs gives:

==================  ======================  ==============  =======================  ======
level               registers' next states  macro inputs    points on random cycles  result
==================  ======================  ==============  =======================  ======
``scd``             13,790 of 13,790        3,882 of 3,882  none                     pass
``scd_eco``         13,842 of 13,842        3,882 of 3,882  none                     pass
``scd_fast``        13,783 of 13,790        3,882 of 3,882  7 of 45,045              pass
``scd_fast_m1``     13,784 of 13,790        3,882 of 3,882  6 of 45,045              pass
``scd_compact``     13,790 of 13,790        3,882 of 3,882  none                     pass
``scd_compact_m1``  13,842 of 13,842        3,882 of 3,882  none                     pass
``scd_rf``          13,772 of 13,772        3,858 of 3,858  none                     pass
==================  ======================  ==============  =======================  ======

Every level proves all 117 outputs. In ``scd_fast`` the 7 points on random
cycles are forward-metric registers of engines 0, 1, 4 and 5, and 64 random
runs of 20,000 cycles found no difference. In ``scd_fast_m1`` the 6 points on
random cycles are forward-metric registers of engines 0, 1, 4 and 5, and 64
random runs of 20,000 cycles found no difference. The project's equivalence
check proves each final netlist equal to its RTL with registers not paired one
to one, which covers the points on random cycles, and the command's ``equiv``
proves every register of each final netlist equal to its synthesis netlist.

The nine registers were found by ``rtl``-only runs on the layout of
``fast_05`` and taken into ``scd`` and ``scd_eco`` in release 1.3. With no
entry the comparison fails on exactly these nine, and with engine 0's whole
lane control listed it left 1,248 of 44,349 points on random cycles on
``fast_05`` and 303 on ``route_04``. With the nine alone, ``scd_eco`` failed
at engine 0's ``payload_scale`` and ``stage_scale`` bits and
``command_pass[9]``, so its entry also lists the bit-9 stages.

Compact derivative
------------------

``scd_compact`` is the base's synthesized netlist at 833 ps in the 68% outline
(layout ``compact_05``). Its constraints are the base's, so it has the same 12
exceptions on 74 endpoints and no exception on the recursions. Worst slack in
ps:

============  ======  ==============  ==============
mode          corner  setup           hold
============  ======  ==============  ==============
func          SS      +23.2           +37.2
func          TT      +247.6          +24.9
func          FF      +291.6          +13.5
shift         SS      +4826.9         +24.8
shift         TT      +4847.9         +24.9
shift         FF      +4859.9         +13.5
============  ======  ==============  ==============

========================================  ============================
figure                                    ``compact_05``
========================================  ============================
die, core                                 518.184 x 98.01 um (50,787.2
                                          um2), 513.864 x 93.15 um
starting utilization (own check), routed  67.95%, 69.6%
standard-cell area, cells placed          10,885.5 um2, 73,701
spare cells, ties (own census)            1,152, 72 (1.66% of 73,701),
                                          worst reach 13.2 um
``clk_core`` insertion, SS / TT / FF      378.6 / 286.8 / 235.4 ps
core skew, sign-off and own check at SS   32.2 ps, 31.9 ps
port registers from the mean              14.0 ps
power, workload at TT; IR drop VDD, VSS   148.9 mW; 0.44%, 0.45%
SLVT share (own census)                   8.0%
ECO-point slack at SS (own check)         372.3 to 420.9 ps
wire length                               645,415 um
router DRC, DRC deck, LVS                 0, 0, clean
========================================  ============================

On the same netlist the shorter outline keeps 7.5 ps less setup at SS than the
base (+30.7 ps). Its worst setup end is a forward-recursion metric of engine
5, fed from the seed select ``forward_from_seed``, and its worst hold at FF a
scan hop from engine 1's soft-output unit into its edge-store control.

Metal-only scaling on the compact derivative
--------------------------------------------

``scd_compact_m1`` is the variant RTL made on the routed database of
``scd_compact`` with its spares and wiring alone (layout ``cm1_08``). Sign-off
counts 0 cells added, moved, removed or resized. 443 spares are used: 344 for
logic, 37 flops, 37 buffers for reach and 25 for hold. Worst slack in ps:

============  ======  ==============  ==============
mode          corner  setup           hold
============  ======  ==============  ==============
func          SS      +11.6           +37.2
func          TT      +235.9          +24.9
func          FF      +291.5          +13.6
shift         SS      +4828.7         +23.3
shift         TT      +4849.1         +24.9
shift         FF      +4860.7         +13.3
============  ======  ==============  ==============

===================================================  =============================
figure                                               ``cm1_08``
===================================================  =============================
changed paths, setup SS (layout tool)                +13.9 ps (+510.4 before)
changed paths, hold FF func, shift (layout tool)     +21.6 ps, +21.6 ps
reserve at the second a-priori register (own check)  13.4 ps (engine 2), 19.0 to
                                                     243.7 ps in the others
nets routed again                                    772 (920 by sign-off's count)
registers                                            13,727 (13,690 + 37)
scan chains (own check)                              12 of 1,141 to 1,154 flops
``clk_core`` insertion, SS / TT / FF                 379.0 / 287.1 / 235.7 ps
core skew, sign-off and own check at SS              32.1 ps, 32.0 ps
port registers from the mean                         13.8 ps
power, scaling workload at TT; IR drop               147.8 mW; 0.43%, 0.45%
SLVT share (own census)                              8.0%
wire length                                          663,146 um
router DRC, DRC deck, LVS                            0, 0, clean
===================================================  =============================

The level's worst setup end is one of the change's own paths, from engine 2's
window-start register ``det_start_in`` through the pass start into the
scaler's mux and ``apri_second[0]``: +11.6 ps at SS (+13.9 ps in the layout
tool), against the derivative's +23.2 ps. Its worst hold at FF in function
mode is on the derivative's path (+13.6 ps, against +13.5 ps).

The worst hold at FF in shift mode, +13.3 ps, is the capture of the register
port's new ``request_payload[9]`` (``spare_s_n3_flop``) into the scheduler's
``held_payload[9]`` (``spare_s_n5_flop``). Its data pass two spare buffers in
series, because sign-off puts the capture clock on that west leaf later than
the layout tool does, and a capture from another clock gets no reconvergence
credit. The frozen check keeps the ports, the base layers, the pins, the pin
order, the outline and the clock tree of ``compact_05``, with the 37 used
spare flops as its only exceptions.

The project's own checks on ``cm1_08`` (``make cm1-checks``) passed: the
census of the spares in use and their clock leaves, the list of frozen
exceptions, the scan shift through every chain, the equivalence proof of the
final netlist with the used flops taken by their registers' names, the
scaling runs on the final netlist, the reset and clock checks, the trace
comparison of 36 runs with ``scd_eco``'s RTL in both simulators and the proof
of the variant against that RTL engine by engine.

Register-file derivative
------------------------

``scd_rf`` is the level's own synthesis of the base RTL with one two-port
forward bank per engine, at 833 ps in an outline of 461.16 by 98.01 um (layout
``rf_05``). Its constraints are the base's with the register files derated
like the SRAMs (``rf/memory_derate.sdc``), so it has the same 12 exceptions on
74 endpoints and no exception on the recursions. Worst slack in ps:

============  ======  ==============  ==============
mode          corner  setup           hold
============  ======  ==============  ==============
func          SS      +34.3           +36.8
func          TT      +209.3          +23.4
func          FF      +272.3          +14.1
shift         SS      +4634.2         +36.8
shift         TT      +4835.5         +23.4
shift         FF      +4854.9         +14.1
============  ======  ==============  ==============

========================================  ===============================
figure                                    ``rf_05``
========================================  ===============================
die, core                                 461.16 x 98.01 um (45,198.3
                                          um2), 456.84 x 93.15 um
starting utilization (own check), routed  63.89%, 65.9%
macros                                    30 (16,920.8 um2)
standard-cell area, cells placed          10,827.6 um2, 73,399
spare cells, ties (own census)            1,152, 72 (1.67% of 73,399),
                                          worst reach 18.9 um
``clk_core`` insertion, SS / TT / FF      363.5 / 275.0 / 225.4 ps
core skew, sign-off and own check at SS   32.2 ps, 25.8 ps
port registers from the mean              10.9 ps
power, workload at TT; IR drop VDD, VSS   147.1 mW (106.4 mW
                                          in the macros); 0.77%, 0.78%
IR drop at placement (own check, SS)      2.01% VDD, 2.02% VSS; 0.94% and
                                          0.97% over the register files
SLVT share (own census)                   6.8%
ECO-point slack at SS (own check)         357.8 to 393.4 ps
wire length                               607,507 um
router DRC, DRC deck, LVS                 0, 0, clean
========================================  ===============================

The project's own checks passed on ``rf_05`` (``make rf-checks``): the 13 runs
of the derivative's bench in both simulators, the trace comparison of 26 runs
with ``scd`` at every port in every cycle, the proof of the bank's address
control and of the lane protocol in every engine, the floorplan, scan, clock,
census and IR checks, and the equivalence proof of the final netlist. Each was
also seen to fail on its bad inputs.

The derivative keeps 11.1 ps more setup than the compact derivative (+23.2 ps)
in a die 11% smaller.

What sign-off did not check
---------------------------

- DRC ran on a fifth of each die's windows of 10 um, as the sign-off command
  samples a die of this size: 122 of 610 in the four levels of the base's
  outline, 104 of 520 in both compact levels and 94 of 470 in ``scd_rf``.
- The SRAMs and register files are black boxes in the GDS (the kit ships no
  layout for them), and DRC and LVS take them by their LEF pins. LVS traces
  metal and vias to the cells' pins, since the kit has no LVS deck.
- Power, IR drop and timing through the SRAMs and register files rest on
  typical-only views, so they are estimates. Timing derates their delays by
  10% and lengthens their setup and hold times by 10% in both modes.
- The kit has no antenna rules, and one set of RC rules serves every corner.
- The ``rtl`` comparison lists nine registers of engine 0's command delay line
  as retimed in every level, and in ``scd_eco`` the bit-9 stages of every
  engine's line too. The equivalence check proves those registers. No compare
  point rests on random cycles in ``scd``, ``scd_eco``, ``scd_compact``,
  ``scd_compact_m1`` and ``scd_rf``. In ``scd_fast`` and ``scd_fast_m1`` a few
  points rest on random cycles, which the equivalence proof of the final
  netlist covers.
- The crossings check does not judge pulse width, data stability or reset
  domains, and does not search the shift mode. The testbench covers the
  handshakes and resets.
