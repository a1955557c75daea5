Release run release_01
=======================

``main`` was cloned afresh at commit ``e96084c`` with ``build/`` on a new empty
folder under ``/var/cache``. A first ``make release`` there rebuilt both
revisions to GDS and wrote the views, then stopped at the sign-off command,
which refuses ``--record`` beside ``--release``. ``runs/signoff.csv`` then
gained the rows of ``scd_eco`` from a recording run of the command's figure
groups on the same layout, committed as ``c10ef6b``, which the clone pulled.
No flow input changed, so no stage ran again, and ``make release`` ran the
whole sign-off command with its release bars on both revisions and every own
script on both layouts. It exited 0 after 56 minutes.

Check lines of ``scd``:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 39 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 72 s
   PASS  crossings    5 of 5 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  placement    4 of 4 items passed, 259 s
   PASS  bench        16 of 16 items passed, 300 s
   PASS  lvs          7 of 7 items passed, 301 s
   PASS  parasitics   3 of 3 items passed, 453 s
   PASS  electrical   13 of 13 items passed, 453 s
   PASS  slack        39 of 39 items passed, 454 s
   PASS  corners      11 of 11 items passed, 454 s
   PASS  grid         7 of 7 items passed, 527 s
   PASS  power        4 of 4 items passed, 552 s
   PASS  ir           2 of 2 items passed, 811 s
   PASS  rtl          7 of 7 items passed, 832 s
   PASS  exceptions   3 of 3 items passed, 916 s
   PASS  constrained  19 of 19 items passed, 916 s
   PASS  clocks       16 of 16 items passed, 916 s
   PASS  sdc          21 of 21 items passed, 917 s
   PASS  macros       15 of 15 items passed, 952 s
   PASS  routing      6 of 6 items passed, 1001 s
   PASS  gatesim      24 of 24 items passed, 1020 s
   PASS  drc          3 of 3 items passed, 1457 s
   PASS  mutants      2 of 2 items passed, 1462 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Check lines of ``scd_eco``:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 60 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 211 s
   PASS  placement    4 of 4 items passed, 235 s
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  frozen       6 of 6 items passed, 287 s
   PASS  bench        16 of 16 items passed, 287 s
   PASS  coverage     3 of 3 items passed, 314 s
   PASS  grid         7 of 7 items passed, 320 s
   PASS  rtl          6 of 6 items passed, 384 s
   PASS  parasitics   3 of 3 items passed, 391 s
   PASS  electrical   13 of 13 items passed, 392 s
   PASS  slack        39 of 39 items passed, 400 s
   PASS  corners      11 of 11 items passed, 406 s
   PASS  crossings    5 of 5 items passed, 409 s
   PASS  lvs          7 of 7 items passed, 458 s
   PASS  macros       15 of 15 items passed, 755 s
   PASS  exceptions   3 of 3 items passed, 762 s
   PASS  clocks       16 of 16 items passed, 762 s
   PASS  constrained  19 of 19 items passed, 762 s
   PASS  sdc          21 of 21 items passed, 762 s
   PASS  power        4 of 4 items passed, 765 s
   PASS  routing      6 of 6 items passed, 976 s
   PASS  ir           2 of 2 items passed, 986 s
   PASS  gatesim      24 of 24 items passed, 991 s
   PASS  drc          3 of 3 items passed, 1430 s
   PASS  mutants      2 of 2 items passed, 1457 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own scripts' verdicts, as printed (each bad-input case prints its
expected failure before its PASS line, left out here):

