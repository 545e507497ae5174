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

``make handoff`` builds the views from the final database of the
dictionary-off change (variant ``dictoff``) into ``build/handoff``. Three other targets add the timing model tables,
the power figures and the IR maps. The views are listed below with the
make target that builds each.

================ ======================= ============= ======================================
View             File                    Make target   Use
================ ======================= ============= ======================================
GDS              rlc_slice.gds           handoff       the block's layout, in which the fake
                                                       SRAM macros are abstracts that must
                                                       be replaced by the real macros'
                                                       layouts
LEF              rlc_slice.lef           handoff       abstract with pins, obstructions and
                                                       the M7 reservation
Liberty, slow    rlc_slice.slow.lib      handoff       timing model at SS, 0.63 V, 100 C
Liberty, typical rlc_slice.typical.lib   handoff       timing model at TT, 0.70 V, 25 C
Liberty, fast    rlc_slice.fast.lib      handoff       timing model at FF, 0.77 V, 0 C
Netlist          rlc_slice.v             handoff       final netlist with the stitched scan
                                                       chains, without fill, decap and taps
SPEF, slow       rlc_slice.slow.spef     handoff       extracted parasitics
SPEF, typical    rlc_slice.typical.spef  handoff       extracted parasitics
SPEF, fast       rlc_slice.fast.spef     handoff       extracted parasitics
SDC, func        rlc_slice.func.sdc      handoff       constraints in functional mode
SDC, shift       rlc_slice.shift.sdc     handoff       constraints in scan shift
Timing tables    liberty_table.rst       liberty-table figures of section 3
Power figures    build/checks/power      check-power   full-load, one-direction and idle
                                                       power, each with the simulation that
                                                       gave its activity (power datasheet)
IR maps          runs/ir_vdd.png,        ir-maps       static IR drop of each rail at full
                 runs/ir_vss.png                       load
================ ======================= ============= ======================================

The timing views were written in the modes below, each in a session of its
own. The Liberty views take a copy of the functional constraints without
the port driving cells, because the model would otherwise count the driver
into every arc. One corner per session keeps the fast view from taking the
slow corner's clock to output.

================ ====== ========================================== ==========
View             Mode   Constraints                                Libraries
================ ====== ========================================== ==========
Liberty, each    func   functional, without ``set_driving_cell``   SS, TT, FF
SPEF, each       any    none, extraction of the routed layout      none
SDC, func        func   functional                                 SS
SDC, shift       shift  scan shift                                 SS
================ ====== ========================================== ==========

Every session treats the clocks as propagated, so the views carry the
block's clock tree. The three SPEF files are extracted with the one set of
extraction rules that the PDK gives, so they hold the same parasitics. The
SDC files are the block's own constraints as the timer writes them back.
Their port delays are referred to the mean clock arrival at the port
registers through a register clock pin inside the block, so they serve to
time the block's netlist within the chip and are not constraints of the
chip top.

3 Timing model
==============

Each Liberty view models the block as one cell, ``rlc_slice``, with the
setup and hold of every input, the clock to output of every output, the
insertion delay of each clock and the pin capacitances and limits. The
figures of this section are read from the views of the layout of
release 1.2 (the dictionary-off change of sign-off run F9), written with
its extracted parasitics, by ``make liberty-table``. They rest on the typical-only views of
the fake SRAM macros and are estimates.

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
``pix_enc0_*``  clk         84.7     54.3    41.6
``pix_enc1_*``  clk         93.2     51.6    33.7
``lnk_enc0_*``  clk         96.8     73.2    63.4
``lnk_enc1_*``  clk         58.9     33.4    27.7
``lnk_dec0_*``  clk        145.3     88.2    62.9
``lnk_dec1_*``  clk        133.8     76.0    51.6
``ring_in_*``   ring_clk   -37.9    -29.9   -22.8
``scan_*``      clk        -75.1    -65.7   -56.2
``scan_*``      ring_clk   -40.3    -31.5   -27.6
resets          clk       -231.5   -161.4  -120.5
resets          ring_clk  -101.4    -71.7   -53.5
==============  ========  ======  =======  ======

