Sausalito-SCD specification
===========================

Sausalito-SCD is the soft-output constraint decoder of the read channel. It runs
max-log BCJR over the 16-state bit-level trellis of the drive's run-length and
transition-run (RLL/MTR) constraint. It takes detector LLRs and LDPC a-priori
values on six lanes and returns, for every bit, one extrinsic value to the LDPC
decoder and one to the detector. The block sits between the parallel detector
and the LDPC decoder in reverse concatenation, and the SoC carries two copies,
one per actuator.

The block is one flat ASAP7 design timed at 1.2 GHz (833 ps) at the SS corner
(0.63 V, 100 C). It has six engines (the sizing parameter ``ENGINES``, nominal
6), 42 SRAM macros and 62,827 standard cells after synthesis. Each engine owns one lane
and retires one channel bit per cycle, so six engines give 7.2 Gb/s of trellis
work. That covers a 2.4 Gb/s channel at three global iterations.

The ports, the register map and the reset rules are given in the interface
description (document *Sausalito-SCD interface*). This document gives the
function, the structure and the budgets.

Trellis
-------

A state is the last four NRZ channel bits, with the newest bit in bit 0. A
branch from state ``p`` that appends bit ``b`` leads to
``t = ((p << 1) | b) & 15``, so the trellis is a radix-2 butterfly. The
constraint forbids four five-bit patterns ``{p, b}``:

* 00000 and 11111 (run length at most four),
* 01010 and 10101 (at most three consecutive transitions).

Four states therefore have a single predecessor, and four have a single
successor:

================  ==================  ================
state             only predecessor    only successor
================  ==================  ================
0000              1000                0001
1111              0111                1110
0101              0010                1011
1010              1101                0100
================  ==================  ================

Every other state has two predecessors, ``p0 = t >> 1`` and
``p1 = (t >> 1) | 8``, and two successors.

Arithmetic
----------

Branch metric
~~~~~~~~~~~~~

For bit ``n`` of a window the branch-metric unit forms

* ``sum = llr + a`` as a 7-bit signed value, where ``a`` is the LDPC a-priori
  value if the pass uses a-priori values and 0 otherwise,
* ``half = sum >>> 1`` (arithmetic shift, so odd sums round toward minus
  infinity),
* ``h = half`` clamped to ``[-HLIM, +HLIM]``, where ``HLIM`` is the
  programmable limit (0 to 10).

A branch that appends bit 1 has branch metric ``+h`` and one that appends 0 has
``-h``. A bit whose ``half`` was clamped counts as one branch-metric
saturation.

Metrics and the spread bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

State metrics are 8-bit modulo numbers. Metric ``x`` is taken as at least ``y``
when the 8-bit difference ``x - y`` has its sign bit clear. This is exact while
the spread of the 16 metrics (largest minus smallest, as true integers) is
under 128.

Because of the forbidden branches, every state reaches every state in exactly
six steps, not five. After six steps every metric lies within ``6 |h|max`` of
the largest metric six steps before, so the spread is at most
``6 x 2 |h|max``. With ``|h|`` at most 10 the spread is at most 120, which
leaves the compare and the soft output exact. A limit of 11 would allow 132, so
the register port refuses an ``HLIM`` above 10. The worst legal case starts
from uniform seeds with ``|h|`` at the limit and bits 0,1,0,0,1,1,1,1, and
reaches a spread of 120. The two predecessors of a state never differ by more
than ``3 x 2 |h|max`` (60).

Seeds from an earlier pass are final metrics of a recursion that used ``|h|``
at most 10 as well, so a recursion that continues from them keeps the same
bound. Uniform seeds are all zero.

Recursions
~~~~~~~~~~

The forward recursion takes one trellis step per cycle:
``alpha_n(t) = max(alpha_{n-1}(p0), alpha_{n-1}(p1)) + g_n(t & 1)``, where
``g_n(1) = +h_n`` and ``g_n(0) = -h_n``. The backward recursion steps the
other way: ``beta_{n-1}(s) = max over b of beta_n(((s << 1) | b) & 15) + g_n(b)``
over the allowed ``b``. Both are written as the plain add-compare-select, which
is the reference form of the design. In the forward recursion both branches
into a state carry the same branch metric, so the compare could run beside the
adds. In the backward recursion it could do so only on a shifted metric. Any
such restructuring must match the plain form at every port in every cycle over
the whole testbench.

Soft output
~~~~~~~~~~~

For bit ``n``, the soft-output unit first re-references both metric vectors to
state 0001, which has two predecessors: ``a(s) = alpha_n(s) - alpha_n(0001)``
and ``b(s) = beta_n(s) - beta_n(0001)``, each an 8-bit difference read as a
signed number (exact because the spread is under 128). Then

* ``P = max over odd s of (a(s) + b(s)) - max over even s of (a(s) + b(s))``,
  the posterior of bit ``n`` (at most 480 in magnitude),
* ``E = P - 2 h_n``, the trellis's own part, because the posterior contains the
  input as the trellis saw it,
* the LDPC extrinsic is ``E + llr`` and the detector extrinsic is ``E + a``
  (``a`` as in the branch metric, so 0 in a pass without a-priori values), each
  clamped to ``[-XLIM, +XLIM]``, where ``XLIM`` is the programmable extrinsic
  limit (0 to 31).

A bit for which either clamp acted counts as one extrinsic saturation.

Windows and lanes
-----------------

The detector interface and the LDPC interface each have six lanes of 6-bit
values with a valid and a window-start bit per lane, and no back-pressure. The
six lanes run in step. A window is exactly 128 consecutive valid bits on every
lane, starting on the same cycle on every lane, with the start bit high on the
first bit only. Valid drops only between windows. Window ``w`` of a codeword is
on lane ``w mod 6``, so the windows ``6j`` to ``6j + 5`` form slot ``j`` of
their pass.

In a pass that uses a-priori values, the LDPC lanes carry the a-priori value of
the same bit on the same cycle, and their valid and start bits must equal the
detector's on every bit of every window. In a pass without a-priori values the
LDPC lanes are ignored.

Cycle ``T0`` below is the cycle in which the first bit of a window is at the
pins. The soft values of bit ``i`` of that window leave the block in cycle
``T0 + 266 + i`` on the same lane, on both output interfaces, with their valid
bits high. The window turnaround is therefore 266 cycles, within the 272 that
the iteration schedule allows. Outputs of consecutive windows follow each other
without a gap when the windows do. Output values are zero in every cycle in
which their valid is low.

Passes and descriptors
----------------------

Pass ``p + 1`` of a codeword needs the LDPC decoder's answer to pass ``p``, so
the SoC interleaves two codewords pass by pass (A1 B1 A2 B2 A3 B3), back to
back, and the block keeps two codeword contexts. Each pass is described by a
descriptor that firmware queues through the register port ahead of it:

* the context (0 or 1),
* the window count ``N`` per lane (1 to 32), so a codeword has up to 192
  windows (24,576 bits),
* whether the pass is the codeword's first,
* whether the pass uses a-priori values.

The descriptor queue holds two descriptors. A pass begins at the first window
start after the previous pass has ended, and ends after ``N`` slots. At its
first window start the pass takes the head descriptor off the queue, together
with the configuration (``HLIM``, ``XLIM``) in force at that moment. These
settings stay with every window of the pass through its backward pass, soft
output and output clamping, so a later change never reaches a window that has
already started. All passes of a codeword should use the same ``N``.

Scheduler states
~~~~~~~~~~~~~~~~

The scheduler has three states.

============  ==================================================================
state         behaviour
============  ==================================================================
HALT          Every window start is dropped and counted. A start bit inside
              a window (bits 1 to 127) is not a window start, in every state.
              Descriptors are refused. Entered after a core reset, a framing
              error, or a window start that found no pass running and the
              queue empty. A flush empties the queue when HALT is entered.
WAIT_IDLE     Entered from HALT when firmware writes ``CTRL.ARM``. Window
              starts are still dropped and counted. Descriptors are accepted.
              The scheduler moves to RUN after 256 consecutive cycles in which
              no lane has ``det_valid`` high.
RUN           Window starts begin passes as described above. A window start
              with no pass running and the queue empty is dropped, counted, and
              sends the block to HALT.
============  ==================================================================

The idle period before RUN marks a codeword boundary. It must be longer than
any gap inside a pass, so the SoC keeps every gap inside a pass under 256
cycles, and after a re-arm restarts the stream at the first pass of a
codeword, after at least 256 idle cycles. A window dropped for an empty queue
leaves both contexts as they were, so firmware can queue the lost pass again
after the re-arm. After a core reset, a framing error or a
late descriptor, firmware therefore re-arms the block, queues the first pass of
a codeword, and has the stream restarted after a pause. This avoids a pass
that starts in the middle of another.

``CTRL.ARM`` is accepted only in HALT and only after the configuration refresh
that follows a core reset has arrived.

Framing errors
~~~~~~~~~~~~~~

Each engine follows the window framing of its lane in every state, so a
window that began before the arm, after the core left reset, is not taken for
a lost start. It checks its lane in WAIT_IDLE and RUN, cycle by cycle at the
pins:

* inside a window (bits 1 to 127), ``det_valid`` low or ``det_start`` high is
  an error (a short, gapped or restarted window),
* in the cycle after bit 127, ``det_valid`` high with ``det_start`` low is an
  error (a long window),
* outside a window, ``det_valid`` high with ``det_start`` low is an error (a
  lost window start),
* ``det_valid`` or ``det_valid & det_start`` different from the lane to the
  west (lanes 1 to 5) is an error (lanes out of step),
