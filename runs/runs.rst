Runs
====

Every run of the flow that decided something, at full size. Slack is the
worst of the mode and corner named, in ps, from the layout tool's own
extraction unless the record says otherwise. Area is standard cells without
fill and taps, and utilization counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 10 8 12 9 8 13

   * - run
     - RTL commit
     - stage reached
     - setup WNS (func SS)
     - TNS
     - hold WNS (func FF)
     - overflow
     - router DRC
     - cells, area, utilization
   * - ``place_01``
     - ``4bf3150``
     - placement
     - +28.9
     - 0
     - not timed
     - not routed
     - not routed
     - 61,616 synthesized, 58.6%
   * - ``place_02``
     - ``d4ce333``
     - placement
     - +28.6
     - 0
     - not timed
     - not routed
     - not routed
     - 62,738 synthesized, 59.1%
   * - ``route_01``
     - ``c47aff0``
     - detailed route, fill, GDS
     - +16.6
     - 0
     - +8.6
     - 0
     - 0
     - 72,268 placed, 10,808 um2, 60%

   * - ``route_02``
     - ``d50c5c9``
     - GDS, sign-off timing and layout
     - +30.0 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 59.8%

   * - ``route_03``
     - ``d50c5c9``
     - GDS, whole sign-off
     - +30.0 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 59.8%

   * - ``route_04``
     - ``a047c60``
     - GDS, whole sign-off from a clean checkout
     - +30.0 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 0
     - 0
     - 60%

   * - ``eco_01``
     - ``d50c5c9`` + ECO patch
     - ECO on ``route_04``, GDS
     - +25.3 (layout tool)
     - 0
     - +12.3 (layout tool)
     - 0
     - 0
     - 435 added, 0 moved, 60%

   * - ``release_01``
     - ``d50c5c9``, and the ECO patch
     - ``make release`` on both revisions
     - +30.0 / +30.0 (sign-off)
     - 0
     - +11.2 / +11.2 (sign-off)
     - 0
     - 0
     - 59.9% / 60.0%

   * - ``fast_01``
     - ``d50c5c9``
     - GDS, sign-off timing (``scd_fast``)
     - +20.7 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0
     - 7.1% SLVT placed

   * - ``fast_02``
     - ``d50c5c9``
     - GDS, sign-off timing
     - +21.0 (sign-off)
     - 0
     - +15.4 (sign-off)
     - 0
     - 0
     - slew over at 2 pins

   * - ``fast_03``
     - ``d50c5c9``
     - GDS
     - +15.1 (layout tool)
     - 0
     - +13.7 (layout tool)
     - 0
     - 0
     - 6.1% SLVT placed

   * - ``fast_04``
     - ``d50c5c9``
     - GDS, sign-off timing
     - +48.2 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 6.5% SLVT placed

   * - ``fast_05``
     - ``d50c5c9``
     - timing ECO, GDS, whole sign-off
     - +48.2 (sign-off)
     - 0
     - +14.2 (sign-off)
     - 0
     - 0
     - 62,757 synthesized, 11,056 um2, 60.4%, 10.9% SLVT

   * - ``release_02``
     - ``d50c5c9``, and the ECO patch
     - ``make release`` on the three levels
     - +30.0 / +30.0 / +48.2 (sign-off)
     - 0
     - +11.2 / +11.2 / +14.2 (sign-off)
     - 0
     - 0
     - ``scd`` / ``scd_eco`` / ``scd_fast``

   * - ``fast_06``
     - ``d50c5c9``
     - GDS from ``fast_05``'s clock tree, sign-off timing
     - +48.1 (sign-off)
     - 0
     - +11.7 (sign-off)
     - 0
     - 0
     - hold by class of end, 4,134 delay cells, 10,878 um2

   * - ``fast_07``
     - ``d50c5c9``
     - spare cells, timing ECO, GDS, whole sign-off
     - +21.1 (sign-off)
     - 0
     - +14.8 (sign-off)
     - 0
     - 0
     - 1,224 spare and tie cells, 4,180 delay cells, 10,987 um2, 60.3%

   * - ``m1_01``
     - ``d50c5c9`` and the metal-only patch
     - metal-only ECO on ``fast_07``, GDS, whole sign-off
     - +21.1 (sign-off)
     - 0
     - +14.8 (sign-off)
     - 0
     - 0
     - 61 spares used, 142 nets routed again, ``det_ext`` +54.7

   * - ``release_03``
     - ``d50c5c9``, and the two ECO patches
     - ``make release`` on the four levels
     - +30.0 / +30.0 / +21.1 / +21.1 (sign-off)
     - 0
     - +11.2 / +11.2 / +14.8 / +14.8 (sign-off)
     - 0
     - 0
     - ``scd`` / ``scd_eco`` / ``scd_fast`` / ``scd_fast_m1``

   * - ``compact_01``
     - ``d50c5c9`` (base netlist)
     - compact derivative, first outline, GDS, slack and electrical
     - +21.2 (sign-off)
     - 0
     - +13.6 (sign-off)
     - 0
     - 0
     - 67.95% at the start, spare census failed
   * - ``compact_02``
     - ``d50c5c9`` (base netlist)
     - derived outline, base pin order, GDS, slack and electrical
     - +30.3 (sign-off)
     - 0
     - +14.5 (sign-off)
     - 0
     - 0
     - 68.01% at the start, die 50,787.2 um2
   * - ``compact_03``
     - ``d50c5c9`` (base netlist)
     - soft-output groups at the edge, GDS, whole sign-off
     - +24.2 (sign-off)
     - 0
     - +14.6 (sign-off)
     - 0
     - 0
     - spare census failed
   * - ``compact_04``
     - ``d50c5c9`` (base netlist)
     - spare targets held in their slot, GDS, whole sign-off
     - +22.7 (sign-off)
     - 0
     - +14.8 (sign-off)
     - 0
     - 0
     - 10,910 um2, 69.7% routed, die 50,787.2 um2

   * - ``release_04``
     - ``d50c5c9``, and the two ECO patches
     - ``make release`` on the five levels
     - +30.0 / +30.0 / +21.1 / +21.1 / +22.7 (sign-off)
     - 0
     - +11.2 / +11.2 / +14.8 / +14.8 / +14.8 (sign-off)
     - 0
     - 0
     - ``scd`` / ``scd_eco`` / ``scd_fast`` / ``scd_fast_m1`` / ``scd_compact``

   * - ``cm1_01`` to ``cm1_03``
     - variant RTL (``compact_m1/rtl.patch``)
     - metal-only mapping on ``compact_04``: spares at their inputs, inputs
       ahead of inverters, copies through inverter pairs
     - -219.8 / -121.8 / -24.5 (changed paths)
     - 0
     - +20.2 / +1.3 / +0.1 (changed paths)
     - 0
     - 0
     - 429 / 390 / 391 spares, 0 cells added or moved

   * - ``cm1_04``
     - variant RTL
     - every inverter or buffer ahead of an input absorbed, sign-off
       ``--only``
     - +22.1 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 33 slew
     - 0
     - 390 spares; equiv and rtl failed on 18 register-port registers

   * - ``cm1_05``
     - variant RTL
     - proved substitution, spare buffers for reach, chain places by wiring
     - +20.8 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0
     - 441 spares

   * - ``cm1_06``
     - variant RTL
     - hold buffer at the ``clk_reg`` capture, whole sign-off
     - +22.7 (sign-off)
     - 0
     - +14.9 (sign-off)
     - 0
     - 0
     - 442 spares, 0 cells added or moved, 779 nets routed again

   * - ``release_05``
     - ``d50c5c9``, the three patches of the ECOs and the variant
     - ``make release`` on the six levels
     - +30.0 / +30.0 / +21.1 / +21.1 / +22.7 / +22.7 (sign-off)
     - 0
     - +11.2 / +11.2 / +14.8 / +14.8 / +14.8 / +14.9 (sign-off)
     - 0
     - 0
     - ``scd`` / ``scd_eco`` / ``scd_fast`` / ``scd_fast_m1`` / ``scd_compact`` / ``scd_compact_m1``

   * - ``rf_01``
     - ``d50c5c9`` with ``rf/rtl.patch``
     - detailed routing, stopped
     - +26.9 (global routes)
     - 0
     - +16.0 (global routes)
     - 0
     - 1,692
     - kit's register-file abstract; faults at the register files' pin edges

   * - ``rf_01b``
     - as ``rf_01``
     - final, sign-off slack and electrical
     - +40.7 (sign-off)
     - 0
     - +14.4 (sign-off)
     - 0
     - 0
     - abstract with M4 obstructed; slots of 1,362 sites

   * - ``rf_02``
     - as ``rf_01``, bank check armed after reset
     - final, whole sign-off
     - +52.3 (sign-off)
     - 0
     - +14.7 (sign-off)
     - 0
     - 0
     - slots of 1,360 sites; rtl, sdc and the spare census failed

   * - ``rf_03``
     - as ``rf_02``
     - final, whole sign-off
     - +48.1 (sign-off)
     - 0
     - +14.9 (sign-off)
     - 0
     - 0
     - register files derated, port spares by cover; rtl failed on a wrong retimed entry

   * - ``rf_04``
     - as ``rf_02``
     - final, whole sign-off passed
     - +48.1 (sign-off)
     - 0
     - +14.9 (sign-off)
     - 0
     - 0
     - ``scd_rf`` signed off, 45,198.3 um2

   * - ``route_05``
     - ``9e64c0c``, SRAM check times lengthened
     - final, sign-off slack
     - +35.2 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - no timing ECO; hold under 10 ps at a scan hop

   * - ``route_06``
     - as ``route_05``
     - final
     - +29.8
     - 0
     - +17.0
     - 0
     - 0
     - timing ECO added; 231 pins moved by the new netlist

   * - ``route_07``
     - as ``route_05``
     - final, whole sign-off passed
     - +30.7 (sign-off)
     - 0
     - +15.0 (sign-off)
     - 0
     - 0
     - pins from ``flow/pins.tcl``; ``scd`` signed off

   * - ``eco_03``
     - as ``route_05`` with the ECO's patch
     - ECO on ``route_07``, whole sign-off passed
     - +30.6 (sign-off)
     - 0
     - +7.1 (sign-off, shift)
     - 0
     - 0
     - 424 cells added; hold under 10 ps on a capture from ``clk_reg``

   * - ``eco_04``
     - as ``eco_03``
     - ECO on ``route_07``, whole sign-off passed
     - +30.6 (sign-off)
     - 0
     - +13.9 (sign-off)
     - 0
     - 0
     - core registers fed from the register port padded 7 ps more; ``scd_eco`` signed off

   * - ``fast_08``
     - ``9e64c0c`` at 769 ps
     - final, whole sign-off stopped
     - +27.8
     - 0
     - +17.0
     - 0
     - 0
     - frozen pins failed against ``route_06``; spare census failed

   * - ``fast_09``
     - as ``fast_08``
     - final, whole sign-off passed
     - +50.5 (sign-off)
     - 0
     - +13.6 (sign-off)
     - 0
     - 0
     - register port's groups in the west end; ``scd_fast`` signed off

   * - ``m1_03``
     - as ``fast_08`` with the metal-only patch
     - metal-only ECO on ``fast_09``, whole sign-off passed
     - +50.5 (sign-off)
     - 0
     - +13.6 (sign-off)
     - 0
     - 0
     - 61 spares, 143 nets; ``scd_fast_m1`` signed off

   * - ``compact_05``
     - ``route_05``'s netlist
     - final, whole sign-off passed
     - +23.2 (sign-off)
     - 0
     - +13.5 (sign-off)
     - 0
     - 0
     - ``scd_compact`` signed off

   * - ``cm1_07``
     - as ``eco_03`` with the variant patch
     - metal-only ECO on ``compact_05``, whole sign-off passed
     - +11.8 (sign-off)
     - 0
     - +3.7 (sign-off, shift)
     - 0
     - 0
     - 442 spares; hold under 10 ps on a capture from ``clk_reg``

   * - ``cm1_08``
     - as ``cm1_07``
     - metal-only ECO on ``compact_05``, whole sign-off passed
     - C+50.5 (sign-off)
     - 0
     - C+13.6 (sign-off)
     - 0
     - 0
     - two hold buffers on that capture, 443 spares; ``scd_compact_m1`` signed off

   * - ``rf_05``
     - ``9e64c0c`` with ``rf/rtl.patch``
     - final, whole sign-off passed
     - +34.3 (sign-off)
     - 0
     - +14.1 (sign-off)
     - 0
     - 0
     - ``scd_rf`` signed off