The resets have a setup arc only. It comes from the bound of one clock
period on the wire to the first synchronizer stage, and the resets have
no hold check because they are asynchronous. A negative setup means that
the reset may change up to that time after the clock edge at the pin.

The hold of each input group is listed below.

==============  ========  =====  =======  =====
Group           Clock     slow   typical  fast
==============  ========  =====  =======  =====
``pix_enc0_*``  clk       264.8    188.7  143.1
``pix_enc1_*``  clk       209.7    152.3  120.7
``lnk_enc0_*``  clk       212.4    154.2  121.8
``lnk_enc1_*``  clk       203.6    145.6  114.5
``lnk_dec0_*``  clk       234.7    166.7  128.0
``lnk_dec1_*``  clk       215.0    158.4  125.3
``ring_in_*``   ring_clk  104.9     78.3   60.3
``scan_*``      clk       225.7    166.3  132.5
``scan_*``      ring_clk  104.5     79.0   64.3
==============  ========  =====  =======  =====

3.3 Outputs
-----------

The latest clock to output of each output group is listed below.

==============  ========  =====  =======  =====
Group           Clock     slow   typical  fast
==============  ========  =====  =======  =====
``pix_enc0_*``  clk       657.9    451.2  335.1
``pix_enc1_*``  clk       659.6    452.0  334.6
``lnk_enc0_*``  clk       574.6    392.8  288.0
``lnk_enc1_*``  clk       559.3    383.8  282.6
``lnk_dec0_*``  clk       526.7    360.1  265.9
``lnk_dec1_*``  clk       550.0    378.8  281.9
``pix_dec0_*``  clk       608.1    410.5  299.1
``pix_dec1_*``  clk       603.3    409.9  300.5
``ring_out_*``  ring_clk  344.6    233.8  171.2
``scan_*``      clk       519.2    363.3  273.6
``scan_*``      ring_clk  293.3    202.0  150.1
==============  ========  =====  =======  =====

The earliest clock to output of each output group is listed below.

==============  ========  =====  =======  =====
Group           Clock     slow   typical  fast
==============  ========  =====  =======  =====
``pix_enc0_*``  clk       599.3    423.5  320.1
``pix_enc1_*``  clk       603.6    425.7  320.2
``lnk_enc0_*``  clk       448.9    314.5  237.3
``lnk_enc1_*``  clk       440.0    308.0  232.5
``lnk_dec0_*``  clk       482.0    333.3  249.0
``lnk_dec1_*``  clk       504.3    352.8  265.1
``pix_dec0_*``  clk       468.5    324.4  242.7
``pix_dec1_*``  clk       467.8    325.8  245.0
``ring_out_*``  ring_clk  306.3    212.0  157.3
``scan_*``      clk       423.6    299.0  226.3
``scan_*``      ring_clk  279.4    195.1  145.0
==============  ========  =====  =======  =====

3.4 Clocks and pin limits
-------------------------

The clock pins are listed below. The clock to output and the hold figures
contain the insertion delay, so the chip's clock tree must balance the
block's clock pins against its own registers by these figures.

=====================================  ======  =======  =====
Figure                                 slow    typical  fast
=====================================  ======  =======  =====
``clk`` insertion, max (ps)             363.5    255.4  195.0
``clk`` insertion, min (ps)             264.5    188.2  141.8
``clk`` minimum period (ps)            1007.2    709.3  550.3
``clk`` minimum pulse width (ps)        131.0     88.5   67.4
``clk`` pin capacitance (fF)            11.20    11.59  12.19
``ring_clk`` insertion, max (ps)        198.7    133.4   98.0
``ring_clk`` insertion, min (ps)        153.4    110.9   86.0
``ring_clk`` minimum period (ps)        947.1    649.6  488.3
``ring_clk`` minimum pulse width (ps)   102.8     60.8   41.2
``ring_clk`` pin capacitance (fF)        6.27     6.49   6.84
=====================================  ======  =======  =====

