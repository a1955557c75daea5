Sausalito-SCD release 1.0
=========================

Release 1.0 is commit ``c10ef6b``, signed off by ``make release`` in a
clean clone (run ``release_01``): the sign-off command gave SIGNOFF PASS
with its release bars on both revisions, and every own script passed on both
layouts.

What ships
----------

- ``scd``, the base revision: RTL in ``rtl/``, layout ``route_04``.
- ``scd_eco``, the ECO revision: the base with the LDPC a-priori value scaled
  by 3/4, rounding toward zero, in every engine while ``CTRL.SCALE`` is 1. Its
  RTL is the base RTL with ``eco/rtl.patch``, and its layout (``eco_01``) is the
  base layout with 435 cells added and none moved. ``ID`` reads revision 2.
- For each revision, ``make views`` builds the GDS, the LEF abstract, Liberty
  at SS, TT and FF, the netlist, SPEF for each corner and the SDC of both
  modes. Views are built, not committed.
- The specification, the interface with both register maps, the integration
  notes, the closure record and the run records.

With ``CTRL.SCALE`` left at 0, ``scd_eco`` matches ``scd`` at every port in
every cycle, apart from the revision field of ``ID``. Firmware reads ``ID`` to
tell the revisions apart, and writes ``CTRL`` with bit 1 set to turn the
scaling on (0x3 when it also re-arms).

Known limits
------------

- DRC was sampled on a fifth of the die's windows.
- The SRAMs are black boxes in the GDS and in LVS.
- Power, IR drop and SRAM timing rest on typical-only SRAM views.
- The block keeps 10 ps of hold at FF for flat timing with the SoC, which was
  not run here.
