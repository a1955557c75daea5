Sausalito-SCD verification
==========================

The block is verified at its ports by a self-checking testbench that was
written from the specification and the interface description, and compares
every output in every cycle with a reference model. The sign-off command then
runs the same testbench on the RTL, on the synthesized netlist and on the
final netlist, measures coverage, and draws mutants of the RTL.

Reference model
---------------

``tb/scd_model.sv`` is a bit-exact model of the specification: the branch
metric, plain max-log forward and backward recursions on true integers, the
posterior, the extrinsics, the passes and descriptors, the edge seeds, the
framing rules and the counters. It gives, for every lane and cycle, the
values that the ports must show, and it checks that the true spread of the
16 metrics stays under 128 at every step.

Testbench runs
--------------

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. A watchdog stops a run that hangs.

=================  ===========================================================================
run                what it covers
=================  ===========================================================================
``workload``       two codewords interleaved pass by pass, back to back, three passes each;
                   prints ``trellis_gbps`` over the steady state and ``turnaround_cycles``
``arithmetic``     the worst spread case (0,1,0,0,1,1,1,1 at ``HLIM`` 10, spread 120), the
                   saturation cases of both signs and odd sums, every limit edge, ``HLIM`` 11
                   refused
``framing``        short, long and gapped windows, a long window on one lane alone, lanes
                   out of step, a lost window start, LDPC lanes out of step in an a-priori
                   pass, a late descriptor, each followed by a re-arm and recovery
``seeds``          several passes with gaps of 255 cycles between slots, ``N`` changing
                   between passes, both contexts, settings changed between back-to-back passes
``reset_core``     core reset alone in mid-traffic at the minimum length, a ``LIMITS`` write
                   during it, a register access in the first cycle after it, a window start
                   right after it
``reset_reg``      register reset alone in mid-traffic at the minimum length, swept around a
                   register read, an access in the first cycle after it
``reset_both``     both resets from the design's start state, in each order of release
``reset_sweep``    a core reset at every ``clk_core`` offset of a register transfer
``registers``      every register, full and empty queue, refused writes, sticky bits,
                   unmapped addresses, requests that meet on one resource
``counters``       every counter read, cleared and saturated
``mixed``          random passes, gaps, limits and register traffic (seeds 1 and 2)
=================  ===========================================================================

The workload measures 7.2029 Gb/s and every run measures a turnaround of 266
cycles. All twelve runs pass in the two-state simulator and in the sign-off
command's bench check, and all twelve pass in the four-state simulator
(``make bench-four-state``). There the design starts from unknown state, and
``reset_both`` lets it run before any reset. The RTL's own assertions
therefore arm only once their domain's reset has been asserted, and stay armed
from then on. The testbench compares every output with the model by exact
four-state equality from the first reset on, so an unknown valid or data bit
fails the run. ``make bench-four-state-fails`` shows this on a copy of the RTL
whose detector-side output valid register has no reset: ``reset_both`` then
fails on an unknown valid.

Coverage and mutants
--------------------

The twelve runs cover 99.8% of the RTL's lines and 99.5% of its branches. Of
the mutants that the sign-off command draws, 47 were caught, 2 were proved
equivalent by the command, and three survive. That is 96.7% of the 30 drawn
over all modules and 90% of the 20 in control logic, in the whole sign-off of
run ``route_03``. Each of the three survivors
was worked through by hand and cannot change any port in any cycle:

======================================  ===================================================
survivor                                reason it cannot be seen at the ports
======================================  ===================================================
write enable of a forward bank stuck    A bank is read only by its own window's backward
at 1                                    pass, and the macro returns the old word on a
                                        write. The extra write goes to an address that was
                                        just read, and the next window writes every address
                                        again before its own backward pass reads it.
valid of a lane's command delay line    The scheduler drives a zero command whenever its
stuck at 1                              valid is low, so a stuck valid only applies kind 0,
                                        which does nothing.
queue tail written on every push        The tail is read only after a push at level 1,
                                        which writes it in both versions.
======================================  ===================================================

Own checks
----------

The project's own checks cover what the sign-off command does not measure.
Each is seen to fail on a bad input kept in ``tests/cases``.