The pin capacitances and limits are listed below, each with the port that
sets it. The output transition is read at the same load as the delays.

=======  ====================================  =====  =======================
Corner   Figure                                Value  Port
=======  ====================================  =====  =======================
slow     Largest data input capacitance (fF)   15.23  ``pix_enc0_tdata[124]``
slow     Smallest input max transition (ps)    293.9  ``pix_enc0_tdata[124]``
slow     Largest output transition (ps)        105.2  ``pix_dec1_tdata[78]``
slow     Smallest output max capacitance (fF)  92.16  every output
typical  Largest data input capacitance (fF)   15.25  ``pix_enc0_tdata[124]``
typical  Smallest input max transition (ps)    293.9  ``pix_enc0_tdata[124]``
typical  Largest output transition (ps)         69.3  ``pix_dec1_tdata[78]``
typical  Smallest output max capacitance (fF)  92.16  every output
fast     Largest data input capacitance (fF)   15.30  ``pix_enc0_tdata[124]``
fast     Smallest input max transition (ps)    293.7  ``pix_enc0_tdata[124]``
fast     Largest output transition (ps)         51.2  ``pix_dec1_tdata[78]``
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
the test enable of the four root clock gates and of the 32 clock gates of
the encoder dictionaries' valid flags. The chip must let it settle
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
activity. They come from the layout of release 1.2 (the dictionary-off
change, with the bit 0) and rest on the typical-only fake SRAM views, so
they are estimates.

================ ============== ============ ============ =====
Figure           Standard cells Macros, fake Of full load Limit
                                views
================ ============== ============ ============ =====
Full load        15.41          55.35        100%
Encoders alone   10.00          28.45        64.9%        65%
Decoders alone   5.72           28.44        37.1%        65%
Idle             0.30           1.55         1.9%         15%
================ ============== ============ ============ =====

Every figure meets its limit. For the IR analysis the specification's
macro powers replace the views' own figures (1.5 mW a 1R1W macro and 3 mW
a 256x128 macro), so full load is 41.0 mW.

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
VDD  9.19 mV      11.49 mV       18.90 mV        7.41 mV
     (1.46%)      (1.82%)        (3% of 0.63 V)  (1.18%)
VSS  8.72 mV      10.90 mV       18.90 mV        8.00 mV
     (1.38%)      (1.73%)        (3% of 0.63 V)  (1.27%)
==== ============ ============== =============== ===============

The figures come from sign-off run F9 of the release 1.2 layout. The worst
VDD point lies at the west edge at lane 0's encoder history clock tap, and
the worst VSS point in the south-west of the block. With the east column feeding, the east edge no longer
holds the worst drop (13.55 mV on VDD in release 1.0). The drops of the block and of the
chip's grid up to the bumps add, so the chip must keep its own static drop
at each of the block's bumps within the last column at 1.25 times full
load. The figures rest on the fake SRAM views and the specification's
macro powers, and the analysis turns power into current at 0.7 V, so they
are estimates.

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

From release 1.2, segment bit 11 (``dict_off``) turns the encoders'
dictionary tokens off in both lanes (interface specification, sections 5.4
and 6.2). The far decoders need no setting, since every word still comes
as a copy or a literal. With the bit set, each word that is not a copy
takes two encoder cycles, so a source that offers a word in every cycle is
held back by ``tready`` on rows without copies, and the link carries 33
nibbles for each such word. Software must write the reserved bits of an
update's image as 0, since bit 11 was reserved up to release 1.1.

7.2 Spare cells
---------------

The block carries 820 spare cells for later metal-only changes, in 41
clusters of 20 over each lane's encoder and decoder, the ring, the control
and the port rows (implementation specification, section 7.5). Release
1.2's change took 25 of them, so 795 remain, among them 77 scan flops.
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
