Sausalito-SCD interface
=======================

This document gives what is seen at the ports and registers of Sausalito-SCD,
fully enough to verify the block from it. The function behind the ports is in
the specification (document *Sausalito-SCD specification*).

Ports
-----

Lane ``e`` of a 36-bit bus is bits ``[6e+5:6e]``, and bit ``e`` of a 6-bit
valid or start bus. Values are two's complement. All ports except the register
port and the reset and scan pins are on ``clk_core``.

=================================  =====  =====  =====  ========================================
port                               dir    width  edge   meaning
=================================  =====  =====  =====  ========================================
``det_llr``                        in     36     north  detector LLR, one bit per lane per cycle
``det_valid``                      in     6      north  value valid
``det_start``                      in     6      north  first bit of a window
``ldpc_apri``                      in     36     south  LDPC a-priori value
``ldpc_valid``                     in     6      south  value valid
``ldpc_start``                     in     6      south  first bit of a window
``det_ext``                        out    36     north  extrinsic to the detector
``det_ext_valid``                  out    6      north  extrinsic valid
``ldpc_ext``                       out    36     south  extrinsic to the LDPC decoder
``ldpc_ext_valid``                 out    6      south  extrinsic valid
``reg_req``                        in     1      west   register request, on ``clk_reg``
``reg_write``                      in     1      west   1 for a write
``reg_addr``                       in     8      west   byte address
``reg_wdata``                      in     32     west   write data
``reg_ack``                        out    1      west   acknowledge, one ``clk_reg`` cycle
``reg_rdata``                      out    32     west   read data, valid with ``reg_ack``
``clk_core``                       in     1      west   core clock, 833 ps (769 ps in
                                                         ``scd_fast`` and ``scd_fast_m1``)
``clk_reg``                        in     1      west   register clock, 6.666 ns, asynchronous
``rst_core_n``                     in     1      west   core reset, active low
``rst_reg_n``                      in     1      west   register-port reset, active low
``scan_mode``                      in     1      west   test mode, 0 in function
``scan_en``                        in     1      west   scan shift enable, 0 in function
``scan_in``                        in     12     west   scan chain inputs
``scan_out``                       out    12     west   scan chain outputs
=================================  =====  =====  =====  ========================================

No input has back-pressure. Every data output is zero in every cycle in which
its valid is low. ``det_ext_valid`` and ``ldpc_ext_valid`` are always equal.
``scan_out`` is low while ``scan_mode`` is 0.

In ``scd_fast_m1``, ``det_ext`` carries the two's complement negation of the
value that ``scd_fast`` gives, lane by lane and in the same cycle. Its
magnitude is at most XLIM, 31 or less, so the negation cannot overflow, and
it is zero while ``det_ext_valid`` is low. Every other port of
``scd_fast_m1`` and every port of ``scd_fast`` is as in ``scd``.

Data lanes
----------

A window on the data lanes, its framing rules and the timing of its soft
values are given in the specification, sections *Windows and lanes* and
*Framing errors*. In short, the soft values of bit ``i`` of a window whose
first bit is at the pins in cycle ``T0`` are at the pins in cycle
``T0 + 266 + i``, on the same lane, and only for windows that were accepted and
committed.

Register port
-------------

The requester raises ``reg_req`` together with ``reg_write``, ``reg_addr`` and
``reg_wdata``, and holds all four until it samples ``reg_ack`` high.
``reg_ack`` is high for exactly one ``clk_reg`` cycle. For a read,
``reg_rdata`` carries the data in that cycle, and it is zero in every other
cycle. A request that is still present in the cycle after ``reg_ack`` is a new
request. ``reg_addr[1:0]`` is ignored. Requests are served one at a time, in
order, and a request that needs the core takes up to 40 ``clk_reg`` cycles. In
``scd_eco`` and ``scd_compact_m1`` a ``CTRL`` write that changes ``SCALE``
while the core is ready takes up to 80, because the configuration is sent to
the core first. These bounds include any wait behind the configuration that
the port sends on its own after the core's ready level rises or after a
register reset. A ``DESC`` write that does not wait behind that configuration
takes up to 11 ``clk_reg`` cycles, so one ``DESC`` write a pass keeps up with
N = 2, whose pass lasts 256 ``clk_core`` cycles (32 ``clk_reg`` cycles at
833 ps).

Register map
~~~~~~~~~~~~

