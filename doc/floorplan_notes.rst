Sausalito-SCD floorplan
=======================

The block is a strip of 600.48 by 98.01 um, with the detector on its north
edge and the LDPC decoder on its south edge. The register port, the reset
synchronizers, the scheduler and the clock entry take the west end. The six
engines follow in lane order, west to east, one to a slot.

Outline
-------

The core height is set by the macro stack and the width by the starting
utilization of 58% (cells, taps and macros over the core).

=======================================  ==============
item                                     area (um2)
=======================================  ==============
24 x fakeram7_128x64 (16.72 x 21.6 um)   8,667.6
12 x fakeram7_256x32 (8.36 x 42.0 um)    4,213.4
6 x fakeram7_64x256 (33.25 x 46.8 um)    9,336.6
standard cells after synthesis           8,791.3
scan flops (13,403 x 0.0729 um2 more)    977.1
taps and row-end caps (about 7,600)      222
total                                    32,208
=======================================  ==============

The west column of a slot stacks the edge store on bank A, 46.8 + 43.2 =
90.0 um, so the core is 345 rows of 0.27 um (93.15 um), which leaves 3.15 um
above the tallest column. At 58% the core needs 32,208 / 0.58 = 55,531 um2,
which gives a core width of 596.16 um (11,040 sites). The die adds 2.16 um at
the west and east edges and 2.43 um at the north and south edges for the pins,
so the outline is 600.48 by 98.01 um, an aspect of 6.1 to 1. After the scan
swap and the taps the floorplan measures 58.0%, and 58.6% after placement.

The standard-cell figure is that of the RTL at the time of writing (61,616
cells). If the cell area moves by more than 3 points of utilization, the core
width is derived again before the outline is frozen.

Slots
-----

The west end is 35.1 um wide and each engine slot (596.16 - 35.1) / 6 =
93.51 um. Within a slot, from west to east:

=========================  =========  ==============================================
part                       width      contents
=========================  =========  ==============================================
back gap                   0.27 um    half of the gap between two slots
west column                33.25 um   bank A (low, high) at the south, edge store
                                      above, mirrored so that the pins face east
channel                    43.00 um   engine logic, output buffer at the north end
east column                16.72 um   bank B (low, high) at the south, input buffer
                                      above, pins facing west
back gap                   0.27 um
=========================  =========  ==============================================

Bank A sits flush with the channel, so a pocket of 16.5 by 43.2 um lies
behind it, beside bank B of the western neighbour. Its rows are long enough
for taps, and it takes the seed-link registers at the slot boundary. The
output buffer stands in the north half of the channel with its pins facing
the input buffer. It leaves 19.1 um of rows on its west side (edge store
pins) and 15.6 um on its east side (input and output buffer pins), so both
strips stay above the 14 um that a tapped row piece needs.

The macros of a column stand 0.96 um apart, under a placement blockage,
because the router cannot reach the lowest and highest pins of two macros that
abut. Every macro origin lies on the M4 track pitch (0.048 um), so that all of
its pins lie on tracks.

In front of the pin edge of every macro, a partial placement blockage of
4 um at 40% density keeps room for hold buffers, about five for each macro
input. It starts 1.08 um from the macro, clear of the row-end caps. Taps
stand every 25 um. Row pieces narrower than 14 um are removed when the taps
are placed, which closes the 8.9 um gaps behind the input buffers and the
sliver along the east edge. The filler leaves blockages empty, so the final
stage removes every blockage before it fills the rows. Otherwise the strip
between an output buffer and its input buffer keeps an empty 4 um at each
end, and its n-wells reach neither row-end tap.

Pins
----

The 15 detector pins of lane ``e`` (``det_llr``, ``det_ext`` bits
``[6e+5:6e]``, ``det_valid``, ``det_start`` and ``det_ext_valid`` bit
``e``) are placed on M5 along the north edge over the channel of slot ``e``,
and the LDPC pins likewise along the south edge. All other pins are on M4 on
the west edge, with ``clk_core`` at mid height and ``clk_reg`` 8 um below it.
The floorplan places every pin from ``flow/pins.tcl``, which holds the places
of every release, so that a new netlist moves no pin. The speed grade reads
the same file. ``fast/base_pins.py`` writes it from the base's final layout
(``make fast-pins``) and gives the same file again.

