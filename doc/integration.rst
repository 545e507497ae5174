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

``make handoff`` builds the views from the final database of the layout
of release 1.3, the base layout after its repair round (variant ``eco``),
into ``build/handoff``. Three other targets add the timing model tables,
the power figures and the IR maps. The views are listed below with the
make target that builds each.

================ ========================= ============= ======================================
View             File                      Make target   Use
================ ========================= ============= ======================================
GDS              rlc_slice.gds             handoff       the block's layout, in which the fake
                                                         SRAM macros are abstracts that must
                                                         be replaced by the real macros'
                                                         layouts
LEF              rlc_slice.lef             handoff       abstract with pins, obstructions and
                                                         the M7 reservation
Liberty, slow    rlc_slice.slow.lib        handoff       timing model at SS, 0.63 V, 100 C
Liberty, typical rlc_slice.typical.lib     handoff       timing model at TT, 0.70 V, 25 C
Liberty, fast    rlc_slice.fast.lib        handoff       timing model at FF, 0.77 V, 0 C
Netlist          rlc_slice.v               handoff       final netlist with the stitched scan
                                                         chains, without fill, decap and taps
SPEF, slow       rlc_slice.slow.spef       handoff       parasitics of the final extraction
SPEF, typical    rlc_slice.typical.spef    handoff       parasitics of the final extraction
SPEF, fast       rlc_slice.fast.spef       handoff       parasitics of the final extraction
SDC, func        rlc_slice.func.sdc        handoff       constraints in functional mode
SDC, shift       rlc_slice.shift.sdc       handoff       constraints in scan shift
Timing tables    liberty_table.rst         liberty-table figures of section 3
Power figures    build/checks/power/timed  check-power   full-load, one-direction and idle
                                                         power, each with the simulation that
                                                         gave its activity (power datasheet)
IR maps          runs/ir_vdd.png,          ir-maps       static IR drop of each rail at full
                 runs/ir_vss.png                         load
================ ========================= ============= ======================================

The timing views were written in the modes below, each in a session of its
own. The Liberty views take a copy of the functional constraints without
the port driving cells, because the model would otherwise count the driver
into every arc. One corner per session keeps the fast view from taking the
slow corner's clock to output.

================ ====== ========================================== ==========
View             Mode   Constraints                                Libraries
================ ====== ========================================== ==========
Liberty, each    func   functional, without ``set_driving_cell``   SS, TT, FF
SPEF, each       any    none, copy of the final extraction         none
SDC, func        func   functional                                 SS
SDC, shift       shift  scan shift                                 SS
================ ====== ========================================== ==========

Every session treats the clocks as propagated, so the views carry the
block's clock tree. The three SPEF files are copies of the final
extraction, the one that the flow's final timing report and sign-off read
(implementation specification, section 10.1). OpenROAD's extractor writes
it with the platform's extraction rules and via resistances. The PDK gives
one set of rules, so one extraction serves every corner, and each Liberty
view is written from it. Up to release 1.2 each corner had an extraction
of its own by the router, which gives about 10% more wire capacitance than
the final extraction of the same layout. The SDC files are the block's own
constraints as the timer writes them back. Their port delays are referred
to the mean clock arrival at the port registers through a register clock
pin inside the block, so they serve to time the block's netlist within the
chip and are not constraints of the chip top.

3 Timing model
==============

Each Liberty view models the block as one cell, ``rlc_slice``, with the
setup and hold of every input, the clock to output of every output, the
insertion delay of each clock and the pin capacitances and limits. The
figures of this section are read by ``make liberty-table`` from the
views of the layout of release 1.3 (sign-off run F11), which were written
with its final extraction. They rest on the typical-only views of the fake
SRAM macros and are estimates.

3.1 Conditions
--------------

The views were read at the corners below.

=======  =====================  ===========  ===============  =====================
Corner   Library                Voltage (V)  Temperature (C)  File
=======  =====================  ===========  ===============  =====================
slow     ``rlc_slice_slow``            0.63            100.0  rlc_slice.slow.lib
typical  ``rlc_slice_typical``         0.70             25.0  rlc_slice.typical.lib
fast     ``rlc_slice_fast``            0.77              0.0  rlc_slice.fast.lib
=======  =====================  ===========  ===============  =====================

Every figure of a port group is the worst pin of that group, read at a
clock transition of 20 ps, an input transition of 20 ps and an output load
of 4 fF on top of the pin's own capacitance. The views stand for
functional mode, with ``clk`` at 1.0 ns, ``ring_clk`` at 10 ns and
``scan_en`` held at 0. The arcs are the block's own part of each port
path. The port budgets of the specification (450 ps on the link side,
500 ps on the pixel side and 4 ns on the ring) are what the block was
closed to, with the clock taken at the port registers.