* in a window of a pass that uses a-priori values, ``ldpc_valid`` or
  ``ldpc_start`` different from ``det_valid`` or ``det_start`` is an error.

``det_start`` is read only while ``det_valid`` is high. An error belongs to the
window in progress on that lane, or to the window that has just ended (long
window), or to the next window (lost start outside a window).

A framing error is counted once on the lane that saw it, and each lane counts
at most one error until the block is re-armed. It discards, on every lane, the
window to which it belongs and every later window, sends the block to HALT,
flushes the queue, ends the running pass (``SCHED.PASS`` reads 0), and marks
both contexts as having no valid seeds. Windows
that ended earlier complete normally. A discarded window produces no output
and writes no seed. The flush reaches every engine within 24 cycles of the
offending input. A window start within those 24 cycles is discarded, and
whether it also counts as dropped is not specified. The testbench keeps every
window start at least 40 cycles away from an injected error.

A window is committed in cycle ``T0 + 152``, once no framing error can still
belong to it. Only committed windows count as decoded, write seeds, and
produce output.

Edge seeds
~~~~~~~~~~

The first pass of a codeword uses uniform seeds. Every later pass seeds the
forward recursion of window ``w`` with the final forward metrics
(``alpha_127``) of window ``w - 1``, and its backward recursion with the final
backward metrics (``beta_-1``, after bit 0) of window ``w + 1``, both taken
from the previous pass of the same codeword. The codeword's ends, and windows
whose neighbour did not exist in the previous pass, use uniform seeds. For the
pass that starts with window count ``N`` on a context whose previous pass had
``Nprev``:

* the forward seed of window ``w`` is used when ``1 <= w < 6 Nprev``, because
  window ``w - 1`` sends a seed only to a window that existed in its pass,
* the backward seed of window ``w`` is used when ``w + 1 < 6 Nprev`` and
  ``w + 1 < 6 N``,

and neither is used in a first pass, or when the context has had no complete
pass since the last core reset or flush. Each context keeps ``Nprev`` and that
validity, instead of a valid bit per store word, because the words that a
pass writes follow from its ``N``.

Windows ``w - 1`` and ``w + 1`` live on the neighbouring engines. Seeds travel
on 16-bit links between neighbours, registered at every slot boundary,
including the link from engine 5 to engine 0 and the one from engine 0 to
engine 5, which run the length of the block. Each engine writes the seeds it
receives into its edge store at the word of the window that will use them, by
read-modify-write because the store has no write mask and the two halves
arrive at different times.

A seed must be written before the next pass of its codeword reads it, and must
not be overwritten by the current pass before it is read. The last seeds of a
pass are written within 300 cycles after its last window start. The next pass
of the same codeword must therefore start at least 256 cycles after the end
of the previous one, which holds when the other codeword's pass between them
has ``N`` of at least 2. This is the smallest ``N`` for back-to-back
interleaved operation. Engine 0 holds the forward seed that arrives from
engine 5 until its own next window has read the seed word, so that a gap
between slots never lets the current pass's seed replace the previous pass's
one. Windows that ended before a flush still commit and send their seeds, so
engine 0 discards every forward seed that it holds or receives from the flush
until its next accepted window. That window comes after the re-arm, ahead of
any seed of a later pass.

Engine
------

Each engine takes one lane of each input interface and drives one lane of
each output. For bit ``i`` of a window that starts at the pins in cycle
``T0``, the engine works as follows.

=====================  ==========================================================
cycle                  step
=====================  ==========================================================
``T0 + i + 1``         Input registers at the north and south edges. Framing
                       check. At ``i = 0`` the window start is recognized and
                       the pass settings are taken.
``T0 + i + 2``         Second lane register, a-priori node, then the
                       branch-metric unit. The functional ECO inserts its
                       scaling between the second a-priori register and this
                       node, and the node feeds both the branch-metric unit and
                       the input buffer. At ``i = 0`` the forward seed is read
                       from the edge store.
``T0 + i + 4``         Forward step ``i``, from the seed at ``i = 0``.
``T0 + i + 5``         ``alpha_i`` is written to the current forward bank
                       (``i`` up to 126).
``T0 + 129``           The backward seed is read from the edge store into a
                       register of its own.
``T0 + 260 - n``       Backward step for bit ``n``, from the seed at
                       ``n = 127`` (``T0 + 133``). The soft-output unit starts
                       bit ``n`` with ``beta_n`` and ``alpha_n``, read from the
                       bank two cycles before into a register (``alpha_127``
                       comes from the forward seed sender's register).
``T0 + 264 - n``       Extrinsics of bit ``n`` leave the soft-output unit and
                       are written to the output reorder buffer in reverse.
``T0 + 266 + i``       Extrinsics of bit ``i`` at the pins, read from the
                       reorder buffer in forward order.
=====================  ==========================================================

The bank select changes only after a window of exactly 128 bits. A bank is
written by window ``k`` in cycles ``T0 + 5`` to ``T0 + 131`` and read by its
backward pass in cycles ``T0 + 132`` to ``T0 + 258``. Window ``k + 2`` writes it
again from ``T0 + 261`` on. The input and output buffers hold two bits per word
and alternate write and read cycles, each window in its own half. A window
that starts an odd number of cycles after the previous one writes both buffers
one cycle later, so that its writes fall into the free cycles. Every macro is single-port and takes at
most one access per cycle, which the RTL asserts.

============================  =======================  =========================================
memory                        macros                   use
============================  =======================  =========================================
forward banks A and B         2 x 2 fakeram7_128x64    128 steps of 128-bit metrics each
input buffer                  fakeram7_256x32          LLR and a-priori value of two bits a word
output buffer                 fakeram7_256x32          two bits' pairs of extrinsics a word
edge store                    fakeram7_64x256          forward and backward seeds of one window
                                                       per context and slot (2 x 32 words)
============================  =======================  =========================================

Each macro sits behind a wrapper that owns its clock gate. The two macros of a
forward bank are enabled together, so each engine gates its clock per memory
bank (seven macro gates for five banks and buffers) and has one more gate for
its recursions and soft-output unit, which is open only while a window is in
flight.

Scheduler and commands
----------------------

The scheduler sits at the west end. It receives commands from the register
port (descriptor push, arm, configuration, counter clear and counter read) and
broadcasts them to the engines along a chain registered at every slot
boundary. Each engine delays a command so that all engines, and the
scheduler's own copy, apply it in the same cycle. Every engine keeps a copy of
the scheduler state (state, queue, current pass, contexts), and all copies
change identically because they see the same commands in the same cycle and
the same window starts. The scheduler answers register reads from its own
copy. Framing errors travel west along a registered chain and return as a
flush command.

Register port and crossings
---------------------------

The register port runs on ``clk_reg`` (150 MHz), asynchronous to the core. It
keeps the configuration registers and sends each command to the core as held
data behind a four-phase handshake whose request and acknowledge each pass a
two-flop synchronizer. The core raises its acknowledge only after the command
has taken effect in every engine, and returns read data the same way.
Configuration is applied by the core at pass boundaries only.

When the core leaves reset it raises a ready level 32 cycles later, which is
synchronized into ``clk_reg``. On its rising edge the register side sends the
whole configuration again, ahead of any other command, and the core starts no
pass before that refresh has arrived. A write made during a core reset is
therefore not lost.

Functional ECO: a-priori scaling
--------------------------------

The ECO revision ``scd_eco`` scales the LDPC a-priori value by 3/4 behind one
enable bit, ``CTRL.SCALE``, which is 0 after reset. Both revisions ship, and
firmware tells them apart by the revision field of ``ID`` (1 for ``scd``, 2
for ``scd_eco``).

Function
~~~~~~~~

In a pass that uses a-priori values and has scaling enabled, the a-priori node
of every engine carries ``a' = 3a / 4``, rounded toward zero, in place of the
a-priori value ``a``. The rounding is that of a signed integer division, so
``a'`` has the sign of ``a`` and the magnitude ``floor(3|a| / 4)``:

===========  ======  ======  ======  ======  ======  ======  ======  ======
``a``        -32     -31     -5      -1      0       1       5       31
``a'``       -24     -23     -3      0       0       0       3       23
===========  ======  ======  ======  ======  ======  ======  ======  ======

The scaling sits between the second a-priori register and the a-priori node.
The node feeds the forward sum register and the input buffer, so the forward
recursion, the backward recursion and the soft output all see ``a'``. In the
arithmetic above, ``a`` is then replaced by ``a'`` throughout: the branch metric
takes ``sum = llr + a'``, and the detector extrinsic is ``E + a'``, clamped to
``[-XLIM, +XLIM]``. The LDPC extrinsic stays ``E + llr``. In a pass without
a-priori values the node is 0 whatever the enable. The scaling adds no
register stage, so the turnaround stays 266 cycles. It uses the setup reserve
that the budgets keep at the ECO insertion point (300 ps at SS on every path
from the a-priori input registers).

Enable and its timing
~~~~~~~~~~~~~~~~~~~~~

``CTRL[1]`` (``SCALE``) is a read/write bit of the register port, reset to 0 by
``rst_reg_n``. Every ``CTRL`` write stores bit 1, and bit 0 re-arms the
scheduler as in the base revision, so firmware that re-arms must write
``SCALE`` with ``ARM`` (0x3 to re-arm with scaling on). A read of ``CTRL``
returns ``SCALE`` in bit 1 and 0 in every other bit.

``SCALE`` is part of the configuration that the register port sends to the
core. It travels in bit 9 of the payload of the configuration command, beside
``HLIM`` (bits 3 to 0) and ``XLIM`` (bits 8 to 4), so every configuration
command carries the value of ``SCALE`` in force when it is formed, a ``LIMITS``
write's and the refresh after the core's ready included. The bit crosses into
``clk_core`` as held data of the existing four-phase handshake, qualified by
the synchronized request, and needs no synchronizer of its own.

A ``CTRL`` write that changes ``SCALE`` while the core is ready stores the new
value and sends the configuration to the core before it is served as usual.
Its ``reg_ack`` therefore comes only after the new value has reached every
engine (and, with ``ARM`` set, after the re-arm as well), which takes up to 80
``clk_reg`` cycles in place of 40. A window whose first bit reaches the pins
after that ``reg_ack`` sees the new value. While the core is not ready the
write is served at once, and the refresh that follows the core's ready carries
the value. A ``CTRL`` write that leaves ``SCALE`` unchanged behaves exactly as
in the base revision.

Each engine keeps the last received value as a pending setting and takes it
at a pass start together with the descriptor, ``HLIM`` and ``XLIM``, into the
same register that holds the pass's a-priori flag. Commands apply in every
engine in the same cycle, so all lanes of a pass take the same value. It
applies to exactly the windows to which the a-priori flag applies, from the
first bit of the pass's first window to the last bit of its last window. A
pass that starts in the cycle in which a configuration arrives takes the
previous value. A change made while a pass runs reaches only later passes.

The two codewords run interleaved pass by pass, so a change while the
scheduler runs reaches the next pass of whichever codeword comes next, and the
other codeword's passes that are already under way take it from their next
pass. To change the scaling for whole codewords, change ``SCALE`` while the
scheduler is in HALT, before the first pass of both contexts.

With ``SCALE`` left at 0 since reset, the ECO revision matches the base
revision cycle for cycle at every port, except for the revision field of
``ID``.

Resets
~~~~~~

================  ===========================================================================
reset             state of the scaling enable
================  ===========================================================================
``rst_reg_n``     ``SCALE`` reads 0. The port sends the reset configuration, with scaling
                  off, and the core applies it from the next pass start. A running pass keeps
                  its setting.
``rst_core_n``    The pending and pass settings of every engine clear to 0 (scaling off).
                  ``SCALE`` keeps its value, and the refresh that follows the core's ready
                  sends it again before any pass can start.
both              Scaling is off everywhere, and ``SCALE`` reads 0.
================  ===========================================================================

New registers
~~~~~~~~~~~~~

The ECO adds the ``SCALE`` register in the register port, the payload bit 9
registers of the command path that synthesis of the base revision removed as
constant (the held command in the register port and the scheduler, and the
command chain), and in each engine the payload bit in the command delay
stages, the pending setting and the pass setting. The refresh flag of the
register port exists already. Every new flop is clocked from an existing clock leaf and joins an
existing scan chain. The change is made on the routed database of ``scd`` with
the floorplan, pins, macros, clock tree and power grid unchanged, and it adds
or moves at most 500 cells.

Clocks and resets
-----------------

``clk_core`` (833 ps) clocks the engines and the scheduler, ``clk_reg``
(6.666 ns) the register port. Each reset pin is asserted asynchronously into
a two-flop synchronizer with asynchronous reset, followed by two plain flops.
The domain is reset from the last of these, so both assertion and release
reach every flop of the domain on one clock edge. The behaviour of each reset
alone, and its minimum length, are given in the interface description.

Test
----

Every flop is on one of 12 scan chains, balanced within 10%. ASAP7's scan flop
has no asynchronous reset, so only the four synchronizer flops with
asynchronous reset keep them, with the reset held off while ``scan_mode`` is 1.
All other flops reset synchronously or not at all. In mode ``shift`` the tester
drives both clock pins at 100 MHz. Chains do not mix domains, except one that
passes from core flops to register-domain flops through a lock-up latch. Clock
gates are opened by ``scan_en``.

The speed grade's unused spare flops are the exception to full scan (section
*Spare cells and a metal-only ECO*). Spare cells are tied and untestable
until an ECO uses them, so a fault coverage figure leaves them out. The gates
of ``scd_fast_m1`` lie between the ``det_ext`` registers and the pins, and are
observed at those pins in a capture cycle.

