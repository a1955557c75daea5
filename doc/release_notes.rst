Sausalito-SCD release notes
===========================

Changes since release 1.4
-------------------------

These changes are on ``main`` and not yet in a release. Every level was laid
out again once and signed off by a whole run of the sign-off command
(``runs/seed_flush.rst``); no ``make release`` has run on them.

- Engine 0 drops every forward seed of a flushed pass, from the flush to its
  next accepted window. Before, a seed that engine 5 sent after a flush had
  passed engine 0 was held and could be written into a later codeword's word,
  or a discard still high at the message's last beat dropped the first seed
  sent after the re-arm. The locked bench's ``framing`` run covers both.
- The setup and hold times of the SRAMs, and of the register files in
  ``scd_rf``, are lengthened by 10% in both modes of every level and in the
  hand-off SDC, as the speed grade's already were.
- Every level ends with the timing ECO on the routed database that pads hold
  to 17 ps, the base included, and the functional ECO pads the core
  registers that register-port registers feed 7 ps more.
- The base and the speed grade place every pin from ``flow/pins.tcl``, the
  places of every release, so the pins did not move.
- The speed grade's register-port spare groups stand in the west end.
- The metal-only scaling of ``scd_compact_m1`` was mapped again on the new
  derivative layout, with three new rules for far loads of existing drivers,
  inverters and hold buffers.
- ``make views``, ``make signoff`` and ``make release`` cover the seven
  levels, ``scd_rf`` with the design description that its sign-off reads.
  One ``make signoff`` from a clean clone passed at ``144bd6f`` in 242
  minutes (run ``clean_01``).

Release 1.4
-----------

Release 1.4 is commit ``10523f9``, signed off by one ``make release`` in a
clean clone with an empty build folder (run ``release_05``, 201 minutes):
the sign-off command gave SIGNOFF PASS with its release bars on ``scd``,
``scd_eco``, ``scd_fast``, ``scd_fast_m1``, ``scd_compact`` and
``scd_compact_m1``, the record group passing on each, and every own script
passed on the six layouts. Before it, the new level was recorded by a whole sign-off and its record
checked by a second run.

What is new
~~~~~~~~~~~

- ``scd_compact_m1``, the a-priori scaling of ``scd_eco`` on the compact
  derivative as a metal-only ECO of its routed database: 442 of its 1,224
  spare cells used (37 flops, 356 logic, 49 buffers), 779 nets routed again,
  no cell added, moved, removed or resized. Firmware sees the registers of
  ``scd_eco`` and revision 2. Setup +22.7 ps at SS, hold +14.9 ps at FF in
  both modes, 31.3 ps of reserve left at the second a-priori register (run
  ``cm1_06``).
- Its RTL is a variant of the functional ECO's patch with the scaler ahead
  of the second a-priori register, selected by the next value of the pass
  setting. It equals ``scd_eco``'s RTL at every port in every cycle of every
  run of the patched bench in both simulators, and a per-engine proof shows
  the two RTLs equal.
- The used spares are held to the rules of a register by the census (clock
  traced to its gate or root), the scan check (stitch report plus planned
  insertions) and the flow check, and the ECO-point check reports the reserve
  left. A bench run sets ``CTRL.SCALE`` in HALT and runs a pass, on the RTL
  and on the final netlist.
- One metal-only stage (``flow/metal_eco.tcl``) serves both metal-only
  levels, and refuses any slew or load limit missed and any design path under
  0 ps setup or 10 ps hold.
- The specification and the derivative's settings give the spare groups'
  cost at the soft output's edge as the run record has it: 12 ps on the soft
  output and about 5 ps on the recursions.
- ``make views``, ``make signoff`` and ``make release`` cover the six levels,
  and CI runs the metal-only stage on the derivative after its layout. CI took
  36 minutes (2,185 s) in a fresh clone at ``813dfb0`` with nothing else
  running on the machine.

What did not change
~~~~~~~~~~~~~~~~~~~

No RTL of the five released levels, no testbench of theirs and no
constraint changed. Their final databases are those of release 1.3, byte for
byte, with the same recorded figures. The speed grade's metal-only ECO now
runs in the shared stage and rebuilds to the same database.

Known limits
~~~~~~~~~~~~

- The change is mapped onto the spare kinds by open tools; the team's
  synthesis, tried on the same regions, left the changed paths 47.9 ps short.
- The reserve left at engine 4's second a-priori register is 31.3 ps, on the
  select path from the core reset.
- The limits of releases 1.0 to 1.3 hold as well.

Release 1.3
-----------