Every port but the two clock pins has a buffer of its own, placed next to its
pin after the timing-driven placement, so that no port meets logic directly.
The clock pins drive the first buffer of their trees. ``scan_en``,
``scan_mode`` and the scan outputs are held by case analysis in ``func``, and
the placement script buffers them one by one, because the port buffering
command leaves out ports that it sees as constant.

Power grid
----------

=====  =========  =========  =========================================
layer  width      pitch      use
=====  =========  =========  =========================================
M1     0.018 um   row        rails
M2     0.018 um   row        rails
M5     0.12 um    4.32 um    straps, also over the macros onto their
                             M4 supply bars
M6     0.288 um   5.4 um     straps
M7     0.544 um   10.8 um    straps and supply pins
=====  =========  =========  =========================================

At a pitch of 4.32 um every macro, the narrowest being 8.36 um wide, is
crossed by at least one pair of M5 straps. The V6 cuts between M6 and M7 are
spaced at 0.08 um, because the default via array breaks the cut spacing rule.
Signals are routed on M2 to M7, so nothing but the top level's M8 lies above
the block.

Scan
----

Every plain flop is swapped for the scan flop of its drive and threshold
voltage after the floorplan. After a first global placement, the flops are
cut into 12 bands by height, and each chain runs east along the lower half of
its band and back west along the upper half, so both of its ports stay on the
west edge. Chain 11 ends with the register-domain flops, behind a lock-up
latch on the core clock, and ``scan_out[11]`` is timed on ``clk_reg``. The
first stage of every synchronizer is followed directly by its second stage.
The four flops with an asynchronous clear in the reset synchronizers have no
scan twin, so each gets an AO22 in front of its D input that selects the chain
while ``scan_en`` is high. Their reset is held off by ``scan_mode``. The
last flop of every chain reaches its ``scan_out`` pin through an AND2 with
``scan_mode``, so the scan outputs are 0 in function mode. The chain order is
written to ``build/flow/reports/scan_chains.txt``.

Clock tree
----------

``clk_core`` enters at mid height on the west edge and runs on a buffered
trunk, one buffer about every 80 um, to the middle of the engine array. There
it splits into a west and an east branch, each of which feeds the taps of
three engine slots. Every tap stands in its slot's channel at mid height. The
west end hangs on the west branch through a repeater. The trunk, branch and
tap buffers are placed by the flow from the macro columns and are fixed.
Their output nets are named apart from the buffers (``clk_core_centre_out``
for ``clk_core_centre``), because a net that shares its name with an
instance loses its parasitics when the SPEF is read back, which made the
trunk look about 140 ps shorter to the sign-off timer.

The tree builder then makes the leaf trees. The trees behind the clock gates
are built first, the SRAM gates included, so that the taps' trees count the
time behind each gate and hang the gates higher up. After that, a tap whose
registers are clocked early gets buffers ahead of it until all taps are
within one buffer's delay. ``clk_reg`` gets its own small tree, delayed to
the core's mean arrival because both clock pins are driven in step in
``shift``.

=============================  ==========================================
item                           target
=============================  ==========================================
skew of ``clk_core``           60 ps at every corner
port registers                 within 25 ps of the mean arrival (the
                               specification allows 35 ps)
clock wires                    estimated on M5
=============================  ==========================================

Routing
-------