``scd_fast``, ``scd_fast_m1`` and ``scd_compact`` have the register map of
``scd``, apart from the revision field of ``ID``. ``scd_compact_m1`` has the
register map of ``scd_eco``, revision 2 and ``SCALE`` included, so firmware
that drives the scaling on ``scd_eco`` runs on it unchanged. Firmware must
compare the revision for equality: ``SCALE`` exists in revision 2 alone, and
revision 3 has bit 9 set but no scaling.

.. list-table::
   :header-rows: 1
   :widths: 18 12 9 61

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ``ID``
     - R
     - ``[31:16]`` 0x5CD0, ``[15:8]`` revision (1 in ``scd``,
       ``scd_fast`` and ``scd_compact``, 2 in ``scd_eco`` and
       ``scd_compact_m1``, 3 in ``scd_fast_m1``), ``[7:0]`` ENGINES
   * - 0x04
     - ``CTRL``
     - W (``scd``), R/W (``scd_eco``, ``scd_compact_m1``)
     - ``[0] ARM``: 1 re-arms the scheduler (HALT to WAIT_IDLE) and reads 0.
       ``[1] SCALE``: in ``scd`` it is ignored and reads 0. In ``scd_eco``
       and ``scd_compact_m1`` it is the a-priori scaling enable (reset 0),
       stored by every ``CTRL`` write and read back.
   * - 0x08
     - ``LIMITS``
     - R/W
     - ``[3:0] HLIM`` (reset 10), ``[12:8] XLIM`` (reset 31)
   * - 0x0C
     - ``DESC``
     - W
     - ``[0] CONTEXT``, ``[1] FIRST``, ``[2] APRI``, ``[12:8] COUNT``
       (N - 1). A write queues a descriptor. Reads return 0.
   * - 0x10
     - ``STATUS``
     - R/W1C
     - ``[0] READY`` (R), ``[1] DESC_REFUSED``, ``[2] LIMIT_REFUSED`` (sticky,
       write 1 to clear)
   * - 0x14
     - ``SCHED``
     - R
     - ``[1:0] STATE`` (0 HALT, 1 WAIT_IDLE, 2 RUN), ``[2] PASS`` (the running
       pass has slots left), ``[4:3] QUEUE`` (0 to 2), ``[9:5] SLOT`` (its next
       slot), ``[10] CONTEXT`` (its context). SLOT and CONTEXT read 0 while
       PASS is 0.
   * - 0x40 + 0x20e + 4k
     - counters
     - R/W
     - engine ``e`` (0 to 5), counter ``k`` (0 to 4), 16 bits, saturating at
       0xFFFF. A write of any value clears it.

The counters of engine ``e`` are:

===  ======================  ====================================================================
k    counter                 counts
===  ======================  ====================================================================
0    ``WINDOWS``             committed windows
1    ``BM_SATURATIONS``      bits of committed windows whose branch metric was clamped
2    ``EXT_SATURATIONS``     bits of committed windows with either extrinsic clamped
3    ``FRAMING_ERRORS``      framing errors seen on lane ``e``
4    ``DROPPED``             window starts on lane ``e`` that were dropped
===  ======================  ====================================================================

Reads of any other address return 0, and writes to them are ignored. Every
request is acknowledged, and ``reg_rdata`` is zero on the acknowledge of a
write. Unused bits of a register read 0. A sticky bit that a request sets is
visible from that request's ``reg_ack`` on. ``WINDOWS`` counts a window when
it is committed, and the two saturation counters count each bit as it leaves
the block.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - case
     - outcome
   * - ``LIMITS`` write with ``HLIM`` above 10
     - refused whole, ``LIMIT_REFUSED`` set
   * - ``DESC`` write with the queue full, in HALT, or with the core not ready
     - refused, ``DESC_REFUSED`` set
   * - descriptor pushed in the cycle a pass takes the head
     - both happen
   * - ``ARM`` outside HALT, or before the configuration refresh
     - ignored
   * - counter clear in the cycle the counter counts
     - the counter reads 0 afterwards
   * - counter clear while the core is not ready
     - ignored
   * - ``LIMITS`` write while a pass runs
     - applies from the next pass start
   * - read of ``SCHED`` or a counter while the core is not ready
     - returns 0
   * - read of ``SCHED`` or a counter in flight at a core reset
     - returns 0 or the value before the reset (free)
   * - ``DESC`` write in flight at a core reset
     - the descriptor is lost, and ``DESC_REFUSED`` may or may not be set
       (free)
   * - ``STATUS`` write with 1 in a sticky bit in the cycle it is set again
     - the bit stays set
   * - ``scd_eco``: ``CTRL`` write that changes ``SCALE`` while a pass runs
     - applies from the next pass start
   * - ``scd_eco``: pass that starts between such a write's ``reg_req`` and its
       ``reg_ack``
     - takes either value (free)
   * - ``scd_eco``: ``CTRL`` write while the core is not ready
     - ``SCALE`` is stored at once, ``ARM`` is ignored, and the refresh after
       ready carries ``SCALE``
   * - ``scd_eco``: ``CTRL`` write of 0x1 with ``SCALE`` at 1
     - re-arms and turns the scaling off

