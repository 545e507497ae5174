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
of release 1.4, the base layout after its repair round (variant ``eco``),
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
views of the layout of release 1.4 (sign-off run F12), which were written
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
``pix_enc0_*``  clk         42.8     22.8    14.4
``pix_enc1_*``  clk         86.2     41.8    21.9
``lnk_enc0_*``  clk         20.1      8.9     8.5
``lnk_enc1_*``  clk         50.7     22.7    14.9
``lnk_dec0_*``  clk        124.2     70.7    47.4
``lnk_dec1_*``  clk        124.0     68.1    43.4
``ring_in_*``   ring_clk    12.3      4.8     2.8
``scan_*``      clk        -53.0    -55.9   -53.4
``scan_*``      ring_clk    11.4      4.0    -1.0
resets          clk       -242.7   -173.1  -131.4
resets          ring_clk   -44.8    -32.9   -24.7
==============  ========  ======  =======  ======

The resets have a setup arc only. It comes from the bound of one clock
period on the wire to the first synchronizer stage, and the resets have
no hold check because they are asynchronous. A negative setup means that
the reset may change up to that time after the clock edge at the pin.

The hold of each input group is listed below.

==============  ========  =====  =======  =====
Group           Clock     slow   typical  fast
==============  ========  =====  =======  =====
``pix_enc0_*``  clk       258.5    185.4  145.4
``pix_enc1_*``  clk       225.1    163.7  130.9
``lnk_enc0_*``  clk       247.1    176.1  138.0
``lnk_enc1_*``  clk       210.1    157.1  124.9
``lnk_dec0_*``  clk       227.8    164.2  128.7
``lnk_dec1_*``  clk       213.7    161.9  130.6
``ring_in_*``   ring_clk   51.9     41.7   31.6
``scan_*``      clk       208.6    157.1  128.6
``scan_*``      ring_clk   45.5     38.5   34.3
==============  ========  =====  =======  =====

3.3 Outputs
-----------

The latest clock to output of each output group is listed below.

==============  ========  =====  =======  =====
Group           Clock     slow   typical  fast
==============  ========  =====  =======  =====
``pix_enc0_*``  clk       537.5    375.1  281.8
``pix_enc1_*``  clk       590.7    414.0  314.4
``lnk_enc0_*``  clk       542.9    378.4  284.1
``lnk_enc1_*``  clk       546.1    381.0  286.6
``lnk_dec0_*``  clk       561.5    386.7  288.4
``lnk_dec1_*``  clk       535.1    372.9  280.7
``pix_dec0_*``  clk       624.1    425.3  313.3
``pix_dec1_*``  clk       599.9    413.0  307.3
``ring_out_*``  ring_clk  269.0    183.2  134.2
``scan_*``      clk       571.4    395.9  295.6
``scan_*``      ring_clk  225.1    155.8  116.2
==============  ========  =====  =======  =====

The earliest clock to output of each output group is listed below.

==============  ========  =====  =======  =====
Group           Clock     slow   typical  fast
==============  ========  =====  =======  =====
``pix_enc0_*``  clk       493.6    352.0  267.8
``pix_enc1_*``  clk       547.3    389.1  296.1
``lnk_enc0_*``  clk       439.7    314.3  241.0
``lnk_enc1_*``  clk       461.1    324.1  244.8
``lnk_dec0_*``  clk       514.5    360.8  271.2
``lnk_dec1_*``  clk       494.2    349.1  264.9
``pix_dec0_*``  clk       470.3    329.9  249.2
``pix_dec1_*``  clk       464.9    328.5  249.9
``ring_out_*``  ring_clk  242.5    168.5  125.1
``scan_*``      clk       440.9    314.7  240.8
``scan_*``      ring_clk  215.0    151.0  112.4
==============  ========  =====  =======  =====

3.4 Clocks and pin limits
-------------------------

The clock pins are listed below. The clock to output and the hold figures
contain the insertion delay, so the chip's clock tree must balance the
block's clock pins against its own registers by these figures.