Release 1.3 is commit ``fb34d05``, signed off by one ``make release`` in a
clean clone with an empty build folder (run ``release_04``, 191
minutes): the sign-off command gave SIGNOFF PASS with its release bars on
``scd``, ``scd_eco``, ``scd_fast``, ``scd_fast_m1`` and ``scd_compact``, the
record group passing on each, and every own script passed on the five
layouts. Before it, the new level was recorded by a whole sign-off and its
record checked by a second run.

What is new
~~~~~~~~~~~

- ``scd_compact``, the compact derivative: the base's synthesized netlist at
  833 ps under the base's limits in an outline of 518.184 by 98.01 um
  (50,787.2 um2 against 58,853 um2), from a starting utilization of 68.01%.
  Each engine slot is 82.944 um, with bank A moved under the edge store and
  the output buffer at the south edge, and the pins keep the base's edges and
  order. Setup +22.7 ps at SS, hold +14.8 ps at FF in both modes (run
  ``compact_04``).
- The floorplan, clock-tree and spare-cell scripts take the slot arrangement,
  the pin order and the spare-group placement as settings. ``scd``,
  ``scd_eco``, ``scd_fast`` and ``scd_fast_m1`` rebuild to byte-identical
  final databases.
- New own checks: the strips in front of every macro's pin edge, lane pins
  over their own channel, the starting utilization with the die limit, the
  pin order against the base, and a slot report of density and global-route
  overflow.
- The speed grade's loss of setup with its spare groups was measured against
  placement spread over three seeds: the groups at the soft output's median
  cost about 17 ps on average. The derivative places them at the cone's edge.
- ``scd`` and ``scd_eco`` list under ``[[retimed]]`` only what synthesis
  moved, and their ``rtl`` comparison leaves no point on random cycles
  (303 and 304 before).
- ``make views``, ``make signoff`` and ``make release`` cover the five
  levels, and CI lays out the derivative beside the two ECOs.

What did not change
~~~~~~~~~~~~~~~~~~~

No RTL, testbench or constraint changed. The final databases of ``scd``,
``scd_eco``, ``scd_fast`` and ``scd_fast_m1`` are those of release 1.2, with
the same recorded figures.

Known limits
~~~~~~~~~~~~

- The derivative has 7.3 ps less setup than the base on the same netlist,
  and one placement seed was laid out for each of its settings.
- Engine 0's logic spills into the derivative's west end, which is 56% full.
- The speed grade keeps its spare groups at the soft output's median, because
  its metal-only ECO was made on those base layers.
- The limits of releases 1.0 to 1.2 hold as well.

Release 1.2
-----------

Release 1.2 is commit ``eda6986``, signed off by ``make release`` in a clean
clone (run ``release_03``): the sign-off command gave SIGNOFF PASS with its
release bars on ``scd``, ``scd_eco`` and ``scd_fast``, and every own script
passed on the four layouts. ``scd_fast_m1`` failed only its record check,
because one goal figure had not been recorded. Commit ``b70a5da`` records it,
and the sign-off command with its release bars then gave SIGNOFF PASS on
``scd_fast_m1`` in the same clone and build.

What is new
~~~~~~~~~~~

- ``scd_fast`` carries 72 spare groups in its base layers (1,152 spare cells
  and 72 tie cells, 1.66% of its cells) at the north and south port
  registers, the soft output and the register port, each port register within
  25 um of a spare of each kind. It was closed again with them: setup
  +21.1 ps at SS, hold +14.8 ps at FF (run ``fast_07``).
- ``scd_fast_m1``, a metal-only ECO of the speed grade on 61 spare cells:
  ``det_ext`` carries the two's complement negation of the speed grade's value
  for the new SoC's detector, and ``ID`` reads revision 3. No cell was added,
  moved or resized, and the pins, outline and clock tree are the speed
  grade's (run ``m1_01``).
- The speed grade pads hold on its global routes by class of end: SRAM inputs
  and input ports to 23 ps, every other end to 16 ps. Its delay cells fell
  from 7,225 to 4,180, and its timing ECO pads to 17 ps.
- The flow check judges each level's final database, and the pictures show
  the final layouts.
- The ``rtl`` comparison of the speed grade lists exactly the nine registers
  that need it and rests 4 compare points on random cycles, against 1,248.
- ``make views``, ``make signoff`` and ``make release`` cover the four levels,
  and CI runs the metal-only ECO with its proof and trace comparison.

What did not change
~~~~~~~~~~~~~~~~~~~

No RTL, testbench or constraint of ``scd`` or ``scd_eco`` changed. Two stage
scripts now reach the router's own commands through hooks in ``tools/``, and
the routed and final databases of both rebuilt byte-identical, with the
figures of release 1.0. The speed grade's RTL, constraints, pins and outline
are those of release 1.1.