Floorplan and clocking
----------------------

The block is a strip of 600.48 by 98.01 um (a core of 596.16 by 93.15 um),
with the detector on its north edge and the LDPC decoder on its south edge.
The west end, 35.1 um wide, holds the register port, the reset synchronizers,
the scheduler and the clock entry. The six engines follow in lane order, one
to a slot of 93.51 um. In each slot the west column (edge store over bank A,
90 um high) is mirrored so that its pins face east, the east column (bank B
under the input buffer) faces west, and the output buffer stands in the
channel between them beside the engine logic. The lane pins of an engine sit
over its own channel. The grid has M1 and M2 rails and M5, M6 and M7 straps,
with M5 straps over the macros to their M4 supply pins and the supply pins on
M7. Signals stay at M7 and below.

``clk_core`` enters at the west edge, runs on a buffered trunk to the middle
of the engine array, and splits into two branches with a tap per engine slot.
The leaf trees hang below the taps, and the SRAM clock gates hang on the same
trees as the registers. The details, the grid and the scan order are given in
the document *Sausalito-SCD floorplan*.

The outline was fixed at RTL freeze (commit ``d50c5c9``) from the frozen
netlist:

========================================  ==============
item                                      area (um2)
========================================  ==============
standard cells after synthesis (62,827)   8,971.3
scan flops (13,689 x 0.0729 um2 more)     997.9
taps and row-end caps                     222
42 macros                                 22,217.7
total                                     32,408.9
========================================  ==============

The stacked macro columns need a core at least 91 um high, so the core is 345 rows
(93.15 um). At 58% the core would be 55,877 um2, or 599.8 um wide. The
outline derived from the first netlist (596.16 um) gives 58.4% at the frozen
netlist, within half a point of the target, so it is kept. The aspect is 6.1
to 1 and the die area is 58,853 um2.

Budgets
-------

================================  ============================================================
item                              budget
================================  ============================================================
recursion loop                    one cycle, no exception: 833 ps less 25 ps uncertainty and
                                  5% OCV
SRAM read                         218 ps from the typical view, derated 10%, straight into a
                                  register
wires                             no unregistered signal crosses more than one engine slot
ports                             detector in 375 ps and out 333 ps, LDPC 333 ps each way,
                                  register port 3.3 ns, all from the mean clock arrival, so port
                                  registers are clocked within 35 ps of the mean arrival
ECO insertion point               300 ps of setup slack at SS on the routed database, on every
                                  path from the a-priori input registers
cells                             9,729 to 10,266 per engine and 3,226 shared, 62,827 in all,
                                  42 macros (synthesis, see below)
power for IR drop                 0.8 mW per 128x64, 1.5 mW per 64x256, 0.6 mW per 256x32,
                                  3% drop per rail
threshold voltage                 SLVT at most 28% of cells
throughput                        six bits per cycle sustained, 7.2 Gb/s at 833 ps, measured
                                  from the first soft value out to the last over
                                  back-to-back interleaved passes
turnaround                        266 cycles, at most 272
================================  ============================================================

The plan estimated about 11,500 cells an engine and 6,000 shared, 75,000 in
all. Synthesis of the RTL (run ``route_07``) gives:

==========  =======  =========
unit        cells    area (um2)
==========  =======  =========
engine 0    10,178   1,475.1
engine 1    9,853    1,436.4
engine 2    9,953    1,437.4
engine 3    9,837    1,428.9
engine 4    9,801    1,421.6
engine 5    9,687    1,407.9
shared      3,195    336.5
total       62,504   8,943.9
==========  =======  =========

Every unit of the plan is present, and ``ENGINES`` is at its maximum of 6. The
difference lies in the estimate. Synthesis maps each add-compare-select cell
and the soft-output sums onto full adders and complex AND-OR cells, so an
engine takes about 14% fewer cells than the per-gate estimate. The shared
part is half the estimate because the scheduler state is kept in every engine
(and counted there), so the west end holds only the register port, the
scheduler's command and answer path and the reset synchronizers. The design
was neither padded nor cut to meet the estimate.

The throughput figure leaves 0.04% of margin (7.2029 Gb/s at 833 ps), so it is
measured over the steady state of the workload only.

Speed grade
-----------

The speed grade ``scd_fast`` is the base revision closed with ``clk_core`` at
769 ps (1.3 GHz) at SS. Six engines then give 7.80 Gb/s of trellis work, which
covers a 2.6 Gb/s channel at three global iterations. It keeps the base's RTL,
ports, pin positions, outline and macros, so that it drops into the same place
in the SoC. Every other budget is the base's and stays in the same units: the
port budgets and uncertainties in ps, ``clk_reg``, the shift mode, SLVT at most
28% of cells, 3% IR drop per rail, 10 ps of hold at FF in both modes and a
turnaround of at most 272 cycles. The bounds that the base writes as one core
period are 769 ps in the speed grade's constraints. These are the bound from
``rst_core_n`` to the clear pins of its synchronizer and both register-port
crossing bounds.

At 769 ps the budgets of the base become:

================================  ============================================================
item                              budget at 769 ps
================================  ============================================================
recursion loop                    one cycle, no exception: 769 ps less 25 ps uncertainty and
                                  5% OCV
SRAM read                         218 ps from the typical view, derated 10% (240 ps), straight
                                  into a register, which leaves about 500 ps of the cycle
SRAM setup and hold               the typical view's check times lengthened by 10% at both
                                  corners, because the view is typical only
port registers                    clocked within 35 ps of the mean arrival, as in the base
                                  (the sign-off command allows 5% of the period, 38 ps)
