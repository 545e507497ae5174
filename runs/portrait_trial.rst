..
   ==========================================================================
   portrait_trial.rst  trial of the portrait outline
   ==========================================================================

==========================================
Run H1: trial of the portrait outline
==========================================

1 Run
=====

Run H1 places release 1.5's netlist (RTL ``e1809a4``, synthesis at 833.3
ps) in the first portrait floorplan of specification section 15 and runs
the flow through the clock tree and global routing with the 1.2 GHz
grade's functional constraints (``make flow-place flow-grt OUTLINE=tall``,
8 threads). The floorplan is that of section 15.3: die 142.940 x 226.260
um, core 138.780 x 221.940 um at 49.01%, each direction's dictionary
above its history banks on the outer side of its column, ``clk`` at the
centre of the north edge. It is set against run G5, the landscape layout
of release 1.5 from the same netlist. Setup is at the slow corner and hold
at the fast corner. Placement is timed with ideal clocks by ``make
flow-paths``, the tree and global route by the flow's own reports with
estimated wires.

2 Figures
=========

The figures of both runs at each stage are listed below.

=============================== ================ ================
Figure                          G5 (landscape)   H1 (portrait)
=============================== ================ ================
Die                             226.368 x        142.940 x
                                143.100 um       226.260 um
Starting utilization            48.99%           49.01%
Placement, worst setup          +1.8 ps          +20.5 ps
Placement, endpoints under      7                2
25 ps
Tree, worst setup (flow)        +20.1 ps         +24.4 ps
Tree, worst hold (flow)         +5.9 ps          +7.3 ps
Global route, worst setup       +35.4 ps         +33.6 ps
Global route, worst hold        +10.2 ps         +8.9 ps
Global route, overflow          1 gcell edge     0
                                (M4)
Tightest global-route area      101%             103%
Wirelength, global route        625,670 um       661,546 um
Clock buffers (tree)            899 and 39       768 and 51
Insertion delay, mean, slow     375.8 ps         363.4 ps
Port-register spread, slow      15.4 ps          18.2 ps
Port-register spread, fast      13.1 ps          12.7 ps
Cells at global route           59,672           59,288
Cell area at global route       9,366.7 um2      9,359.7 um2
SLVT cells at global route      11.41%           8.74%
=============================== ================ ================

No endpoint failed at any stage, and global routing ended with no
overflow. The wirelength is 5.7% longer: the four 128-bit streams of each
edge now cross 222 um of core instead of 139 um, and they are the
vertical M5 and M7 bundles in the channels of the picture. M3 carries
37.8% of its capacity against 31.7% in G5, and M5 27.4% against 20.3%,
while M4 and M6 carry less. The tightest area, 103% of what detailed
routing can fill, is one gcell at (113, 160) um beside the lane 1
encoder's dictionary.

3 Path groups
=============

Each group's worst setup slack at global route, with its endpoints under
60 ps in parentheses, is listed below, as ``make flow-paths`` names it
(lanes merged).

=============================================== ================ ================
Group (start -> end)                            G5               H1
=============================================== ================ ================
Port ``pix_enc1_tdata`` -> word store slots     +39.4 (593)      +31.1 (646)
Word store -> E3 and parking register           +50.7 (3)        +32.2 (27)
Decoder core -> ``pix_dec1_tdata``              +43.5 (83)       +32.9 (129)
Decoder core -> ``pix_dec0_tdata``              +47.3 (22)       +35.3 (131)
E2 match bits (``newest``) -> E3                +34.7 (5)        +36.0 (3)
Decoder core -> dictionary read valid           --               +37.0 (2)
Port ``pix_enc0_tdata`` -> word store slots     +37.8 (393)      +38.4 (171)
Port ``lnk_dec1`` -> parser                     +51.6 (6)        +38.7 (168)
Parser pointer loop (``slot_select``)           +47.1 (8)        +39.9 (17)
Port ``lnk_dec0`` -> parser                     +43.4 (2)        +40.7 (62)
Encoder E3 loop (``e2_slot``, ``e3``)           +32.1 (18)       +42.5 (4)
Encoder E1 -> history read address              +55.6 (1)        +43.3 (4)
=============================================== ================ ================

The encoders' internal loops are no worse than in G5. What moves are the
paths that run the length of a column: the pixel data from the south edge
into the word store, whose slots spread over the channel beside the
history banks, and the decoders' output register and link input
registers, which the placer puts deeper into the column since the
channel is shared with the encoder. Every group keeps more than 30 ps at
global route, which G5 routed to +29.1 ps after its repair round.

4 Slack histogram
=================

Every setup endpoint at global route, in 25 ps bins by the bin's lower
edge:

========== ======== ========
Slack      G5       H1
========== ======== ========
25 ps      464      715
50 ps      1,633    1,605
75 ps      599      847
100 ps     1,273    1,150
125 ps     1,159    1,109
150 ps     1,235    991
175 ps     787      887
200 ps     857      823
>= 225 ps  16,181   16,061
========== ======== ========

5 Decision
==========

The trial met 833.3 ps at every stage with no overflow and a port spread
within the 30 ps target, so the first floorplan went on to detailed
routing without a change. Moving ``clk`` to the west edge (section 15.5)
was not tried: the insertion delay is 12 ps shorter than G5's already.
The placement picture is ``runs/rlc_slice_tall_placed.png``. The routed
layout is run H2 (*Layout of the portrait outline*).
