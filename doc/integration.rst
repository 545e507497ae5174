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

``make handoff`` builds the views from the final database of the ECO round
into ``build/handoff``. Three other targets add the timing model tables,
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
figures of this section are read from the views of the layout of the
frozen RTL (commit ``93f88b3``), written with its extracted parasitics, by
``make liberty-table``. They rest on the typical-only views of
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
``pix_enc0_*``  clk         82.2     42.1    24.7
``pix_enc1_*``  clk         68.4     47.5    43.2
``lnk_enc0_*``  clk        105.8     58.1    31.2
``lnk_enc1_*``  clk         79.6     40.1    28.3
``lnk_dec0_*``  clk        134.6     87.0    65.8
``lnk_dec1_*``  clk        119.9     65.2    41.2
``ring_in_*``   ring_clk     9.5      2.8     1.8
``scan_*``      clk        -22.3    -35.3   -36.9
``scan_*``      ring_clk   -13.6    -11.7   -11.4
resets          clk       -229.1   -155.2  -111.8
resets          ring_clk   -65.6    -47.6   -35.8
==============  ========  ======  =======  ======

The resets have a setup arc only. It comes from the bound of one clock
period on the wire to the first synchronizer stage, and the resets have
no hold check because they are asynchronous. A negative setup means that
the reset may change up to that time after the clock edge at the pin.

The hold of each input group is listed below.

==============  ========  =====  =======  =====
Group           Clock     slow   typical  fast
==============  ========  =====  =======  =====
``pix_enc0_*``  clk       158.6    122.8  106.6
``pix_enc1_*``  clk       211.0    147.4  121.7
``lnk_enc0_*``  clk       144.4    114.0   93.5
``lnk_enc1_*``  clk       171.2    129.8  108.6
``lnk_dec0_*``  clk       244.3    168.5  127.5
``lnk_dec1_*``  clk       231.8    170.9  138.6
``ring_in_*``   ring_clk   63.5     50.7   40.8
``scan_*``      clk       188.9    141.6  117.8
``scan_*``      ring_clk   69.2     53.2   43.8
==============  ========  =====  =======  =====

3.3 Outputs
-----------

The latest clock to output of each output group is listed below.

==============  ========  =====  =======  =====
Group           Clock     slow   typical  fast
==============  ========  =====  =======  =====
``pix_enc0_*``  clk       563.0    390.8  292.9
``pix_enc1_*``  clk       619.4    431.0  325.9
``lnk_enc0_*``  clk       542.2    377.0  282.6
``lnk_enc1_*``  clk       530.3    370.8  278.3
``lnk_dec0_*``  clk       537.1    362.9  266.0
``lnk_dec1_*``  clk       561.0    386.1  285.9
``pix_dec0_*``  clk       596.3    402.1  293.6
``pix_dec1_*``  clk       610.9    414.6  303.9
``ring_out_*``  ring_clk  302.2    205.5  150.5
``scan_*``      clk       541.0    376.2  283.8
``scan_*``      ring_clk  260.9    179.5  132.9
==============  ========  =====  =======  =====

The earliest clock to output of each output group is listed below.

==============  ========  =====  =======  =====
Group           Clock     slow   typical  fast
==============  ========  =====  =======  =====
``pix_enc0_*``  clk       511.8    363.1  275.5
``pix_enc1_*``  clk       575.9    409.5  309.9
``lnk_enc0_*``  clk       444.1    314.4  239.4
``lnk_enc1_*``  clk       437.0    310.4  236.5
``lnk_dec0_*``  clk       484.1    334.0  247.8
``lnk_dec1_*``  clk       506.8    355.8  268.2
``pix_dec0_*``  clk       497.4    342.0  254.0
``pix_dec1_*``  clk       456.7    321.3  243.3
``ring_out_*``  ring_clk  275.1    189.9  140.4
``scan_*``      clk       437.1    309.6  235.5
``scan_*``      ring_clk  246.3    172.1  127.8
==============  ========  =====  =======  =====

3.4 Clocks and pin limits
-------------------------

The clock pins are listed below. The clock to output and the hold figures
contain the insertion delay, so the chip's clock tree must balance the
block's clock pins against its own registers by these figures.