::

   PASS unconstrained: check_setup
   PASS sdc_unmatched: read_sdc
   PASS placement: check_placement
   PASS supply: supply pins and check_power_grid
   PASS unrouted: unrouted nets and check_wiring
   PASS router_drc: router report
   PASS setup_slack: worst func_slow 25.3, func_fast 221.5, shift_slow 4695.5, shift_fast 4805.0
   PASS hold_slack: worst func_slow 38.3, func_fast 9.1, shift_slow 8.8, shift_fast 9.1
   PASS outline: core 596.16 x 93.15 um
   PASS utilization: 59.9% (start 58%, placed at most 68%)
   PASS macros: 42 macros 
   PASS keep-outs: 42 pin-room blockages, 0 cells inside a macro halo
   PASS pins: 287 ports 
   PASS layers: signals M2-M7, supply straps up to M7
   PASS scan: 12 chains of 1140 to 1141 flops (spread 0.1%), 13689 scan flops, 1 lock-up latch 
   PASS: 12 chains shift, 1140 to 1141 flops, spread 0.1%
   PASS: every control output is known and every idle data output is zero after reset
   PASS: every clk_core sink has an arrival (0 without)
   PASS: clk_core skew 20.8 ps, limit 60 ps (slow, func)
   PASS: clk_core port registers within 35 ps of the mean arrival (0 outside, slow, func)
   PASS: clk_reg port registers within 35 ps of the mean arrival (0 outside, slow, func)
   PASS: clock check (slow, func)
   PASS: every clk_core sink has an arrival (0 without)
   PASS: clk_core skew 20.8 ps, limit 60 ps (slow, shift)
   PASS: clk_core port registers within 35 ps of the mean arrival (0 outside, slow, shift)
   PASS: clk_reg port registers within 35 ps of the mean arrival (0 outside, slow, shift)
   PASS: clock check (slow, shift)
   PASS: every clk_core sink has an arrival (0 without)
   PASS: clk_core skew 16.7 ps, limit 60 ps (fast, func)
   PASS: clk_core port registers within 35 ps of the mean arrival (0 outside, fast, func)
   PASS: clk_reg port registers within 35 ps of the mean arrival (0 outside, fast, func)
   PASS: clock check (fast, func)
   PASS: every clk_core sink has an arrival (0 without)
   PASS: clk_core skew 16.7 ps, limit 60 ps (fast, shift)
   PASS: clk_core port registers within 35 ps of the mean arrival (0 outside, fast, shift)
   PASS: clk_reg port registers within 35 ps of the mean arrival (0 outside, fast, shift)
   PASS: clock check (fast, shift)
   PASS: clock checks
   PASS: engine 0, 12 registers, worst slack 415.5 ps, from g_engine[0].u_engine.apri_second[0]$_DFF_P_/QN to g_engine[0].u_engine.forward_sum_third[5]$_DFF_P_/D
   PASS: engine 1, 12 registers, worst slack 387.1 ps, from g_engine[1].u_engine.apri_second[0]$_DFF_P_/QN to g_engine[1].u_engine.forward_sum_third[5]$_DFF_P_/D
   PASS: engine 2, 12 registers, worst slack 427.2 ps, from g_engine[2].u_engine.apri_second[0]$_DFF_P_/QN to g_engine[2].u_engine.forward_sum_third[5]$_DFF_P_/D
   PASS: engine 3, 12 registers, worst slack 383.7 ps, from g_engine[3].u_engine.apri_second[0]$_DFF_P_/QN to g_engine[3].u_engine.forward_sum_third[5]$_DFF_P_/D
   PASS: engine 4, 12 registers, worst slack 388.2 ps, from g_engine[4].u_engine.apri_second[0]$_DFF_P_/QN to g_engine[4].u_engine.forward_sum_third[5]$_DFF_P_/D
   PASS: engine 5, 12 registers, worst slack 421.2 ps, from g_engine[5].u_engine.apri_second[0]$_DFF_P_/QN to g_engine[5].u_engine.forward_sum_third[5]$_DFF_P_/D
   PASS: slack check, every engine keeps 300.0 ps at its a-priori registers
   PASS: build/flow/final/scd.v is equivalent to the RTL (9 s)
   PASS: SLVT share 7.0% is within 28%
   PASS: the check failed the bad input as it must
   PASS: the check failed the bad input as it must
   PASS: the check failed the bad input as it must
   PASS: the check failed the bad input as it must
   PASS: the check failed the bad input as it must
   pass  workload  FIGURE trellis_gbps 7.2029 FIGURE turnaround_cycles 266 
   pass  arithmetic  FIGURE turnaround_cycles 266 
   pass  framing  FIGURE turnaround_cycles 266 
   pass  seeds  FIGURE turnaround_cycles 266 
   pass  reset_core  FIGURE turnaround_cycles 266 
   pass  reset_reg  FIGURE turnaround_cycles 266 
   pass  reset_both  FIGURE turnaround_cycles 266 
   pass  reset_sweep  FIGURE turnaround_cycles 266 
   pass  registers  FIGURE turnaround_cycles 266 
   pass  counters  FIGURE turnaround_cycles 266 
   pass  mixed_1  FIGURE turnaround_cycles 266 
   pass  mixed_2  FIGURE turnaround_cycles 266 
   PASS: the four-state run failed the bad input as it must
   PASS: 12 chains shift, 1141 to 1166 flops, spread 2.2%
   PASS: every control output is known and every idle data output is zero after reset
   PASS: every clk_core sink has an arrival (0 without)
   PASS: clk_core skew 20.5 ps, limit 60 ps (slow, func)
   PASS: clk_core port registers within 35 ps of the mean arrival (0 outside, slow, func)
   PASS: clk_reg port registers within 35 ps of the mean arrival (0 outside, slow, func)
   PASS: clock check (slow, func)
   PASS: every clk_core sink has an arrival (0 without)
   PASS: clk_core skew 20.5 ps, limit 60 ps (slow, shift)
   PASS: clk_core port registers within 35 ps of the mean arrival (0 outside, slow, shift)
   PASS: clk_reg port registers within 35 ps of the mean arrival (0 outside, slow, shift)
   PASS: clock check (slow, shift)
   PASS: every clk_core sink has an arrival (0 without)
   PASS: clk_core skew 16.9 ps, limit 60 ps (fast, func)
   PASS: clk_core port registers within 35 ps of the mean arrival (0 outside, fast, func)
   PASS: clk_reg port registers within 35 ps of the mean arrival (0 outside, fast, func)
   PASS: clock check (fast, func)
   PASS: every clk_core sink has an arrival (0 without)
   PASS: clk_core skew 16.9 ps, limit 60 ps (fast, shift)
   PASS: clk_core port registers within 35 ps of the mean arrival (0 outside, fast, shift)
   PASS: clk_reg port registers within 35 ps of the mean arrival (0 outside, fast, shift)
   PASS: clock check (fast, shift)
   PASS: clock checks
   PASS: build/eco/flow/final/scd.v is equivalent to the RTL (13 s)
   PASS: SLVT share 7.2% is within 28%
   PASS: the power grid, its pins and its vias are unchanged
   PASS: the check failed the bad input as it must
   pass  workload  FIGURE trellis_gbps 7.2029 FIGURE turnaround_cycles 266 
   pass  arithmetic  FIGURE turnaround_cycles 266 
   pass  framing  FIGURE turnaround_cycles 266 
   pass  seeds  FIGURE turnaround_cycles 266 
   pass  reset_core  FIGURE turnaround_cycles 266 
   pass  reset_reg  FIGURE turnaround_cycles 266 
   pass  reset_both  FIGURE turnaround_cycles 266 
   pass  reset_sweep  FIGURE turnaround_cycles 266 
   pass  registers  FIGURE turnaround_cycles 266 
   pass  counters  FIGURE turnaround_cycles 266 
   pass  mixed_1  FIGURE turnaround_cycles 266 
   pass  mixed_2  FIGURE turnaround_cycles 266 
   pass  scale_workload  FIGURE trellis_gbps 7.2029 FIGURE turnaround_cycles 266 
   pass  scale_arithmetic  FIGURE turnaround_cycles 266 
   pass  scale_edges  FIGURE turnaround_cycles 266 
   pass  scale_mid_pass  FIGURE turnaround_cycles 266 
   pass  scale_resets  FIGURE turnaround_cycles 266 
   pass  workload  FIGURE trellis_gbps 7.2029 FIGURE turnaround_cycles 266 
   pass  arithmetic  FIGURE turnaround_cycles 266 
   pass  framing  FIGURE turnaround_cycles 266 
   pass  seeds  FIGURE turnaround_cycles 266 
   pass  reset_core  FIGURE turnaround_cycles 266 
   pass  reset_reg  FIGURE turnaround_cycles 266 
   pass  reset_both  FIGURE turnaround_cycles 266 
   pass  reset_sweep  FIGURE turnaround_cycles 266 
   pass  registers  FIGURE turnaround_cycles 266 
   pass  counters  FIGURE turnaround_cycles 266 
   pass  mixed_1  FIGURE turnaround_cycles 266 
   pass  mixed_2  FIGURE turnaround_cycles 266 
   pass  scale_workload  FIGURE trellis_gbps 7.2029 FIGURE turnaround_cycles 266 
   pass  scale_arithmetic  FIGURE turnaround_cycles 266 
   pass  scale_edges  FIGURE turnaround_cycles 266 
   pass  scale_mid_pass  FIGURE turnaround_cycles 266 
   pass  scale_resets  FIGURE turnaround_cycles 266 
   same  workload  8980 lines
   same  arithmetic  7071 lines
   same  framing  51606 lines
   same  seeds  10249 lines
   same  reset_core  12662 lines
   same  reset_reg  8989 lines
   same  reset_both  8674 lines
   same  reset_sweep  43207 lines
   same  counters  80819 lines
   same  mixed_seed1  19162 lines
   same  mixed_seed2  16686 lines
   every run is cycle-exact
