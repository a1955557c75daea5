Whole sign-offs of this round's layouts
=======================================

Each of the seven levels' layouts of ``seed_flush.rst`` was given to the
whole sign-off command, ``signoff run signoff/LEVEL.toml -j 6 --record``, one
run at a time in the working checkout, without the release bars. Each wrote
its figures to ``runs/signoff.csv``. ``scd_eco`` and ``scd_compact_m1`` were
signed off twice: the runs on ``eco_03`` and ``cm1_07`` passed too, but read
+7.1 and +3.7 ps of hold at FF in shift, under the 10 ps kept for the top
level, and the layouts ``eco_04`` and ``cm1_08`` replaced them. Their records
are those of the second runs. The lock group passes in the working checkout
(9 locked files).

::

   SIGNOFF PASS scd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scd_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scd_fast_m1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scd_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scd_compact_m1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scd_rf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures, from each run's report:

::

   scd (route_07):             setup +30.7 ps SS, hold +15.0 / +15.0 ps FF (func / shift), 149.2 mW, IR 0.61%,
                               skew 32.1 ps, port registers 10.5 ps, 71,887 placed cells, 59.8%, 0 DRC, 0 router
   scd_eco (eco_04):           setup +30.6 ps SS, hold +13.9 / +13.9 ps FF (func / shift), 147.9 mW, IR 0.60%,
                               skew 32.2 ps, port registers 10.5 ps, 72,263 placed cells, 59.9%, 0 DRC, 0 router
   scd_fast (fast_09):         setup +50.5 ps SS, hold +13.6 / +13.6 ps FF (func / shift), 156.8 mW, IR 0.65%,
                               skew 32.2 ps, port registers 11.2 ps, 73,868 placed cells, 60.4%, 0 DRC, 0 router
   scd_fast_m1 (m1_03):        setup +50.5 ps SS, hold +13.6 / +13.6 ps FF (func / shift), 156.8 mW, IR 0.65%,
                               skew 32.0 ps, port registers 11.0 ps, 73,868 placed cells, 60.4%, 0 DRC, 0 router
   scd_compact (compact_05):   setup +23.2 ps SS, hold +13.5 / +13.5 ps FF (func / shift), 148.9 mW, IR 0.45%,
                               skew 32.2 ps, port registers 14.0 ps, 73,701 placed cells, 69.6%, 0 DRC, 0 router
   scd_compact_m1 (cm1_08):    setup +11.6 ps SS, hold +13.6 / +13.3 ps FF (func / shift), 147.8 mW, IR 0.45%,
                               skew 32.1 ps, port registers 13.8 ps, 73,701 placed cells, 69.6%, 0 DRC, 0 router
   scd_rf (rf_05):             setup +34.3 ps SS, hold +14.1 / +14.1 ps FF (func / shift), 147.1 mW, IR 0.78%,
                               skew 32.2 ps, port registers 10.9 ps, 73,399 placed cells, 65.9%, 0 DRC, 0 router

The DRC deck ran on 122 of the 610 windows of the base's outline, 104 of 520
in the compact derivative's and 94 of 470 in the register-file
derivative's. The mutant group left three survivors in each level (one of
all mutants and two of the control mutants) and two in ``scd_rf``, as each
report lists them. ``rtl`` rested 7 of 45,045 compare points of ``scd_fast``
and 6 of ``scd_fast_m1`` on random cycles, and none in the other levels.
