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
of release 1.7 (run G6), after its repair round and leakage stage
(variant ``leak``), into ``build/handoff``. The LEF, the Liberty views and
the SDC files are also committed in ``views/rlc_slice`` (and the portrait
outline's in ``views/rlc_slice_tall``), copied there by ``make
handoff-views``, and every sign-off run holds them to the views built
from its layout (``rebuilt``). The GDS, SPEF and netlist stay in
``build/handoff``, since they are large (about 96, 120 and 8 MB) and are
built again with the layout. One layout serves both speed grades, 1.0 GHz and
1.2 GHz, so every view but the functional constraints serves both. Three
other targets add the timing model tables, the power figures and the IR
maps. The views are listed below with the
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
SDC, func        rlc_slice.func.sdc        handoff       constraints in functional mode, 1.0
                                                         GHz grade
SDC, func 1g2    rlc_slice_1g2.func.sdc    handoff       constraints in functional mode, 1.2
                                                         GHz grade
SDC, shift       rlc_slice.shift.sdc       handoff       constraints in scan shift, both grades
Timing tables    liberty_table.rst         liberty-table figures of section 3
Power figures    build/checks/power/GRADE  check-power   full-load, one-direction and idle
                                                         power, each with the simulation that
                                                         gave its activity (power datasheet)
IR maps          runs/ir_vdd.png,          ir-maps       static IR drop of each rail at full
                 runs/ir_vss.png,                        load, 1.0 GHz and 1.2 GHz grades
                 runs/ir_vdd_1g2.png,
                 runs/ir_vss_1g2.png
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
SDC, func        func   functional of each grade, without          SS
                        ``set_driving_cell``
SDC, shift       shift  scan shift, without ``set_driving_cell``   SS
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
constraints as the timer writes them back, without the driving cells of
the ports, which the chip gives instead (up to release 1.4 they kept
them). Their port delays are referred
to the mean clock arrival at the port registers through a register clock
pin inside the block, so they serve to time the block's netlist within the
chip and are not constraints of the chip top.

3 Timing model
==============

Each Liberty view models the block as one cell, ``rlc_slice``, with the
setup and hold of every input, the clock to output of every output, the
insertion delay of each clock and the pin capacitances and limits. The
figures of this section are read by ``make liberty-table`` from the
views of the layout of release 1.7 (run G6, sign-off runs F19 and F20),
which were written with its final extraction. The clock tree of release
1.7 is about 60 ps shorter than release 1.6's at the slow corner, and the
leakage stage moved cells on paths with slack to slower flavours. At the
slow corner the stream inputs' setup figures are 56 to 100 ps larger than
release 1.6's, and the clocks to output moved by -50 to +24 ps. A chip top
balanced to release 1.6's views must take these. The figures rest on the
typical-only views of the fake SRAM macros and are estimates.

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
functional mode, with ``ring_clk`` at 10 ns and ``scan_en`` held at 0.
They were written with ``clk`` at 1.0 ns. With the 1.2 GHz grade's 833.3
ps the arcs are the same (two values of the slow view differed by less
than 0.001 ps), so one set of views serves both grades; the slow view's
minimum period of ``clk`` is 781.0 ps. The arcs are the block's own part of each port
path. The port budgets of the specification (450 ps on the link side,
500 ps on the pixel side and 4 ns on the ring) are what the block was
closed to, with the clock taken at the port registers.

3.2 Inputs
----------

The setup of each input group is listed below.

==============  ========  ======  =======  ======
Group           Clock     slow    typical  fast
==============  ========  ======  =======  ======
``pix_enc0_*``  clk        -22.1    -33.8   -33.9
``pix_enc1_*``  clk        -28.7    -32.4   -24.4
``lnk_enc0_*``  clk         22.9      9.4     1.9
``lnk_enc1_*``  clk          8.7     -0.8    -6.7
``lnk_dec0_*``  clk         32.4      4.3    -0.5
``lnk_dec1_*``  clk         22.6      2.5    -2.6
``ring_in_*``   ring_clk    29.4     11.4     4.1
``scan_*``      clk        -25.5    -38.6   -42.4
``scan_*``      ring_clk     2.1     -5.6    -7.7
resets          clk       -195.0   -142.5  -111.4
resets          ring_clk   -39.3    -33.9   -29.0
==============  ========  ======  =======  ======

The resets have a setup arc only. It comes from the bound of one clock
period on the wire to the first synchronizer stage, and the resets have
no hold check because they are asynchronous. A negative setup means that
the reset may change up to that time after the clock edge at the pin.

The hold of each input group is listed below.

==============  ========  =====  =======  =====
Group           Clock     slow   typical  fast
==============  ========  =====  =======  =====
``pix_enc0_*``  clk       198.2    144.8  118.2
``pix_enc1_*``  clk       225.1    162.8  129.1
``lnk_enc0_*``  clk       165.5    125.6  103.0
``lnk_enc1_*``  clk       165.2    123.1  100.2
``lnk_dec0_*``  clk       180.9    138.6  114.1
``lnk_dec1_*``  clk       178.7    137.2  112.6
``ring_in_*``   ring_clk   39.7     36.6   32.4
``scan_*``      clk       163.0    129.7  111.7
``scan_*``      ring_clk   49.5     44.0   39.1
==============  ========  =====  =======  =====

3.3 Outputs
-----------

The latest clock to output of each output group is listed below.

==============  ========  =====  =======  =====
Group           Clock     slow   typical  fast
==============  ========  =====  =======  =====
``pix_enc0_*``  clk       486.1    343.2  262.5
``pix_enc1_*``  clk       498.1    354.5  272.6
``lnk_enc0_*``  clk       547.5    379.4  284.0
``lnk_enc1_*``  clk       509.6    353.6  264.5
``lnk_dec0_*``  clk       553.1    378.7  281.2
``lnk_dec1_*``  clk       549.7    380.4  284.9
``pix_dec0_*``  clk       502.2    348.8  266.1
``pix_dec1_*``  clk       503.7    353.8  269.9
``ring_out_*``  ring_clk  306.6    209.6  154.8
``scan_*``      clk       548.5    380.0  283.2
``scan_*``      ring_clk  246.9    172.4  130.5
==============  ========  =====  =======  =====

The earliest clock to output of each output group is listed below.

==============  ========  =====  =======  =====
Group           Clock     slow   typical  fast
==============  ========  =====  =======  =====
``pix_enc0_*``  clk       448.1    322.5  250.4
``pix_enc1_*``  clk       473.3    340.7  261.6
``lnk_enc0_*``  clk       439.0    312.5  239.5
``lnk_enc1_*``  clk       447.7    316.0  239.5
``lnk_dec0_*``  clk       492.4    347.2  263.7
``lnk_dec1_*``  clk       494.2    351.7  269.0
``pix_dec0_*``  clk       438.0    310.2  237.4
``pix_dec1_*``  clk       439.5    315.3  243.6
``ring_out_*``  ring_clk  271.3    190.8  143.6
``scan_*``      clk       435.7    310.7  238.7
``scan_*``      ring_clk  234.3    166.1  125.5
==============  ========  =====  =======  =====

3.4 Clocks and pin limits
-------------------------

The clock pins are listed below. The clock to output and the hold figures
contain the insertion delay, so the chip's clock tree must balance the
block's clock pins against its own registers by these figures.

=====================================  =====  =======  =====
Figure                                 slow   typical  fast
=====================================  =====  =======  =====
``clk`` insertion, max (ps)            306.7    227.1  182.2
``clk`` insertion, min (ps)            227.2    165.0  125.9
``clk`` minimum period (ps)            813.3    594.1  494.4
``clk`` minimum pulse width (ps)       137.4     89.4   63.2
``clk`` pin capacitance (fF)            7.20     7.50   7.98
``ring_clk`` insertion, max (ps)       129.3     92.9   73.1
``ring_clk`` insertion, min (ps)       103.8     77.9   62.7
``ring_clk`` minimum period (ps)       935.2    636.7  466.6
``ring_clk`` minimum pulse width (ps)   82.5     51.5   38.2
``ring_clk`` pin capacitance (fF)       4.32     4.50   4.78
=====================================  =====  =======  =====

The pin capacitances and limits are listed below, each with the port that
sets it. The output transition is read at the same load as the delays.

=======  ====================================  =====  ================================
Corner   Figure                                Value  Port
=======  ====================================  =====  ================================
slow     Largest data input capacitance (fF)   18.87  ``pix_enc0_tlast``
slow     Smallest input max transition (ps)    280.0  ``pix_enc0_tlast``
slow     Largest output transition (ps)        149.8  ``lnk_enc0_tdata[40]``
slow     Smallest output max capacitance (fF)  23.04  ``lnk_dec0_tready`` and 345 more
typical  Largest data input capacitance (fF)   18.91  ``pix_enc0_tlast``
typical  Smallest input max transition (ps)    279.9  ``pix_enc0_tlast``
typical  Largest output transition (ps)         95.0  ``pix_dec1_tdata[97]``
typical  Smallest output max capacitance (fF)  23.04  ``lnk_dec0_tready`` and 345 more
fast     Largest data input capacitance (fF)   18.97  ``pix_enc0_tlast``
fast     Smallest input max transition (ps)    279.6  ``pix_enc0_tlast``
fast     Largest output transition (ps)         70.4  ``pix_dec1_tdata[97]``
fast     Smallest output max capacitance (fF)  23.04  ``lnk_dec0_tready`` and 345 more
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

``clk`` must arrive at the block's pin as a 1.0 GHz clock, or as a 1.2 GHz
clock in a part of the faster grade, in functional mode and at 10 ns in
scan shift. ``ring_clk`` is 100 MHz and asynchronous to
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
activity. They come from the layout of release 1.7 (run G6, sign-off runs
F19 and F20), with ``dict_off`` at 0 and with the timed activity of the power
datasheet's section 2, which counts the glitches of the logic. They rest
on the typical-only fake SRAM views, so they are estimates.

================ ====== ============== ============ ============ ===== ======
Figure           Grade  Standard cells Macros, fake Of full load Limit Result
                                       views
================ ====== ============== ============ ============ ===== ======
Full load        1.2    16.409         66.069       100%
Encoders alone   1.2    9.684          33.811       59.0%        65%   met
Decoders alone   1.2    7.140          33.808       43.5%        65%   met
Idle             1.2    0.365          1.547        2.2%         15%   met
Full load        1.0    13.696         55.360       100%
Encoders alone   1.0    8.088          28.456       59.1%        65%   met
Decoders alone   1.0    5.965          28.451       43.6%        65%   met
Idle             1.0    0.320          1.547        2.3%         15%   met
================ ====== ============== ============ ============ ===== ======

Every figure meets its limit at both grades. Leakage is 0.034 mW of the
standard cells' full load (0.21% at 1.2 GHz, 0.25% at 1.0 GHz), after the
leakage stage left 1.93% SLVT cells. Zero-delay activity on the same
netlist, which misses the glitches of the logic, gives 57.9%, 44.8% and
2.4% at 1.2 GHz and 57.9%, 44.8% and 2.5% at 1.0 GHz for the encoders
alone, the decoders alone and idle.

For the IR analysis the specification's macro powers replace the views'
own figures (1.5 mW a 1R1W macro and 3 mW a 256x128 macro at 1.0 GHz, 1.2
times that at 1.2 GHz), and the sign-off power check puts full load at
38.5 mW at 1.0 GHz and 45.9 mW at 1.2 GHz.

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
``runs/ir_vss.png`` for the 1.0 GHz grade and in ``runs/ir_vdd_1g2.png``
and ``runs/ir_vss_1g2.png`` for the 1.2 GHz grade (``make ir-maps``), and
the worst figures are listed below against the specification's limit of
3% at 1.25 times full-load power. Static drop scales with current, so the
third column is the second times 1.25.

==== ====== ============ ============== =============== ===============
Net  Grade  Full load    1.25 x load    Limit           Left to the chip
==== ====== ============ ============== =============== ===============
VDD  1.2    11.64 mV     14.55 mV       18.90 mV        4.35 mV
            (1.85%)      (2.31%)        (3% of 0.63 V)  (0.69%)
VSS  1.2    9.87 mV      12.33 mV       18.90 mV        6.57 mV
            (1.57%)      (1.96%)        (3% of 0.63 V)  (1.04%)
VDD  1.0    9.75 mV      12.18 mV       18.90 mV        6.72 mV
            (1.55%)      (1.93%)        (3% of 0.63 V)  (1.07%)
VSS  1.0    8.27 mV      10.33 mV       18.90 mV        8.57 mV
            (1.31%)      (1.64%)        (3% of 0.63 V)  (1.36%)
==== ====== ============ ============== =============== ===============

The figures come from sign-off runs F19 (1.2 GHz) and F20 (1.0 GHz) of
the release 1.7 layout, at the full loads given in section 6.1. The worst
VDD point lies in the centre of the core, 35.9 um from a feed point, and
the worst VSS point at the clock tap of lane 0's decoder history low bank.
The drops of the block and of the chip's grid up to the bumps add, so the
chip must keep its own static drop at each of the block's bumps within
the last column at 1.25 times full load, which at 1.2 GHz leaves 4.35 mV
on VDD.

The sign-off power check takes its activity from a run without cell
delays, so it leaves out the glitch power that the timed figure contains.
The drop with the timed figure was not analysed. The figures rest on the fake SRAM views and
the specification's macro powers, and the analysis turns power into
current at 0.7 V, so they are estimates.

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
1.7 uses none of them, so all 800 remain, among them 80 scan flops.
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

9 Portrait outline
==================

9.1 Block and views
-------------------

The portrait outline is the same block, ``rlc_slice``, with the same
ports, behaviour, modes and constraints, laid out in a die of 143.424 x
225.720 um for a chip that places the slices side by side along their
link edge (implementation specification, section 15). ``make handoff
OUTLINE=tall`` builds the views of section 2 from its final database into
``build/tall/handoff`` under the same file names, ``make handoff-views
OUTLINE=tall`` copies the LEF, Liberty and SDC views into
``views/rlc_slice_tall``, and ``make liberty-table
OUTLINE=tall``, ``make check-power OUTLINE=tall`` and ``make ir-maps
OUTLINE=tall`` give its timing tables, power figures and IR maps. One
layout serves both speed grades, as in the landscape outline. Its figures
come from layout run H4 and sign-off runs F21 (1.2 GHz) and F22 (1.0 GHz),
and they rest on the typical-only fake SRAM views, so they are estimates.

9.2 Pins
--------

The pins of each group are listed below, with the edge, the layer and the
span along the edge in um from the die's south-west corner. Each stream
keeps the order of section 4, lane 1 mirrored.

================================= ====== ===== ==================== ======
Group                             Edge   Layer Span (um)            Pins
================================= ====== ===== ==================== ======
``lnk_enc0_*``                    north  M5    x 2.268 to 36.252    132
``lnk_dec0_*``                    north  M5    x 36.492 to 67.596   132
``clk``, ``rst_n``                north  M5    x 71.196, 72.204     2
``lnk_dec1_*``                    north  M5    x 75.852 to 106.908  132
``lnk_enc1_*``                    north  M5    x 107.148 to 141.132 132
``pix_enc0_*``                    south  M5    x 2.268 to 36.252    132
``pix_dec0_*``                    south  M5    x 36.492 to 67.596   132
``pix_dec1_*``                    south  M5    x 75.852 to 106.908  132
``pix_enc1_*``                    south  M5    x 107.148 to 141.132 132
``ring_*``, ``ring_clk``,         west   M4    y 217.788 to 222.300 10
``ring_rst_n``
Scan chains and ``scan_en``       west   M4    y 3.276 to 36.924    16
                                               and 187.260 to       19
                                               217.308
================================= ====== ===== ==================== ======

No pin stands on the west edge beside the lane 0 encoder's macros, from
38 to 187 um. The ring and scan ports of neighbouring slices are all on
their west edges, so the chip routes each ring hop from one slice to the
next around the slices or through the space between them: the block
offers no horizontal signal track to the chip.

9.3 Routing over the block
--------------------------

A third of the M7 tracks over the block is reserved for the chip's
beam-data bus, which crosses the slice from north to south: 47 strips of
1.024 um every 3.072 um over the full height, the first from x = 1.008 to
2.032 um and the last from 142.320 to 143.344 um. The hand-off LEF leaves
the strips open and obstructs the M7 areas that the block uses. The die
is 83 times 1.728 um wide, so slices placed at a pitch that is a
multiple of 1.728 um keep the sites and the M3, M5 and M7 tracks on one
grid.

9.4 Bumps and slice pitch
-------------------------

The block assumes the bump grid of section 6.2 from its own south-west
corner: 3 columns at x = 25, 75 and 125 um and 5 rows at y = 25 to 225
um, 8 VDD and 7 VSS in a checkerboard with VDD at (25, 25). The north
row lies 0.72 um inside the die edge, so its pads feed the block only
with their southern half. The sign-off sources are 62 VDD and 58 VSS
points on the M9 straps.

The chip must place the portrait slices at a pitch of 150 um, three bump
columns, so that every slice sees its bumps at these offsets, which leaves
6.576 um between slices. At that pitch the checkerboard is turned over in
every other slice, with VSS at (25, 25). Both polarities are analysed
(section 9.6). At any other pitch the bumps land elsewhere on each slice,
and the static drop must be checked again at the chip level.

9.5 Clock
---------

``clk`` enters at the centre of the north edge. The insertion delays of
the timing views of release 1.7 (run H4) are listed below in ps. The
port-register spread is 12.5 ps at sign-off (F21), and the macro clock
pins lead their drivers by 41 ps on average at the slow corner.

=====================================  =====  =======  =====
Figure                                 slow   typical  fast
=====================================  =====  =======  =====
``clk`` insertion, max (ps)            293.7    220.3  180.6
``clk`` insertion, min (ps)            199.5    144.5  113.4
``clk`` minimum period (ps)            813.3    589.8  473.8
``ring_clk`` insertion, max (ps)       104.4     76.6   61.7
``ring_clk`` insertion, min (ps)        86.0     64.8   52.0
=====================================  =====  =======  =====

Against the landscape outline's views of release 1.7, the slow corner's
``clk`` insertion is 13 ps shorter at its maximum and 28 ps shorter at its
minimum, and the input setup and hold and the output delays of every
stream group lie within 33 ps of the landscape figures of section 3.
The whole tables come from ``make liberty-table OUTLINE=tall``.

9.6 Power and IR drop
---------------------

The standard cells of the portrait layout of release 1.7 (run H4) draw
16.49 mW at full load at 1.2 GHz and 13.77 mW at 1.0 GHz with timed
activity, and every ratio of section 6.1 is met at both grades: the
encoders alone 57.3% and 57.4%, the decoders alone 45.2% and 45.2%, idle
2.1% and 2.2% (power datasheet, section 3.5). The sign-off power check puts
full load for the IR analysis at 46.3 mW at 1.2 GHz and 38.8 mW at
1.0 GHz.

The static drop of each rail is listed below against the limit of 3% of
0.63 V at 1.25 times full load, from sign-off runs F21 and F22 with the
bump map of section 9.4 and from ``make ir-flipped`` with the
checkerboard turned over (run I2).

==== ====== ========== ============ ============== ===============
Net  Grade  Bumps      Full load    1.25 x load    Left to the chip
==== ====== ========== ============ ============== ===============
VDD  1.2    as placed  11.60 mV     14.50 mV       4.40 mV
                       (1.84%)      (2.30%)        (0.70%)
VSS  1.2    as placed  14.18 mV     17.72 mV       1.18 mV
                       (2.25%)      (2.81%)        (0.19%)
VDD  1.0    as placed  9.71 mV      12.13 mV       6.77 mV
                       (1.54%)      (1.93%)        (1.07%)
VSS  1.0    as placed  11.87 mV     14.84 mV       4.06 mV
                       (1.88%)      (2.35%)        (0.64%)
VDD  1.2    turned     12.23 mV     15.29 mV       3.61 mV
            over       (1.94%)      (2.43%)        (0.57%)
VSS  1.2    turned     13.41 mV     16.77 mV       2.13 mV
            over       (2.13%)      (2.66%)        (0.34%)
==== ====== ========== ============ ============== ===============

At 1.0 GHz every current is lower than at 1.2 GHz, the macros' powers
too, so the turned-over checkerboard was analysed at 1.2 GHz only.

The worst point of both rails is the clock tap of lane 0's decoder
history low bank at (58.6, 66.4) um, between the decoders' stacks at the
centre, 17.7 um from the nearest VDD and 34.9 um from the nearest VSS feed
point. The chip keeps only 1.18 mV of its own drop on VSS at 1.2 GHz at
each of the block's bumps. The maps are ``runs/ir_vdd_tall_1g2.png``,
``runs/ir_vss_tall_1g2.png``, ``runs/ir_vdd_tall.png`` and
``runs/ir_vss_tall.png``. The figures rest on the fake SRAM views and the
specification's macro powers, so they are estimates.
