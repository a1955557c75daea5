Hold margin at FF
=================

Run ``route_04`` is the flow of commit ``710563f`` on the RTL of ``a047c60``,
whose only RTL change since the freeze is outside synthesis (the assertions'
arming), so the netlist is that of ``d50c5c9``. It changes one setting: the
hold repair on the global routes pads every end below 18 ps, where
``route_03`` padded those below 10 ps. Figures are from the sign-off command
(``signoff run --only slack``) unless a line says otherwise.

The worst 20 hold ends of ``route_03`` at FF were the same in both modes,
because the scan-input pins are timed in function mode as well:

=====================================  =========  =========
end                                    route_03   route_04
=====================================  =========  =========
SRAM write data (``wd_in``)            11         14
SRAM enable and address                1          2
scan input from the previous flop      7          3
scan input from a ``scan_in`` port     1          1
=====================================  =========  =========

Each is a short path that the repair had padded to its 10 ps margin on the
global routes. Detailed routing and extraction then took up to 5 ps from it
(``route_03``'s worst end, the ``scan_in[10]`` input of engine 0's backward
seed receiver, ended at 5.2 ps). The SRAM pins need some 50 ps of hold, so
their paths carry the longest pads and lose the most to the extracted wires.
With a margin of 18 ps the same loss leaves at least 11 ps.

=================================  ==========  ==========
figure                             route_03    route_04
=================================  ==========  ==========
hold, func FF (ps)                 +5.2        +11.2
hold, shift FF (ps)                +5.2        +11.2
hold, func SS (ps)                 +24.1       +38.8
ends below 10 ps at FF             61          0
ends below 12 ps at FF             223         3
ends below 15 ps at FF             729         38
setup, func SS (ps)                +30.0       +30.0
hold buffers in the final netlist  2,664       4,061
standard-cell area (um2)           33,192      33,273
=================================  ==========  ==========

The repair on the global routes padded 1,664 ends with 1,615 delay cells, for
81 um2 (0.24% of the cell area). Setup did not move, because the padded ends
are scan and SRAM inputs whose paths have no setup pressure. The layout tool's
own extraction reads the worst end at 8.8 ps (``scan_in[11]`` into the
scheduler's held payload), which sign-off reads at 11.3 ps.