==============================  =============================================================
target                          check
==============================  =============================================================
``check-scan-final``            a pattern shifted through each of the 12 chains
``check-reset-final``           four-state simulation: no control output unknown after reset
``bench-four-state``            every testbench run in the four-state simulator
``check-clocks``                skew of ``clk_core`` with the SRAM clock pins, and port
                                registers within 35 ps of the mean, at each corner and mode
``check-eco-slack``             300 ps of setup slack from the a-priori input registers of
                                every engine
``check-equiv-final``           the final netlist proved equal to the RTL
``check-census-final``          SLVT share at most 28% of cells
``check-floorplan-final``       outline, utilization, macro slots, pin edges, layers, chains
``check-flow``                  unconstrained endpoints, unmatched constraints, placement,
                                supplies, routing, router DRC and slack of the final database
``check-start-utilization``     starting utilization after the scan swap and the taps, spare
                                cells included, within the level's tolerance of its target
==============================  =============================================================

ECO revision
------------

The patch ``eco/bench.patch`` adds the scaling, ``CTRL.SCALE`` and the revision
field to the model, and these runs to the bench. The patched bench runs every
base run as well, with the enable at its reset value.

=====================  ===========================================================================
run                    what it checks
=====================  ===========================================================================
``scale_workload``     the workload with the enable on: 7.2029 Gb/s and 266 cycles of turnaround
``scale_arithmetic``   the arithmetic run with the enable on, the limit-edge passes with a-priori
                       values
``scale_edges``        all 64 a-priori values, among them -32, -31, -5, -1, 0, 1, 5 and 31, at
                       both extrinsics, with the enable on and off and in a pass without
                       a-priori values; each window starts within 2 cycles of the write's
                       ``reg_ack``
``scale_mid_pass``     the enable written in the last slot of a pass, in the first slot and in
                       the middle; the running pass keeps its setting and the next takes the new
                       one
``scale_resets``       the register reset, the core reset and both in scaled traffic, each with an
                       access in the first cycle after it, ``SCALE`` written during a long core
                       reset, and ``CTRL`` read back after each step
=====================  ===========================================================================

All 17 runs pass on the patched RTL in the two-state and the four-state
simulator (``make eco-bench``, ``make eco-bench-four-state``). With the model
rounding toward minus infinity instead, every scale run fails (``scale_edges``
expected -24 for -32 and got -23). The sign-off command's bench for
``scd_eco`` holds 12 runs, its limit: the five scale runs and seven base runs
(``reset_reg`` and the two ``mixed`` seeds run only in the make targets).

``make eco-bench-compare`` runs 11 base runs on the base RTL (with the
patched bench, under ``+revision=1``) and on the patched RTL with the enable
off, and compares every port in every cycle. All 11 are identical, apart from
the revision byte of ``ID`` reads, which is masked. ``registers`` is left out
because it writes ``CTRL`` with bit 1 set, which the base ignores and the ECO
revision takes as the enable.

A whole sign-off of ``scd_eco`` before the release measured 99.8% of lines
and 99.5% of branches of the patched RTL covered, and caught 28 of 30 drawn
mutants. Three survivors were the three of the base, shown equivalent above.
The fourth dropped the reset mask of ``reg_rdata``. The base's ``reset_reg``
catches it, but that run is not among the 12 of the command's bench for
``scd_eco``, so ``scale_resets`` now also lets the register reset fall in each
cycle around a read of ``LIMITS`` and of ``ID``, and fails on that mutant
(``read of 08 with the register reset at offset -1``). In the release run
``release_01`` the command caught 96.7% of the mutants of ``scd_eco`` (90% of
those in control logic), and only the three equivalent survivors remain.

