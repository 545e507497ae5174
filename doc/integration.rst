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
of release 1.11 (run G10), after its repair round and leakage stage
(variant ``leak``), into ``build/handoff``. The LEF, the Liberty views and
the SDC files are also committed in ``views/rlc_slice`` (and the portrait
outline's in ``views/rlc_slice_tall``), copied there by ``make
handoff-views``, and every sign-off run holds them to the views built
from its layout (``rebuilt``). The GDS, SPEF and netlist stay in
``build/handoff``, since they are large (about 96, 117 and 8 MB) and are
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
views of the layout of release 1.11 (run G10, sign-off runs F35 and F36),
which were written with its final extraction. Against release 1.10's views
the slow corner's ``clk`` insertion is 2 ps longer at its maximum and 31
ps longer at its minimum, the stream inputs' setup figures moved by -16
to +7 ps and their hold figures by -61 to +39 ps, most on ``lnk_enc0_*``
and ``lnk_dec0_*``, and the streams' latest clocks to output by -32 to +46
ps. A chip top balanced to release 1.10's views must take these. The
figures rest on the typical-only views of the fake SRAM macros and are
estimates.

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
than 0.001 ps when both were written from the layout of release 1.5), so
one set of views serves both grades. The slow view's minimum period of
``clk`` is 813.3 ps. The arcs are the block's own part of each port
path. The port budgets of the specification (450 ps on the link side,
500 ps on the pixel side and 4 ns on the ring) are what the block was
closed to, with the clock taken at the port registers.

3.2 Inputs
----------

The setup of each input group is listed below.

==============  ========  ======  =======  ======
Group           Clock     slow    typical  fast
==============  ========  ======  =======  ======
``pix_enc0_*``  clk         -1.8    -17.9   -27.0
``pix_enc1_*``  clk         -4.0    -17.3   -16.6
``lnk_enc0_*``  clk         47.2     14.4     1.1
``lnk_enc1_*``  clk         46.1     14.9     3.0
``lnk_dec0_*``  clk         30.6      9.0     1.8
``lnk_dec1_*``  clk         23.8      8.1     3.5
``ring_in_*``   ring_clk    29.0     11.7     5.5
``scan_*``      clk         24.2    -10.9   -27.8
``scan_*``      ring_clk     3.9     -3.9    -5.1
resets          clk       -180.8   -128.8   -97.3
resets          ring_clk   -49.3    -38.1   -30.5
==============  ========  ======  =======  ======

The resets have a setup arc only. It comes from the bound of one clock
period on the wire to the first synchronizer stage, and the resets have
no hold check because they are asynchronous. A negative setup means that
the reset may change up to that time after the clock edge at the pin.

The hold of each input group is listed below.

==============  ========  =====  =======  =====
Group           Clock     slow   typical  fast
==============  ========  =====  =======  =====
``pix_enc0_*``  clk       183.2    142.9  122.7
``pix_enc1_*``  clk       200.7    151.5  125.7
``lnk_enc0_*``  clk       122.7    102.1   92.4
``lnk_enc1_*``  clk       145.1    116.9  102.2
``lnk_dec0_*``  clk       200.5    146.3  119.1
``lnk_dec1_*``  clk       205.0    149.7  120.3
``ring_in_*``   ring_clk   68.9     54.6   44.4
``scan_*``      clk       125.3    106.8   99.7
``scan_*``      ring_clk   48.5     41.9   36.6
==============  ========  =====  =======  =====

3.3 Outputs
-----------

The latest clock to output of each output group is listed below.

==============  ========  =====  =======  =====
Group           Clock     slow   typical  fast
==============  ========  =====  =======  =====
``pix_enc0_*``  clk       486.4    349.5  272.0
``pix_enc1_*``  clk       476.8    338.2  259.8
``lnk_enc0_*``  clk       476.0    339.3  262.5
``lnk_enc1_*``  clk       458.4    326.6  251.3
``lnk_dec0_*``  clk       485.5    335.3  250.9
``lnk_dec1_*``  clk       484.1    336.4  254.2
``pix_dec0_*``  clk       486.6    339.9  257.6
``pix_dec1_*``  clk       483.2    335.3  252.2
``ring_out_*``  ring_clk  279.3    191.8  142.2
``scan_*``      clk       474.3    337.8  261.8
``scan_*``      ring_clk  248.9    172.6  129.5
==============  ========  =====  =======  =====

The earliest clock to output of each output group is listed below.

