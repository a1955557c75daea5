Metal-only ECO run m1_01
========================

``m1_01`` made the level ``scd_fast_m1`` from the final database of the speed
grade ``fast_07`` (``make m1-layout``): the ``det_ext`` negation of every lane
and the revision field 3, on spare cells and routing only. The change and its
rules are in the specification's section *Spare cells and a metal-only ECO*.

Mapping
-------

``fast_m1/metal_eco.py`` traced each ``det_ext`` bit from its port buffer to
the output register ``u_output_reorder.det_ext`` of its engine. Every bit is
the register's inverting output, then an inverter, then the port buffer, so
both polarities are at hand. The script took the nearest free spares of the
lane's slot and wrote the patch. For the revision bit it found, by 65,536
random patterns over the register port's logic, the one net that loads a
completed ``ID`` read, and proved by SAT against the patched RTL's
synthesized netlist that the old data input of ``answer_data[9]`` ORed with
that net is the new one.

::

   lane 0: 3 nand2, 2 nor2, 2 xnor2, 3 xor2
   ...
   answer_data[9]: D = _057705_ | _057698_ by an OR2 spare
   m1 patch: 61 spares, 61 new nets, 142 nets changed

=======  ======  ======  ======  ======  ======  ======  ======  =======  ===========
kind     e0      e1      e2      e3      e4      e5      s       total    free before
=======  ======  ======  ======  ======  ======  ======  ======  =======  ===========
nand2    3       3       3       3       3       3       0       18       144
nor2     2       2       2       2       2       2       0       12       144
xor2     3       3       3       3       3       3       0       18       144
xnor2    2       2       2       2       2       2       0       12       144
or2      0       0       0       0       0       0       1       1        72
=======  ======  ======  ======  ======  ======  ======  ======  =======  ===========

Each lane drew its ten cells from two groups of its own slot. The inverters
that drove the port buffers of bits 1 to 5 stay in place. Where the negation
takes the true polarity from one, it drives a spare gate (7 of 30), and the
other 23 drive their old net with no load.

Layout
------

The stage locked every cell, connected the spares, removed the wires of the
142 changed nets and routed them again. It added, moved and removed no cell,
and the router left no violation.

::

   cells_added 0
   cells_moved 0
   cells_removed 0
   nets_routed_again 142
   router_violations 0
   wiring_faults 0
   changed_paths_func_slow_ps 181.8 60.8
   changed_paths_func_fast_ps 25.9 34.2

The changed paths, in ps, by the layout tool (stage report) and by sign-off:

=============================================  ==============  ==============
path                                           ``fast_07``     ``m1_01``
=============================================  ==============  ==============
``det_ext`` setup at SS, layout tool           +181.8          +60.8
``det_ext`` setup at SS, sign-off              +211.3          +54.7
``det_ext`` hold at FF, layout tool            +25.9           +34.2
output ports, hold at FF, sign-off             +46.4           +46.4
``answer_data[9]`` setup at SS (``clk_reg``)                   +2,564.6
=============================================  ==============  ==============

The worst output hold at FF is that of ``ldpc_ext_valid[1]`` in both levels.
The worst ``det_ext`` path after the ECO (``det_ext[5]`` by the layout tool)
runs from the register's inverting output through NAND2, NOR2, NAND2 and
XNOR2 spares to the port buffer. The register now drives four inputs, and its
output slew of 75 ps and the wires between groups make the negation cost
about 150 ps at sign-off, twice the 72 ps that the library gives without
wires. It keeps 54.7 ps.

Sign-off
--------

The whole sign-off (``signoff run signoff/scd_fast_m1.toml``, in
``build/signoff_m1_01``) passed 29 checks: equivalence with the patched RTL's
netlist, the ``rtl`` comparison (5 of 45,042 points on random cycles), the
frozen check of base layers, pins, pin order, outline and clock tree against
``fast_07`` (cells added, removed, resized and moved 0, 142 nets rerouted),
the level's goal of 0 cells added or moved, timing, DRC and LVS. The record
check failed because ``runs/signoff.csv`` had no row for the level yet, and
a recording run added it.

=======================================  ==============  ==============
figure                                   ``fast_07``     ``m1_01``
=======================================  ==============  ==============
setup, func SS (ps)                      +21.1           +21.1
hold, func and shift FF (ps)             +14.8           +14.8
power at TT, workload (mW)               156.16          156.19
wire length (um)                         644,053         644,571
vias                                     746,642         747,026
IR drop                                  0.64%           0.64%
=======================================  ==============  ==============

The project's own checks passed on the level's database (``make
m1-checks``): the flow check of the final database, the spare census (61
spares in use, every other one tied and open), the equivalence proof against
the patched RTL, scan shift through the 12 chains, the four-state reset
check, clock skew (32.0 ps at SS) and the port registers, the ECO-point
slack, the unit census, the patched bench in both simulators and the trace
comparison with the speed grade and its two failing cases. The stage's own
refusal was seen once: with lane 0's last XNOR2 swapped for a spare of the
east slot (``make m1-layout-fails``), it stopped on ``setup of the changed
paths at -729.572631 ps`` and wrote no final database.

What failed on the way
----------------------

The stage was written on a scratch copy of ``fast_05``'s database with
stand-in LVT groups. A plain carry chain, four gates deep ahead of the sum,
closed at only +24.7 ps by the layout tool. A first shallow tree took bit 2
through the existing RVT inverter and missed by 9.0 ps, until the script
counted each source's cells from the register. The first slack summary was
off by a factor of 10^12, a unit error in the script.

What was not checked
--------------------

- No gate-level simulation of the ECO netlist was run beyond the sign-off
  command's own; the bench ran on the patched RTL.
- On ``scd_fast_m1`` the spare census finds 10 of a slot's 15 north port
  registers, because it traces ports through buffers and inverters only, and
  the ``det_ext`` registers now stand behind spare gates. Its reach figures
  are those of the speed grade.
- ``ID`` is read 16 times in the trace comparison, in the ``registers`` and
  ``reset_reg`` runs.
