Release run release_03
======================

``main`` was cloned afresh at commit ``eda6986`` with ``build/`` on a new empty
folder under ``/var/cache``, and ``make release`` ran once there. It laid out
the base, the speed grade with its spare cells, the functional ECO and the
metal-only ECO, wrote the views of the four levels, ran the whole sign-off
command with its release bars on ``scd``, ``scd_eco``, ``scd_fast`` and
``scd_fast_m1`` one after the other, and every own script on the four
layouts. It took 142 minutes (8,506 s) and exited 2.

The first three levels passed. ``scd_fast_m1`` passed 28 checks and failed
its record check on one figure, the goal ``metal_eco_cells_added_or_moved``,
which ``runs/signoff.csv`` did not hold. The recording run of ``m1_01`` had
left out the frozen group, so that goal's figure was never written. Every
other recorded figure of the level matched.

::

   SIGNOFF PASS scd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scd_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS scd_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   FAIL  record       16 of 17 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): metal_eco_cells_added_or_moved
   SIGNOFF FAIL scd_fast_m1 (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

A recording run of the frozen and goals groups on ``m1_01`` wrote the figure
(``metal_eco_cells_added_or_moved = 0``, commit ``b70a5da``). The clone was
brought to ``b70a5da`` while its own scripts were still running, and the
sign-off command ran again on ``scd_fast_m1`` with its release bars, in the
same clone and on the same build:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scd_fast_m1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The commits between ``eda6986`` and ``b70a5da`` change no stage input, so no
layout was rebuilt. They add the recorded figure, documents, and the target
``m1-layout-fails``, which the own scripts of the clone picked up after the
update and passed.

The own scripts passed on the four layouts (no make target failed apart from
the sign-off of ``scd_fast_m1`` above, and the log holds no shell error). The
lock group is not applicable in a clean clone, which has no locked copy
beside it to compare.

Figures, as recorded in ``runs/signoff.csv`` (the record group passed on
``scd``, ``scd_eco`` and ``scd_fast``; ``scd`` and ``scd_eco`` equal release
1.0, ``scd_fast`` equals ``fast_07`` and ``scd_fast_m1`` equals ``m1_01``):

::

   scd:         setup_slack_ns=0.029973 hold_slack_ns=0.011211 power_mw=149.42 cell_area_um2=10786
                wire_length_um=6.3787e+05 synth_cells=62827
   scd_eco:     setup_slack_ns=0.029998 hold_slack_ns=0.011189 power_mw=148.16 cell_area_um2=10830
                wire_length_um=6.4801e+05 eco_cells_added_or_moved=435
   scd_fast:    setup_slack_ns=0.021069 hold_slack_ns=0.014793 power_mw=156.16 cell_area_um2=10987
                wire_length_um=6.4405e+05 synth_cells=62757 period_ns=0.769
   scd_fast_m1: setup_slack_ns=0.021069 hold_slack_ns=0.014806 power_mw=156.19 cell_area_um2=10987
                wire_length_um=6.4457e+05 synth_cells=63800 metal_eco_cells_added_or_moved=0