=====================================  =====  =======  =====
Figure                                 slow   typical  fast
=====================================  =====  =======  =====
``clk`` insertion, max (ps)            352.2    249.6  193.0
``clk`` insertion, min (ps)            250.8    177.1  133.9
``clk`` minimum period (ps)            950.2    665.8  513.8
``clk`` minimum pulse width (ps)       143.6     93.3   66.5
``clk`` pin capacitance (fF)           11.53    11.93  12.55
``ring_clk`` insertion, max (ps)       153.7    104.8   79.2
``ring_clk`` insertion, min (ps)       122.0     88.3   68.0
``ring_clk`` minimum period (ps)       711.2    499.0  377.9
``ring_clk`` minimum pulse width (ps)   91.5     54.8   38.1
``ring_clk`` pin capacitance (fF)       9.08     9.42   9.93
=====================================  =====  =======  =====

The pin capacitances and limits are listed below, each with the port that
sets it. The output transition is read at the same load as the delays.

=======  ====================================  =====  ================================
Corner   Figure                                Value  Port
=======  ====================================  =====  ================================
slow     Largest data input capacitance (fF)    4.91  ``lnk_dec0_tdata[120]``
slow     Smallest input max transition (ps)    312.2  ``ring_clk``
slow     Largest output transition (ps)        108.2  ``pix_dec1_tdata[89]``
slow     Smallest output max capacitance (fF)  92.16  ``lnk_dec0_tready`` and 543 more
typical  Largest data input capacitance (fF)    4.94  ``lnk_dec0_tdata[120]``
typical  Smallest input max transition (ps)    311.8  ``ring_clk``
typical  Largest output transition (ps)         71.5  ``pix_dec1_tdata[89]``
typical  Smallest output max capacitance (fF)  92.16  ``lnk_dec0_tready`` and 543 more
fast     Largest data input capacitance (fF)    4.98  ``lnk_dec0_tdata[120]``
fast     Smallest input max transition (ps)    311.3  ``ring_clk``
fast     Largest output transition (ps)         53.1  ``pix_dec1_tdata[89]``
fast     Smallest output max capacitance (fF)  92.16  ``lnk_dec0_tready`` and 543 more
=======  ====================================  =====  ================================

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
the test enable of the four root clock gates. The chip must let it settle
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
activity. They come from the routed layout of the frozen RTL and rest on
the typical-only fake SRAM views, so they are estimates.

================ ============== ============ ============ =====
Figure           Standard cells Macros, fake Of full load Limit
                                views
================ ============== ============ ============ =====
Full load        18.02          55.35        100%
Encoders alone   12.47          28.45        69.2%        65%
Decoders alone   5.89           28.44        32.7%        65%
Idle             0.34           1.55         1.9%         15%
================ ============== ============ ============ =====

The encoders alone miss their limit, which stands open. For the IR
analysis the specification's macro powers replace the views' own figures
(1.5 mW a 1R1W macro and 3 mW a 256x128 macro), so full load is 43.6 mW.

6.2 Feed points
---------------

The block's sign-off power sources are points on its M9 straps under the
bumps that it assumes: a 50 um grid with VDD and VSS in a checkerboard,
the first bump 25 um in from the block's south-west corner, and a square
pad of 16 um. Each pad that lies inside the die feeds every strap of its
net that crosses it, at points 2 um apart, which gives 54 points a net.
The east bump column (x = 225 um) straddles the die edge, since the die is
226.368 um wide, and is not used as a source. Where the chip's bump grid
lands elsewhere on the block, static IR drop must be checked again at the
chip level.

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
VDD  13.55 mV     16.94 mV       18.90 mV        1.96 mV
     (2.15%)      (2.69%)        (3% of 0.63 V)  (0.31%)
VSS  12.25 mV     15.31 mV       18.90 mV        3.59 mV
     (1.94%)      (2.43%)        (3% of 0.63 V)  (0.57%)
==== ============ ============== =============== ===============

The worst points lie at the east edge beside lane 1's encoder history,
which is farthest from the feed points. The drops of the block and of the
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

8 Known limitations
===================

The link carries no check code. A link error that sets ``tuser`` in
mid-row starts a stripe there, because it cannot be told from the first
word after a far encoder's reset, and a few words are decoded from zero
history with ``underrun`` low until the framing breaks. A lost ``tlast`` in
mid-stripe blanks the rest of the stripe and counts one error, but the
stripe comes out one row short.
