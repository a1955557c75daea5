Release run release_02
======================

``main`` was cloned afresh at commit ``731b043`` with ``build/`` on a new empty
folder under ``/var/cache``, and ``make release`` ran once there. It laid out
the base and the speed grade side by side, then the ECO revision, wrote the
views of the three levels, ran the whole sign-off command with its release
bars on ``scd``, ``scd_eco`` and ``scd_fast`` one after the other, and every
own script on the three layouts. It exited 0 after 101 minutes.

The recorded figures of every level equal those of ``runs/signoff.csv`` (the
``record`` group passed on each): ``scd`` those of ``record_01``, ``scd_eco``
those of ``release_01`` and ``scd_fast`` those of ``fast_05``. The base and
the ECO revision therefore rebuilt to the layouts of release 1.0.

The lock group is not applicable in a clean clone, which has no locked copy
beside it to compare. The lock group of each level passed in the working
checkout after the release, with the same locked files as the release commit.

Verdicts:

::

   SIGNOFF PASS scd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scd_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS scd_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Figures of ``scd``:

::

   figures: bench_trellis_gbps=7.2029 bench_turnaround_cycles=266 synth_cells=62827 die_area_um2=58853
            core_area_um2=55532 cell_area_um2=10786 wire_length_um=6.3787e+05 power_mw=149.42 period_ns=0.833
            setup_slack_ns=0.029973 hold_slack_ns=0.011211 timed_endpoints=62480 exceptions=12
            excepted_endpoints=74 max_delays_ns=7.499

Figures of ``scd_eco``:

::

   figures: bench_trellis_gbps=7.2029 bench_turnaround_cycles=266 synth_cells=62406 die_area_um2=58853
            core_area_um2=55532 cell_area_um2=10830 wire_length_um=6.4801e+05 power_mw=148.16 period_ns=0.833
            setup_slack_ns=0.029998 hold_slack_ns=0.011189 timed_endpoints=62628 exceptions=12
            excepted_endpoints=76 max_delays_ns=7.499 eco_cells_added_or_moved=435

Check lines and figures of ``scd_fast``:

::

   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  design       14 of 14 items passed, 138 s
   PASS  bench        16 of 16 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  placement    4 of 4 items passed, 199 s
   PASS  frozen       4 of 4 items passed, 267 s
   PASS  coverage     3 of 3 items passed, 283 s
   PASS  grid         7 of 7 items passed, 354 s
   PASS  crossings    5 of 5 items passed, 361 s
   PASS  parasitics   3 of 3 items passed, 408 s
   PASS  electrical   13 of 13 items passed, 408 s
   PASS  slack        39 of 39 items passed, 411 s
   PASS  corners      11 of 11 items passed, 411 s
   PASS  lvs          7 of 7 items passed, 438 s
   PASS  power        4 of 4 items passed, 543 s
   PASS  ir           2 of 2 items passed, 866 s
   PASS  macros       15 of 15 items passed, 936 s
   PASS  constrained  19 of 19 items passed, 940 s
   PASS  exceptions   3 of 3 items passed, 941 s
   PASS  clocks       16 of 16 items passed, 941 s
   PASS  sdc          21 of 21 items passed, 941 s
   PASS  gatesim      24 of 24 items passed, 1020 s
   PASS  routing      6 of 6 items passed, 1059 s
   PASS  rtl          7 of 7 items passed, 1097 s
   PASS  mutants      2 of 2 items passed, 1513 s
   PASS  drc          3 of 3 items passed, 1536 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_trellis_gbps=7.8023 bench_turnaround_cycles=266 synth_cells=62757 die_area_um2=58853
            core_area_um2=55532 cell_area_um2=11056 wire_length_um=6.4105e+05 power_mw=157.15 period_ns=0.769
            setup_slack_ns=0.048224 hold_slack_ns=0.01421 timed_endpoints=62480 exceptions=12
            excepted_endpoints=74 max_delays_ns=7.435

Own scripts, from ``make signoff-own``:

::

   scd       check_flow: all checks passed
             check_floorplan: all checks passed
             PASS: 12 chains shift, 1140 to 1141 flops, spread 0.1%
             PASS: every control output is known and every idle data output is zero after reset
             PASS: clock checks
             PASS: slack check, every engine keeps 300.0 ps at its a-priori registers
             PASS: build/flow/final/scd.v is equivalent to the RTL (12 s)
             PASS: SLVT share 7.0% is within 28%
             pass  workload ... mixed_2 (12 runs in the four-state simulator)
   scd_eco   PASS: 12 chains shift, 1141 to 1166 flops, spread 2.2%
             PASS: clock checks
             PASS: build/eco/flow/final/scd.v is equivalent to the RTL (12 s)
             PASS: SLVT share 7.2% is within 28%
             PASS: the power grid, its pins and its vias are unchanged
   scd_fast  check_flow: all checks passed
             check_floorplan: all checks passed
             PASS: 12 chains shift, 1140 to 1141 flops, spread 0.1%
             PASS: clock checks
             PASS: slack check, every engine keeps 300.0 ps at its a-priori registers
             PASS: build/flow/final/scd.v is equivalent to the RTL (15 s)
             PASS: SLVT share 10.9% is within 28%

Every bad case of these checks failed as it must. The speed grade's checks
ran in its own tree, so its paths read ``build/flow``.

What was not checked is listed in the README and the closure record. The DRC
deck samples the die as in release 1.0.