3.2 Inputs
----------

The setup of each input group is listed below.

==============  ========  ======  =======  ======
Group           Clock     slow    typical  fast
==============  ========  ======  =======  ======
``pix_enc0_*``  clk         48.6     25.0    15.7
``pix_enc1_*``  clk         54.4     25.3    13.7
``lnk_enc0_*``  clk         62.5     38.5    25.5
``lnk_enc1_*``  clk         62.3     29.5    13.7
``lnk_dec0_*``  clk        120.7     72.9    51.1
``lnk_dec1_*``  clk        113.8     63.6    42.9
``ring_in_*``   ring_clk    10.3      4.7     1.7
``scan_*``      clk       -101.8    -84.9   -72.0
``scan_*``      ring_clk   -22.2    -18.0   -14.6
resets          clk       -266.0   -181.5  -131.9
resets          ring_clk   -65.3    -47.4   -35.8
==============  ========  ======  =======  ======

The resets have a setup arc only. It comes from the bound of one clock
period on the wire to the first synchronizer stage, and the resets have
no hold check because they are asynchronous. A negative setup means that
the reset may change up to that time after the clock edge at the pin.

The hold of each input group is listed below.

==============  ========  =====  =======  =====
Group           Clock     slow   typical  fast
==============  ========  =====  =======  =====
``pix_enc0_*``  clk       285.2    200.2  152.2
``pix_enc1_*``  clk       249.0    179.5  140.1
``lnk_enc0_*``  clk       259.1    187.4  143.5
``lnk_enc1_*``  clk       231.0    167.1  130.3
``lnk_dec0_*``  clk       247.0    178.0  138.8
``lnk_dec1_*``  clk       236.1    173.9  138.6
``ring_in_*``   ring_clk   60.9     46.5   40.3
``scan_*``      clk       255.0    185.7  147.3
``scan_*``      ring_clk   75.5     57.0   44.4
==============  ========  =====  =======  =====

3.3 Outputs
-----------

The latest clock to output of each output group is listed below.

==============  ========  =====  =======  =====
Group           Clock     slow   typical  fast
==============  ========  =====  =======  =====
``pix_enc0_*``  clk       678.2    466.1  345.4
``pix_enc1_*``  clk       688.0    475.3  354.5
``lnk_enc0_*``  clk       573.2    396.0  293.5
``lnk_enc1_*``  clk       581.7    406.5  306.2
``lnk_dec0_*``  clk       557.5    383.0  284.8
``lnk_dec1_*``  clk       599.2    411.4  304.4
``pix_dec0_*``  clk       631.0    427.6  312.7
``pix_dec1_*``  clk       617.9    418.8  307.0
``ring_out_*``  ring_clk  295.9    200.9  147.3
``scan_*``      clk       546.3    381.1  289.1
``scan_*``      ring_clk  251.5    173.9  129.9
==============  ========  =====  =======  =====

The earliest clock to output of each output group is listed below.

==============  ========  =====  =======  =====
Group           Clock     slow   typical  fast
==============  ========  =====  =======  =====
``pix_enc0_*``  clk       621.6    436.1  327.9
``pix_enc1_*``  clk       625.1    442.4  335.7
``lnk_enc0_*``  clk       470.9    332.7  252.6
``lnk_enc1_*``  clk       468.9    335.2  257.7
``lnk_dec0_*``  clk       507.0    354.7  266.9
``lnk_dec1_*``  clk       546.4    382.8  287.4
``pix_dec0_*``  clk       480.6    334.8  251.5
``pix_dec1_*``  clk       485.4    339.1  255.0
``ring_out_*``  ring_clk  272.6    187.7  138.7
``scan_*``      clk       444.9    315.5  240.3
``scan_*``      ring_clk  239.6    168.1  125.3
==============  ========  =====  =======  =====

3.4 Clocks and pin limits
-------------------------

The clock pins are listed below. The clock to output and the hold figures
contain the insertion delay, so the chip's clock tree must balance the
block's clock pins against its own registers by these figures.

