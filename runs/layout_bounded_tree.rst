..
   ==========================================================================
   layout_bounded_tree.rst  routed layout with a bounded tree, and its ECO
   ==========================================================================

==========================================
Run L2: bounded tree, routing and ECO
==========================================

1 Purpose
=========

The run repeated run L1 with the tree's skew bounded to 35 ps, and added
the ECO round on the routed database. Its ECO results are the layout
handed to sign-off.

2 Setup
=======

The netlist was ``build/synth/rlc_slice.v`` of commit ``f1b9cc7`` (47,899
cells, sha256 ``652230e7c94070a0``), run with the flow scripts of the
commit that adds this record. The commands were ``make flow-place``,
``make flow-final`` and ``make flow-eco``, on 8 threads, in 2 min 16 s.
A second run from the same placement gave the same figures.

3 Results
=========

The figures at each step are listed below. Setup is at the slow corner and
hold at the fast corner. The final and ECO figures are timed on extracted
parasitics with the project's SDC read on the final tree.

============ ========= ===== ======= ========= ===== ======= ============
Step         Setup     TNS   Hold    Overflow  DRC   Cells   Cell area
============ ========= ===== ======= ========= ===== ======= ============
Placement    +124.6 ps 0     n/a     n/a       n/a   n/a     n/a
CTS          +13.8     0     +5.7    n/a       n/a   58,560  8,914 um2
Global route +78.5     0     +7.3    0         n/a   59,755  9,019
Final        +72.4     0     +5.2    0         0     59,755  9,019
ECO          +72.4     0     +7.0    0         0     60,054  9,042
============ ========= ===== ======= ========= ===== ======= ============

Cells and cell area leave out taps, fill and the 12 macros. Global routing
ended with one gcell edge one track over the capacity that the layer
adjustment of 0.25 leaves, and with free tracks on it. The tightest spot
was (208.6, 33.1) um, beside the lane 1 encoder's pixel pins. The SLVT
share of the ECO netlist is 3.4%.

The clock figures of the ECO layout are listed below (``make flow-clocks
FLOW_CLOCKS_VARIANT=eco``). Arrivals are midway between early and late.

=================== ======= ================== ======= ==============
Clock               Corner  Arrival range      Skew    Port spread
=================== ======= ================== ======= ==============
clk                 slow    328.8 to 360.7 ps  31.9    12.6
clk                 fast    169.8 to 198.8     29.0    8.2
ring_clk            slow    149.3 to 159.0     9.7     1.4
ring_clk            fast    77.8 to 83.0       5.3     2.7
=================== ======= ================== ======= ==============

The mean arrivals under the four root gates at the slow corner were
342.1 ps (enc0), 352.4 (dec0), 350.1 (dec1) and 349.6 (enc1), against 348.8
for the ungated registers. The worst clock pin slew over both corners was
39.5 ps, which bounds the typical corner below the 60 ps limit. The macro
clock pins led the registers that drive them by 15 to 50 ps at the slow
corner and 10 to 27 ps at the fast corner.

4 Notes
=======

Hold repair added 5,543 buffers: 4,049 after the tree, 1,195 at global
routing and 299 in the ECO round. Before the repair after the tree, most
ends within the margin were input ports, whose minimum input delay of 0
counts from the mean arrival, and scan inputs of flops stitched by
location. Only 500 of the buffers stand in front of the 1,688 macro data
inputs.

The ECO round found no failing end. It still ran its repair, placement,
routing and fill, and wrote a new database, DEF and GDS, with no router
violation.

5 Not checked
=============

Sign-off was not run by this run. Shift mode was not timed by the flow,
which runs the functional SDC; the scan inputs of the flops are timed
there too, since their hold arcs do not depend on ``scan_en``. The slack
figures rest on the typical-only views of the fake macros and are
estimates. The drop figures of the flow's own power analysis use its own
sources and are not the bump analysis of sign-off.
