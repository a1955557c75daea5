Forward seed across a flush: one layout round for every level
=============================================================

These runs take two changes into every level that ships, each laid out once.
The RTL change (commit ``9e64c0c``) makes engine 0 drop every forward seed of
a flushed pass, held, arriving or still on its way, from the flush to its
next accepted window. The locked bench's ``framing`` run begins with the
held-seed case, which failed on the RTL before the change in both simulators
(``seed message arrived before the previous one was written`` in engine 0's
forward receiver) and passes after it, with the other 11 runs. The
constraint change (commit ``10ea6e0``) lengthens the setup and hold times of
the SRAMs, and of the register files in ``scd_rf``, by 10% in both modes, as
the speed grade already did, because their timing views are typical only.

Every level was laid out again from its own synthesis, or from the base's
for ``scd_compact``, and the ECO levels were made again on their new bases
by the same scripts: the functional ECO on the base, the metal-only ECO of
the speed grade and the metal-only scaling of the compact derivative. Each
layout ran in its level's tree with the level's pinned thread count (8 for
the base, the functional ECO and the metal-only scaling, 7 for the others).
Slack is in ps, from the layout tool after the timing ECO unless sign-off is
named.

What limited the first layouts
------------------------------

``route_05``, the base with both changes, ended with +29.8 ps of setup and
+9.8 ps of hold at FF, on a scan hop into engine 2's backward seed sender.
Sign-off's slack group read +35.2 and +9.3 ps, under the 10 ps that the block
keeps for the top level. The base had no timing ECO, which the speed grade
and both derivatives run on the routed database to pad hold to 17 ps. The
stage moved from the speed grade's patch into ``flow/eco.tcl`` for every
level (commit ``4c62544``), and the base read +17.0 ps of hold after it
(``route_06``).

The speed grade's whole sign-off on ``fast_08`` then failed its frozen check:
231 pins of ``route_06`` stood elsewhere than in every release, and 182 in
another order, because the base placed its pins by ``place_pins`` from the
new netlist, while the speed grade's stand where a file written from the
base's released layout puts them. The base and the speed grade now both take
every pin from that file, ``flow/pins.tcl`` (commit ``85b6ada``), and
``route_07`` has the pins of every release. The floorplans of the speed grade
and both derivatives, and the final database of ``scd_compact``, came out
byte-identical with the change.

The spare census of ``fast_08`` failed: four groups of the register port
stood in engine 0's slot, at the median of the register port's cells, which
had spread east of the west end. ``fast_09`` holds those groups in the west
end, as ``scd_rf`` does (commit ``23c36aa``).

The whole sign-off of ``eco_03`` passed but read +7.1 ps of hold at FF in
shift on the ECO's ``u_scheduler.held_payload[9]``, which captures
``u_regport.request_payload[9]`` from ``clk_reg``. The layout tool read that
path some 18 ps better: sign-off puts the capture clock on the west leaf
10 ps later, and a capture from another clock gets no reconvergence credit.
The functional ECO now pads the core registers that register-port registers
feed 7 ps above its margin (commit ``865956d``), which sized that path's hold
buffer up in ``eco_04``.

The metal-only scaling on ``compact_05`` first missed setup by 7.3 ps and the
slew limit at 28 pins (``compact_m1.rst``, ``cm1_07``). The whole sign-off
of ``cm1_07`` then passed but read +3.7 ps of hold at FF in shift on the same
capture, built in spare flops behind one spare buffer. ``cm1_08`` gives such
data two spare buffers in series (commit ``d5c753d``).

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 12 12 12 24

   * - run
     - level
     - made on
     - synthesized cells
     - setup (func SS)
     - hold (FF)
     - change
   * - ``route_07``
     - ``scd``
     - own synthesis
     - 62,504
     - +24.4
     - +17.0
     -
   * - ``eco_04``
     - ``scd_eco``
     - ``route_07``
     - 62,135 (patched RTL)
     - +24.4
     - +15.0
     - 424 cells added, 0 moved, 48 removed, 692 nets routed again
   * - ``fast_09``
     - ``scd_fast``
     - own synthesis
     - 62,731
     - +47.6 at 769 ps
     - +17.0
     -
   * - ``m1_03``
     - ``scd_fast_m1``
     - ``fast_09``
     - 63,347 (patched RTL)
     - +47.6 at 769 ps
     - +17.0
     - 61 spares, 0 cells added or moved, 143 nets routed again
   * - ``compact_05``
     - ``scd_compact``
     - the base's netlist
     - 62,504
     - +15.9
     - +17.1
     -
   * - ``cm1_08``
     - ``scd_compact_m1``
     - ``compact_05``
     - 62,284 (variant RTL)
     - +13.9
     - +16.7
     - 443 spares, 0 cells added or moved, 772 nets routed again
   * - ``rf_05``
     - ``scd_rf``
     - own synthesis
     - 61,986 (own RTL)
     - +25.1
     - +16.9
     -

Every layout routed with no router violation. Superseded on the way:
``route_05`` and ``route_06`` (above), ``eco_02`` (on ``route_06``),
``eco_03`` (above, 424 cells added, +15.0 ps of hold in the layout tool),
``fast_08`` (census failed), ``m1_02`` (on ``fast_08``) and ``cm1_07``.

Sign-off
--------

The whole sign-off command ran on each layout, one at a time, with
``--record`` (excerpts in ``signoff_seed_flush.rst``). Every level has
SIGNOFF PASS and keeps at least 10 ps of hold at FF in both modes:

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 22 18

   * - level
     - layout
     - setup (func SS)
     - hold at FF, func / shift
     - verdict
   * - ``scd``
     - ``route_07``
     - +30.7
     - +15.0 / +15.0
     - SIGNOFF PASS
   * - ``scd_eco``
     - ``eco_04``
     - +30.6
     - +13.9 / +13.9
     - SIGNOFF PASS
   * - ``scd_fast``
     - ``fast_09``
     - +50.5 at 769 ps
     - +13.6 / +13.6
     - SIGNOFF PASS
   * - ``scd_fast_m1``
     - ``m1_03``
     - +50.5 at 769 ps
     - +13.6 / +13.6
     - SIGNOFF PASS
   * - ``scd_compact``
     - ``compact_05``
     - +23.2
     - +13.5 / +13.5
     - SIGNOFF PASS
   * - ``scd_compact_m1``
     - ``cm1_08``
     - +11.6
     - +13.6 / +13.3
     - SIGNOFF PASS
   * - ``scd_rf``
     - ``rf_05``
     - +34.3
     - +14.1 / +14.1
     - SIGNOFF PASS

The project's own checks passed on the same layouts (``make
check-flow check-floorplan-final checks-final checks-fails bench-four-state
bench-four-state-fails``, ``checks-eco``, ``fast-checks``, ``m1-checks``,
``compact-checks``, ``cm1-checks`` and ``rf-checks``). They needed the
changes named above, and the bad inputs of the metal-only levels name the
new mappings' spares and nets (commits ``e446f70`` and ``865956d``). No
``make release`` has run on these layouts.