The ECO layout has its own checks, run by ``make checks-eco``:
``check-scan-eco``, ``check-reset-eco``, ``check-clocks-eco``,
``check-equiv-eco`` (the ECO netlist proved equal to the patched RTL),
``check-census-eco`` and ``check-power-grid-eco`` (the grid equal to the
base's, with ``check-power-grid-eco-fails`` on a copy that lacks one strap).

Speed grade
-----------

``scd_fast`` has the base's RTL and is judged by the same locked testbench,
run with ``clk_core`` at 769 ps. In the whole sign-off of ``fast_05`` the
command's 12 runs passed at 0.769 ns, with the same coverage (99.8% of lines,
99.5% of branches) and mutant scores (96.7%, 90% in control logic) as the
base. The workload gives 7.8023 Gb/s against the speed grade's goal of
7.8 Gb/s, and the turnaround stays at 266 cycles.

``make fast-checks`` runs the base's own checks on the speed grade's layout in
its own tree: the flow and floorplan checks, scan shift, the four-state reset
check, clock skew and port registers, the ECO-point slack, the equivalence
proof of its final netlist, the census and every check's bad case. They all
passed on ``fast_05``.

From ``fast_07`` on, the speed grade carries spare cells, and ``make
fast-checks`` also runs the spare census (``scripts/spare_census.py``). It
counts the spares by kind and region, checks that each one is tied and open,
that the share lies between 1% and 2% of the cells and that every port
register has a spare of each kind within 25 um. ``make
fast-spare-census-fails`` hangs one spare's output on a net
(``tests/cases/spare_output_connected.sed``) and passes only if the census
fails. The scan and floorplan checks leave the spare flops out of the chains.
All of them passed on ``fast_09``. The census failed on ``fast_08``, where
four groups of the register port stood in engine 0's slot.

Metal-only ECO
--------------

``fast_m1/bench.patch`` gives the model the negated ``det_ext`` and the
revision, and lets the bench take ``+revision`` (3 by default, or 1) and
``+trace``, which prints every port in every cycle. The locked bench itself
is unchanged. ``make m1-bench`` runs the speed grade's 12 runs on the patched
RTL in both simulators, and all pass (7.8023 Gb/s, turnaround 266).

``make m1-bench-compare`` traces every run on the speed grade's RTL (at
``+revision=1``) and on the patched RTL, in both simulators, and compares the
pairs cycle by cycle (``fast_m1/compare_traces.py``). Every port must be
equal, except that each ``det_ext`` lane must be the two's complement
negation of the speed grade's, or unknown where the speed grade's is, and an
``ID`` read must differ in the revision field alone (3 against 1). The
comparison fails when a count comes out zero. Over the 24 runs it compared
531,569 core cycles, 1,110,264 ``det_ext`` words with valid high (220,499
of them nonzero) and 16 ``ID`` reads. ``make m1-bench-compare-fails`` runs it
against a copy that leaves lane 2 unnegated
(``tests/cases/m1_lane_not_negated.sed``) and one that leaves the revision at
1 (``tests/cases/m1_revision_left_at_1.sed``), and passes only if both fail.

``make m1-checks`` runs the own checks on the level's final database, in the
speed grade's tree with its constraints: the flow check, the spare census in
its ``--used`` mode (the spares in use by kind and region, and every other
spare still tied and open), the equivalence proof against the patched RTL,
scan shift, the four-state reset check, clocks, the ECO-point slack, the unit
census, and the bench targets above. All passed on ``m1_03``. ``make
m1-layout-fails`` runs the ECO stage on a patch whose last gate of lane 0's
bit 5 is a free spare of the east slot (``tests/cases/m1_far_spare.sed``)
and passes only if the stage refuses the layout on setup and saves no final
database. On ``m1_03`` it refused it at -715.3 ps. The case names the
mapping's spare of that gate (``spare_e0_n4_xnor2_0``), so a new layout of
the speed grade or a new mapping must update it.

Compact derivative
------------------

``scd_compact`` has the base's RTL, netlist and testbench, so its bench,
coverage and mutant figures are the base's, and the sign-off command's
``rtl`` and ``equiv`` checks compare its final netlist with the base's RTL
and synthesized netlist. ``make compact-checks`` runs, on its layout and in
its own tree:

- the floorplan check with the derivative's settings, on the placed and the
  routed database, whose strips rule fails on an output buffer moved against
  bank B (``tests/cases/compact_output_buffer_at_bank_b.sed``) and whose pin
  rule fails on ``ldpc_ext[12]`` moved over engine 2's output buffer
  (``tests/cases/lane_pin_over_output_buffer.sed``);
