..
   ==========================================================================
   integration.rst        notes for integrating rlc_slice in the chip
   ==========================================================================

=================================
AARAU-RLC slice integration notes
=================================

1 Block
=======

``rlc_slice`` is a flat hardened block with twelve SRAM macros, placed
eight times in the data-path ASIC. Its ports, behaviour and ring registers
are given in the interface specification (*AARAU-RLC slice interface*), and
its floorplan and clocking in the implementation specification
(*AARAU-RLC slice specification*).

2 Hand-off views
================

``make handoff`` builds the views below into ``build/handoff`` from the
final layout.

=================== ==========================================================
View                Use
=================== ==========================================================
GDS                 the block's layout; the fake SRAM macros are abstracts and
                    must be replaced by the real macros' layouts at the chip
LEF                 abstract with pins, obstructions and the M7 reservation
Liberty             timing models at the slow, typical and fast corners
netlist             the final netlist, with the stitched scan chains
SPEF                extracted parasitics at each corner
SDC                 the block's constraints in each mode
=================== ==========================================================

The Liberty views are written from an SDC without the port driving cells,
one corner per session, so the fast view carries the fast clock-to-output
delays. Every timing figure rests on the typical-only views of the fake
SRAMs and is an estimate until the real macros' views are used.

3 Pins and routing
==================

Link-side streams are on the north edge and pixel-side streams on the
south edge, in column order from west to east (encoder 0, decoder 0,
decoder 1, encoder 1). ``clk`` and ``rst_n`` are at the centre of the north
edge. The ring, scan, ``ring_clk`` and ``ring_rst_n`` are on the west edge,
with the ring toward the north-west corner, so that the ring chains from one
slice's west edge to the next slice.

Signals of the block route on M2 to M7. A third of the M7 tracks over the
block are reserved for the chip's beam-data bus, as 16 of every 48 tracks
over the full height. The LEF leaves these strips open and obstructs the M7
areas that the block uses, so the chip router may run the bus on the
strips and nowhere else on M7. M8 and M9 carry the block's power mesh.

4 Clocks and resets
===================

``clk`` must arrive at the block's pin as a 1.0 GHz clock in functional mode
and at 10 ns in scan shift. ``ring_clk`` is 100 MHz and asynchronous to
``clk``. Each reset is asynchronous, active low, and must be held low for at
least 40 ns with both clocks running. A core reset alone clears the
datapath and leaves the ring registers. A ring reset alone disables both
directions, which then stop at their next row boundary.

5 Power
=======

The block's sign-off power sources are the M9 straps under its own bumps:
a 50 um grid with VDD and VSS in a checkerboard, the first bump 25 um in
from the block's south-west corner. Where the chip's bump grid lands
elsewhere on the block, static IR drop must be checked again at the chip
level, and the block's share of the drop limit applies.

6 Operation
===========

A direction is enabled and disabled through the ring (section 6 of the
interface specification). A disable completes only at a row boundary, once
the link partner has taken the last link word (encoder) or the last pixel
word is out (decoder). A direction whose link partner holds ``tready`` low,
or never ends its row, therefore stays in the stopping state. Disable an
encoder before its far decoder, and a decoder before its far encoder is
reset. A core reset clears a stuck stop in both lanes.

7 Known limitations
===================

The link carries no check code. A link error that sets ``tuser`` in
mid-row starts a stripe there, because it cannot be told from the first
word after a far encoder's reset, and a few words are decoded from zero
history with ``underrun`` low until the framing breaks. A lost ``tlast`` in
mid-stripe blanks the rest of the stripe and counts one error, but the
stripe comes out one row short.
