Speed grade runs fast_01 to fast_05
===================================

The speed grade ``scd_fast`` is the base RTL closed with ``clk_core`` at
769 ps. Each run below is the base flow in the speed grade's own tree
(``build/fast/tree``) with the speed grade's constraints and settings, at 7
threads. Slack is in ps at SS for setup and at FF for hold. Sign-off figures
come from ``signoff run`` on the run's final layout. Layout figures come from
the layout tool's own extraction.

Before the first run, the routed base layout (``route_04``) was timed with the
speed grade's constraints. It failed at 239 ends with a total negative slack of
2,032 ps, every one in the soft output or the recursions (see the
specification, section *Speed grade*). The first idea was the cheapest one,
synthesis against the real period, and it was enough. No RTL was changed, and
no placement cluster or layer rule was needed.

=========  ==========================================  ========  ========  =========================
run        change                                      setup     hold FF   result
=========  ==========================================  ========  ========  =========================
fast_01    base flow, synthesis at 769 ps              +20.7     +9.0      hold under 10 ps at an
                                                                           edge-store data pin
fast_02    hold padded to 23 ps on the global routes   +21.0     +15.4     slew of two new delay
                                                                           cells over 320 ps at SS
fast_03    SRAM check times +10%, slew repair after    +15.1     +13.7     layout tool only, pins
           hold repair                                 (layout)  (layout)  not the base's
fast_04    pins placed where the base has them         +48.2     +8.3      hold under 10 ps at
                                                                           ``ldpc_start[5]``
fast_05    timing ECO on the routed database, hold     +48.2     +14.2     SIGNOFF PASS
           padded to 15 ps
=========  ==========================================  ========  ========  =========================

``fast_01`` ran the base flow from the working tree before the speed grade's
files were committed, with the constraints that commit ``32e5880`` holds.
``fast_02`` is ``32e5880``, ``fast_04`` is ``7187f84`` and ``fast_05`` is
``8ab496a``. ``fast_03`` is ``7187f84`` without the pin placement.

The routed layout of ``fast_05`` before its timing ECO, which added three
cells, is ``runs/scd_fast_routed_full.png`` (``make fast-pictures``).

Limiting paths before and after
-------------------------------

Worst setup slack of each group of end registers at SS, from one timing
session each on ``route_04`` with the speed grade's constraints and on the
final layout of ``fast_05``:

=========================================  ==============  =========
end registers                              route_04 at     fast_05
                                           769 ps
=========================================  ==============  =========
soft output, posterior                     -38.7           +62.0
soft output, state sums                    -31.0           +39.6
backward recursion metrics                 -25.0           +69.3
forward recursion metrics                  -17.6           +46.9
soft output, detector extrinsic            -12.7           +71.7
soft output, odd pairs                     -7.3            +77.7
soft output, LDPC extrinsic                -5.6            +76.9
=========================================  ==============  =========

Synthesis against 769 ps rebuilt the soft-output sums and the
add-compare-select cells with faster adder structures and picked more LVT and
SLVT on them. The worst end of ``fast_05`` in sign-off runs from the engine's
first-bit flag into a state sum of the soft output (+48.2 ps). The layout
tool reads it at +39.6 ps.

Pins
----

``fast_01`` to ``fast_03`` placed the pins as the base flow does, by
connectivity, so the different netlist moved 233 pins and changed the order
of 209. The sign-off's frozen check found this on ``fast_01``'s layout:

::

   FAIL  frozen       2 of 4 items passed, 147 s
           fail pins: 233 changes: det_ext[0] (was M5 99.648 97.926 99.672 98.01, is M5 101.76 97.926 101.784 98.01), ...
           fail pin_order: 209 changes: det_ext[10] (was top edge after det_ext[9], is top edge after det_ext_valid[1]), ...

From ``fast_04`` on, the floorplan places every signal pin from
``fast/base_pins.tcl``, which ``fast/base_pins.py`` writes from the base's
final layout. The frozen check then passes (4 of 4 items). A copy of
``fast_05``'s final layout with ``det_llr[0]`` moved 20 um east fails it:

::

   FAIL  frozen       2 of 4 items passed, 135 s
           fail pins: 1 changes: det_llr[0] (was M5 106.368 97.926 106.392 98.01, is M5 126.368 97.926 126.392 98.01)
           fail pin_order: 3 changes: det_ext_valid[1] (was top edge after det_valid[0], is top edge after det_llr[0]), ...

The pin change also moved the placement. ``fast_03`` and ``fast_04`` differ
only in their pins, and the layout tool's setup slack went from +15.1 to
+39.6 ps. The +48 ps margin is therefore partly the outcome of one placement,
and a small change to the flow can take some 25 ps from it.

Hold
----

In ``fast_01`` the worst hold end at FF was the write data of engine 2's edge
store, 18 ps after global routing, 11.4 ps by the layout tool after detailed
routing and 9.0 ps by sign-off. ``fast_02`` pads hold to 23 ps on the global
routes instead of the base's 18 ps. It also made two weak delay cells drive
long nets:

::

   FAIL  electrical   11 of 13 items passed, 408 s
           fail slew/func/SS: 2 pins over; worst hold12682/Y 0.3745 ns (at most 0.32), hold12522/Y 0.3236 ns (at most 0.32)

From ``fast_03`` on, the design repair runs again after the hold repair on
the global routes. In ``fast_04`` detailed routing left the input
``ldpc_start[5]`` at 8.3 ps of hold into engine 5's start register, after
15.5 ps on the global routes. ``fast_05`` adds the timing ECO stage on the
routed database (``flow/eco.tcl``, with the hold margin set to 15 ps in the
speed grade's copy). It inserted 3 hold buffers and rerouted 6 nets, and
setup did not move.

Closed layout
-------------

The whole sign-off of ``fast_05`` (``signoff run signoff/scd_fast.toml
--record`` at ``8ab496a``) passed every group:

::

   PASS  slack        39 of 39 items passed, 649 s
   PASS  clocks       16 of 16 items passed, 1116 s
   PASS  power        4 of 4 items passed, 681 s
   PASS  ir           2 of 2 items passed, 1128 s
   PASS  drc          3 of 3 items passed, 1619 s
   PASS  frozen       4 of 4 items passed
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_trellis_gbps=7.8023 bench_turnaround_cycles=266 synth_cells=62757 die_area_um2=58853
            core_area_um2=55532 cell_area_um2=11056 wire_length_um=6.4105e+05 power_mw=157.15 period_ns=0.769
            setup_slack_ns=0.048224 hold_slack_ns=0.01421 ...
   SIGNOFF PASS scd_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ===============  ===============
figure                                 scd (release)    scd_fast
=====================================  ===============  ===============
setup, func SS (ps)                    +30.0            +48.2
hold, func and shift FF (ps)           +11.2            +14.2
SLVT share, final netlist              7.0%             10.9%
power at TT, workload (mW)             149.4            157.2
static IR drop, VDD                    0.69%            0.59%
port registers from the mean, SS (ps)  8.9              13.6
delay cells in the final netlist       3,901            7,225
standard-cell area (um2)               10,785.5         11,056.2
ECO-point slack (ps)                   384 to 427       352 to 367
=====================================  ===============  ===============

The SLVT share is 7.9% after synthesis, 6.5% after placement and 10.9% in the
final netlist, where the repairs after the clock tree added it. The
project's clock check reads a ``clk_core`` skew of 29.2 ps at SS and 23.7 ps
at FF. The power and IR figures are estimates, because the SRAM views are
typical only.

Every own script passed on the layout of ``fast_05`` (``make fast-checks``):
the flow and floorplan checks, scan shift through all 12 chains, the
four-state reset check, clock skew and port registers at SS and FF in both
modes, the ECO-point slack, the equivalence proof of the final netlist and the
census, and each check's bad case.

What was not checked
--------------------

- The flow check reads the reports of detailed routing, before the timing ECO
  (hold 6.1 ps there by the layout tool). Sign-off judged the layout after it.
- The ``rtl`` comparison of the speed grade rests 1,248 of its 44,349 compare
  points on random cycles, against 303 in the base. The cause was not
  analysed. The equivalence proof of the final netlist against the RTL covers
  them.
- No placement clusters, layer rules or SLVT limits on cones were tried,
  because the first run already met setup. Their effect is unknown.