- the starting utilization and the die against the limit file
  (``make compact-utilization``), which fails on a die 40 um wider
  (``tests/cases/compact_die_wider.sed``);
- the pin order against the base's final layout (``make compact-pin-order``),
  which fails on ``rst_core_n`` moved 20 um down the west edge
  (``tests/cases/pin_moved_on_west_edge.sed``);
- the spare census, the flow check, scan shift, the four-state reset check,
  clocks, the ECO-point slack, the equivalence proof and the unit census, with
  their failing cases, as for the speed grade.

All passed on ``compact_05``. The census failed on ``compact_01`` and
``compact_03``, whose soft-output group of engine 0 stood in the west end.

Metal-only scaling on the compact derivative
--------------------------------------------

``scd_compact_m1`` has the variant RTL (``compact_m1/rtl.patch`` after the
functional ECO's patch) and the functional ECO's patched bench, with
``compact_m1/bench.patch`` on top. That patch makes ``+trace`` print every
port of both clock domains in every cycle and adds the run ``scale_halt``: it
drops a window into an empty queue so that the core halts, writes ``CTRL`` with
``SCALE`` set while no window is in flight, re-arms, runs a first pass of two
windows a lane with a-priori values and checks every lane against the model.

=============================  ==================================================
target                         what it shows
=============================  ==================================================
``cm1-bench``                  the base's 12 runs, the 5 scaling runs and
                               ``scale_halt`` pass on the variant in both
                               simulators (18 and 18)
``cm1-bench-compare``          every run traced on ``scd_eco``'s RTL and on the
                               variant is equal at every port in every cycle,
                               nothing masked: 36 runs, 613,585 cycles, 76,657
                               register cycles, 1,262,316 ``det_ext`` words with
                               valid high, 24 ``ID`` reads
``cm1-bench-compare-fails``    the comparison fails on a mux selected by
                               ``scale`` instead of ``scale_next``
                               (``tests/cases/cm1_scale_select_late.sed``, first
                               at cycle 1113 of ``scale_edges``), and
                               ``scale_halt`` fails on lane 0 alone with engine
                               0's ``stage_scale[3]`` clocked only in a window
                               (``tests/cases/cm1_scale_stage_gated.sed``)
``cm1-rtl-equiv``              a miter of each engine of both RTLs (the SRAMs
                               cut out and shared, the clock gate as a latch,
                               both from an all-zero state) is proved equal by
                               induction; the other files must be identical
``cm1-rtl-equiv-fails``        the same proof of engine 0 ends in a
                               counterexample at frame 5 on a copy whose second
                               LLR register is loaded a cycle early
                               (``tests/cases/cm1_llr_second_early.sed``)
``cm1-netlist-runs``           the 5 scaling runs and ``scale_halt`` pass on the
                               final netlist with the kit's cell models
``cm1-netlist-runs-fails``     ``scale_halt`` fails on lane 0 with engine 0's
                               ``stage_scale[3]`` flop on the datapath's gated
                               leaf (``tests/cases/cm1_gated_leaf_netlist.sed``)
=============================  ==================================================

The per-engine proof assumes the same power-up state in both versions, and
the copies used for it drop ``$isunknown`` from two assertions, which the
miter removes anyway. The late select was found unequal at frame 533 by an
earlier script but stays undecided within the target's bound, and so does a
scaler that rounds toward minus infinity. A mux selected by the inverse of
``scale_next`` was found unequal at frame 537 only after 667 s without a
bound. An error on the scaling path shows only in a pass, and the pass state
starts none until 256 idle cycles after an arm, far beyond the 20 frames of
dprove's BMC. The proof's bad copy is therefore on the second LLR register,
which feeds the input buffer's write data in every cycle. The
equivalence tool, given both RTLs of ``scd_engine``, gave no answer after
297 s, because the second a-priori register holds the scaled value in the
variant.

``make cm1-checks`` runs, on the final database in the derivative's tree:

- the spare census with the change's table of used spares, which traces
  every new sink's clock to its gate or root, and fails on engine 0's
  ``stage_scale[3]`` flop moved to the datapath's gated leaf and on a used
  flop whose clock is still on its tie net;
- scan shift, with the chain lengths of the stitch report plus the planned
  insertions, which fails on a used flop left off its chain;
- the flow check, which excuses only unused spares and fails on a used flop
  off its chain or with a tied clock;
- the ECO-point check, which reports the reserve left at the second
  a-priori register and fails on a floor of 1,000 ps;
- the configuration check (``compact_m1/frozen_list.py``), which fails on a
  used flop left out of the clock tree's exceptions or of its crossing;
- the equivalence proof against the level's synthesis, the four-state reset
  check, clocks, the unit census, and the bench targets above.

All passed on ``cm1_08``.

Several of these bad inputs name particular spares of the mapping, because
each moves or cuts one used spare: ``spare_e0_n4_flop`` (engine 0's
``payload_scale``) in ``cm1_check_gated_leaf.sed`` and
``cm1_gated_leaf_netlist.sed``, ``spare_e0_n5_flop`` (engine 0's pass-state
``scale``) in ``cm1_check_tied_clock.sed`` and
``cm1_check_tied_clock_netlist.sed``, ``spare_s_n3_flop``
(``request_payload[9]``) in ``cm1_check_off_chain.sed`` and
``cm1_crossing_spare_missing.sed``, and ``spare_e0_n1_flop`` in
``cm1_flop_not_excepted.sed``. The gated-leaf cases also name the leaf net
``clknet_leaf_13__017148_`` behind engine 0's datapath clock gate, and the
off-chain case the derivative's scan net ``_012874_``. A later remapping of
the change or a new layout of the derivative moves these names, and the cases
must then be updated with it. Until they are, the targets fail loudly,
because ``bad_copy`` stops on a case that changes nothing.

Register-file derivative
------------------------

``scd_rf`` has its own RTL (``rf/rtl.patch`` on a copy of the base RTL), the
project's model of the register file (``sim/fakeregfile_128x64.sv``, X on a
read of the address written at the same edge) and the base's bench with
``rf/bench.patch``. That patch makes ``+trace`` print every port of both
clock domains in every cycle, adds the run ``rf_short_window`` and adds a
check bound to every register file (``tb/scd_regfile_check.sv``) that fails a
run in which a register file sees a read and a write of one address in a
cycle, or an unknown request. The bound check stays out of the design
description's bench, because the sign-off command takes a ``bind`` as
reaching inside the design, so sign-off's bench relies on the RTL's own
assertion and the model's X. Sign-off's bench holds the base's 12 runs.

