Decks clean
===========

The whole sign-off of ``route_02`` failed both decks. ``route_03`` changes only
the final stage, so placement, routing and timing are those of ``route_02``.

::

   fail rule/M4.S.2: 292 of 'Min. horizontal spacing between M4 : 40nm' at (444.78, 28.09) ...
   fail rule/M4.W.5: 12 of 'Min. horizontal width of M4 : 44nm' at (191.67, 69.90) ...
   fail wells: 395 n-wells reach no tap (fill every row): 573.507,75.06 um ...

The kit ships no layout for the SRAMs, and the stream script had drawn their
LEF pin shapes into the GDS. In the LEF each M4 supply bar ends 24 nm from a
signal pin on the same track, and two output buffers have lone 24 nm pin stubs,
so the deck judged the abstract as if it were drawn metal. The SRAM cells now
stay empty in the GDS, and the decks take them as black boxes by their LEF
pins, as for a stock block.

The filler left the partial placement blockages in front of the macro pins
empty. Between each output buffer and its slot's input buffer the rows have
taps at both ends, but two empty 4 um gaps cut off a 5.35 um stretch in the
middle, 66 n-wells a slot. The blockages are now removed before the fill.

=======================  ================  ==============
figure                   ``route_02``      ``route_03``
=======================  ================  ==============
drc violations           304               0
n-wells without a tap    395               0
filler cells             449,485           632,058
=======================  ================  ==============

The deck ran on 122 of the die's 610 windows of 10 um, as sign-off does for a
die of this size, so the other windows were not checked for DRC.
