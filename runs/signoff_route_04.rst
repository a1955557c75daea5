Clean make signoff of route_04
==============================

``main`` at commit ``e323dee`` was cloned afresh, ``build/`` was pointed at a
new empty folder under ``/var/cache``, and ``make signoff`` ran once, as a user
would: synthesis, every flow stage to GDS, the hand-off views, the whole
sign-off command and every own script. The make command exited 0 after
2,960 s (49 minutes) on this machine. The layout is that of ``route_04``.

The sign-off command's check lines, as printed, but for the lock check's
line. The clean clone had no locked copy beside it, so the lock check had
nothing to compare there and stood as not applicable. The release run
``release_01`` had the locked copy beside it, and its lock check passed.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 44 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 105 s
   PASS  placement    4 of 4 items passed, 132 s
   PASS  crossings    5 of 5 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  grid         7 of 7 items passed, 368 s
   PASS  lvs          7 of 7 items passed, 397 s
   PASS  bench        16 of 16 items passed, 507 s
   PASS  coverage     3 of 3 items passed, 735 s
   PASS  power        4 of 4 items passed, 786 s
   PASS  rtl          7 of 7 items passed, 855 s
   PASS  routing      6 of 6 items passed, 1005 s
   PASS  macros       15 of 15 items passed, 1152 s
   PASS  electrical   13 of 13 items passed, 1228 s
   PASS  parasitics   3 of 3 items passed, 1228 s
   PASS  slack        39 of 39 items passed, 1232 s
   PASS  corners      11 of 11 items passed, 1232 s
   PASS  ir           2 of 2 items passed, 1282 s
   PASS  exceptions   3 of 3 items passed, 1651 s
   PASS  clocks       16 of 16 items passed, 1652 s
   PASS  constrained  19 of 19 items passed, 1652 s
   PASS  sdc          21 of 21 items passed, 1652 s
   PASS  gatesim      24 of 24 items passed, 1698 s
   PASS  drc          3 of 3 items passed, 2239 s
   PASS  mutants      2 of 2 items passed, 2338 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable here because a fresh clone has no lock folder
beside it; in the working checkout the lock check passes. The command ran
without ``--record``. ``runs/signoff.csv`` was renewed by the later run that
signs off both revisions.

The project's own scripts, each with its verdict:

==========================================  =====================================================
script                                      verdict
==========================================  =====================================================
``check-flow``                              pass: no unconstrained end, no unmatched constraint,
                                            placement legal, supplies connected, no unrouted
                                            net, router DRC 0, setup and hold met in every
                                            scene (layout tool's extraction)
``check-floorplan-final``                   pass: outline, utilization 59.9%, 42 macros,
                                            keep-outs, 287 pins, layers M2 to M7, 12 scan
                                            chains of 1,140 to 1,141 flops
``check-scan-final``                        pass: all 12 chains shift
``check-reset-final``                       pass: every control output known after reset
``check-clocks``                            pass: ``clk_core`` skew 20.8 ps at SS, 16.7 ps at FF,
                                            port registers within 35 ps of the mean, both modes
``check-eco-slack``                         pass: 383.7 to 427.2 ps at the a-priori registers
``check-equiv-final``                       pass: final netlist equal to the RTL (11 s)
``check-census-final``                      pass: SLVT 7.0% of cells
``bench-four-state``                        pass: all 12 runs in the four-state simulator
checks-fails, ``bench-four-state-fails``    pass: each check failed its bad input
==========================================  =====================================================

Every figure of the README's targets table was compared with this run. Setup
(+30.0 ps), hold (+11.2 ps at FF in both modes), skew (28.7 ps), port
registers (8.9 ps), IR drop (0.69%), utilization and the bench figures agree
with ``route_04``. The figures that changed since ``route_03`` (hold, skew,
SLVT share, ECO-point slack) are taken from this run in the README.
