Metal-only scaling on the compact derivative
============================================

These runs make ``scd_compact_m1`` on the routed database of ``scd_compact``.
``cm1_01`` to ``cm1_06`` ran on ``compact_04`` (final DEF unchanged since
release 1.3), and ``cm1_07`` and ``cm1_08`` on ``compact_05``, the derivative laid out again
from the base's netlist after the RTL fix of engine 0's forward seed receiver.
Each maps the change of the variant RTL onto the derivative's spares,
connects them with every cell locked and routes the changed nets (``make
cm1-layout``, 8 threads, about two minutes). Slack is in ps, from the layout
tool on the changed paths unless sign-off is named. The mapping scripts ran
before the specification's section was written (``cm1_01`` to ``cm1_04``),
and the section was then corrected from the review and from these runs.

==============================  ===========  ===========  ===========  ===========  ===========  ===========  ===========
figure                          ``01``       ``02``       ``03``       ``04``       ``05``       ``06``       ``07``
==============================  ===========  ===========  ===========  ===========  ===========  ===========  ===========
derivative layout               ``04``       ``04``       ``04``       ``04``       ``04``       ``04``       ``05``
spares used                     429          390          391          390          441          442          442
spare buffers                   0            0            0            0            48           49           61
setup of the changed paths      -219.8       -121.8       -24.5        +31.4        +32.2        +31.8        +13.6
hold, func and shift FF         +20.2        +1.3         +0.1         +27.1,       +19.8,       +19.8,       +21.5,
                                                                       +20.2        +17.6        +19.8        +12.7
router DRC                      0            0            0            0            0            0            0
sign-off setup SS, hold FF                                             +22.1,       +20.8,       +22.7,
                                                                       +8.9         +7.3         +14.9
sign-off electrical                                                    33 pins      passes       passes
                                                                       over
sign-off equiv and rtl                                                 fail (18     pass         pass
                                                                       registers)
==============================  ===========  ===========  ===========  ===========  ===========  ===========  ===========

What limited each run
---------------------

``cm1_01`` placed each spare at the middle of its inputs and loads, so the
scaler of engine 0 zigzagged through six groups between the port register
(y = 4 um) and the second a-priori register (y = 56 um). Its input came from
the base's inverter after ``ldpc_apri_in[1]`` (INVx1, now 9 loads, 180 ps).

``cm1_02`` took each region input from ahead of the inverter that drives it
where a register feeds it, mapped the engines for delay, and placed each cell
at its inputs. The worst path then ran from the core reset through one
inverter with 30 loads in six slots (171 ps), which the mapping had taken for
every engine's ``scale_next``.

``cm1_03`` took the nearest copy of a signal through buffers and inverter
pairs, so that each engine reads its own branch of the reset tree. The pass
start's inverter (INVx1, 214 ps slew) remained.

``cm1_04`` absorbed every inverter or buffer ahead of a region input. The
changed paths met with 31.4 ps, and this was the first layout given to
sign-off (``--only slack,electrical,frozen`` and ``--only equiv,rtl``).
Sign-off failed it three ways. 33 pins missed the 320 ps slew limit on long
new nets (command bit 9 ran 177 um between slots on one inverter). A scan
hop from a neighbouring register into a new flop had 8.9 ps of hold at FF.
And ``equiv`` and ``rtl`` failed on 18 register-port registers: the patch
had mended them by a substitution that random patterns could not tell from
the truth, because no pattern reached a ``CTRL`` write of a new enable.

``cm1_05`` takes the substitution only where a proof shows the endpoints
equal (17 of 22 with one net, the serve condition; the other 5 are copied),
drives the far loads of long new nets through spare buffers, pads short scan
hops, chains each flop beside the register of its module that adds least
wiring and takes the nearest scan-enable copy. Sign-off: electrical,
frozen, equiv and rtl passed, but the capture of ``request_payload[9]`` into
``u_scheduler.held_payload[9]`` had 7.3 ps of hold at FF in shift.

``cm1_06`` pads the data of every new register that another clock's
register feeds. It was the level's layout on ``compact_04``. The stage now
also refuses any slew or load limit missed and any design path under 0 ps of
setup or 10 ps of hold, since existing drivers gain loads. It used 356 logic
spares, 37 flops and 49 buffers, grew the chains to 1,141 to 1,153 flops and
left a reserve of 31.3 ps at the second a-priori register (engine 4).

The new derivative layout (cm1_07)
----------------------------------

``compact_05`` lays out the base's netlist again after the RTL fix of
engine 0's forward seed receiver, with the SRAM check times lengthened by 10%
in the base constraints and the closing timing ECO that pads hold to 17 ps.
Its cells and nets are not those of ``compact_04``, so the change was mapped
afresh.

The first try, with the mapping script of ``cm1_06``, was refused by the
stage. The changed paths missed setup by 7.3 ps, on engine 3's
``apri_second[0]``, which took the slot's last spare inverter 86 um away and
two repeaters. 28 pins were over the 320 ps slew limit. They were on the
``apply_config`` flops of engines 2 and 5, whose lane control stands west of
their slots' spare groups. These flops gained loads 85 to 120 um away, and the
old rule put the repeater beside the load, so the flop still drove the whole
wire.

Three rules of the mapping script mend this:

- An existing driver counts its old net towards the reach, and its far loads
  hang on one spare buffer beside the driver, taken from whichever slot's
  groups stand nearest.
