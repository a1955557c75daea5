Metal-only scaling on the compact derivative
============================================

These runs make ``scd_compact_m1`` on the routed database of ``scd_compact``
(``compact_04``, final DEF unchanged since release 1.3). Each maps the
change of the variant RTL onto the derivative's spares, connects them with
every cell locked and routes the changed nets (``make cm1-layout``, 8
threads, about two minutes). Slack is in ps, from the layout tool on the
changed paths unless sign-off is named. The mapping scripts ran before the
specification's section was written (``cm1_01`` to ``cm1_04``), and the
section was then corrected from the review and from these runs.

==============================  ===========  ===========  ===========  ===========  ===========  ===========
figure                          ``01``       ``02``       ``03``       ``04``       ``05``       ``06``
==============================  ===========  ===========  ===========  ===========  ===========  ===========
spares used                     429          390          391          390          441          442
spare buffers                   0            0            0            0            48           49
setup of the changed paths      -219.8       -121.8       -24.5        +31.4        +32.2        +31.8
hold, func and shift FF         +20.2        +1.3         +0.1         +27.1,       +19.8,       +19.8,
                                                                       +20.2        +17.6        +19.8
router DRC                      0            0            0            0            0            0
sign-off setup SS, hold FF                                             +22.1,       +20.8,       +22.7,
                                                                       +8.9         +7.3         +14.9
sign-off electrical                                                    33 pins      passes       passes
                                                                       over
sign-off equiv and rtl                                                 fail (18     pass         pass
                                                                       registers)
==============================  ===========  ===========  ===========  ===========  ===========  ===========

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
register feeds. It is the level's layout. The stage now also refuses any
slew or load limit missed and any design path under 0 ps of setup or 10 ps
of hold, since existing drivers gain loads.

The level's layout
------------------

The change maps onto 356 logic spares and 37 spare flops, with 49 spare
buffers for reach and hold (``spares_used.tsv``):

====  ===  ===  =====  ====  ====  ===  ====  =====  =====  =====  ====  ====  =====
slot  inv  buf  nand2  nor2  and2  or2  xor2  xnor2  aoi21  oai21  ao22  flop  total
====  ===  ===  =====  ====  ====  ===  ====  =====  =====  =====  ====  ====  =====
e0    10   5    11     4     9     2    0     4      4      3      6     8     66
e1    10   5    7      3     7     6    0     3      7      5      5     7     65
e2    10   7    6      3     8     6    0     3      8      5      5     6     67
e3    8    7    6      3     7     4    0     4      7      5      4     5     60
e4    8    10   4      5     10    5    0     4      4      3      6     4     63
e5    9    9    4      6     7     3    0     4      7      6      4     3     62
west  10   5    8      6     6     4    0     0      4      10     2     4     59
====  ===  ===  =====  ====  ====  ===  ====  =====  =====  =====  ====  ====  =====

The 37 new sinks are 35 flops on ``clk_core`` leaves (33 in the engines'
lane control and pass state, 2 in the scheduler) and 2 on ``clk_reg``
(``u_regport.scale`` and ``request_payload[9]``), none behind a clock gate.
The chains grow from 1,140 and 1,141 flops to 1,141 to 1,153, by 0, 5, 1,
10, 8 and 13 insertions in chains 0 to 6, 7, 8, 9, 10 and 11
(``make cm1-scan``). No cell was added, moved, removed or resized; 779 nets
were routed again, with no router violation.

The worst changed paths are the select paths into the scaler's mux (from the
core reset and the pass start through ``scale_next``), not the port
register's path through the scaler, which keeps 188 ps or more. The reserve
left at the second a-priori register is 31.3 ps in engine 4 (115.6, 117.1,
97.6, 142.5, 31.3 and 47.2 ps in engines 0 to 5, ``make cm1-eco-slack``).

Mapping by synthesis
--------------------

The regions of ``cm1_06`` were also mapped by synthesis onto the same Liberty
copy of the spare masters, on scratch layouts from the same patch, and laid
out by the same stage. For area it left the changed paths 276.4 ps short
(engine 4's scaler 16 levels deep, reached through a hold buffer). With a
300 ps bound on each engine's region it left them 47.9 ps short, on engine
5's select path. The ABC mapping, which met them with 31.8 ps, stays.