``rf_short_window`` runs a complete window on every lane, cuts the next
window after 100 bits, which is a framing error, re-arms the block and starts
the next accepted window as early as the scheduler allows. That is 455 cycles
after the cut window's first bit, where about 125 would be needed to reach
the case of design review row R2: after the cut the block halts, and the
scheduler leaves WAIT_IDLE only after 256 idle cycles. The bench's reference
model follows a cut window's framing for its full 128 cycles, where the RTL
ends the window at the error, so an arm acknowledged inside those cycles
makes the model and the RTL part. The run re-arms after them, 3 cycles later
than the earliest arm. The specification does not say which behaviour is
right, and no other run arms the block inside a cut window.

=============================  ==================================================
target                         what it shows
=============================  ==================================================
``rf-bench``                   the base's 12 runs and ``rf_short_window`` pass on
                               the derivative in both simulators (13 and 13),
                               7.2029 Gb/s and at most 266 cycles of turnaround
``rf-bench-compare``           every run traced on the base RTL and on the
                               derivative is equal at every port in every
                               cycle, nothing masked: 26 runs, 519,977 core
                               cycles and 64,963 register-port cycles
``rf-bench-fails``             the copy whose direction never alternates fails
                               11 of 13 runs (``workload`` at cycle 857 on lane
                               0) and their trace comparisons; the copy with
                               downward addresses ``125 - i`` fails all 13 (the
                               bound check at cycle 725 of ``workload``, the
                               RTL's assertion on address 127 in
                               ``reset_sweep``) and 12 comparisons; the copy
                               that also turns the direction after a short
                               window passes every run and comparison, and the
                               target reports it as not reached, with the start
                               figure of ``rf_short_window``