==============  ========  =====  =======  =====
Group           Clock     slow   typical  fast
==============  ========  =====  =======  =====
``pix_enc0_*``  clk       460.5    331.9  258.8
``pix_enc1_*``  clk       438.2    318.3  248.5
``lnk_enc0_*``  clk       381.2    282.1  225.7
``lnk_enc1_*``  clk       370.9    269.1  210.3
``lnk_dec0_*``  clk       441.5    311.5  235.7
``lnk_dec1_*``  clk       428.0    306.5  236.2
``pix_dec0_*``  clk       392.1    279.7  215.8
``pix_dec1_*``  clk       406.2    286.5  218.2
``ring_out_*``  ring_clk  252.2    176.8  133.1
``scan_*``      clk       373.1    274.5  217.8
``scan_*``      ring_clk  234.3    165.2  124.1
==============  ========  =====  =======  =====

3.4 Clocks and pin limits
-------------------------

The clock pins are listed below. The clock to output and the hold figures
contain the insertion delay, so the chip's clock tree must balance the
block's clock pins against its own registers by these figures.

=====================================  =====  =======  =====
Figure                                 slow   typical  fast
=====================================  =====  =======  =====
``clk`` insertion, max (ps)            283.6    218.5  181.9
``clk`` insertion, min (ps)            177.4    133.9  109.1
``clk`` minimum period (ps)            813.3    592.6  476.6
``clk`` minimum pulse width (ps)       136.0     90.0   64.9
``clk`` pin capacitance (fF)           10.88    11.28  11.89
``ring_clk`` insertion, max (ps)       126.7     90.4   70.3
``ring_clk`` insertion, min (ps)       103.5     77.4   61.7
``ring_clk`` minimum period (ps)       873.2    600.0  443.5
``ring_clk`` minimum pulse width (ps)   81.4     51.5   38.8
``ring_clk`` pin capacitance (fF)       3.36     3.45   3.59
=====================================  =====  =======  =====

The pin capacitances and limits are listed below, each with the port that
sets it. The output transition is read at the same load as the delays.

=======  ====================================  =====  ===================
Corner   Figure                                Value  Port
=======  ====================================  =====  ===================
slow     Largest data input capacitance (fF)   13.37  ``pix_enc1_tlast``
slow     Smallest input max transition (ps)    293.7  ``pix_enc1_tlast``
slow     Largest output transition (ps)        128.2  ``pix_dec1_tvalid``
slow     Smallest output max capacitance (fF)  92.16  every output
typical  Largest data input capacitance (fF)   13.41  ``pix_enc1_tlast``
typical  Smallest input max transition (ps)    293.5  ``pix_enc1_tlast``
typical  Largest output transition (ps)         85.0  ``pix_dec1_tvalid``
typical  Smallest output max capacitance (fF)  92.16  every output
fast     Largest data input capacitance (fF)   13.48  ``pix_enc1_tlast``
fast     Smallest input max transition (ps)    293.3  ``pix_enc1_tlast``
fast     Largest output transition (ps)         63.2  ``pix_dec1_tvalid``
fast     Smallest output max capacitance (fF)  92.16  every output
=======  ====================================  =====  ===================

Every output of both layouts of release 1.11 (G10 and H8) allows 92.16 fF
at all three corners, the limit of a ``BUFx2`` port cell (``make
check-output-drive``). Every repair after placement leaves the cells that
drive the output ports and the port nets alone, so no output is driven by
a hold cell, as 27 bits of ``lnk_enc1_tdata`` were in the landscape layout
of release 1.9 (G8, 23.04 fF), nor by a port cell that setup repair sized
down.

3.5 Scan shift
--------------

No Liberty view is written in scan shift. In the views ``scan_en`` has no
arc, since the functional mode holds it at 0. ``scan_in`` and
``scan_ring_in`` carry the setup and hold of the first flop of each chain,
and ``scan_out`` and ``scan_ring_out`` the clock to output of the last, at
the functional clocks. Scan shift (``clk`` and ``ring_clk`` at 10 ns) must
be timed at the chip from the netlist, the SPEF files and the shift-mode
SDC, in which the scan ports have a budget of 4 ns after each clock's mean
arrival at the registers. In scan shift the clock gates are open through
their test enable and the macro chip enables are low. Capture runs at the
shift period as well, with no at-speed capture.