detector input                    375 ps outside, so 334 ps from the pin to the earliest port
                                  register after uncertainty and spread (398 ps at 833 ps)
LDPC input                        333 ps outside, so 376 ps after uncertainty and spread
                                  (440 ps at 833 ps)
outputs                           333 ps outside, so 376 ps from the latest port register to
                                  the pin after uncertainty and spread (440 ps at 833 ps)
hold at FF                        10 ps in both modes, padded to 23 ps on the global routes
                                  (18 ps in the base)
throughput                        six bits per cycle, 7.802 Gb/s at 769 ps against a goal of
                                  7.8 Gb/s, a margin of 0.03%
================================  ============================================================

Limiting paths
~~~~~~~~~~~~~~

The routed base layout (run ``route_04``) was timed by the layout tool on its
own extraction, once with the base's constraints and once with the speed
grade's, so that every slack moves by exactly 64 ps. At 769 ps, 239 ends fail
in ``clk_core`` with a total negative slack of 2,032 ps, every engine alike:

=========================================  =========  =========  ======
end registers                              at 833 ps  at 769 ps  failing
                                                                 ends
=========================================  =========  =========  ======
soft output, posterior                     +25.3      -38.7      10
soft output, state sums                    +33.0      -31.0      65
backward recursion metrics                 +39.0      -25.0      67
forward recursion metrics                  +46.4      -17.6      68
soft output, detector extrinsic            +51.3      -12.7      4
soft output, even and odd pairs            +55.5      -8.5       21
soft output, LDPC extrinsic                +58.4      -5.6       4
soft output, saturation flag               +75.4      +11.4      0
engine backward-metric registers           +89.4      +25.4      0
pass state, counters, output buffer        +94.5      +30.5      0
=========================================  =========  =========  ======

Slack is in ps at SS. Each failing group must gain the slack shown and a few
ps for routing, so the soft output needs about 45 ps and the recursions about
30 ps. These cones are full-adder chains and add-compare-select cells that
synthesis sized against 833 ps, with 7% of cells in SLVT.

Closing order
~~~~~~~~~~~~~

The speed grade is closed in the implementation first, in this order, and each
step is judged at placement or global route before the next is tried:

#. Synthesize against 769 ps. Synthesis then sizes the soft-output and
   recursion cones and picks their threshold voltage against the real period,
   which costs nothing in structure and changes no register.
#. Let the repair at placement, clock tree and global route use SLVT on the
   failing cones only, with the census holding SLVT at most 28% of cells.
#. Place each recursion's metric registers and their add-compare-select cells
   as a tight cluster in the engine's slot, and route the loop's nets on the
   lower-resistance upper layers.
#. Keep the clock tree within the base's 60 ps skew target and the port
   registers within 38 ps of the mean arrival, since a faster leaf eats into
   the port budgets above.

Hold at FF is padded on the global routes to 23 ps at the SRAM inputs and
the input ports, 5 ps more than in the base. In the first run at 769 ps (``fast_01``) an edge-store data pin left
global routing at 18 ps and kept only 9.0 ps at sign-off. Synthesis and
repair put some flops in LVT or SLVT (304 of 13,690 in ``fast_01``, 267 in the
base), and a faster flop shortens every hold path that it launches, the scan
hops among them. Sign-off's hold at FF in shift mode covers those hops.
The timing ECO on the routed database, which every level runs, then pads
every end still under 17 ps, since detailed routing and sign-off's
extraction can take some 7 ps from an end that global routing left at its
margin.

RTL changes
~~~~~~~~~~~

The RTL changes only if the implementation falls short. Such a change must be
cycle-exact at every port over the whole locked testbench: a feed-forward
register of the soft-output unit moved across its logic, or the
add-compare-select loop restructured as the recursions above allow. The change
is a patch applied to a copy of the sources, and every testbench run of the
patched RTL is traced and compared with the base's trace cycle by cycle. The
moved registers get an equivalence proof or a written trace argument. No
multicycle or false path is allowed inside ``clk_core``, and the recursions get
no exception.

Released revisions
~~~~~~~~~~~~~~~~~~

The speed grade builds in its own source tree and build folder
(``build/fast``), made from the project's sources with its own constraints,
design description and flow settings laid over them. The files that ``scd`` and
``scd_eco`` build from are not edited, so both keep rebuilding to the same
databases and the same figures within the record's tolerance. The speed
grade's floorplan places every signal pin where the base's final layout has
it, and the sign-off's frozen check compares its pins, pin order and outline
with that layout. The functional ECO is not applied to
the speed grade, so it has the base's register map without the scaling
registers. Its a-priori registers still keep the 300 ps of setup slack that
the ECO insertion point needs, which the project's own check measures.

Spare cells and a metal-only ECO
--------------------------------

From release 1.2 on, the speed grade ``scd_fast`` is the revision for the next
tape-out. It keeps spare cells in its base layers for late changes, and takes
one metal-only ECO on its routed database, the level ``scd_fast_m1``. The
speed grade is closed again with the spare cells, under its unchanged limits,
and ``scd`` and ``scd_eco`` are not touched.

Spare groups
~~~~~~~~~~~~

A spare group is a compact cluster of unconnected cells with one tie cell.
Every input of the group, the flop's clock, scan and data pins included, is
tied low through that cell, and every output is left open. The logic cells are
SLVT, because a late change on a port path must close at 769 ps, and the flop
is the block's own scan flop in RVT. The flow bars the smallest (xp) sizes
from repair, so the gates are the smallest sizes it allows. The kit has no
mux cell, so the 2:1 mux is an AO22 whose select is inverted by the group's
inverter. A group has two NAND2 and two NOR2, because the carry of a negation
or an address decode takes more of these than of any other kind.

==========  ==================  =====  ===============================================
kind        cell                count  use
==========  ==================  =====  ===============================================
tie         TIELOx1             1      ties the group's inputs, not a spare
inv         INVx2               1      inversion, mux select
buf         BUFx2               1      drive, hold delay
nand2       NAND2x1             2      carries and decodes
nor2        NOR2x1              2      carries and decodes
and2        AND2x2              1      gating
or2         OR2x2               1      merging a new term into a data input
xor2        XOR2x1              2      sums, sign changes
xnor2       XNOR2x1             2      sums, sign changes
aoi21       AOI21x1             1      and-or terms
oai21       OAI21x1             1      or-and terms
ao22        AO22x1              1      2:1 mux
flop        SDFHx1              1      a new register, with a scan input
==========  ==================  =====  ===============================================

A group holds 16 spare cells and its tie cell, which drives 36 inputs. The groups go where late
changes fall: the port registers along the north edge (detector lanes) and
the south edge (LDPC lanes), the soft-output unit, and the register port.

========================================  ======  ======================================
place                                     groups  found by
========================================  ======  ======================================
each engine slot, north port registers    4       registers on ``det_*`` ports
each engine slot, south port registers    4       registers on ``ldpc_*`` ports
each engine slot, soft output             2       cells of the soft-output and output
                                                  reorder units
shared region, register port              6       cells of the register port
shared region, elsewhere                  6       spread over the rest of the west end
total                                     72      1,224 cells
========================================  ======  ======================================

The 72 groups hold 1,152 spare cells and 72 tie cells, 1,224 cells or 1.66%
of the speed grade's 73,868 cells (taps and fill excluded, run ``fast_09``). A
slot's port registers do not stand in rows: most of a lane's registers lie
near its pins, but some valid and start registers stand in the neighbouring
slot. The groups of an edge are therefore aimed at the slot's port registers
farthest first, so that an outlying register gets a group of its own, and
every port register has a group of each kind within 25 um (Manhattan). In
``fast_09`` the worst reach is 14.2 um. A wire of 25 um costs an SLVT x1 gate
about 30 ps at SS, so the gates of one change must come from the nearest
groups.

The groups are inserted at placement, after the timing-driven global
placement and the scan stitching, on free row sites clear of macros, taps and
pin room. They are then fixed, and the detailed placement moves the other cells
around them. The logic cells and tie cells are marked so that no repair resizes,
buffers or removes them. The spare flops are left unmarked, because the clock
tree builder stops on a marked flop. The equivalence checks and the structure
check see the spare cells as unconnected cells, and the project's census counts
them by kind and by region and measures the reach from every port register to
the nearest group. The sign-off command's structure, equivalence and frozen
checks need no ``[[allow]]`` entry or exception for them.

An unused spare flop is in no scan chain and on no clock net, so it is the
only register of the block outside the chains, and its tied clock is the only
unclocked register pin that the flow check accepts. A change that uses one
must hang its clock pin on the nearest leaf net of its clock, join it to the
nearest scan chain between two flops of the same leaf, list it under the
frozen check's exceptions with its reason, and check the skew and the port
registers' 35 ps window again.

Metal-only ECO
~~~~~~~~~~~~~~

``scd_fast_m1`` fixes an integration fault of the new SoC. Its detector takes
the a-priori value with the opposite sign to the LLR that it gives. In
``scd_fast_m1``, ``det_ext`` carries the two's complement negation of the
value that ``scd_fast`` gives, lane by lane and in the same cycle, and stays
zero while ``det_ext_valid`` is low. XLIM keeps the extrinsic at 31 or less in
magnitude, so the negation cannot overflow. The revision field of ``ID``
becomes 3. Every other port, register and cycle is that of ``scd_fast``.