Records: ``place_01.rst``, ``route_01.rst``, ``route_02.rst``,
``signoff_route_02.rst``, ``route_03.rst``, ``signoff_route_03.rst`` (the whole sign-off
that passed), ``route_04.rst`` (hold margin at FF), ``signoff_route_04.rst``
(``make signoff`` from a clean checkout), ``eco_01.rst`` (the functional ECO), ``signoff_release_01.rst`` (release 1.0,
both revisions; ``scd`` / ``scd_eco`` in its row), ``record_01.rst`` (the
recorded figures of ``scd`` from the released layout), ``fast.rst`` (the speed
grade ``scd_fast``, runs ``fast_01`` to ``fast_05``), ``signoff_release_02.rst``
(release 1.1, the three levels), ``fast_spares.rst`` (the speed grade's hold
padding by class and its spare cells, ``fast_06`` and ``fast_07``),
``fast_m1.rst`` (the metal-only ECO ``m1_01``), ``signoff_release_03.rst``
(release 1.2, the four levels), ``compact.rst`` (the compact derivative
``scd_compact``, runs ``compact_01`` to ``compact_04``), ``signoff_release_04.rst``
(release 1.3, the five levels), ``compact_m1.rst`` (the metal-only scaling
``scd_compact_m1`` on the derivative, runs ``cm1_01`` to ``cm1_06``),
``signoff_release_05.rst`` (release 1.4, the six levels), ``rf.rst`` (the register-file derivative ``scd_rf``, runs ``rf_01`` to
``rf_04``), ``signoff_rf_04.rst`` (its whole sign-off), ``seed_flush.rst``
(every level laid out again with engine 0's seed drop and the lengthened
SRAM check times, ``route_05`` to ``rf_05``) and ``signoff_seed_flush.rst``
(their whole sign-offs) and ``signoff_clean_01.rst`` (``make signoff`` of the
seven levels from a clean clone).
