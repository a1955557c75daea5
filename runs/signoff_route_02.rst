Whole sign-off of route_02
==========================

The whole sign-off command ran on the final layout of ``route_02`` (flow of
commit ``b715cb5``, RTL ``d50c5c9``), with ``make signoff``. Its verdict and
check lines, as printed:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 35 s
   N/A   antenna      the kit has no antenna rules
   FAIL  structure    6 of 7 items passed, 46 s
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_latch
   PASS  design       14 of 14 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 204 s
   FAIL  lvs          6 of 7 items passed, 269 s
           fail wells: 395 n-wells reach no tap (fill every row): 573.507,75.06 um, 573.507,74.52 um, 573.507,75.6 um, 573.507,72.9 um, 573.507,72.36 um and 390 more
   PASS  grid         7 of 7 items passed, 312 s
   FAIL  crossings    2 of 6 items passed, 482 s
           fail unlisted/func: 32 crossings with no [[crossing]] entry: u_regport.request (clk_reg) to u_scheduler.u_request_sync.stage_first (clk_core), u_regport.request_kind[2] (clk_reg) to u_sched
           fail synchroniser/port_request: port_request, core_acknowledge, core_ready: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times
           fail qualified/port_kind: port_kind, port_payload, core_response: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchr
           fail other/rst_core_n: rst_core_n, rst_reg_n: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous counts once fr
   PASS  placement    4 of 4 items passed, 483 s
   PASS  coverage     3 of 3 items passed, 549 s
   PASS  power        4 of 4 items passed, 605 s
   PASS  macros       15 of 15 items passed, 682 s
   PASS  bench        16 of 16 items passed, 719 s
   PASS  parasitics   3 of 3 items passed, 765 s
   PASS  electrical   13 of 13 items passed, 765 s
   PASS  slack        39 of 39 items passed, 767 s
   PASS  corners      11 of 11 items passed, 767 s
   PASS  ir           2 of 2 items passed, 810 s
   PASS  routing      6 of 6 items passed, 1137 s
   PASS  constrained  19 of 19 items passed, 1150 s
   PASS  clocks       16 of 16 items passed, 1150 s
   PASS  exceptions   3 of 3 items passed, 1151 s
   PASS  sdc          21 of 21 items passed, 1151 s
   FAIL  rtl          5 of 6 items passed, 1161 s
           fail registers: 10 of 13934 registers' next states differ from the RTL: g_engine[0].u_engine.u_lane_control.apply_arm, g_engine[0].u_engine.u_lane_control.apply_config, g_engine[0].u_engine
   PASS  gatesim      24 of 24 items passed, 1267 s
   FAIL  drc          3 of 5 items passed, 1703 s
           fail rule/M4.S.2: 292 of 'Min. horizontal spacing between M4 : 40nm' at (444.78, 28.09) in scd, (444.81, 28.09) in scd, (444.78, 29.24) in scd and 289 more; stock blocks have none
           fail rule/M4.W.5: 12 of 'Min. horizontal width of M4 : 44nm' at (191.67, 69.90) in scd, (191.69, 69.90) in scd, (191.67, 68.84) in scd and 9 more; stock blocks have none
   PASS  mutants      2 of 2 items passed, 1776 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF FAIL scd (not signed off): 23 passed; failed: rtl, structure, crossings, drc, lvs, record; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks that followed all passed: scan shift through the 12
chains, the four-state reset check, skew (21.2 ps at SS, 16.5 ps at FF) and
port registers at every corner and mode, the ECO-point slack (382.8 to
429.7 ps), equivalence of the final netlist, SLVT share (7.2%), the floorplan
check and the flow check. Each also failed its bad input, as it must.

Three of the failures were in the sign-off configuration, not the layout. The
crossings were listed by net names that match no register, the lock-up latch
was not allowed, and synthesis had joined ten registers of engine 0's
command delay line with equal ones, which the register-by-register RTL
comparison cannot follow while the equivalence check proves them. The
configuration now names the crossing registers, allows the latch and lists
those registers as retimed. The drc and lvs findings are layout faults and
went back to the flow. ``record`` fails until a whole run writes
``runs/signoff.csv``.
