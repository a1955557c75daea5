First placement
===============

The first full-size synthesis gave 61,616 cells (13,403 registers) and
placement met the core clock with ideal clocks at +28.9 ps worst setup slack
in ``func`` at SS, against the goal of -42 ps at this stage. The tightest
path did not start at a recursion register, as expected, but at the index of
the backward token pipeline:

::

   token_index[3][4]/QN   49.1  -> OR3 -> OR3 -> INVx5 (fanout 11) -> INVx3 (fanout 42)  208.6
   -> AO32 -> OR2 -> FAx1 chain (8 stages)   arrival 735.0, required 763.8, slack +28.9

The compare ``token_index[3] == 127`` selected the seed for the backward
recursion and both metric vectors at the soft-output input, so one decoded
signal fanned out to 384 multiplexers, one of them inside the recursion loop.
The decode now runs one stage earlier into two registers of its own, one for
the recursion and one for the soft-output unit (commit ``d4ce333``).
Synthesis had also warned that the unreset forward index drove the input
buffer's address while idle; that register now resets.

=================  ==============  ==============
figure             ``place_01``    ``place_02``
=================  ==============  ==============
cells synthesized  61,616          62,738
worst setup slack  +28.9 ps        +28.6 ps
utilization        58.6%           59.1%
SLVT share         5.1%            10.2%
=================  ==============  ==============

The worst path of ``place_02`` lies elsewhere at nearly the same slack. Hold,
the clock tree and the fast corner were not part of these runs.
