==========================
Codec Tile Placement Runs
==========================

1. First Placement (tile-place-1, tile-repair-1)
================================================

The first RTL synthesized to 96,260 cells, 3.7 times the planned 26,000
and over the size bar of 78,000 logic cells (1.5 times the specified
52,000). At 52% utilization the core came to 183.6 x 131.2 um. Placed
timing at SS missed by 192 ps before repair and by 77 ps after the
placement repair step. The report gave:

::

    detailed place report_wns        wns max -191.97
    detailed place report_tns        tns max -69315.30
    Startpoint: u_dec.u_unpack.ring_base[1]
    Endpoint:   u_dec.u_unpack.head_wi[1]      -192.0   slack (VIOLATED)

The worst path ran from the decoder's ring base through four buffer levels
of read-pointer fanout into the header extraction and width decode. After
repair the worst paths moved to the encoder front (the three-operand
residual with the nonzero test) at -77 ps.

2. Cause and Fix
================

Area came from storage and duplicated shifting. The encoder kept a second
residual store and per-slot block constants, compacted rows with three
256-bit shifters and reserved six queue entries per block at launch. The
decoder kept a 4-beat FIFO in front of a separate 4-beat window ring and a
four-stage restore. The RTL was changed as follows:

* Encoder: one residual store and one copy of the block constants, records
  placed by their own shifters at registered strides, exact queue
  reservation at launch (10 to 8 entries), carry-save residuals.
* Decoder: one 4-beat store that serves as FIFO and window, one rotator
  each for the header peek and the chunk, a two-stage restore, and walker
  positions taken from registers.

3. Second Placement (tile-repair-2)
===================================

=====================  =============  =============
Figure                 First          Second
=====================  =============  =============
Synthesized cells      96,260         66,109
Core (um)              183.6 x 131.2  159.3 x 113.9
WNS after repair (ps)  -77.3          -4.2
TNS after repair (ns)  -1.96          -0.044
SLVT share             10.5%          11.2%
=====================  =============  =============

The remaining worst path runs from the decoder chunk register into the
restore's base split (-4.2 ps). The floorplan and scan check passed all 19
targets on the repaired database (8 chains of 1,233 or 1,234 flops, every
scan flop in a chain, no pin off its edge, nothing routed above M5).

4. Deeper Output Queue (tile-repair-3)
======================================

The testbench's link run found a lone tile on raw blocks at 12 L2 beats in
24 cycles, where one beat per cycle is required. Launch reserves six beats
while the previous raw block still holds six, so eight entries stalled row 3
of the next block. The queue was deepened to twelve entries, and the link
run then passed.

=====================  ==============  ==============
Figure                 Second          Third
=====================  ==============  ==============
Synthesized cells      66,109          68,912
Core (um)              159.3 x 113.9   163.6 x 117.7
WNS after repair (ps)  -4.2            -2.0
TNS after repair (ns)  -0.044          -0.006
SLVT share             11.2%           12.3%
Chain lengths          1,233-1,234     1,362-1,363
=====================  ==============  ==============

The floorplan and scan check passed all 19 targets again.

Not run yet: the clock tree, routing, the fast corner and sign-off. Hold
is not judged before the tree.

.. image:: vbc_tile_place.png
   :alt: tile after placement repair, run tile-repair-3
   :width: 400