The negation follows the ``det_ext`` output registers, so that the registers
of the patched RTL and of the layout match. With ``x`` the registered lane
value, bit 0 passes unchanged and bit ``i`` is ``x[i]`` XOR the OR of the bits
below it. The register's inverting output gives ``x`` inverted, and the
inverter behind it gives ``x``. The OR of the lower bits is therefore a tree of
NAND2 and NOR2 at most three levels deep (bits 0 and 1 and bits 2 and 3 in
NAND2, their NOR, then a NAND2 with bit 4), and each sum is an XOR2 or an
XNOR2, whichever the polarities at hand need. The deepest bit passes four
spare gates where the speed grade has one inverter. A lane takes three NAND2,
two NOR2 and five XOR2 or XNOR2 from the north groups nearest to its output
registers, and the last gate of each bit drives the port's own output buffer.
The six lanes take 60 spare cells. The inverters that the ECO takes off the
port buffers stay in place, with their outputs open.

The revision bit ``ID[9]`` is ORed into the data input of the register-port
answer register with an OR2 spare of the register-port groups. The second input
is an existing net that is high exactly when the answer register is to load a
completed local read of ``ID``, reset mask included. The ECO script finds it by
random simulation of the register port's logic and proves, by a SAT check on
the patched RTL's synthesized netlist, that the old data input ORed with that
net is the new data input. A decode taken before the reset mask would set
``reg_rdata[9]`` in the first cycle after a register-port reset, with
``reg_ack`` low, so the proof must fail on it.

The change is a script on the speed grade's final database. It connects spare
cells and existing tie cells only, and every unused input of a used spare
stays tied. The wires of the changed nets are removed and routed again within
M1 to M7, where the router uses M2 to M7 for signals and reaches the cells'
pins on M1. No cell is added, moved or resized, fill included, and the pins,
outline and clock tree are kept. A layout that breaks one of these rules, has
a router violation, misses setup at SS or keeps less than 10 ps of hold at FF
is refused by the script. The patched RTL and bench are patches applied to a
copy of the sources, as in the functional ECO.

The changed paths have this budget at 769 ps:

==========================================  ==========================================
path                                        budget
==========================================  ==========================================
``det_ext`` register to pin, SS             376 ps after uncertainty and spread. The
                                            speed grade's path takes about 165 ps of
                                            it. Three SLVT NAND2 and NOR2 and an XNOR2
                                            add 72 ps to one inverter without wires
                                            (94 ps in LVT), and the wires between two
                                            groups about 30 ps. The register's output
                                            then drives four inputs, and its slower
                                            slew costs as much again, so the ECO
                                            leaves 40 to 60 ps (114.9 ps in ``m1_03``)
``det_ext`` register to pin, FF             hold only grows with the added gates
answer register ``ID[9]``, ``clk_reg``       6.666 ns period, more than 2.5 ns of slack
==========================================  ==========================================

Checks
~~~~~~

The level is checked like the functional ECO, against the speed grade's
limits at 769 ps, whose copy is the specification's limits of
``scd_fast_m1``. Run the steps in this order:

#. Synthesize the patched RTL with the speed grade's settings. The sign-off
   command's equivalence check compares the final netlist with this netlist,
   and fails at ``det_ext`` against the speed grade's.
#. Map and route the change, and read the script's report of spares used and
   of the changed paths' slack.
#. Prove the final netlist equal to the patched RTL, by the sign-off command's
   equivalence checks and the project's own.
#. Trace every testbench run of the speed grade on both simulators, for the
   speed grade's RTL and the patched RTL, and compare them cycle by cycle.
   Every port must be equal, except ``det_ext``, which must be the negation,
   and the revision field of an ``ID`` read. A swapped lane or a wrong
   polarity fails the equivalence proof and this comparison. A spare taken
   from too far fails timing.
#. Run the sign-off command. Its frozen check keeps the base layers (cells
   and fill in the same places), pins, pin order, outline and clock tree
   against the speed grade's final layout, and the level's own goal holds
   cells added and cells moved at 0.
#. Run the project's own checks on the new database: the flow check, scan
   shift, reset state, clocks, the ECO insertion point's slack, the unit
   census and the spare census, which lists the spares used by kind and
   region and checks that every unused spare is still tied and open.

Setup at SS and hold of at least 10 ps at FF in both modes are required, as
for the speed grade.

Compact derivative
------------------

A cost-down SoC of the same drive family takes the decoder in a shorter
strip. The level ``scd_compact`` is the base revision's function in a smaller
outline: the base's RTL, unpatched, with ``ENGINES`` at 6, the same 42 macros,
``clk_core`` at 833 ps, and every limit of the base (port budgets,
uncertainties, ``clk_reg``, the shift mode, skew, SLVT share, IR drop, the
10 ps hold margin at FF, throughput and turnaround). Only the outline and what
follows from it change. Its limits are the specification's limits of
``scd_compact``, which add a die of at most 50,900 um2 (the base's is
58,853 um2).

Netlist and constraints
~~~~~~~~~~~~~~~~~~~~~~~

The derivative lays out the base's synthesized netlist as it is, not a
netlist of its own: the flow copies ``build/flow/synth/scd.v`` into the
derivative's build tree in place of synthesis, and keys every later stage on
that copy. The constraints by mode are the base's, the ECO reserve of 340 ps
on the a-priori registers is kept in the flow, and the project's own check
reports the 300 ps of setup slack at SS that the ECO insertion point needs,
so that the scaling of the functional ECO can follow on this level later.
The functional ECO itself is not part of the derivative. The scan chains
(12, within 10%), the clock gates and the reset synchronizers are the base's.
The hold repair is the speed grade's: SRAM inputs and input ports are padded
to 23 ps on the global routes and the other ends to 16 ps, and the timing ECO
on the routed database pads every end below 17 ps.

Outline
~~~~~~~

The starting utilization is the area of the cells with their scan flops, the
spare cells, the taps and the macros over the core, 68% for the derivative.
The height stays at the base's 345 rows (a core of 93.15 um and a die of
98.01 um), which the macro stack sets (the two halves of bank A and the edge
store, 21.6 + 21.6 + 46.8 um with two gaps of 0.96 um, 91.92 um), so only
the width changes:

========================================  ==============
item                                      area (um2)
========================================  ==============
standard cells after synthesis (62,827)   8,971.3
scan flops (13,689 x 0.0729 um2 more)     997.9
spare cells (72 groups, 1,224 cells)      153.3
taps and row-end caps (7,296)             212.8
42 macros                                 22,217.7
total                                     32,553.0
========================================  ==============

At 68% the core is 32,553.0 / 0.68 = 47,872 um2, or 513.9 um wide. The core
is made of a west end of 300 sites (16.2 um) and six slots of 1,536 sites
(82.944 um), so that the macros of every slot stand alike on the site grid:
9,516 sites or 513.864 um. After the scan swap and the taps the project's
utilization check measures 68.01%. With the base's margins of 2.16 um (west
and east) and 2.43 um (north and south) the die is 518.184 by 98.01 um,
50,787.2 um2, an aspect of 5.3 to 1 and 113 um2 under the limit. The limit
was set with the spare cells counted (review row C3). Without them 68% would
give a die of about 50,556 um2.

Slots
~~~~~

The shortening falls on the engine slots, where the butterfly wiring is. The
west end holds the register port, the reset synchronizers and the scheduler
(337 um2 of shared cells) and 12 spare groups. In the base it is 35.1 um wide
and nearly empty, so the derivative gives most of it to the slots. Engine 0's
logic then spills into the free rows of the west end, which holds 829 um2 of
cells after the repairs on the global routes (56% of its rows, run
``compact_02``). Each slot is 82.944 um, against 93.51 um in the base.

The base's slot arrangement does not fit this slot (review row C1). Its two
columns and back gaps take 50.5 um and leave a channel of 32.4 um, and the
output buffer in the channel's north half, placed as in the base, would leave
strips of about 13.2 and 10.8 um on its two sides, under the 14 um and two
halos that a tapped row piece needs. Every row under the north lane pins and
the pin room in front of the edge store and the input buffer would be lost.
Two 256x32 buffers side by side in the east column do not work either
(review row C2): with their gap they need 17.68 um of a 16.72 um column, and
with all pins on one edge one would face the other's back.

The derivative uses the stepped arrangement. Bank A stands under the west
half of the edge store against the slot's west edge, so that the pocket
behind it in the base joins the channel's south half, and the output buffer
stands in the middle of that wider south half:

================  ===================  ============================================
part              x from slot's west   contents
================  ===================  ============================================
back gap          0 to 0.27            half of the gap between two slots
bank A            0.27 to 16.99        low and high, pins facing east (mirrored)
edge store        0.27 to 33.52        above bank A, pins facing east (mirrored)
south west strip  16.99 to 37.31       20.32 um of rows, bank A's pin room
output buffer     37.31 to 45.67       at the south edge, pins facing east
south east strip  45.67 to 65.93       20.26 um of rows, the output buffer's and
                                       bank B's pin room, the south lane pins
north strip       33.52 to 65.93       32.41 um of rows between the edge store's
                                       and the input buffer's pins
bank B            65.93 to 82.65       low and high, pins facing west
input buffer      65.93 to 74.29       above bank B, pins facing west
pocket            74.29 to 82.94       behind the input buffer, with the back
                                       gap, no rows (under 14 um)
================  ===================  ============================================

Every macro's pin edge faces a strip of at least 20.26 um, so every strip
holds a tapped row piece with the 4 um of pin room at 40% density in front
of the pins. The seed-link registers, which stood in the pocket behind bank A
in the base, are placed in the channel. The macros keep their orientations,
their 0.96 um stacking gaps under placement blockages and their origins on
the M4 track pitch, so that all pins lie on tracks. After the repairs on the
global routes the cells fill the free rows of each slot at 59 to 63%
(``compact_02``, cells over the rows that the blockages leave free), against
42 to 51% in the base.