``rf-floorplan-checks``        on the floorplan with its grid, before
                               placement: outline, macros and orientations,
                               strips of at least 15.08 um with rows through
                               every pin room, pin-room blockages, lane pins
                               over their own strips and clear of the macros,
                               layers; scan is left to the placed design and
                               reported as such; the base's pin order
``rf-floorplan-fails``         the strips rule fails on engine 2's output
                               buffer moved 3 um toward the bank
                               (``rf_output_buffer_at_bank.sed``), the pin rule
                               on ``ldpc_apri[12]`` moved over the bank
                               (``rf_lane_pin_over_bank.sed``), the pin order on
                               ``rst_core_n`` moved down the west edge
``rf-placed-checks``           the floorplan and scan check on the placed
                               design and its wrong targets, the starting
                               utilization and die, which fail on a die 40 um
                               wider (``rf_die_wider.sed``), and the pin order
``rf-ir-placement``            the static drop at placement with the limit
                               file's macro budgets, fed over the M7 pins, at
                               the slow corner with the layout tool's default
                               activity; it fails on register files at a
                               hundred times their budget
                               (``rf_regfile_budget_high.sed``,
                               ``rf-ir-placement-fails``)
=============================  ==================================================

The proof of the bank's address control (``rf-proof``, ``rf/proof``) takes
engine 0 of the derivative's RTL with every input free and scan shift off,
cuts the lane control, so that its bit valid, first bit and last bit are free
inputs, and replaces the register files, the other memories and the clock
gates by boxes with free outputs. Resets are free in every cycle. The lane
inputs are held to the lane protocol: no bit in the cycle after a reset, a
first bit only with a valid bit, a bit without a first bit only after a bit
of the same open window that was not its last, and a last bit exactly on the
window's 128th bit. A window may stop after any bit, and the next may start
in any later cycle, which the lane control never does sooner than after a
re-arm. The same protocol is proved as assertions on the lane control of
every engine (``ENGINE`` 0 to 5), with its commands, arms, flushes, errors
and west lane free (abc pdr, 4 to 15 s an engine). Ghost state picks a free
constant address and bit index and one window at its first bit, and follows
that window through the three forward stages to its write and from its last
bit through its backward pass. The properties are:

- ``owner``: when the watched window's backward pass reads the watched
  index, the last write to its address was that window's, of that index;
- ``intact``: the same holds in every cycle from the window's write until its
  pass issues the index;
- ``conflict``: no address is read and written in one cycle, for every
  address.

They are proved by k-induction (smtbmc with z3) together with 27 invariants
that relate the lane, the forward stages, the backward issue and the ghost
state, in about 19 s with a 300 s limit. A timeout, an undecided result or a
tool error fails the target. ``rf-proof-fails`` searches the bad copies to a
depth of 260 with abc bmc3, because they break the invariants early, and
passes only on a trace from reset: the fixed direction breaks ``intact`` at
step 134 (the next window writes address 0 before the complete one reads it),
the direction that also turns after a short window breaks it at step 135
(a window cut after one bit, the next starting at step 131), and the downward
addresses ``125 - i`` break ``conflict`` at step 133 while ``owner`` still
holds. A lane control that ends a window one bit early
(``rf_lane_last_bit_early.sed``) breaks the protocol at step 392. The proof
does not cover the data path, the macro's own behaviour and timing, the
clock gates as latches (a request is taken as an access), scan mode, unknown
values or the engines other than engine 0 in the bank proof. With windows
back to back, the next window writes each address exactly one cycle after
its last read, so the invariants are tight: a change of one cycle in the
write path or in the issue-to-read delay would break them.

The bound check reports unknown requests, which the RTL's assertion skips.
On a netlist the RTL's assertion is gone, and sign-off's gate-level runs see a
collision only as wrong outputs through the model. The copy with a fixed
direction passes ``counters``, whose limits of 0 make every extrinsic 0, and
``reset_sweep``, which has no back-to-back windows.