=====================================  =====  =======  =====
Figure                                 slow   typical  fast
=====================================  =====  =======  =====
``clk`` insertion, max (ps)            393.7    273.3  214.5
``clk`` insertion, min (ps)            274.9    196.7  150.6
``clk`` minimum period (ps)            981.1    702.0  551.2
``clk`` minimum pulse width (ps)       147.0     97.4   69.3
``clk`` pin capacitance (fF)            6.32     6.54   6.90
``ring_clk`` insertion, max (ps)       156.7    107.4   82.1
``ring_clk`` insertion, min (ps)       123.2     89.8   69.2
``ring_clk`` minimum period (ps)       945.7    643.0  477.7
``ring_clk`` minimum pulse width (ps)   92.4     56.0   38.8
``ring_clk`` pin capacitance (fF)      12.47    12.93  13.64
=====================================  =====  =======  =====

The pin capacitances and limits are listed below, each with the port that
sets it. The output transition is read at the same load as the delays.

=======  ====================================  =====  =======================
Corner   Figure                                Value  Port
=======  ====================================  =====  =======================
slow     Largest data input capacitance (fF)   14.93  ``pix_enc0_tuser``
slow     Smallest input max transition (ps)    295.5  ``pix_enc0_tuser``
slow     Largest output transition (ps)         96.2  ``pix_dec0_tdata[23]``
slow     Smallest output max capacitance (fF)  92.16  every output
typical  Largest data input capacitance (fF)   14.96  ``pix_enc0_tuser``
typical  Smallest input max transition (ps)    295.4  ``pix_enc0_tuser``
typical  Largest output transition (ps)         62.7  ``pix_dec1_tdata[82]``
typical  Smallest output max capacitance (fF)  92.16  every output
fast     Largest data input capacitance (fF)   15.00  ``pix_enc0_tuser``
fast     Smallest input max transition (ps)    295.3  ``pix_enc0_tuser``
fast     Largest output transition (ps)         47.2  ``pix_dec1_tdata[109]``
fast     Smallest output max capacitance (fF)  92.16  every output
=======  ====================================  =====  =======================

3.5 Scan shift
--------------

No Liberty view is written in scan shift. In the views ``scan_en`` has no
arc, since it is held at 0. ``scan_in`` and ``scan_ring_in`` carry the
setup and hold of the first flop of each chain, and ``scan_out`` and
``scan_ring_out`` the clock to output of the last, at the functional
clocks. Scan shift (``scan_en`` at 1, ``clk`` at 10 ns) must be timed at
the chip from the netlist, the SPEF files and the shift-mode SDC, in which
the scan ports have a budget of 4 ns. In scan shift the clock gates are
open through their test enable and the macro chip enables are low.

``scan_en`` is held by case analysis in both SDC files, so no path from it
is timed in either mode. It reaches the scan enable of every scan flop and
the test enable of all 366 clock gates: the four root gates, the 32 gates
of the encoder dictionaries' valid flags and 330 gates from synthesis,
among them those of the packer's slot groups. The chip must let it settle
before the first ``clk`` edge after it changes, for example by changing it
while ``clk`` is stopped.

4 Pins and routing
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

5 Clocks and resets
===================

``clk`` must arrive at the block's pin as a 1.0 GHz clock in functional mode
and at 10 ns in scan shift. ``ring_clk`` is 100 MHz and asynchronous to
``clk``. Each reset is asynchronous, active low, and must be held low for at
least 40 ns with both clocks running. A core reset alone clears the
datapath and leaves the ring registers. A ring reset alone disables both
directions, which then stop at their next row boundary.

6 Power and IR drop
===================

6.1 Power
---------

The block's power figures at the typical corner are listed below in mW,
from the power datasheet (*AARAU-RLC slice power*), where each figure is
given with its split and with the testbench run that produced its
activity. They come from the layout of release 1.3 (sign-off run F11),
with ``dict_off`` at 0 and with the timed activity of the power
datasheet's section 2, which counts the glitches of the logic. They rest
on the typical-only fake SRAM views, so they are estimates.

================ ============== ============ ============ ===== ======
Figure           Standard cells Macros, fake Of full load Limit Result
                                views
================ ============== ============ ============ ===== ======
Full load        17.295         55.361       100%
Encoders alone   11.456         28.457       66.2%        65%   missed
Decoders alone   6.176          28.451       35.7%        65%   met
Idle             0.315          1.547        1.8%         15%   met
================ ============== ============ ============ ===== ======

The encoders alone exceed their limit by 1.2 points. The excess is glitch
power, most of it in the encoders' shift compares, which the decoders do
not have (implementation specification, sections 12.1 and 12.8), and the
miss is listed as open in ``signoff/pending``. Zero-delay activity on the
same netlist, which misses those glitches, gives 63.6% for the encoders
alone, 38.6% for the decoders alone and 2.1% idle.

For the IR analysis the specification's macro powers replace the views'
own figures (1.5 mW a 1R1W macro and 3 mW a 256x128 macro), and the
sign-off power check puts full load at 41.2 mW.