Pins
~~~~

The pins stay on the same edges and in the same order as the base's. The die
keeps the base's height, so the register port, scan, reset and clock pins
stand on the west edge where the base has them, on M4 (``clk_core`` at
49.02 um, ``clk_reg`` at 41.0 um). Each engine's lane pins stand over its own
channel on M5, lane 0 westmost, in the base's order within the lane. The 15
detector pins of lane ``e`` stand over the north strip, from 2 um east of the
edge store's face to 2 um west of the input buffer's face. The 15 LDPC pins
stand over the south east strip, from the output buffer's pin room to 2 um
west of bank B's face, so that no lane pin stands over a macro. The new
SoC's detector and LDPC decoder take the lanes at the derivative's slot pitch
of 82.944 um (review row C4). The integration notes give the pin positions
by lane.

Grid, clock tree and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the base's layers, widths and pitches (M1 and M2 rails, M5,
M6 and M7 straps, the M5 straps over the macros to their M4 supply pins, and
the supply pins on M7), with at most 3% of IR drop per rail.

The clock tree keeps its structure: ``clk_core`` enters at mid height on the
west edge, runs on a buffered trunk to the middle of the engine array and
splits into two branches, with a tap per slot at mid height in the middle of
the north strip (between the edge store's and the input buffer's faces) and
the leaf trees below the taps. The skew is at most 60 ps at every corner, by
the sign-off command and by the project's own check, and the port registers
stay within 35 ps of the mean arrival.

The derivative carries the speed grade's spare groups (section *Spare cells
and a metal-only ECO*): the same kinds and the same 72 groups of 16 spares
and a tie, between 1% and 2% of the cells, counted in the 68%, with every
port register within 25 um of each kind. Each soft-output group stands at the
outer edge of its half of the soft-output cells instead of at their median,
because groups in the middle of that cone cost the speed grade's soft
output about 17 ps of setup on average over three placements, and at its edge
12 ps on the soft output and about 5 ps on the recursions (closure record,
section *Spare groups and setup*). Engine 0's groups are kept inside its slot,
although its logic spills into the west end.

Limits and attempts
~~~~~~~~~~~~~~~~~~~

The derivative is closed when the sign-off command passes under its limits,
with setup met at 833 ps and no exception on the recursions, hold of at least
10 ps at FF in both modes, every own check passing and no router violation.
SLVT stays at most 28% of the cells. Each idea is judged at placement and
global routing, with the density and the global-route overflow of every
slot, the congestion picture and the worst setup paths in the run record,
before detailed routing starts. If three well-founded attempts cannot close
the 68% outline, the die-area goal stays open in ``signoff/pending`` with the
best outline that does close and what limits it.

The floorplan, pin, power-grid, clock-tree and spare-cell scripts of the base
and the speed grade are reused with the derivative's settings
(``compact/settings.tcl``). Where they assumed the base's slot arrangement
they take the arrangement as a setting, and ``scd``, ``scd_eco``, ``scd_fast``
and ``scd_fast_m1`` rebuild to the same final databases.

Checks
~~~~~~

- The floorplan check, with the derivative's settings: outline, macros in
  their slots and orientations, a strip of at least a tapped row piece and
  both halos in front of every macro's pin edge with rows through its pin
  room, pin-room blockages, every lane pin over its own channel and clear of
  the macros at its edge, layers, and scan.
- The starting utilization, within half a point of 68% after the scan swap
  and the taps with the spare cells, and the die within its limit.
- The pin order: the west-edge pins at the base's positions and every lane's
  pins in the base's order.
- The flow check, the project's clock, scan, reset, ECO-point and census
  checks and the spare census on the final database, as for the speed grade.
- The sign-off command under the level's limits.

Each of the first three is seen to fail on a bad input: an output buffer
moved against bank B, a die 40 um wider, and a reset pin moved down the west
edge.

Metal-only scaling on the compact derivative
--------------------------------------------

The level ``scd_compact_m1`` gives the compact derivative the a-priori
scaling of the functional ECO as a metal-only change of its routed database.
The derivative's base layers go to tape-out as they are, so the change uses
only its 72 spare groups and existing tie cells, and new wiring on M1 to M7.
No cell is added, moved or resized, fill included, and the pins, the outline
and the clock tree's cells and places stay.

Function and variant RTL
~~~~~~~~~~~~~~~~~~~~~~~~

The function is that of ``scd_eco``: ``CTRL.SCALE``, its crossing into
``clk_core``, the per-engine delay stages of payload bit 9, the pending and
applied setting in the pass state, and revision 2 in ``ID``. Firmware sees
exactly the registers of ``scd_eco`` (section *Functional ECO*).

The spares cannot hold the scaler where ``scd_eco`` places it, behind the
second a-priori register. A slot's four south groups hold 12 and-or cells,
too few for a two-level table of ``trunc(3a/4)``, and an adder of spare cells
is about seven levels deep, some 300 ps against the 375 ps that the
derivative leaves at the second a-priori register. The RTL of the level is
therefore a variant of the functional ECO's patch, applied after it to a copy
of the sources (``compact_m1/rtl.patch``):

- The scaler and its mux stand ahead of the second a-priori register, on the
  path from the lane's port register, which has most of the cycle.
- The mux is selected by ``scale_next``, the value that the pass setting
  ``scale`` takes at the next edge (0 in reset, ``pending_scale`` at a pass
  start, else ``scale``).
- The second register then holds in cycle n what ``scd_eco`` forms behind it
  in cycle n, and the a-priori node takes the register's output. Every port
  is unchanged, cycle for cycle.

The rest of the functional ECO's patch, the enable path included, stays as
it is. The variant is compared with ``scd_eco``'s RTL by tracing every run of
the functional ECO's patched bench in both simulators, at every port and
cycle, with no port excepted. One further run sets the enable in HALT with no
window in flight and then runs a pass, so that a delay stage that does not
clock without a window would show. The scaling runs and this run also run on
the final netlist, where a used spare flop on a gated leaf would fail it.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

The change is found by comparing the level's own synthesis of the variant RTL
with the derivative's final netlist on random patterns, as for the functional
ECO, and each changed endpoint's logic is built from existing nets where one
carries the same function. In the register port the change enters at one
point, the serve condition that a ``CTRL`` write of a new enable now holds
back. Its loads are moved to the new condition in place of copying the cones
of the 20 registers behind it, which would need more and-or cells than the
west end holds. Each copied cell belongs to the slot of the pins that it
feeds. A cell that feeds two engines is built in the lower-numbered engine's
slot. Five cells do, the inverters behind ``command_pass[9]`` that pass
command bit 9 from one engine to the next.

An input of a slot's logic is taken from ahead of the inverter or buffer that
drives it, so that the mapping absorbs the inversion and no small cell of the
layout gains loads. The logic is then mapped, slot by slot, onto the spare
kinds alone, with a delay target of 250 ps in the engines. A mapped inverter
that only turns such an input back is dropped, and its loads take the output
of the layout's own inverter, which already carries the signal. Where a slot
still runs short of a kind, a NAND2 or NOR2 with joined inputs stands in for
an inverter, an AND2 or OR2 with joined inputs for a buffer, and an AO22 with
one pair tied for an AND2. A slot that is still short is mapped again for
area, with the area of the short kinds tripled at each try, and the mapping
stops with the shortfall after eight tries.

The count below is the mapping's, made before any wiring (``make cm1-plan``,
on the derivative's final layout). No stand-in is needed, and engine 0 uses
exactly its 10 inverters.

====  ===  ===  =====  ====  ====  ===  ====  =====  =====  =====  ====  ====  =====
slot  inv  buf  nand2  nor2  and2  or2  xor2  xnor2  aoi21  oai21  ao22  flop  total
====  ===  ===  =====  ====  ====  ===  ====  =====  =====  =====  ====  ====  =====
e0    10   0    5      2     8     7    0     4      8      5      4     8     61
e1    8    0    6      2     8     4    0     4      7      5      4     7     55
e2    8    0    6      2     8     6    0     3      8      6      5     6     58
e3    6    0    5      2     9     6    0     3      8      4      5     5     53
e4    4    0    2      6     8     5    0     4      7      5      4     4     49
e5    6    0    4      4     9     3    0     4      7      6      4     3     50
west  11   0    6      5     8     4    0     0      5      10     2     4     55
====  ===  ===  =====  ====  ====  ===  ====  =====  =====  =====  ====  ====  =====

A slot holds 10 of each kind (20 of NAND2, NOR2, XOR2 and XNOR2) and the
west end 12 (24). Each slot's logic and new registers are met by its own
groups. The repeaters below are not, because an existing driver takes the
free buffer nearest to it from any slot. The 37 new registers are engine 0's
8 (``command_pass[9]``, four ``stage_scale`` stages, ``payload_scale``,
``pending_scale`` and ``scale``), 7, 6 and 5 in engines 1 to 3 (one stage
fewer each), 4 in engine 4 (no stage) and 3 in engine 5 (no
``command_pass[9]``, whose command bit leaves the chain there), and the west
end's 4 (``u_regport.scale``, ``u_regport.request_payload[9]``,
``u_scheduler.held_payload[9]`` and ``u_scheduler.command[9]``). Each takes
the spare flop of its own slot nearest to the register beside which it joins
the clock and the chain.