Known limits
~~~~~~~~~~~~

- The speed grade's setup margin fell from +48.2 to +21.1 ps with the spare
  cells and a new placement. The loss was not split between the two spare
  groups at each slot's soft output and the spread between placements.
- Its hold at sign-off keeps 14.8 ps, and sign-off reads an end up to 7 ps
  worse than the layout tool between clock taps, which the timing ECO's 17 ps
  margin covers.
- The speed grade has 4,180 delay cells against the base's 3,901, because its
  SRAM inputs keep the 23 ps margin.
- The limits of releases 1.0 and 1.1 hold as well.

Release 1.1
-----------

Release 1.1 is commit ``731b043``, signed off by ``make release`` in a
clean clone (run ``release_02``): the sign-off command gave SIGNOFF PASS with
its release bars on ``scd``, ``scd_eco`` and ``scd_fast``, and every own
script passed on the three layouts.

What is new
~~~~~~~~~~~

- ``scd_fast``, the speed grade: the base decoder closed with ``clk_core`` at
  769 ps (1.3 GHz) at SS, so six engines do 7.80 Gb/s of trellis work for a
  2.6 Gb/s channel. It has the base's RTL, register map, pins, pin order,
  outline and macros, and drops into the base's place in the SoC. Its setup
  slack is +48.2 ps at SS and its hold +14.2 ps at FF.
- The speed grade has its own constraints (the base's with the core period,
  the ``rst_core_n`` bound and both crossing bounds at 769 ps, and the SRAM
  check times lengthened by 10%), its own flow settings (hold padded to 23 ps
  on the global routes) and its own source tree and build folder. Its pins are
  placed from the base's final layout, and a timing ECO on its routed database
  pads the last hold ends to 15 ps.
- ``make views`` also writes the views of ``scd_fast``, and ``make signoff``
  and ``make release`` build and sign off the three levels. CI lays out the
  base and the speed grade side by side.
- The whole-block picture is drawn without the supply straps, with each macro
  labelled by its size, and the power grid has a picture of its own.

What did not change
~~~~~~~~~~~~~~~~~~~

No RTL, testbench, constraint, flow script or setting of ``scd`` or
``scd_eco`` changed, and both rebuilt to the figures of release 1.0. The
functional ECO is not applied to the speed grade, so ``scd_fast`` has no
``CTRL.SCALE`` and its ``ID`` reads revision 1.

Known limits of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Its setup margin rests on one placement. A run that differed only in its
  pins ended 25 ps lower by the layout tool.
- 10.9% of its cells are SLVT (7.0% in the base), and it draws 157.2 mW in the
  workload at TT against 149.4 mW. Power and IR drop are estimates, since the
  SRAM views are typical only, and the IR budget takes the macro power that
  the requirements give, not scaled to the faster clock.
- Its ``rtl`` comparison rests 1,248 compare points on random cycles. The
  equivalence proof of its final netlist covers them.
- The limits of release 1.0 hold for it as well.

Release 1.0
-----------

Release 1.0 is commit ``c10ef6b``, signed off by ``make release`` in a
clean clone (run ``release_01``): the sign-off command gave SIGNOFF PASS
with its release bars on both revisions, and every own script passed on both
layouts.

What ships
~~~~~~~~~~

- ``scd``, the base revision: RTL in ``rtl/``, layout ``route_04``.
- ``scd_eco``, the ECO revision: the base with the LDPC a-priori value scaled
  by 3/4, rounding toward zero, in every engine while ``CTRL.SCALE`` is 1. Its
  RTL is the base RTL with ``eco/rtl.patch``, and its layout (``eco_01``) is the
  base layout with 435 cells added and none moved. ``ID`` reads revision 2.
- For each revision, ``make views`` builds the GDS, the LEF abstract, Liberty
  at SS, TT and FF, the netlist, SPEF for each corner and the SDC of both
  modes. Views are built, not committed.
- The specification, the interface with both register maps, the integration
  notes, the closure record and the run records.

With ``CTRL.SCALE`` left at 0, ``scd_eco`` matches ``scd`` at every port in
every cycle, apart from the revision field of ``ID``. Firmware reads ``ID`` to
tell the revisions apart, and writes ``CTRL`` with bit 1 set to turn the
scaling on (0x3 when it also re-arms).

Known limits
~~~~~~~~~~~~

- DRC was sampled on a fifth of the die's windows.
- The SRAMs are black boxes in the GDS and in LVS.
- Power, IR drop and SRAM timing rest on typical-only SRAM views.
- The block keeps 10 ps of hold at FF for flat timing with the SoC, which was
  not run here.
