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
of release 1.9 (run G8), after its repair round and leakage stage
(variant ``leak``), into ``build/handoff``. The LEF, the Liberty views and
the SDC files are also committed in ``views/rlc_slice`` (and the portrait
outline's in ``views/rlc_slice_tall``), copied there by ``make
handoff-views``, and every sign-off run holds them to the views built
from its layout (``rebuilt``). The GDS, SPEF and netlist stay in
``build/handoff``, since they are large (about 96, 118 and 8 MB) and are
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
views of the layout of release 1.9 (run G8, sign-off runs F27 and F28),
which were written with its final extraction. Against release 1.8's views
the slow corner's ``clk`` insertion is 11 ps longer at its maximum and 34
ps longer at its minimum, the stream inputs' setup figures moved by -9 to
-1 ps and their hold figures by -6 to +52 ps, most on ``lnk_enc1_*`` and
``lnk_dec0_*``, and the streams' latest clocks to output by -26 to +24 ps.
A chip top balanced to release 1.8's views must take these. The figures
rest on the typical-only views of the fake SRAM macros and are estimates.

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
``clk`` is 821.9 ps. The arcs are the block's own part of each port
path. The port budgets of the specification (450 ps on the link side,
500 ps on the pixel side and 4 ns on the ring) are what the block was
closed to, with the clock taken at the port registers.

3.2 Inputs
----------

The setup of each input group is listed below.

==============  ========  ======  =======  ======
Group           Clock     slow    typical  fast
==============  ========  ======  =======  ======
``pix_enc0_*``  clk        -28.9    -34.4   -32.8
``pix_enc1_*``  clk        -28.7    -31.6   -28.5
``lnk_enc0_*``  clk         22.2      2.5    -4.5
``lnk_enc1_*``  clk         16.2     -2.1    -6.4
``lnk_dec0_*``  clk         14.0     -4.3    -9.3
``lnk_dec1_*``  clk         15.6     -8.6   -12.7
``ring_in_*``   ring_clk    30.1     11.0     3.3
``scan_*``      clk        -40.0    -51.4   -55.4
``scan_*``      ring_clk     4.8     -4.6    -7.2
resets          clk       -190.9   -139.1  -107.6
resets          ring_clk   -49.2    -39.5   -32.9
==============  ========  ======  =======  ======

The resets have a setup arc only. It comes from the bound of one clock
period on the wire to the first synchronizer stage, and the resets have
no hold check because they are asynchronous. A negative setup means that
the reset may change up to that time after the clock edge at the pin.

The hold of each input group is listed below.

==============  ========  =====  =======  =====
Group           Clock     slow   typical  fast
==============  ========  =====  =======  =====
``pix_enc0_*``  clk       239.7    174.3  139.6
``pix_enc1_*``  clk       228.9    164.5  131.9
``lnk_enc0_*``  clk       189.1    144.2  119.4
``lnk_enc1_*``  clk       197.6    146.2  113.6
``lnk_dec0_*``  clk       219.2    161.4  130.8
``lnk_dec1_*``  clk       199.7    155.2  129.9
``ring_in_*``   ring_clk   62.6     52.5   43.5
``scan_*``      clk       191.2    148.5  127.8
``scan_*``      ring_clk   47.4     42.7   38.9
==============  ========  =====  =======  =====

3.3 Outputs
-----------

The latest clock to output of each output group is listed below.

==============  ========  =====  =======  =====
Group           Clock     slow   typical  fast
==============  ========  =====  =======  =====
``pix_enc0_*``  clk       486.7    346.5  268.3
``pix_enc1_*``  clk       508.2    354.2  265.9
``lnk_enc0_*``  clk       509.8    359.3  272.8
``lnk_enc1_*``  clk       502.7    347.8  259.0
``lnk_dec0_*``  clk       502.1    351.0  265.7
``lnk_dec1_*``  clk       472.5    336.5  259.4
``pix_dec0_*``  clk       507.9    353.8  266.9
``pix_dec1_*``  clk       509.7    354.7  266.9
``ring_out_*``  ring_clk  279.1    193.7  145.4
``scan_*``      clk       487.5    341.8  259.0
``scan_*``      ring_clk  249.8    174.4  132.3
==============  ========  =====  =======  =====

The earliest clock to output of each output group is listed below.

==============  ========  =====  =======  =====
Group           Clock     slow   typical  fast
==============  ========  =====  =======  =====
``pix_enc0_*``  clk       452.2    326.9  253.9
``pix_enc1_*``  clk       469.5    334.3  255.2
``lnk_enc0_*``  clk       404.3    291.9  227.0
``lnk_enc1_*``  clk       395.4    280.5  214.6
``lnk_dec0_*``  clk       459.0    327.8  251.1
``lnk_dec1_*``  clk       431.1    312.5  243.8
``pix_dec0_*``  clk       417.4    298.6  230.5
``pix_dec1_*``  clk       406.7    291.7  225.5
``ring_out_*``  ring_clk  254.5    180.2  137.0
``scan_*``      clk       392.4    284.0  221.3
``scan_*``      ring_clk  233.0    165.2  125.6
==============  ========  =====  =======  =====

3.4 Clocks and pin limits
-------------------------

The clock pins are listed below. The clock to output and the hold figures
contain the insertion delay, so the chip's clock tree must balance the
block's clock pins against its own registers by these figures.

=====================================  =====  =======  =====
Figure                                 slow   typical  fast
=====================================  =====  =======  =====
``clk`` insertion, max (ps)            304.4    227.8  185.1
``clk`` insertion, min (ps)            215.4    155.1  118.4
``clk`` minimum period (ps)            821.9    593.7  478.9
``clk`` minimum pulse width (ps)       131.5     86.1   61.7
``clk`` pin capacitance (fF)           10.86    11.23  11.80
``ring_clk`` insertion, max (ps)       129.7     92.5   72.5
``ring_clk`` insertion, min (ps)       102.2     76.7   62.0
``ring_clk`` minimum period (ps)       943.1    644.9  482.3
``ring_clk`` minimum pulse width (ps)   82.8     51.1   39.8
``ring_clk`` pin capacitance (fF)       4.36     4.54   4.82
=====================================  =====  =======  =====

The pin capacitances and limits are listed below, each with the port that
sets it. The output transition is read at the same load as the delays.

=======  ====================================  =====  ==================================
Corner   Figure                                Value  Port
=======  ====================================  =====  ==================================
slow     Largest data input capacitance (fF)   15.83  ``pix_enc0_tlast``
slow     Smallest input max transition (ps)    286.3  ``pix_enc1_tlast``
slow     Largest output transition (ps)        103.0  ``lnk_enc1_tdata[58]``
slow     Smallest output max capacitance (fF)  23.04  ``lnk_enc1_tdata[12]`` and 26 more
typical  Largest data input capacitance (fF)   15.92  ``pix_enc0_tlast``
typical  Smallest input max transition (ps)    286.1  ``pix_enc1_tlast``
typical  Largest output transition (ps)         64.9  ``pix_dec1_tdata[79]``
typical  Smallest output max capacitance (fF)  23.04  ``lnk_enc1_tdata[12]`` and 26 more
fast     Largest data input capacitance (fF)   16.06  ``pix_enc0_tlast``
fast     Smallest input max transition (ps)    285.9  ``pix_enc1_tlast``
fast     Largest output transition (ps)         48.0  ``pix_dec1_tdata[89]``
fast     Smallest output max capacitance (fF)  23.04  ``lnk_enc1_tdata[12]`` and 26 more
=======  ====================================  =====  ==================================

In the landscape layout of release 1.9 (G8), 27 bits of
``lnk_enc1_tdata`` are driven by an ``HB1xp67`` output cell instead of
``BUFx2``, so the chip must keep the load on those pins within 23.04 fF.
The other outputs allow at least 92.16 fF, as in release 1.8 and in the
portrait layout.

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

``scan_en`` reaches the scan enable of all 11,037 chained scan flops, the
test enable of all 366 clock gates (the four root gates, the 32 gates of
the encoder dictionaries' valid flags and 330 gates from synthesis) and
the enable logic of the twelve macros, through a buffered tree of 579
buffers and inverters (550 in the portrait outline). The shift-mode SDC
times both of its transitions against ``clk`` and, for the ring chain,
against ``ring_clk``. Its requirement at the block's ports is listed
below, as a time from the clock edge at the block's clock pin, for both
outlines of release 1.9 (layouts G8 and H6) at the slow and fast corners
(``make flow-scan-en``).

=================================================  =======  ============
Requirement, ns                                    ``clk``  ``ring_clk``
=================================================  =======  ============
Stable before the capturing rising edge            1.50     1.25
No change until after the launching rising edge    0.25     0.10
=================================================  =======  ============

The worst needs of both layouts at either corner are 1.32 ns before and
0.18 ns after a ``clk`` edge (G8, slow corner), and 1.17 ns before and
0.06 ns after a ``ring_clk`` edge (H6, slow corner), so the requirement
leaves at least 0.18 ns and 74 ps of margin on ``clk`` and 84 ps and 37
ps on ``ring_clk``. The ``ring_clk`` requirement before the edge was 1.00
ns up to release 1.8, which H6 misses by 0.17 ns, so a chip built to the
old figure must be checked again. The requirement includes the clock
uncertainty, the 5% derates and the ``BUFx4`` driver that the SDC sets at
every input. At the 10 ns shift period ``scan_en`` may therefore change
from 0.25 to 8.5 ns after a rising edge of ``clk``. The worst slew on the
tree is 315.9 ps against the Liberty limit of 320 ps at the slow corner
(G8, 277.6 ps in H6).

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
1.9 the routed clock wire is 25.1 mm in the landscape outline (G8) and
25.9 mm in the portrait outline (H6), none of it on M7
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
activity. They come from the layout of release 1.9 (run G8, sign-off runs
F27 and F28), with ``dict_off`` at 0 and with the timed activity of the power
datasheet's section 2, which counts the glitches of the logic. They rest
on the typical-only fake SRAM views, so they are estimates.

================ ====== ============== ============ ============ ===== ======
Figure           Grade  Standard cells Macros, fake Of full load Limit Result
                                       views
================ ====== ============== ============ ============ ===== ======
Full load        1.2    17.158         66.071       100%
Encoders alone   1.2    9.823          33.813       57.2%        65%   met
Decoders alone   1.2    7.812          33.809       45.5%        65%   met
Idle             1.2    0.444          1.547        2.6%         15%   met
Full load        1.0    14.326         55.362       100%
Encoders alone   1.0    8.210          28.458       57.3%        65%   met
Decoders alone   1.0    6.530          28.451       45.6%        65%   met
Idle             1.0    0.392          1.547        2.7%         15%   met
================ ====== ============== ============ ============ ===== ======

Every figure meets its limit at both grades. Leakage is 0.061 mW of the
standard cells' full load (0.36% at 1.2 GHz, 0.43% at 1.0 GHz), after the
leakage stage left 6.54% SLVT cells. Zero-delay activity on the same
netlist, which misses the glitches of the logic, gives 56.3%, 46.6% and
2.8% at 1.2 GHz and 56.4%, 46.7% and 3.0% at 1.0 GHz for the encoders
alone, the decoders alone and idle.

For the IR analysis the specification's macro powers replace the views'
own figures (1.5 mW a 1R1W macro and 3 mW a 256x128 macro at 1.0 GHz, 1.2
times that at 1.2 GHz), and the sign-off power check puts full load at
39.1 mW at 1.0 GHz and 46.5 mW at 1.2 GHz.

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
VDD  1.2    11.34 mV     14.18 mV       18.90 mV        4.72 mV
            (1.80%)      (2.25%)        (3% of 0.63 V)  (0.75%)
VSS  1.2    10.00 mV     12.50 mV       18.90 mV        6.40 mV
            (1.59%)      (1.98%)        (3% of 0.63 V)  (1.02%)
VDD  1.0    9.50 mV      11.87 mV       18.90 mV        7.03 mV
            (1.51%)      (1.88%)        (3% of 0.63 V)  (1.12%)
VSS  1.0    8.38 mV      10.48 mV       18.90 mV        8.42 mV
            (1.33%)      (1.66%)        (3% of 0.63 V)  (1.34%)
==== ====== ============ ============== =============== ===============

The figures come from sign-off runs F27 (1.2 GHz) and F28 (1.0 GHz) of
the release 1.9 layout (G8), at the full loads given in section 6.1. At
both grades the worst VDD point lies at the clock tap of lane 1's decoder
history low bank, 35.9 um from a feed point, and the worst VSS point at
the clock tap of lane 0's decoder history low bank, 23.4 um from a feed
point. The drops of the block and of the chip's grid up to the bumps
add, so the chip must keep its own static drop at each of the block's
bumps within the last column at 1.25 times full load, which at 1.2 GHz
leaves 4.72 mV on VDD.

The sign-off power check takes its activity from a run without cell
delays, so it leaves out the glitch power that the timed figure contains.
``make ir-timed`` maps the drop with the timed workload's activity, by
the router's grid analysis with sign-off's macro powers and feed points,
which reads 1% to 11% more than sign-off's analysis on the same inputs.
Its worst figures at 1.25 times full load are listed below
(``runs/ir_timed_vdd_1g2.png`` and ``runs/ir_timed_vss_1g2.png``).

==== ====== ================ ================
Net  Grade  Zero delay       Timed
==== ====== ================ ================
VDD  1.2    15.31 mV (2.43%) 15.50 mV (2.46%)
VSS  1.2    13.00 mV (2.06%) 13.25 mV (2.10%)
VDD  1.0    12.82 mV (2.03%) 12.98 mV (2.06%)
VSS  1.0    10.88 mV (1.73%) 11.10 mV (1.76%)
==== ====== ================ ================

The timed activity raises the standard cells' power by about 9%, but the
macros' power stays, so the drop rises by 1% to 2%. With timed activity
the chip keeps 3.40 mV on VDD at 1.2 GHz. The figures rest on the fake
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
Disable an encoder before its far decoder, and a decoder before its far
encoder is reset. A core reset clears a stuck stop in both lanes.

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

The block carries 840 spare cells for later metal-only changes, in 42
clusters of 20 over each lane's encoder and decoder, the ring, the control
and the port rows (implementation specification, section 7.5). Release
1.9 uses none of them, so all 840 remain, among them 84 scan flops. A
change finds them by their mark (``make spare-search``): their instance
names, their inputs on their cluster's tie-low cell and their outputs
open, since the hold repair places cells of the spare delay cells' type
on live paths.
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
come from layout run H6 and sign-off runs F29 (1.2 GHz) and F30 (1.0 GHz),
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
the timing views of release 1.9 (run H6) are listed below in ps. The
port-register spread of ``clk`` at sign-off (F29) is 12.5 ps at the slow
corner and 16.4 ps at the fast corner, within the specification's 30 ps.
The clock nets are routed on M4 to M6 as in the landscape outline
(section 4), also in the portrait columns beside the dictionaries.

=====================================  =====  =======  =====
Figure                                 slow   typical  fast
=====================================  =====  =======  =====
``clk`` insertion, max (ps)            314.1    237.7  196.0
``clk`` insertion, min (ps)            225.1    165.5  129.1
``clk`` minimum period (ps)            813.3    607.4  492.9
``ring_clk`` insertion, max (ps)       127.4     91.3   71.6
``ring_clk`` insertion, min (ps)       103.1     77.2   62.0
=====================================  =====  =======  =====

Against the landscape outline's views of release 1.9, the slow corner's
``clk`` insertion is 10 ps longer at its maximum and at its minimum, and
the input setup and hold and the output delays of every stream group lie
within 56 ps of the landscape figures of section 3. Against the portrait
views of release 1.8 (H5) the slow corner's ``clk`` insertion is 2 ps
longer at its maximum and 17 ps longer at its minimum, and the stream
groups moved by up to 45 ps, most on the clock to output of
``lnk_dec0_tready`` and ``lnk_dec1_tready``, whose logic release 1.9
changed.
The whole tables come from ``make liberty-table OUTLINE=tall``.

9.6 Power and IR drop
---------------------

The standard cells of the portrait layout of release 1.9 (run H6) draw
17.35 mW at full load at 1.2 GHz and 14.48 mW at 1.0 GHz with timed
activity, and every ratio of section 6.1 is met at both grades: the
encoders alone 58.5% and 58.6%, the decoders alone 44.0% and 44.0%, idle
2.3% and 2.4% (power datasheet, section 3.7). The sign-off power check puts
full load for the IR analysis at 46.7 mW at 1.2 GHz and 39.2 mW at
1.0 GHz.

The portrait grid has M5 straps of both nets at the row ends beside the
history banks' clock pins, where release 1.7's worst drop lay. The static
drop of each rail is listed below against the limit of 3% of 0.63 V at
1.25 times full load, from sign-off runs F29 and F30 with the bump map of
section 9.4 and from ``make ir-flipped`` with the checkerboard turned
over (run I4).

==== ====== ========== ============ ============== ===============
Net  Grade  Bumps      Full load    1.25 x load    Left to the chip
==== ====== ========== ============ ============== ===============
VDD  1.2    as placed  9.26 mV      11.57 mV       7.33 mV
                       (1.47%)      (1.84%)        (1.16%)
VSS  1.2    as placed  10.07 mV     12.59 mV       6.31 mV
                       (1.60%)      (2.00%)        (1.00%)
VDD  1.0    as placed  7.79 mV      9.73 mV        9.17 mV
                       (1.24%)      (1.54%)        (1.46%)
VSS  1.0    as placed  8.47 mV      10.59 mV       8.31 mV
                       (1.34%)      (1.68%)        (1.32%)
VDD  1.2    turned     8.75 mV      10.94 mV       7.96 mV
            over       (1.39%)      (1.74%)        (1.26%)
VSS  1.2    turned     10.28 mV     12.85 mV       6.05 mV
            over       (1.63%)      (2.04%)        (0.96%)
==== ====== ========== ============ ============== ===============

At 1.0 GHz every current is lower than at 1.2 GHz, the macros' powers
too, so the turned-over checkerboard was analysed at 1.2 GHz only.

With the bumps as placed the worst points at both grades are the supply
pins of lane 0's history high banks, on VSS beside the decoder's (34.7 um
from the nearest VSS feed point) and on VDD beside the encoder's (39.4
um). With the checkerboard turned over the worst VSS point lies beside
lane 0's encoder history high bank and the worst VDD point at a leaf
clock buffer at x = 88.2 um, y = 70.5 um, both 38.1 um from the nearest
feed point of their net. With the timed workload's activity (``make
ir-timed``, the router's grid analysis) the drop at 1.25 times full load
is 13.24 mV (2.10%) on VDD and 14.29 mV (2.27%) on VSS at 1.2 GHz, and
11.14 mV (1.77%) and 12.03 mV (1.91%) at 1.0 GHz, against 2.26% on VSS
for release 1.8's layout. The maps are ``runs/ir_vdd_tall_1g2.png``, ``runs/ir_vss_tall_1g2.png``,
``runs/ir_vdd_tall.png``, ``runs/ir_vss_tall.png`` and, with timed
activity, ``runs/ir_timed_vdd_tall_1g2.png`` and
``runs/ir_timed_vss_tall_1g2.png``. The figures rest on the fake SRAM
views and the specification's macro powers, so they are estimates.
