Release run release_05
======================

``main`` was cloned afresh at commit ``10523f9`` with ``build/`` on a new empty
folder under ``/var/cache``, and ``make release`` ran once there. It laid out
the base, the speed grade, the functional ECO, the metal-only ECO, the
compact derivative and its metal-only scaling, wrote the views of the six
levels, ran the whole sign-off command with its release bars on ``scd``,
``scd_eco``, ``scd_fast``, ``scd_fast_m1``, ``scd_compact`` and
``scd_compact_m1`` one after the other, and every own script on the six
layouts. It took 201 minutes and exited 0, with no failed make target and no
shell error in its log.

Before the run, ``scd_compact_m1`` was recorded by a whole sign-off with
``--record`` on ``cm1_06`` (commit ``186e703``), and a run of the figure
groups with the design, crossings and record groups, without ``--record``,
passed its record (16 of 16 figures). The five released levels kept their
records, since their final databases rebuild byte-identical.

::

   SIGNOFF PASS scd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scd_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS scd_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS scd_fast_m1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS scd_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scd_compact_m1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record group passed on every level (17, 18, 17, 18, 17 and 18 items).
The final DEFs of all six levels in the clone equal, byte for byte, those of
release 1.3 for the five released levels and that of ``cm1_06`` for
``scd_compact_m1``. The lock group is not applicable in a clean clone, which
has no locked copy beside it to compare; in the working checkout it passes
for the six levels (8 locked files).

Figures, as recorded in ``runs/signoff.csv``:

::

   scd:            setup_slack_ns=0.029973 hold_slack_ns=0.011211 power_mw=149.42 cell_area_um2=10786
                   wire_length_um=637874 die_area_um2=58853
   scd_eco:        setup_slack_ns=0.029998 hold_slack_ns=0.011189 power_mw=148.16 cell_area_um2=10830
                   wire_length_um=648013 eco_cells_added_or_moved=435
   scd_fast:       setup_slack_ns=0.021069 hold_slack_ns=0.014793 power_mw=156.16 cell_area_um2=10987
                   wire_length_um=644053 period_ns=0.769
   scd_fast_m1:    setup_slack_ns=0.021069 hold_slack_ns=0.014806 power_mw=156.19 cell_area_um2=10987
                   wire_length_um=644571 metal_eco_cells_added_or_moved=0
   scd_compact:    setup_slack_ns=0.02269 hold_slack_ns=0.014757 power_mw=150.10 cell_area_um2=10910
                   wire_length_um=640930 die_area_um2=50787.2
   scd_compact_m1: setup_slack_ns=0.022662 hold_slack_ns=0.014913 power_mw=148.94 cell_area_um2=10910
                   wire_length_um=656347 metal_eco_cells_added_or_moved=0
