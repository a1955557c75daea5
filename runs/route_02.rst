Sign-off timing closed
======================

The sign-off command's timing group on ``route_01`` failed three checks:
parasitics (16 nets without them), slew (14 scan-enable pins at 0.33 ns
against 0.32 ns) and port buffers (69 ports straight into logic), and hold in
mode ``shift`` (-112.7 ps, from ``u_scheduler.response[5]`` to
``u_regport.response_held[5]``). The project's ECO-point check read 104 to
173 ps against the 300 ps reserve.

::

   fail SS: 16 of 78933 loaded nets have no or partial parasitics (unrouted or open?):
        clk_core_branch_east, clk_core_branch_west, clk_core_centre, clk_core_tap_0 ...
   fail hold/shift/SS: -0.11268 ns, u_scheduler.response[5] to u_regport.response_held[5]

The 16 nets were the clock trunk. Each net had the name of the buffer that
drove it, and a net that shares its name with an instance is only partly
annotated when a SPEF is read back. Sign-off therefore saw the trunk 140 ps
short, which also caused the shift-mode hold miss. The nets are now named
apart. The flow's timer held the scan-enable nets at almost no slew because
case analysis fixes them, so their repair now lifts the case analysis. Every
port got a buffer. The ECO point needed an RTL change: the forward
branch-metric sum is registered ahead of its clamp (commit ``d50c5c9``), and a
flow-only bound keeps those paths short through placement.

===========================  ==============  ==============
figure                       ``route_01``    ``route_02``
===========================  ==============  ==============
setup func SS (sign-off)     +28.4 ps        +30.0 ps
hold func FF (sign-off)      +5.8 ps         +5.2 ps
hold shift SS (sign-off)     -112.7 ps       +20.1 ps
clk_core latency at SS       260 ps          402 ps
skew, port skew              44.9, 22.3 ps   28.0, 9.6 ps
ECO-point slack              104 to 173 ps   383 to 430 ps
hold buffers                 about 4,350     2,664
utilization                  60%             59.8%
===========================  ==============  ==============

The layout group passes as well: no router violation, IR drop 0.69%
(4.84 mV) at 149.4 mW. Power and drop rest on the typical-only SRAM views and
are estimates. Hold at FF keeps only 5.2 ps, because hold repair pads only the
ends below a 10 ps margin on the global routes.