Signals and clocks are routed on M2 to M7. After the tree, timing is
repaired at both corners in both modes, setup first and then hold with a
margin of 5 ps, and 18 ps on the global routes, where only the ends below it
are padded. After detailed routing, a timing ECO on the routed database pads
every end still under 17 ps, because the router and sign-off's extraction
took up to 7 ps from an end that global routing had left at its margin.
Hold repair may use the HB delay cells, which are barred elsewhere. Slew and load are repaired after placement and again on the
global routes with 20% of each slew limit in hand, the ``scan_en`` tree
included, because its leaves grew past the limit on routed wires. Global routing must end without overflow before the detailed
route starts. The final stage fills the rows, connects the supplies and
writes ``build/flow/final/scd.def``, then streams
``build/flow/final/scd.gds`` with the platform's layer map, keeping every
cell as an instance. The SRAMs are streamed as empty cells, because their LEF
abstracts end each M4 supply bar 24 nm from the signal pin on the same track,
below the 40 nm end spacing of M4. The design rule check then takes them as
black boxes drawn from their LEF pins.

The functional ECO
------------------

``scd_eco`` keeps this floorplan, the pins, the macros, the clock tree and the
grid. Its new cells are placed on the final base layout, each at the middle of
the cells that it connects to, then legalized with every base cell locked,
so no base cell moves. Each new flop hangs on the clock leaf of a register of
its own module and enters that register's scan chain just ahead of it, which
lengthens the chains by at most a few flops (the chains stay within 10%).
The fill is taken out before the change and laid again after it. ``make
check-power-grid-eco`` compares the grid of the ECO layout with the base's,
shape for shape.

Checks
------

``make check-floorplan`` holds the placed DEF and the flow settings to this
plan: outline, utilization, macro slots and orientation, pin-room blockages
and halos, pin edges, routing and supply layers, and the scan chains (count,
balance within 10%, one lock-up latch, no chain that ends on a
synchronizer's first stage). ``make check-floorplan-fails`` runs the same
check against targets that the layout does not meet
(``tests/cases/floorplan_wrong_targets.tcl``) and passes only if the check
fails.

``make check-flow`` times the final database of a level again and reads its
reports, with the router's report of its last routing, and fails on an
unconstrained endpoint, a constraint that matches nothing, a placement fault,
an open supply pin or grid fault, an unrouted net, a router violation or
negative slack in any mode and corner, unless ``signoff/pending`` lists the
item. ``make check-flow-fails`` runs it on the reports of a bad route
(``tests/cases/flow_bad_route``) and passes only if the check fails.

Compact derivative
------------------

``scd_compact`` lays out the base's synthesized netlist in a shorter outline
(specification, section *Compact derivative*). Its settings
(``compact/settings.tcl``) are appended to the flow settings in its own build
tree, and the base's and the speed grade's scripts run on them.

Outline
~~~~~~~

=========================================  ====================================
item                                       value
=========================================  ====================================
cells, scan flops, spares, taps, macros    32,553.0 um2
starting utilization (target 68%)          68.01% after the scan swap and the
                                           taps, spare cells included
core                                       513.864 x 93.15 um (9,516 sites,
                                           345 rows)
die                                        518.184 x 98.01 um = 50,787.2 um2
west end                                   16.2 um (300 sites)
slot                                       82.944 um (1,536 sites)
=========================================  ====================================

Slot arrangement
~~~~~~~~~~~~~~~~

The setting ``slot_arrangement`` is ``columns`` for the base and ``stepped``
for the derivative. The stepped arrangement keeps the east column and every
macro's orientation, moves bank A against the slot's west edge under the west
half of the edge store, and stands the output buffer at the south edge in the
middle of the south channel. In slot ``e``, whose west edge lies at
``x0 = 18.36 + 82.944 e`` um (engine 2: 184.248 um), the macros stand at:

==============  ============  ==========  ======  ===========================
macro           x (um)        y (um)      orient  pin edge faces
==============  ============  ==========  ======  ===========================
bank A low      x0 + 0.27     2.448       MY      south west strip, 20.32 um
bank A high     x0 + 0.27     25.008      MY      south west strip, 20.32 um
edge store      x0 + 0.27     47.568      MY      north strip, 32.41 um
output buffer   x0 + 37.31    2.448       MY      south east strip, 20.26 um
bank B low      x0 + 65.93    2.448       R0      south east strip, 20.26 um
bank B high     x0 + 65.93    25.008      R0      south east strip, 20.26 um
input buffer    x0 + 65.93    47.568      R0      north strip, 32.41 um
==============  ============  ==========  ======  ===========================

The x figures are those of the final layout on the 0.054 um site grid, and
each y is lifted to the M4 track pitch. A strip is measured from a pin edge
to the facing macro. Each holds rows that cover the 4 um of pin room (a
partial blockage at 40% density, starting 1.08 um from the pins) and then at
least 10 um of free rows. The gap of 0.96 um between bank A high and the edge
store, which overlap in x, is blocked as every stacking gap. Behind the input
buffer, 8.65 um with the next slot's back gap lose their rows to the 14 um
limit, as in the base. The south east strip holds the pin room of two macros
facing each other across 20.26 um, where the base's strip between the output
and input buffers held the same across 15.56 um.

Pins
~~~~

The derivative keeps the base's pin order. ``fast/base_pins.py --order``
writes ``compact/base_pin_order.tcl`` from the base's final layout (``make
compact-pin-order-file``): it places the west-edge pins where the base has
them, since the die height is the same, and lists each lane's pins in the
base's order along its edge. The floorplan places each lane's pins by region
as a group in that order:

==================================  ===============================================
pins of engine ``e``                x range on the die edge (um)
==================================  ===============================================
15 ``det_*`` pins, north, M5        x0 + 35.52 to x0 + 63.93, the north strip 2 um
                                    in from the edge store's and input buffer's
                                    faces
15 ``ldpc_*`` pins, south, M5       x0 + 50.75 to x0 + 63.93, the south east strip
                                    from the output buffer's face plus its halo,
                                    0.54 um and pin room, to 2 um from bank B
west edge, M4                       ``reg_*``, ``rst_*``, ``scan_*`` as in the base;
                                    ``clk_core`` at 49.02 um, ``clk_reg`` at
                                    41.0 um
==================================  ===============================================

The integration notes give the placed position of every pin by lane.

Grid, clock tree and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid script is the base's. Its strap offsets count from the core's
corner, so the layers, widths and pitches are the base's. The clock-tree
script finds each slot's channel from the macros' faces, so its taps stand in
the middle of the north strip at mid height (x0 + 49.7 um), clear of the
output buffer, which ends 4.6 um below. The spare groups are the speed
grade's script with the derivative's geometry: 4 groups at each slot's north
port registers, 4 at its south port registers, 2 at the outer edges of its
soft-output cells (``spare_soft_output_place edge``), and 12 in the west end.
Engine 0's groups are aimed inside its slot (``spare_targets_in_slot``),
because its soft-output cells reach into the west end.

Checks
~~~~~~

The floorplan check (``scripts/check_floorplan.tcl``) holds every level to
these rules in addition to those above:

- strips: every macro's pin edge faces a strip of at least the narrow-gap
  limit of 14 um and both halos (15.08 um), and every row across the macro's
  height covers the pin room in front of the pins;
- pins: every lane pin stands over its own slot's channel at its edge,
  between the west column's and the east column's macros nearest that edge,
  and on a level that sets ``pins_clear_of_edge_macros`` (the derivative) not
  over a macro that reaches that edge. The base has two lane pins over its
  output buffer at the north edge, which the check counts.

``make compact-floorplan-checks`` runs it on the placed design with the
starting utilization and die limit (``scripts/start_utilization.py``) and the
pin order against the base (``scripts/pin_order.py``). ``make
compact-floorplan-fails``, ``compact-utilization-fails`` and
``compact-pin-order-fails`` show the three failing on an output buffer moved
against bank B, a die 40 um wider and ``rst_core_n`` moved 20 um down the
west edge.

Register-file derivative
------------------------

``scd_rf`` synthesizes its own RTL and lays it out in its own tree with the
settings of ``rf/settings.tcl``, appended to the flow settings. The outline
and the slots are derived in the specification, section *Register-file
derivative*. The core is 456.84 by 93.15 um: a west end of 300 sites and six
slots of 1,360 sites (73.44 um, also 1,530 M5 tracks). The starting
utilization is 63.89% (``rf_05``) and the die 461.16 by 98.01 um, 45,198.3 um2.