- A mapped inverter that only turns an input back, where that input was taken
  from ahead of a layout inverter, is dropped, and its loads take that
  inverter's output. This saves 25 spare inverters, and 25 INVx1 of the
  layout gain 1 to 6 loads each.
- A copy of a signal behind a hold buffer is taken only where every copy is.

With the reach rule alone the stage refused the layout again, with 24.5 ps
short, because the nearest-copy rule had hung new loads on a hold buffer
(HB1xp67, 161.5 ps). Each rule was also taken out alone once, and the stage
failed without it. With all three, the stage passed:

::

   cells_added 0
   cells_moved 0
   cells_removed 0
   nets_routed_again 771
   router_violations 0
   wiring_faults 0
   changed_paths_func_slow_ps 510.4 13.6
   changed_paths_func_fast_ps 18.1 21.5
   changed_paths_shift_fast_ps 18.1 12.7

=================================  ==============  ================  ==============
figure                             first try       reach rule only   ``cm1_07``
=================================  ==============  ================  ==============
setup of the changed paths         -7.3            -24.5             +13.6
pins over the slew limit           28              not kept          0
stage                              refused         refused           passed
=================================  ==============  ================  ==============

The level's own checks then needed changes. The clock tree's exceptions
in the sign-off configuration differed from the 37 used spare flops in 20
names, and are now generated from ``spares_used.tsv``. The scan check
stopped chain 8 at a repeater that the mapping took as an OR2 with joined
inputs in front of a new flop's scan input, and left 199 flops on no chain.
The chain itself shifts, and the check now follows such a cell as a buffer.
The bad inputs of the census and the flow check now name the new mapping's
spares and nets.

The whole sign-off of ``cm1_07`` passed (SIGNOFF PASS, 29 checks, setup
+11.8 ps at SS), but read +3.7 ps of hold at FF in shift on
``u_scheduler.held_payload[9]`` (``spare_s_n5_flop``), which captures
``u_regport.request_payload[9]`` (``spare_s_n3_flop``) from ``clk_reg``
through one spare buffer, under the 10 ps kept for the top level. The stage
had read the design at +12.7 ps: sign-off puts the capture clock on that
west leaf later than the layout tool does, and a capture from another clock
gets no reconvergence credit. ``cm1_08`` gives such data two spare buffers in
series. The stage then read +13.9 ps of setup and +21.6 ps of hold at FF in
both modes on the changed paths, with 443 spares and 772 nets routed again.

The level's layout
------------------

``cm1_08`` maps the change onto 344 logic spares and 37 spare flops, with 37
spare buffers for reach and 25 for hold (``spares_used.tsv``). A slot's row
counts the spares taken from its groups, so engine 1's and engine 4's hold
the 4 and 3 repeaters that stand beside drivers of engines 2 and 5:

====  ===  ===  =====  ====  ====  ===  ====  =====  =====  =====  ====  ====  =====
slot  inv  buf  nand2  nor2  and2  or2  xor2  xnor2  aoi21  oai21  ao22  flop  total
====  ===  ===  =====  ====  ====  ===  ====  =====  =====  =====  ====  ====  =====
e0    10   9    5      2     8     9    0     4      8      5      4     8     72
e1    8    6    6      2     9     7    0     4      7      5      4     7     65
e2    8    7    6      2     8     6    0     3      8      6      5     6     65
e3    6    10   5      2     10    9    0     3      8      4      5     5     67
e4    4    7    2      6     8     6    0     4      7      5      4     4     57
e5    6    6    4      4     9     3    0     4      7      6      4     3     56
west  11   6    6      5     8     4    0     0      5      10     2     4     61
====  ===  ===  =====  ====  ====  ===  ====  =====  =====  =====  ====  ====  =====

The BUF column holds 26 repeaters and 25 hold buffers. Two AND2 and nine OR2
with joined inputs are repeaters, and the rest are logic. Of the 37
repeaters, 14 stand beside existing drivers, 1.6 to 43 um from them.

The 37 new sinks are 35 flops on ``clk_core`` leaves (33 in the engines'
lane control and pass state, 2 in the scheduler) and 2 on ``clk_reg``
(``u_regport.scale`` and ``request_payload[9]``), none behind a clock gate.
The chains grow from 1,140 and 1,141 flops to 1,141 to 1,154, by 0, 9, 9, 5
and 14 insertions in chains 0 to 7, 8, 9, 10 and 11 (``make cm1-scan``). No
cell was added, moved, removed or resized. 772 nets were routed again in
``cm1_08``, with no router violation.

The worst changed paths are the select paths into the scaler's mux. The
worst of all runs from engine 2's window-start register ``det_start_in``
through ``begin_pass`` and a repeater of engine 1's groups, and keeps
13.9 ps in the stage's report on ``cm1_08``. The port register's path through
the scaler keeps 54.1 ps or more. The reserve left at the second a-priori
register is 13.4 ps in engine 2 (51.8, 144.8, 13.4, 19.2, 243.7 and 19.0 ps
in engines 0 to 5, ``make cm1-eco-slack`` on ``cm1_08``).

Mapping by synthesis
--------------------

The regions of ``cm1_06`` were also mapped by synthesis onto the same Liberty
copy of the spare masters, on scratch layouts from the same patch, and laid
out by the same stage. For area it left the changed paths 276.4 ps short
(engine 4's scaler 16 levels deep, reached through a hold buffer). With a
300 ps bound on each engine's region it left them 47.9 ps short, on engine
5's select path. The ABC mapping, which met them with 31.8 ps, stays.