``scan_en`` reaches the scan enable of all 11,039 chained scan flops, the
test enable of all 366 clock gates (the four root gates, the 32 gates of
the encoder dictionaries' valid flags and 330 gates from synthesis) and
the enable logic of the twelve macros, through a buffered tree of 573
buffers and inverters (595 in the portrait outline). The shift-mode SDC
times both of its transitions against ``clk`` and, for the ring chain,
against ``ring_clk``. Its requirement at the block's ports is listed
below, as a time from the clock edge at the block's clock pin, for both
outlines of release 1.11 (layouts G10 and H8) at the slow and fast corners
(``make flow-scan-en``).

=================================================  =======  ============
Requirement, ns                                    ``clk``  ``ring_clk``
=================================================  =======  ============
Stable before the capturing rising edge            1.75     1.25
No change until after the launching rising edge    0.25     0.10
=================================================  =======  ============

The worst needs of both layouts at either corner are 1.12 ns before and
0.23 ns after a ``clk`` edge (H8, slow corner), and 0.96 ns before a
``ring_clk`` edge (G10, slow corner) and 0.05 ns after it (H8, slow
corner), so the requirement leaves at least 0.63 ns and 19 ps of margin
on ``clk`` and 0.29 ns and 46 ps on ``ring_clk``. The ``clk`` requirement
before the edge was 1.50 ns up to release 1.9 and is 1.75 ns since
release 1.10, whose landscape layout (G9) needed 1.65 ns. The
requirement includes the clock uncertainty, the 5% derates and the
``BUFx4`` driver that the SDC sets at every input. At the 10 ns shift
period ``scan_en`` may therefore change from 0.25 to 8.25 ns after a
rising edge of ``clk``. The worst slew on the tree is 305.7 ps against
the Liberty limit of 320 ps at the slow corner (G10, 289.1 ps in H8).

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

The block's clock networks are routed on M4 to M6 only, leaf nets
included, so no clock wire of the block runs on M7 beside the bus strips
and the bus needs no coupling to the block's clocks modelled. In release
1.11 the routed clock wire is 23.7 mm in the landscape outline (G10) and
in the portrait outline (H8) alike, none of it on M7
(``make flow-clock-layers``), against 2.7 and 3.2 mm on M7 in release
1.7. The signal nets that use M7 run in its free tracks between the
strips only.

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
activity. They come from the layout of release 1.11 (run G10, sign-off runs
F35 and F36), with ``dict_off`` at 0 and with the timed activity of the power
datasheet's section 2, which counts the glitches of the logic. They rest
on the typical-only fake SRAM views, so they are estimates.

================ ====== ============== ============ ============ ===== ======
Figure           Grade  Standard cells Macros, fake Of full load Limit Result
                                       views
================ ====== ============== ============ ============ ===== ======
Full load        1.2    16.877         66.075       100%
Encoders alone   1.2    9.561          33.816       56.7%        65%   met
Decoders alone   1.2    7.742          33.808       45.9%        65%   met
Idle             1.2    0.384          1.547        2.3%         15%   met
Full load        1.0    14.090         55.361       100%
Encoders alone   1.0    7.990          28.458       56.7%        65%   met
Decoders alone   1.0    6.472          28.451       45.9%        65%   met
Idle             1.0    0.342          1.547        2.4%         15%   met
================ ====== ============== ============ ============ ===== ======

Every figure meets its limit at both grades. Leakage is 0.056 mW of the
standard cells' full load (0.33% at 1.2 GHz, 0.39% at 1.0 GHz), after the
leakage stage left 5.21% SLVT cells. Zero-delay activity on the same
netlist, which misses the glitches of the logic, gives 55.9%, 46.8% and
2.5% at 1.2 GHz and 55.9%, 46.9% and 2.6% at 1.0 GHz for the encoders
alone, the decoders alone and idle.

For the IR analysis the specification's macro powers replace the views'
own figures (1.5 mW a 1R1W macro and 3 mW a 256x128 macro at 1.0 GHz, 1.2
times that at 1.2 GHz), and the sign-off power check puts full load at
38.9 mW at 1.0 GHz and 46.4 mW at 1.2 GHz.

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
VDD  1.2    11.51 mV     14.38 mV       18.90 mV        4.52 mV
            (1.83%)      (2.28%)        (3% of 0.63 V)  (0.72%)
VSS  1.2    9.70 mV      12.13 mV       18.90 mV        6.77 mV
            (1.54%)      (1.93%)        (3% of 0.63 V)  (1.07%)
VDD  1.0    9.64 mV      12.05 mV       18.90 mV        6.85 mV
            (1.53%)      (1.91%)        (3% of 0.63 V)  (1.09%)
VSS  1.0    8.13 mV      10.16 mV       18.90 mV        8.74 mV
            (1.29%)      (1.61%)        (3% of 0.63 V)  (1.39%)
==== ====== ============ ============== =============== ===============

The figures come from sign-off runs F35 (1.2 GHz) and F36 (1.0 GHz) of the
release 1.11 layout (G10), at the full loads given in section 6.1. At both
grades the worst VDD point lies at the clock tap of lane 0's encoder
history low bank, 37.9 um from a feed point, and the worst VSS point at
the clock tap of lane 0's decoder history low bank, 23.6 um from a feed
point. The drops of the block and of the chip's grid up to the bumps add,
so the chip must keep its own static drop at each of the block's bumps
within the last column at 1.25 times full load, which at 1.2 GHz leaves
4.52 mV on VDD.

The sign-off power check takes its activity from a run without cell
delays, so it leaves out the glitch power that the timed figure contains.
``make ir-timed`` maps the drop with the timed workload's activity, by
the router's grid analysis with sign-off's macro powers and feed points,
which reads 1% to 11% more than sign-off's analysis on the same inputs.
Its worst figures at 1.25 times full load in the layout of release 1.11
(G10) are listed below (``runs/ir_timed_vdd_1g2.png`` and
``runs/ir_timed_vss_1g2.png``).

==== ====== ================ ================
Net  Grade  Zero delay       Timed
==== ====== ================ ================
VDD  1.2    15.52 mV (2.46%) 15.71 mV (2.49%)
VSS  1.2    12.77 mV (2.03%) 12.96 mV (2.06%)
VDD  1.0    12.99 mV (2.06%) 13.15 mV (2.09%)
VSS  1.0    10.69 mV (1.70%) 10.85 mV (1.72%)
==== ====== ================ ================

The timed activity raises the standard cells' power by about 8%, but the
macros' power stays, so the drop rises by 1% to 2%. With timed activity
the chip keeps 3.19 mV on VDD at 1.2 GHz. The figures rest on the fake
SRAM views and the specification's macro powers, and the analyses turn
power into current at 0.7 V, so they are estimates.

7 Operation
===========

A direction is enabled and disabled through the ring (section 6 of the
interface specification). A disable completes only at a row boundary, once
the link partner has taken the last link word (encoder) or the last pixel
word is out (decoder). A direction whose link partner holds ``tready`` low,
or never ends its row, therefore stays in the stopping state. A decoder
that drops link words after a format error has no row open, so from
release 1.9 on it closes its input at once on a disable and does not wait
for the broken row's ``tlast`` (interface specification, section 4.3).
In release 1.10 a disable that came while the decoder dropped the rest of
a row too long could leave it in the stopping state, and release 1.11
mends this. Disable an encoder before its far decoder, and a decoder
before its far encoder is reset. A core reset clears a stuck stop in both
lanes.

The decoder takes the first link word of a row only when at most 7 words
of earlier rows remain to be sent, and holds ``lnk_decL_tready`` low
before it until then. A row's first pixel word then follows its first
link word within 9 cycles when the row's link words come on consecutive
cycles. Rows follow each other at the pixel port without a gap when the
link offers each row's first word by the cycle in which the decoder admits
it, and a row admitted in the cycle of the row before's ``tlast`` word can
follow after a gap of one cycle (interface specification, section 5.7,
gives the conditions).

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

The block carries 820 spare cells for later metal-only changes, in 41
clusters of 20 over each lane's encoder and decoder, the ring, the control
and the port rows (implementation specification, section 7.5). Release
1.11 uses none of them, so all 820 remain in both outlines, among them 82
scan flops. A change finds them by their mark (``make spare-search``):
their instance names, their inputs on their cluster's tie-low cell and
their outputs open, since the hold repair places cells of the spare delay
cells' type on live paths.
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
come from layout run H8 and sign-off runs F37 (1.2 GHz) and F38 (1.0 GHz),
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
the timing views of release 1.11 (run H8) are listed below in ps. The
port-register skew at sign-off (F37) is 23.1 ps, and the spread of
``clk`` at the port registers (``make flow-clocks``) is 10.8 ps at the
slow corner and 12.2 ps at the fast corner, within the specification's
30 ps.
The clock nets are routed on M4 to M6 as in the landscape outline
(section 4), also in the portrait columns beside the dictionaries.

=====================================  =====  =======  =====
Figure                                 slow   typical  fast
=====================================  =====  =======  =====
``clk`` insertion, max (ps)            302.6    234.6  197.2
``clk`` insertion, min (ps)            212.1    157.4  126.4
``clk`` minimum period (ps)            813.3    593.8  474.1
``ring_clk`` insertion, max (ps)       127.9     91.5   71.9
``ring_clk`` insertion, min (ps)       102.8     77.3   62.4
=====================================  =====  =======  =====

Against the landscape outline's views of release 1.11, the slow corner's
``clk`` insertion is 19 ps longer at its maximum and 35 ps longer at its
minimum, and the input setup and hold and the output delays of every
stream group lie within 60 ps of the landscape figures of section 3.
Against the portrait views of release 1.10 (H7) the slow corner's ``clk``
insertion is 9 ps shorter at its maximum and at its minimum, and the
stream groups moved by up to 41 ps, most on the clock to output of
``lnk_dec0_tready`` and ``lnk_dec1_tready``, whose logic release 1.11
changed. The ``ring_clk`` pin presents 4.58 fF at the slow corner, against
3.36 fF in the landscape outline. The whole tables come from ``make
liberty-table OUTLINE=tall``.

9.6 Power and IR drop
---------------------

The standard cells of the portrait layout of release 1.11 (run H8) draw
17.37 mW at full load at 1.2 GHz and 14.50 mW at 1.0 GHz with timed
activity, and every ratio of section 6.1 is met at both grades: the
encoders alone 56.9% and 57.0%, the decoders alone 45.7% and 45.7%, idle
2.3% and 2.5% (power datasheet, section 3.9). The sign-off power check puts
full load for the IR analysis at 46.8 mW at 1.2 GHz and 39.3 mW at 1.0
GHz.

The portrait grid has M5 straps of both nets at the row ends beside the
history banks' clock pins, where release 1.7's worst drop lay. The static
drop of each rail is listed below against the limit of 3% of 0.63 V at
1.25 times full load, from sign-off runs F37 and F38 with the bump map of
section 9.4 and from ``make ir-flipped`` with the checkerboard turned
over (run I6).

==== ====== ========== ============ ============== ===============
Net  Grade  Bumps      Full load    1.25 x load    Left to the chip
==== ====== ========== ============ ============== ===============
VDD  1.2    as placed  9.26 mV      11.57 mV       7.33 mV
                       (1.47%)      (1.84%)        (1.16%)
VSS  1.2    as placed  10.07 mV     12.59 mV       6.31 mV
                       (1.60%)      (2.00%)        (1.00%)
VDD  1.0    as placed  7.79 mV      9.74 mV        9.16 mV
                       (1.24%)      (1.55%)        (1.45%)
VSS  1.0    as placed  8.47 mV      10.59 mV       8.31 mV
                       (1.34%)      (1.68%)        (1.32%)
VDD  1.2    turned     8.72 mV      10.90 mV       8.00 mV
            over       (1.38%)      (1.73%)        (1.27%)
VSS  1.2    turned     10.30 mV     12.88 mV       6.02 mV
            over       (1.63%)      (2.04%)        (0.96%)
==== ====== ========== ============ ============== ===============

At 1.0 GHz every current is lower than at 1.2 GHz, the macros' powers
too, so the turned-over checkerboard was analysed at 1.2 GHz only.

With the bumps as placed the worst points at both grades are the supply
pins of lane 0's history high banks, on VSS beside the decoder's (34.7 um
from the nearest VSS feed point) and on VDD beside the encoder's (39.4 um).
With the checkerboard turned over the worst VSS point lies beside lane 0's
encoder history high bank and the worst VDD point at the clock tap of lane
0's decoder history low bank, at x = 58.5 um, y = 67.2 um. With the timed workload's activity (``make
ir-timed``, the router's grid analysis) the drop at 1.25 times full load is
13.26 mV (2.11%) on VDD and 14.29 mV (2.27%) on VSS at 1.2 GHz, and 11.16
mV (1.77%) and 12.03 mV (1.91%) at 1.0 GHz, against 2.25% on VSS for
release 1.10's layout. The maps are ``runs/ir_vdd_tall_1g2.png``,
``runs/ir_vss_tall_1g2.png``, ``runs/ir_vdd_tall.png``,
``runs/ir_vss_tall.png`` and, with timed activity,
``runs/ir_timed_vdd_tall_1g2.png`` and ``runs/ir_timed_vss_tall_1g2.png``.
The figures rest on the fake SRAM views and the specification's macro
powers, so they are estimates.