Slot arrangement
~~~~~~~~~~~~~~~~

``slot_arrangement`` is ``bands``. ``flow/macro_columns.tcl`` gives each
arrangement's macro roles, their orientations and which macros bound the
lane channels (the west and east columns), and the floorplan, clock-tree,
spare and check scripts read it. In slot ``e``, whose west edge lies at
``x0 = 18.36 + 73.44 e`` um, the macros of the final layout stand at:

==================  ============  ==========  ======  ============================
macro               x (um)        y (um)      orient  pin edge faces
==================  ============  ==========  ======  ============================
bank, low half      x0 + 0.27     2.448       MY      south west strip, 15.67 um
bank, high half     x0 + 24.30    2.448       R0      south west strip, 15.67 um
output buffer       x0 + 48.33    2.448       R0      south east strip, 15.67 um
edge store          x0 + 0.27     48.768      MY      north strip, 15.674 um
input buffer        x0 + 49.194   53.568      R0      north strip, 15.674 um
==================  ============  ==========  ======  ============================

The south band's macros are lifted to the first M4 track above the core's
bottom and the north band's lowered to the last track that keeps their tops
inside the core (95.568 um, against a core top of 95.58 um). The west and
east columns of ``flow/macro_columns.tcl`` are the edge store with the bank's
high half, and the input buffer with the output buffer, so a lane's north
channel runs from x0 + 33.52 to x0 + 49.194 um and its south channel from
x0 + 32.66 to x0 + 48.33 um. The bank's low half belongs to no column.
Behind the buffers, 17.02 um (south) and 16.16 um (north) of rows reach to
the next slot's back gap. Between the bands, rows run across the slot,
12.72 um high over the bank and 9.12 um between the buffers.

The register file's abstract is a run-time copy with M4 obstructed over the
whole macro (``rf/macro_abstract.py``, written into the tree by ``make
rf-tree``), which the settings give in ``macro_lefs``.

Pins
~~~~

The pins follow ``compact/base_pin_order.tcl``, like the compact
derivative's. Each lane's 15 ``det_*`` pins are placed as a group over the
north strip, from 2 um east of the edge store to 2 um west of the input
buffer (x0 + 35.52 to x0 + 47.194 um), and its 15 ``ldpc_*`` pins over the
south east strip, from 2 um east of the bank's high half to 2 um west of the
output buffer (x0 + 34.66 to x0 + 46.33 um). The placer puts each group in
its range; the integration notes give the positions of the final layout.

Grid, clock tree and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid script is the base's, with the register files in ``macro_masters``,
so the M5 straps reach their M4 supply bars as they reach the SRAMs'. Every
register file has two VDD and two VSS straps over it. The clock-tree script
puts each slot's tap in the middle of the channel between the column faces,
at x0 + 40.94 um and mid height, and hangs the bank's two clock gates on the
register tree like every macro's gate. The spare groups are the compact
derivative's, with two settings of this level: the port groups of each slot
are aimed at the set of port registers that keeps the farthest register
nearest (``spare_port_targets cover``), and the register port's groups are
held in the west end (``spare_register_port_in_west_end``). With the
farthest-first pick of the earlier levels one north port register of
engine 2 stood 27.4 um from a spare flop, and one register-port group stood
in slot 0 (run ``rf_02``).

Checks
~~~~~~

``make rf-floorplan-checks`` runs the floorplan check on the floorplan with
its grid, before placement (scan is reported as left to the placed design),
and the pin order against the base. ``make rf-floorplan-fails`` shows the
strips rule failing on engine 2's output buffer moved 3 um toward the bank,
the pin rule failing on ``ldpc_apri[12]`` moved over the bank's high half,
and the pin order failing on ``rst_core_n`` moved down the west edge. ``make
rf-placed-checks`` runs the whole check, scan included, on the placed
design, with the starting utilization and die limit and its failing case of
a die 40 um wider.