A command that needs the core takes effect in every engine before ``reg_ack``
is given, so a window whose first bit reaches the pins after ``reg_ack`` sees
it. A counter read samples the counter at some cycle between ``reg_req`` and
``reg_ack``.

Resets
------

Each reset pin is asynchronous and active low. The domain behind it enters
reset at the second rising edge of its clock after the pin falls, and leaves it
after the fourth rising edge after the pin rises. The domain's flops take their
reset values at the third rising edge after the pin falls, and the register
port holds ``reg_ack`` low and ``reg_rdata`` at zero from the second. The
minimum length of each reset is four cycles of its own clock. A reset held at
least that long clears every pipeline and handshake of its domain.

================  ===========================================================================
reset             effect of this reset alone
================  ===========================================================================
``rst_core_n``    Clears the engines, the scheduler (HALT, empty queue, contexts without valid
                  seeds), all output valids and all counters. The core's ready level falls and
                  rises again 32 ``clk_core`` cycles after the core leaves reset. The register
                  port goes on answering: counter and ``SCHED`` reads return 0 and ``DESC``
                  writes are refused until ready is seen again, and other registers keep their
                  values. A command in flight is abandoned without effect. On the rising edge of
                  ready the register port sends the whole configuration again before any other
                  command, and the core starts no pass before it has arrived.
``rst_reg_n``     Restores ``LIMITS`` (and in ``scd_eco`` ``SCALE``) to its reset values and
                  clears the sticky bits. The handshake to the core returns to idle, and a
                  command in flight may or may not have taken effect. When the port leaves
                  reset it sends the reset configuration to the core, which applies it from
                  the next pass start. The core goes on decoding.
================  ===========================================================================

No port accepts a transfer while the logic behind it is in reset. A register
request present at the first rising edge after the register domain leaves
reset is served normally. A window whose first bit is at the pins while the
core is in reset is ignored, and one that starts later is dropped and counted
until the scheduler is re-armed and idle.

The core needs its configuration refresh before ``CTRL.ARM`` is accepted, so
after a core reset firmware waits for ``STATUS.READY``, writes ``CTRL.ARM``,
queues the first pass of a codeword, and has the stream restarted after at
least 256 idle cycles.

Scan
----

In mode ``shift`` (``scan_mode`` and ``scan_en`` high) both clocks run at
100 MHz and the 12 chains shift from ``scan_in[c]`` to ``scan_out[c]``. The
chains are inserted after synthesis, and their lengths are given by the
implementation's scan report.

Memories
--------

Every level holds the kit's fake memory macros, which the top level's
memory test and power budget count. Each engine has the same set. The macros
have no test port of their own. Scan reaches them only through the logic
around them, and their contents are not on any chain.

=====================  ======================  ======  =========  ===========================
levels                 macro                   count   IR budget  use in each engine
=====================  ======================  ======  =========  ===========================
all but ``scd_rf``     ``fakeram7_128x64``     24      0.8 mW     two ping-pong forward banks
                                                                  of two single-port halves
``scd_rf``             ``fakeregfile_128x64``  12      1.6 mW     one forward bank of two
                                                                  two-port halves (low and
                                                                  high 64 bits)
all                    ``fakeram7_256x32``     12      0.6 mW     input buffer and output
                                                                  reorder buffer
all                    ``fakeram7_64x256``     6       1.5 mW     edge store of the seeds
=====================  ======================  ======  =========  ===========================

The IR budget is the static power per instance that the sign-off command
adds for each macro. In ``scd_rf`` each register file writes and reads in
the same cycle while a window is in flight, the work of two single-port
128x64 macros, so the forward metrics keep their 19.2 mW in all.
