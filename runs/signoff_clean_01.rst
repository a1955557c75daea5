Clean make signoff of the seven levels (run ``clean_01``)
=========================================================

Commit ``144bd6f`` was cloned afresh into a folder under ``/var/cache``, with
an empty build folder and an empty ``HOME``, and ``make signoff`` ran once:
synthesis, every flow stage to GDS of the seven levels, the hand-off views,
the whole sign-off command with ``--record`` on each level, one after another,
and every own script (``make signoff-own``). The make command exited 0 after
14,515 s (242 minutes) on this machine: 13 minutes of layouts and views,
144 minutes of sign-off (19 to 21 minutes a level) and 85 minutes of own
scripts.

The layouts are those named in the README's status (``route_07`` to
``rf_05``, ``runs/seed_flush.rst``): the recorded figures that the seven runs
wrote into the clone's ``runs/signoff.csv`` equal, byte for byte, the
committed file.

Verdicts of the sign-off command, as printed:

::

   SIGNOFF PASS scd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scd_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scd_fast: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scd_fast_m1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scd_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scd_compact_m1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scd_rf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no locked copy beside it.
In the working checkout at the same commit, ``signoff run LEVEL.toml --only
lock`` passed on each of the seven levels (3 of 3 items each). ``record``
is not applicable because ``--record`` writes the figures instead of
comparing them.

The check lines of ``scd_rf``, whose groups all stopped before at "there is
no file build/rf/design.json" from an empty build folder, but for the lock
line:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  crossings    5 of 5 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  lvs          7 of 7 items passed, 260 s
   PASS  grid         7 of 7 items passed, 261 s
   PASS  coverage     3 of 3 items passed, 343 s
   PASS  bench        16 of 16 items passed, 343 s
   PASS  parasitics   3 of 3 items passed, 480 s
   PASS  electrical   13 of 13 items passed, 480 s
   PASS  slack        39 of 39 items passed, 482 s
   PASS  corners      11 of 11 items passed, 482 s
   PASS  routing      6 of 6 items passed, 727 s
   PASS  rtl          6 of 6 items passed, 729 s
   PASS  macros       15 of 15 items passed, 758 s
   PASS  clocks       16 of 16 items passed, 823 s
   PASS  constrained  19 of 19 items passed, 823 s
   PASS  exceptions   3 of 3 items passed, 823 s
   PASS  sdc          21 of 21 items passed, 823 s
   PASS  power        4 of 4 items passed, 838 s
   PASS  gatesim      24 of 24 items passed, 866 s
   PASS  ir           2 of 2 items passed, 968 s
   PASS  drc          3 of 3 items passed, 1090 s
   PASS  mutants      2 of 2 items passed, 1182 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared

Figures of ``scd_rf`` as the command printed them: setup slack 34.3 ps at
833 ps, hold slack 14.1 ps, 61,986 synthesized cells, die 45,198 um2, power
147.13 mW, 60,852 timed endpoints.

Own scripts: every target of ``make signoff-own`` exited 0 (the base's flow,
floorplan, project and four-state checks, then those of ``scd_eco``,
``scd_fast``, ``scd_fast_m1``, ``scd_compact``, ``scd_compact_m1`` and
``scd_rf``); the log holds 633 PASS lines, 51 of them a check failing its bad
input as it must.

Seen in the log and left as it is: the equivalence check's bad input (two
outputs swapped) ends INCONCLUSIVE after about 217 s in the trees of
``scd``, ``scd_fast``, ``scd_compact`` and ``scd_rf``, naming the two
swapped points as failing points. The check fails it, as it must, and its
bad-input target asks for the failing points, but the verdict is not a proof
of difference.