6.2 Feed points
---------------

The block's sign-off power sources are points on its M9 straps under the
bumps that it assumes: a 50 um grid with VDD and VSS in a checkerboard,
the first bump 25 um in from the block's south-west corner, and a square
pad of 16 um. Each pad feeds every M9 strap of its net that crosses the
part of the pad inside the die, at points 2 um apart, which gives 72 VDD
and 63 VSS points from all 15 bumps. The east bump column (x = 225 um)
straddles the die edge, since the die is 226.368 um wide. Its VSS pad
lands on the M9 VSS strap at x = 223.7 um, and its two VDD pads on a VDD
strap at x = 220.0 um that the grid adds for them, so the chip must
connect those three bumps to the block's straps inside the die. The hand-off
LEF shows every M9 strap as a pin shape of its net. Where the chip's bump
grid lands elsewhere on the block, static IR drop must be checked again at
the chip level.

6.3 IR drop
-----------

The static drop at full load is drawn in ``runs/ir_vdd.png`` and
``runs/ir_vss.png`` (``make ir-maps``), and the worst figures are listed
below against the specification's limit of 3% at 1.25 times full-load
power. Static drop scales with current, so the second column is the first
times 1.25.

==== ============ ============== =============== ===============
Net  Full load    1.25 x load    Limit           Left to the chip
==== ============ ============== =============== ===============
VDD  10.03 mV     12.54 mV       18.90 mV        6.36 mV
     (1.59%)      (1.99%)        (3% of 0.63 V)  (1.01%)
VSS  8.39 mV      10.49 mV       18.90 mV        8.41 mV
     (1.33%)      (1.67%)        (3% of 0.63 V)  (1.33%)
==== ============ ============== =============== ===============

The figures come from sign-off run F11 of the release 1.3 layout, at the
41.2 mW of full load given in section 6.1. The worst VDD point lies at the
clock tap of lane 1's decoder history low bank, between the decoder
history macros in the middle of the block, and the worst VSS point in the
south-west corner. With the east column feeding, the east edge no longer
holds the worst drop (13.55 mV on VDD in release 1.0). The drops of the
block and of the chip's grid up to the bumps add, so the chip must keep
its own static drop at each of the block's bumps within the last column at
1.25 times full load.

The sign-off power check takes its activity from a run without cell
delays, so its 15.4 mW of standard cells leave out the glitch power that
the timed figure of 17.3 mW contains. Full load with the timed figure
would be about 4.5% higher, which would scale the VDD drop at 1.25 times
full load to about 13.1 mV (2.08%). This was not analysed. The figures
rest on the fake SRAM views and the specification's macro powers, and the
analysis turns power into current at 0.7 V, so they are estimates.

7 Operation
===========

A direction is enabled and disabled through the ring (section 6 of the
interface specification). A disable completes only at a row boundary, once
the link partner has taken the last link word (encoder) or the last pixel
word is out (decoder). A direction whose link partner holds ``tready`` low,
or never ends its row, therefore stays in the stopping state. Disable an
encoder before its far decoder, and a decoder before its far encoder is
reset. A core reset clears a stuck stop in both lanes.

7.1 Dictionary off
------------------

Segment bit 11 (``dict_off``) turns the encoders' dictionary tokens off in
both lanes (interface specification, sections 5.4 and 6.2). It was added
in release 1.2 and is part of the RTL from release 1.3. The far decoders
need no setting, since every word still comes as a copy or a literal. With
the bit set, each word that is not a copy takes two encoder cycles, so a
source that offers a word in every cycle is held back by ``tready`` on
rows without copies, and the link carries 33 nibbles for each such word.
Software must write the reserved bits of an update's image as 0, since bit
11 was reserved up to release 1.1.

7.2 Spare cells
---------------

The block carries 800 spare cells for later metal-only changes, in 40
clusters of 20 over each lane's encoder and decoder, the ring, the control
and the port rows (implementation specification, section 7.5). Release
1.3 uses none of them, so all 800 remain, among them 80 scan flops.
Unused spares have their inputs on their cluster's tie-low cell and their
outputs open. They switch nothing and are no clock sinks, and they stand
in the netlist, the LEF's area and the leakage, but in no scan chain.

8 Known limitations
===================

The link carries no check code. A link error that sets ``tuser`` in
mid-row starts a stripe there, because it cannot be told from the first
word after a far encoder's reset, and a few words are decoded from zero
history with ``underrun`` low until the framing breaks. A lost ``tlast`` in
mid-stripe blanks the rest of the stripe and counts one error, but the
stripe comes out one row short.