Each logic spare is taken nearest to its inputs, in order from the inputs,
and a cell that drives a changed pin nearest to its inputs and loads
together. An input fed from an input port takes its copy behind the base's
hold buffers. Any other input takes the nearest copy of its signal behind
buffers and inverter pairs, and a copy that a hold buffer drives only where
every copy is behind one, because a hold buffer is a weak, slow cell that
stands there for its delay alone. Existing drivers still gain loads (engine
5's ``pass_running`` gains one 88 um away), so the stage times the whole
design and refuses a path under 0 ps of setup or 10 ps of hold, or any slew
or load limit missed.

After the mapping, a net drives its loads farther than 50 um away through a
spare buffer where its new wiring, summed from the driver to each new load,
comes to more than 100 um. For an existing driver the sum also counts the
half-perimeter of its old net. Such a driver gets one buffer beside it, the
free one nearest to it in any slot, and an AND2 or OR2 with joined inputs
stands in only where it stands a group (about 5 um) nearer than a free BUF. A
buffer at the loads would leave the driver the whole wire, and some
lane-control registers stand west of their own slot's groups. A net that a
spare drives gets, for its far loads in each slot, a buffer of that slot's
groups halfway between the driver and those loads. A scan input whose source
stands within 20 um of its flop, and the data of a register that another
clock's register feeds (``u_scheduler.held_payload[9]`` from
``u_regport.request_payload[9]``), get spare buffers of the load's slot at
the load for hold at FF: one for the scan input, and two in series for the
data, whose capture from another clock gets no reconvergence credit.

The change then uses 443 spares of the 1,224 placed: 344 logic spares, 37
flops, 37 repeaters (26 BUF, and 2 AND2 and 9 OR2 with joined inputs) and 25
BUF for hold. 14 of the repeaters stand beside existing drivers, 1.6 to 43 um
from them. Seven of these come from a neighbouring slot's groups, 4 from
engine 1's for engine 2's lane control and 3 from engine 4's for engine 5's.

Clock leaves and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A used spare flop joins an existing leaf net behind the same clock gate as
the register that it implements, the nearest such leaf to the flop. Every
new register is ungated in the RTL: the lane control's stages and the pass
state on ``clk_core``, the register port's on ``clk_reg`` and the
scheduler's on ``clk_core``. A stage on a gated datapath leaf would not
clock while no window is in flight and would lose a ``CTRL`` write made in
HALT, so no new register hangs behind an engine's datapath gate.

Each new flop joins the scan chain just ahead of a register of its own
module on the same clock root, the one that adds the least scan wiring, by
moving that register's scan input to the new flop's output. Its scan enable
is the nearest copy of that register's. A scan input can reach its source
through a repeater, which may be an AND2 or OR2 with joined inputs, and the
scan check follows such a cell as a buffer. The chains grow to 1,141 to
1,154 flops, 1.1% apart.

Timing of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The changed paths end at the second a-priori registers, the new flops and
the moved pins. The limiting ones are the select paths: the core reset, the
pass start (``begin_pass``, from the lane's window-start register
``det_start_in``) and the pass state reach ``scale_next`` through existing
logic, and then the mux through five to seven spare cells on the worst paths,
repeaters included. The worst runs from engine 2's ``det_start_in`` through
the existing logic of ``begin_pass``, a repeater from engine 1's groups
beside its last driver (an OR2 with joined inputs) and five spare levels of
engine 2 to ``apri_second[0]``. The port register's path through the scaler
keeps 54.1 ps or more and limits engine 4 alone. The reserve left at the
second a-priori register, the level's ECO-point figure in place of the
derivative's 300 ps goal, is per engine:

======  ==================  ==============================================
engine  reserve left (ps)   from
======  ==================  ==============================================
0       51.8                core reset
1       144.8               pass start (``det_start_in``)
2       13.4                pass start (``det_start_in``)
3       19.2                core reset
4       243.7               port register (``ldpc_apri_in[5]``), scaler
5       19.0                pass state (``u_pass_state.state[1]``)
======  ==================  ==============================================

These are the layout tool's figures on the final layout (``cm1-eco-slack``).
Hold at FF is met by the wiring, the inverters between stages and the spare
buffers above, with at least 10 ps at sign-off. The ``CTRL`` write to
``u_regport.scale`` is timed on ``clk_reg`` at 6.666 ns.

Frozen comparison and checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command compares the final layout with the derivative's and
keeps its ports, base layers, pins, pin order, outline and clock tree. The
clock tree excepts exactly the used spare flops, as its new sinks, and a goal
holds the cells added or moved to 0. The equivalence reference is this
level's own synthesis of the variant RTL, which keeps every register as
written, and ``[[retimed]]`` lists only what that synthesis moved.

A used spare is held to every rule of an ordinary register:

- The spare census counts the spares used by kind and slot and traces each
  new sink's clock path to its gate.
- The scan check compares the chain lengths with the stitch report plus the
  planned insertions.
- The flow check gives no used spare an exception from the clock and chain
  rules.

The clock tree's exceptions and the crossing entries are compared with the
used flops. Each is seen to fail on a bad input: a used flop on a gated leaf
(the census and the HALT run on the netlist), a used flop left off its chain,
a used flop whose clock is still tied, and a used flop left out of the
exceptions or of its crossing. The level is
closed by sign-off under its limits (the derivative's, at 833 ps) with setup
met at SS, hold of at least 10 ps at FF in both modes, skew of at most 60 ps
and the port registers within 35 ps of the mean with the new sinks, SLVT at
most 28%, IR drop at most 3% per rail, no router violation and every own
check passing.

Register-file derivative
------------------------

The level ``scd_rf`` keeps the base revision's function, port for port and
cycle for cycle over the base's testbench: the same registers, ``ID``,
turnaround of 266 cycles and throughput of 7.2 Gb/s. It moves each engine's
forward metrics from the two ping-pong banks of single-port
``fakeram7_128x64`` into one bank of two-port register files
(``fakeregfile_128x64``, 8.36 by 33.6 um, one write port and one read port
with a clock each, the same 218 ps read as the single-port macro). The block
then has 30 macros instead of 42 and a shorter outline at the base's height.
Its limits are the specification's limits of ``scd_rf``, which add a die of
at most 45,500 um2 and an IR budget of 1.6 mW per register file.

Forward bank
~~~~~~~~~~~~

Each engine's bank is a pair of register files, one for the low and one for
the high 64 bits of the 128-bit metric vector, written and read together.
The forward recursion writes a window's metrics through the write port while
the backward pass reads the previous window's through the read port.
Successive windows write in opposite address directions. A window writes
``alpha_i`` at address ``i`` (upward) or at ``126 - i`` (downward), and its
backward pass reads each metric where the window wrote it. The direction is
the base's bank select: it starts upward at reset and changes only after a
window of exactly 128 bits. ``alpha_127`` bypasses the bank, so address 127
is never used.

For a window ``k`` that starts at the pins in cycle ``T0``, the base's cycle
table (section *Engine*) presents the write of ``alpha_i`` in cycle
``T0 + i + 5`` and the read of ``alpha_n`` in cycle ``T0 + 258 - n``. By
address ``a`` this gives:

=========  =====================  =====================
direction  write of address a     read of address a
=========  =====================  =====================
upward     ``T0 + 5 + a``         ``T0 + 258 - a``
downward   ``T0 + 131 - a``       ``T0 + 132 + a``
=========  =====================  =====================

Every address is read by its own window after that window wrote it (at
``a = 126`` upward, one cycle after). The next window starts at
``T1 >= T0 + 128`` and writes the other way, so it reaches address ``a`` at
``T1 + 131 - a >= T0 + 259 - a`` after an upward window, or at
``T1 + 5 + a >= T0 + 133 + a`` after a downward one. That is one cycle after
window ``k`` read the address when windows are back to back, and later when
they are spaced. Window ``k + 2`` writes in window ``k``'s direction from
``T0 + 261`` on, after the last read in ``T0 + 258``. No address is therefore
read and written in the same cycle, and each read finds its own window's
metric. The other cases:

=========================  ==================================================
case                       bank
=========================  ==================================================
window cut short           It has no last bit, so the direction stays, and
                           no backward pass reads it. The next window writes
                           in the same direction as the cut one, against that
                           of the window still being read, and starts later
                           than the cut one, so the argument above holds. Its
                           own reads find only its own writes, because a
                           window that is read wrote all of 0 to 126.
flush                      A window discarded while it fills is a window cut
                           short. One discarded after its last bit keeps its
                           backward pass and its reads, and only its output
                           is suppressed, so the bank sees a complete window.
core reset                 The direction returns upward, and the write and
                           read requests clear, so no access is pending after
                           reset. A window after reset is the first window.
register-port reset        The core and the bank are not affected.
HALT                       No window starts, so the write port is idle. A
                           backward pass in flight completes its reads.
first window after reset   It writes upward, and no window is being read.
interleaved passes         The sequence of windows decides the direction,
                           not the context or the pass, so passes of two
                           codewords alternate like any windows.
scan shift                 ``scan_en`` opens both clock gates, and the shifted
                           request flops may write and read at random
                           addresses. The read data reaches only the metric
                           register, which takes scan data in shift.
=========================  ==================================================

In a scan capture cycle (``scan_mode`` 1, ``scan_en`` 0) the requests come
from the scanned request flops, so one capture clock may write and read the
same address. The read data is then undefined and reaches only the metric
register, where the tester sees it as unknown. In HALT the last writes of a
window that ended, and up to three of a window cut by the flush, still take
place, and no read depends on them.

The RTL asserts, from the first reset on and outside scan shift, that no
register file sees a read and a write of one address in a cycle and that
address 127 is never used. The macro's result for a read
of the address being written in that cycle is undefined, so the project's
simulation model of ``fakeregfile_128x64`` returns X there and a four-state
run shows it. The model is written from the kit's pin list and timing view.
The kit's Verilog of the register file has the wrong ports and is not used.

Clock gates and wrapper
~~~~~~~~~~~~~~~~~~~~~~~

The bank's wrapper holds the two register files, the address of each port
(``i`` or ``126 - i`` by the direction of the window) and one clock gate per
port. The write gate is open in the cycles in which the forward recursion
writes, and the read gate in those in which the backward pass reads. Both
register files of the bank hang on the same two gates. ``wmask_in`` is tied
high, so every write writes the whole word.

The layout reads the register file's abstract from a run-time copy with M4
obstructed over the whole macro, as the kit's SRAM abstracts are. The kit's
abstract leaves M4 free for 0.1 um along both edges, where the M4 supply bars
end 48 nm from the pin edge, and the router's pin access in that band broke
the M4 spacing rules at every register file in the first route (1,692 faults,
``rf_01``). The sign-off configuration names the same copy as the macro's
abstract. Each engine has six clock gates:
the datapath's, the bank's write and read gates, and those of the input
buffer, the output buffer and the edge store. The second bank's select and
the read multiplexer between the banks are gone. The level's own synthesis
of the derivative RTL gives 61,915 cells (8,836.7 um2), against the base's
62,827.

Outline
~~~~~~~

The height stays at the base's 345 rows (a core of 93.15 um and a die of
98.01 um), so that the north and south edges meet the same neighbours. The
starting utilization is taken at the compact derivative's density of cells
outside the macros, 64%:

