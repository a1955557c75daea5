Functional ECO on route_04
==========================

Run ``eco_01`` builds ``scd_eco`` on the final database of ``route_04`` with
``make eco-layout`` (commit ``ea22163``, eight threads, as in the release run): the patched RTL is synthesized with
the base's settings, ``scripts/eco_patch.py`` finds the changed logic, and
``flow/eco_function.tcl`` carries it into the routed database, routes it
incrementally and fills. The floorplan, pins, macros, clock tree and grid are
not touched.

What changed
------------

The patch compared 17,787 endpoints (register inputs, SRAM pins and outputs)
of the base layout's netlist with the patched netlist, by 65,536 random
patterns and a SAT proof of the 43 endpoints that the new registers reach.
In each engine the kept net ``apri_effective`` takes the place of the second
a-priori register's output, so the forward sum and the input buffer keep
their routed logic.

================================================================================  ======
item                                                                              count
================================================================================  ======
register-port endpoints changed                                                   22
new registers                                                                     37
a-priori bits fed from the scaler                                                 36
logic cells copied from the patched netlist (scaler, enable path, register port)  363
base pins moved onto new nets                                                     58
================================================================================  ======

The 37 new flops are ``u_regport.scale``, the bit-9 payload registers that the
base's synthesis had removed as constant (``u_regport.request_payload[9]``,
``u_scheduler.held_payload[9]``, ``u_scheduler.command[9]`` and
``command_pass[9]`` of engines 0 to 4), and in each engine the bit-9 delay
stages, ``payload_scale``, ``pending_scale`` and the pass setting ``scale``.
Each hangs on the clock leaf of a register of its own module and enters that
register's scan chain just ahead of it.

Layout
------

=================================  ==========  ==========
figure                             route_04    eco_01
=================================  ==========  ==========
cells added                        .           435
cells moved                        .           0
base cells removed (dead logic)    .           44
nets routed again                  .           696
router DRC                         0           0
setup, worst (layout tool, ps)     +25.3       +25.3
hold, worst (layout tool, ps)      +8.8        +12.3
=================================  ==========  ==========

The 435 cells are the 363 copied cells, 37 flops, 27 buffers for slew and
capacitance, and 8 hold pads. The power grid of the ECO layout equals the
base's shape for shape (``make check-power-grid-eco``), and the netlist is
proved equal to the patched RTL (``make check-equiv-eco``).

Trials before this run
----------------------

Four trials on an early draft of the RTL patch set the method:

* Copying every changed register's cone copied the forward-sum adders of all
  six engines (340 cells), and the copied adders, unsized, missed setup by
  380 ps. The kept net and its substitution leave the adders as routed.
* The scaler, built by synthesis as a chain of full adders, missed setup by
  283 ps. A synthesis bound of 450 ps from the second a-priori register to
  the forward sum register (``eco/synth_scaler.sdc``) made it a table, which
  closed with the setup reserve to spare.
* The layout tool's repair on routed wires padded some 1,600 base ends when
  it also repaired hold. Hold is now padded only where an end misses 11 ps on
  the extracted wires.
* Re-centering the new cells on their neighbours four times took the worst
  new path from -8.1 ps to the base's +25.3 ps.

Findings on earlier ECO layouts led to fixes before this run. The sign-off
command found four register-port inputs that met new logic without their
input buffer (electrical check), and 146 nets without parasitics because the
new flops' names carried plain brackets in the DEF (parasitics check). Its
``rtl`` comparison could not pair the engines' command delay lines register
by register, which ``signoff/scd_eco.toml`` now lists as retimed, with the
equivalence proofs standing in. The own scan check found two chains broken
at second a-priori registers whose output buffer fed both the chain and
logic; the scan path now stays and only the functional loads move. The final
chains hold 1,141 to 1,166 flops (spread 2.2%).