=====================================  =====  =======  =====
Figure                                 slow   typical  fast
=====================================  =====  =======  =====
``clk`` insertion, max (ps)            388.1    266.0  202.9
``clk`` insertion, min (ps)            244.8    179.3  140.8
``clk`` minimum period (ps)            975.5    685.8  539.2
``clk`` minimum pulse width (ps)       147.9     94.1   68.9
``clk`` pin capacitance (fF)           11.25    11.84  12.76
``ring_clk`` insertion, max (ps)       127.7     92.3   73.0
``ring_clk`` insertion, min (ps)       100.4     74.7   58.5
``ring_clk`` minimum period (ps)       731.6    503.3  382.7
``ring_clk`` minimum pulse width (ps)   85.4     52.2   36.8
``ring_clk`` pin capacitance (fF)      14.52    15.13  16.08
=====================================  =====  =======  =====

The pin capacitances and limits are listed below, each with the port that
sets it. The output transition is read at the same load as the delays.

=======  ====================================  =====  =======================
Corner   Figure                                Value  Port
=======  ====================================  =====  =======================
slow     Largest data input capacitance (fF)   15.22  ``pix_enc0_tuser``
slow     Smallest input max transition (ps)    283.8  ``pix_enc1_tlast``
slow     Largest output transition (ps)        108.9  ``pix_dec0_tdata[2]``
slow     Smallest output max capacitance (fF)  92.16  every output
typical  Largest data input capacitance (fF)   15.25  ``pix_enc0_tuser``
typical  Smallest input max transition (ps)    283.6  ``pix_enc1_tlast``
typical  Largest output transition (ps)         72.1  ``pix_dec0_tdata[2]``
typical  Smallest output max capacitance (fF)  92.16  every output
fast     Largest data input capacitance (fF)   15.29  ``pix_enc0_tuser``
fast     Smallest input max transition (ps)    283.4  ``pix_enc1_tlast``
fast     Largest output transition (ps)         53.7  ``pix_dec0_tdata[2]``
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
activity. They come from the layout of release 1.4 (sign-off run F12),
with ``dict_off`` at 0 and with the timed activity of the power
datasheet's section 2, which counts the glitches of the logic. They rest
on the typical-only fake SRAM views, so they are estimates.

================ ============== ============ ============ ===== ======
Figure           Standard cells Macros, fake Of full load Limit Result
                                views
================ ============== ============ ============ ===== ======
Full load        13.974         55.361       100%
Encoders alone   8.408          28.457       60.2%        65%   met
Decoders alone   5.910          28.451       42.3%        65%   met
Idle             0.324          1.547        2.3%         15%   met
================ ============== ============ ============ ===== ======

Every figure meets its limit. The encoders' copy compares work on
neighbour differences from release 1.4 (implementation specification,
section 13), which brought the encoders alone from 66.2% to 60.2% of full
load. Zero-delay activity on the same netlist, which misses the glitches
of the logic, gives 58.9% for the encoders alone, 43.7% for the decoders
alone and 2.5% idle.

For the IR analysis the specification's macro powers replace the views'
own figures (1.5 mW a 1R1W macro and 3 mW a 256x128 macro), and the
sign-off power check puts full load at 38.8 mW.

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
VDD  8.94 mV      11.18 mV       18.90 mV        7.72 mV
     (1.42%)      (1.77%)        (3% of 0.63 V)  (1.23%)
VSS  8.06 mV      10.08 mV       18.90 mV        8.82 mV
     (1.28%)      (1.60%)        (3% of 0.63 V)  (1.40%)
==== ============ ============== =============== ===============

The figures come from sign-off run F12 of the release 1.4 layout, at the
38.8 mW of full load given in section 6.1. The worst VDD point lies at the
clock tap of lane 1's decoder history low bank and the worst VSS point at
that of lane 0, between the decoder history macros in the middle of the
block. With the east column feeding, the east edge no longer
holds the worst drop (13.55 mV on VDD in release 1.0). The drops of the
block and of the chip's grid up to the bumps add, so the chip must keep
its own static drop at each of the block's bumps within the last column at
1.25 times full load.

The sign-off power check takes its activity from a run without cell
delays, so its 13.3 mW of standard cells leave out the glitch power that
the timed figure of 14.0 mW contains. Full load with the timed figure
would be about 1.7% higher, which would scale the VDD drop at 1.25 times
full load to about 11.4 mV (1.81%). This was not analysed. The figures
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
1.4 uses none of them, so all 800 remain, among them 80 scan flops.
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