========================================  ==============
item                                      area (um2)
========================================  ==============
standard cells after synthesis (61,915)   8,836.7
scan flops (13,683 x 0.0729 um2 more)     997.5
spare cells (72 groups, 1,224 cells)      153.3
taps and row-end caps (10,005)            291.7
30 macros                                 16,920.8
total                                     27,200.0
========================================  ==============

The macros are 12 register files (280.9 um2), 12 256x32 buffers (351.1 um2)
and six edge stores (1,556.1 um2). At 64% the core is 42,500 um2, or 456.3 um
wide. The core is made of the compact derivative's west end of 300 sites
(16.2 um) and six slots of 1,360 sites (73.44 um), 456.84 um in all. A slot
of 1,360 sites is also exactly 1,530 M5 tracks, so every lane's pins repeat
at the slot pitch. The project's utilization check measures 63.89% on the
floorplan (run ``rf_05``). With the base's margins the die is 461.16 by
98.01 um, 45,198.3 um2, an aspect of 4.7 to 1 and 302 um2 under the limit.
The first layout (``rf_01``) had slots of 1,362 sites, whose lane pins could
not repeat on the M5 tracks (review row V5). The strips
split the rows into more pieces than in the compact derivative, so the taps
and row-end caps take 291.7 um2 instead of 212.8.

Slots
~~~~~

Each slot holds two bands. In the south band the bank's two halves face each
other across one strip, where the forward recursion's write data and the
soft-output unit's read data meet, and the output buffer stands across a
second strip with its pins facing west. In the north band the edge store,
mirrored, faces the input buffer across one strip. The floorplan places each
macro at its nominal x, rounded to the 0.054 um site grid, and lifts the south
band's macros to the first M4 track above the core's bottom (y 2.448 um). It
lowers the north band's to the last track that keeps their top in the core
(top at 95.568 um, 12 nm under it), so that all pins lie on tracks. The
placed positions from the slot's west edge (``rf_02`` to ``rf_04``) are:

==================  ===================  =======  ========================================
part                x (um)               site     contents
==================  ===================  =======  ========================================
back gap            0 to 0.27                     half of the gap between two slots
bank, low half      0.27 to 8.63         5        south, 33.6 um high, pins facing east
                                                  (mirrored)
south west strip    8.63 to 24.30                 15.67 um, both halves' pin rooms
bank, high half     24.30 to 32.66       450      south, pins facing west
south east strip    32.66 to 48.33                15.67 um, the output buffer's pin room,
                                                  the south lane pins
output buffer       48.33 to 56.69       895      south, 42 um high, pins facing west
south rows          56.69 to 73.71                17.02 um of rows to the next slot's bank
edge store          0.27 to 33.52        5        north, 46.8 um high, pins facing east
                                                  (mirrored)
north strip         33.52 to 49.194               15.67 um, both pin rooms, the north
                                                  lane pins
input buffer        49.194 to 57.554     911      north, 42 um high, pins facing west
north rows          57.554 to 73.71               16.16 um of rows to the next slot's
                                                  edge store
==================  ===================  =======  ========================================

Between the bands, rows run across the whole slot: 12.72 um high over the
bank and 9.12 um between the two buffers. A strip in front of a pin edge is
290 sites (15.66 um nominal), because a tapped row piece needs 14 um and the
macro halo of 0.54 um lies on both sides of it. A strip of exactly 14 um
would leave pieces of 12.92 um, which the tap rule removes, and with them the
pin rooms. Every pin edge therefore faces a strip of at least 15.08 um with
rows through its 4 um pin room at 40% density.

Pins
~~~~

The pins stay on the same edges and in the same order as the base's. The
register port, scan, reset and clock pins stand on the west edge where the
base has them, on M4. Each engine's lane pins stand over its own strips on
M5, lane 0 westmost, in the base's order within the lane. The 15 detector
pins of a lane stand over the north strip, from 2 um east of the edge store
to 2 um west of the input buffer. The 15 LDPC pins stand over the south east
strip, from 2 um east of the bank's high half to 2 um west of the output
buffer. No lane pin stands over a macro. The SoC's detector and LDPC decoder
take the lanes at the derivative's slot pitch of 73.44 um. The integration
notes give the pin positions by lane.

Grid, clock tree and IR budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the base's layers, widths and pitches: M1 and M2 rails, M5,
M6 and M7 straps, the M5 straps over the macros to their M4 supply bars, and
the supply pins on M7. Over a register file, which is only 8.36 um wide,
about two pairs of M5 straps reach its supply bars. A register file writes
and reads in the same cycle, the work of two single-port 128x64 macros, so
the IR budget takes 1.6 mW for it and the forward metrics keep their
19.2 mW in all (12 x 1.6 mW). It draws that current from a narrower macro,
so the straps over it carry about 2.6 times the current per um of a
128x64's. The grid is checked for IR drop at placement, with the budget per
macro, before the layout goes on, and by sign-off on the final layout, at
most 3% per rail.

The clock tree is the compact derivative's: ``clk_core`` enters at mid height
on the west edge and runs on a buffered trunk to a tap per slot at mid height
in the middle of the channel between the west macros' pin faces and the east
macros' (the edge store or the bank's high half, and the input or output
buffer). The clock gates of the register files' ports hang on the register
tree, like every macro's gate. The skew is at most 60 ps, and the port
registers stay within 35 ps of the mean arrival. The 72 spare groups are the
compact derivative's (10 a slot and 12 in the west end, counted in the 64%),
with every port register within 25 um of each kind. The scan chains are the
base's 12, within 10%.

Checks and limits
~~~~~~~~~~~~~~~~~

The RTL is a patch on a copy of the base RTL (``rf/rtl.patch``), and the base
RTL stays as frozen. The change is checked by:

- every run of the level's testbench, the base's with a patch, in both
  simulators, the four-state run included; its check allows each register
  file one write and one read in a cycle at different addresses, and a
  directed run cuts a window short after a complete one and starts the next
  accepted window as early as the scheduler allows,
- a trace of every run on the base RTL and on the derivative, compared at
  every port in every cycle, nothing masked,
- a proof on the bank's address control alone, with the memories out and
  window starts, lengths and flushes free, that every backward read finds the
  metric written by its own window and that no address is read and written
  in one cycle (an undecided proof fails).

The checks are seen to fail on three bad copies: a direction that does not
alternate, a direction that also changes after a short window, and downward
addresses off by one (``125 - i``), which writes each address in the cycle
of its read. The bench and the trace comparison fail on the first and the
third. The second shows only if the next accepted window starts within about
125 cycles of the cut one, and the scheduler cannot start it that early: a
window is cut only by a framing error, which sends the block to HALT, or by a
core reset, which sets the direction upward in both versions. After HALT the
next window needs ``CTRL.ARM`` and 256 idle cycles, so the directed run
``rf_short_window`` starts it 455 cycles after the cut one, 330 cycles too
late. For that copy the proof, with window starts free, stands alone.
Sign-off's bench keeps the base's 12 runs, and ``rf_short_window`` and the
register-file check run in the project's targets. The level's own synthesis of the derivative RTL is its netlist
and its equivalence reference, and ``[[retimed]]`` lists only what that
synthesis moved.

The floorplan check (strips in front of every pin edge, lane pins over their
own strips and clear of the macros, the base's pin order, scan) runs before
placement is judged and is seen to fail on a bad arrangement. The level is
closed when the sign-off command passes under its limits, with setup met at
833 ps at SS, hold of at least 10 ps at FF in both modes, skew of at most
60 ps and the port registers within 35 ps of the mean, SLVT at most 28%, IR
drop at most 3% per rail, no router violation, throughput of at least
7.2 Gb/s and turnaround of at most 272 cycles, an ECO reserve of at least
300 ps at the a-priori inputs, and every own check passing. If three
well-founded attempts miss the die limit, the die goal stays open in
``signoff/pending`` with the best figure and what limits it.

The floorplan, pin, grid, clock-tree, spare and scan scripts of the earlier
levels are reused with the derivative's settings (``rf/settings.tcl``).
Where they assumed the single-port bank pair they take the slot's macro
roles and columns from one table (``flow/macro_columns.tcl``), and the six
released levels rebuild to the same final databases.
