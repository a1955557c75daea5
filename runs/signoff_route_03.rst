Whole sign-off of route_03
==========================

The whole sign-off command ran on the final layout of ``route_03`` (RTL
``d50c5c9``, flow of commit ``1817db5``) with ``--record``, which wrote
``runs/signoff.csv``. Its check lines, as printed:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 34 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 73 s
   PASS  crossings    5 of 5 items passed, 107 s
   PASS  placement    4 of 4 items passed, 236 s
   PASS  lvs          7 of 7 items passed, 298 s
   PASS  parasitics   3 of 3 items passed, 411 s
   PASS  electrical   13 of 13 items passed, 411 s
   PASS  slack        39 of 39 items passed, 414 s
   PASS  corners      11 of 11 items passed, 414 s
   PASS  grid         7 of 7 items passed, 418 s
   PASS  power        4 of 4 items passed, 657 s
   PASS  bench        16 of 16 items passed, 690 s
   PASS  equiv        6 of 6 items passed, 814 s
   PASS  exceptions   3 of 3 items passed, 864 s
   PASS  constrained  19 of 19 items passed, 865 s
   PASS  clocks       16 of 16 items passed, 865 s
   PASS  sdc          21 of 21 items passed, 865 s
   PASS  ir           2 of 2 items passed, 882 s
   PASS  coverage     3 of 3 items passed, 921 s
   PASS  rtl          7 of 7 items passed, 962 s
   PASS  routing      6 of 6 items passed, 1012 s
   PASS  macros       15 of 15 items passed, 1049 s
   PASS  gatesim      24 of 24 items passed, 1248 s
   PASS  drc          3 of 3 items passed, 1886 s
   PASS  mutants      2 of 2 items passed, 1889 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then passed on the same layout (``make check-flow
checks-final checks-fails``): the flow check, the floorplan check of the
routed layout before fill, scan shift through all 12 chains (1,140 to 1,141
flops), the four-state reset check, skew 21.2 ps at SS and 16.5 ps at FF with
port registers within 35 ps of the mean in both modes, ECO-point slack of at
least 300 ps in every engine, equivalence of the final netlist with the RTL,
and SLVT share 7.2%. Each failed its bad input, as it must.
