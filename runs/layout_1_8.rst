..
   ==========================================================================
   layout_1_8.rst      layouts and sign-off of release 1.8
   ==========================================================================

==========================================================================
Runs G7, H5 and F23 to F26: layouts of release 1.8
==========================================================================

1 Layouts
=========

Both layouts are ``make layout`` of release 1.5's netlist (RTL
``e1809a4``) at 833.3 ps with the settings of specification section 17,
on 7 threads each, side by side: run G7 in the landscape outline and run
H5 (``OUTLINE=tall``) in the portrait outline. A first pair built with
the settings of trials Q18 and Q19 reproduced them, and was replaced
before its sign-off ended, when its clock wire on M7 and a shift hold
miss were found (*Hand-off trial of release 1.8*, section 3). The flow's
figures at each stage are listed below.

========================== ============ ============= ============ ============
Stage                      G6 (1.7)     G7            H4 (1.7)     H5
========================== ============ ============= ============ ============
Placement, worst setup     -311.2 ps    +3.2 ps       -5.9 ps      +12.9 ps
Tree, setup and hold       +20.8, +6.1  +21.6, +5.5   +20.6, +7.2  +11.1, +5.4
Global route, setup, hold  +38.1, +10.1 +17.1, +0.1   +32.5, +9.7  +30.8, +0.6
Global route, overflow     5 edges      6 edges       1 edge       1 edge
Global route, wire         623,025 um   632,913 um    670,299 um   668,047 um
Routed, setup, hold        +23.3, +1.3  +27.0, +2.7   +20.9, +9.3  +37.0, +1.3
Repair round, setup, hold  +23.9, +9.9  +28.9, +5.2   +19.7, +9.3  +32.4, +4.3
Leakage stage, setup, hold +20.0, +10.2 +20.0, +4.8   +19.8, +10.7 +20.0, +6.2
========================== ============ ============= ============ ============

Placement no longer uses the hold cells. The history address paths that
made G6's placement miss by 311 ps place at +3.2 ps or better in G7.
After the tree the scan chains were ordered again by clock arrival: 6,330
and 6,327 links stitched again, scan wire 32,847 and 31,641 um against
32,524 and 33,171 um before (+1.0% and -4.6%). The repair round found 23
(G7) and 43 (H5) ends under its 5 ps margin in the functional and shift
modes, padded them with 11 and 24 hold cells, and mended setup again. In the leakage stage the skew
trim swapped 10 clock cells in G7 (43.8 to 25.0 ps by its own measure) and
12 in H5 (33.6 to 21.5 ps), and the recovery moved the cells below to
slower flavours.

==================================== =============== ===============
Leakage stage                        G7              H5
==================================== =============== ===============
SLVT to LVT                          3,999           2,412
SLVT to RVT                          2,425           1,645
LVT to RVT                           4,458           4,353
SLVT cells after                     845             684
Worst setup, slow, before and after  +25.7, +20.0 ps +32.8, +20.0 ps
Worst hold, fast, both modes, after  +5.1 ps         +6.2 ps
==================================== =============== ===============

2 Sign-off
==========

``signoff run signoff/NAME.toml --record`` on each layout gave the lines
below: F23 (``rlc_slice_1g2``) and F24 (``rlc_slice``) on G7, F25
(``rlc_slice_tall_1g2``) and F26 (``rlc_slice_tall``) on H5. Each run's
``rebuilt`` check judged the outline's committed views against the views
that ``make handoff`` had built from the same layout. The first run of
the first landscape layout failed ``crossings`` in the shift mode: with
``scan_en`` free, the reset inputs of the two synchronizers are paths of
scan shift too, and their entries named the functional mode only. They
now name both modes.

::

   SIGNOFF PASS rlc_slice_1g2: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rlc_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rlc_slice_tall_1g2: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rlc_slice_tall: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  crossings    11 of 11 items passed, 132 s

The main figures of the four runs are listed below.

========================== ========= ========= ========= =========
Figure                     F23       F24       F25       F26
========================== ========= ========= ========= =========
Core clock                 833.3 ps  1000 ps   833.3 ps  1000 ps
Setup, slow corner         +20.3 ps  +187.0 ps +20.3 ps  +187.0 ps
Hold, fast corner          +4.9 ps   +4.9 ps   +6.1 ps   +6.1 ps
Shift setup, slow corner   4.448 ns  4.448 ns  4.395 ns  4.395 ns
Mean insertion delay       282.2 ps  282.2 ps  288.2 ps  288.2 ps
Clock skew                 23.3 ps   23.3 ps   20.4 ps   20.4 ps
Port-register skew         12.7 ps   12.7 ps   11.7 ps   11.7 ps
Clock power                4.05 mW   3.38 mW   4.21 mW   3.52 mW
Full load for IR           45.9 mW   38.5 mW   46.3 mW   38.9 mW
Static IR drop, worst rail 1.67% VDD 1.40% VDD 1.44% VSS 1.21% VSS
Timed endpoints            59,503    59,503    59,503    59,503
Run time                   20.0 min  17.7 min  19.6 min  21.2 min
========================== ========= ========= ========= =========

The timed endpoints rose from 48,114 in release 1.7 by the 11,389 sinks
of ``scan_en`` in the shift mode. The shift mode's worst hold is the
functional mode's, and the paths from ``scan_en`` hold by 17.6 ps or more
at the fast corner (``make flow-scan-en``, section 4).

3 Own checks
============

``make own-checks`` and ``make own-checks OUTLINE=tall`` passed every
check on the ``leak`` variant. The power checks ran at both grades with
timed and zero-delay activity, and the ratios are those of the encoders
alone, the decoders alone and idle.

================================= ==================== ====================
Check                             G7                   H5
================================= ==================== ====================
SLVT share                        1.48% (845 cells)    1.20% (684 cells)
Flops behind clock gates          98.83%               98.83%
Starting utilization              48.99%, 49.29% with  49.02%, 49.32% with
                                  spares               spares
Routed utilization                54.24%, 53.94%       54.28%, 53.98%
                                  without spares       without spares
Spares                            800 kept, inputs low 800 kept, inputs low
Scan shift                        17 chains, 11,003    17 chains, 11,003
                                  flops                flops
Four-state reset, RTL and netlist pass                 pass
Port-register spread, slow, fast  12.4, 10.5 ps        9.9, 8.3 ps
Ratios, 1.2 GHz timed             58.5, 44.0, 2.2%     57.3, 45.0, 2.0%
The same, zero delay              57.5, 45.0, 2.3%     56.4, 46.0, 2.2%
The same, 1.0 GHz timed           58.5, 44.0, 2.3%     57.4, 45.0, 2.1%
The same, 1.0 GHz zero delay      57.6, 45.1, 2.4%     56.4, 46.1, 2.3%
Full load, 1.2 GHz, timed         16.22 mW             16.52 mW
Full load, 1.0 GHz, timed         13.54 mW             13.79 mW
Idle macros' enables              low                  low
================================= ==================== ====================

The routed utilization is the same script on the routed DEF of the final
layout, since the check's own layout figure reads the placed DEF (53.39%
and 53.43%).

The static drop of both rails at 1.25 times each grade's full load is
listed below in percent of 0.63 V, with sign-off's zero-delay activity
(``make ir-maps``) and with the timed workload's activity (``make
ir-timed``, the router's grid analysis, which reads 1% to 11% more drop
than sign-off's on the same inputs).

================================ ========= ========= ========= =========
Rail, 1.25 times full load       G7 1.2    G7 1.0    H5 1.2    H5 1.0
================================ ========= ========= ========= =========
VDD, sign-off, zero delay        2.32%     1.94%     1.84%     1.54%
VSS, sign-off, zero delay        2.08%     1.74%     2.00%     1.69%
VDD, ``ir-timed``, zero delay    2.40%     2.01%     2.07%     1.74%
VSS, ``ir-timed``, zero delay    2.04%     1.71%     2.24%     1.89%
VDD, ``ir-timed``, timed         2.43%     2.03%     2.10%     1.76%
VSS, ``ir-timed``, timed         2.06%     1.73%     2.26%     1.90%
================================ ========= ========= ========= =========

The worst point of G7 lies on VDD at the row end beside lane 1's decoder
history low bank (``ir-timed``) or at lane 0's encoder history low bank's
clock tap (sign-off), 35.9 to 37.9 um from a feed. The worst points of H5
are the supply pins of the lane 0 history high banks, on VSS beside the
decoder's (34.7 um from a feed) and on VDD beside the encoder's. The
straps at the banks' clock pins took H5's worst VSS drop with timed
activity from 3.05% in H4 to 2.26%. With the bump checkerboard turned
over (``make ir-flipped OUTLINE=tall GRADE=1g2``, run I3) H5 gives
10.85 mV (1.72%) on VDD and 12.84 mV (2.04%) on VSS at 1.25 times full load
(sign-off's figure 1.47% of 0.7 V at full load, ``--only ir`` in 8.1 min). Every figure is
under 2.8% of 0.63 V.

4 Against release 1.7
=====================

Each new layout is set beside its release 1.7 layout below. Figures of G6
and H4 are from F19, F21 and the survey (*Hand-off survey of release
1.7*), those of G7 and H5 from F23, F25, the same reports on the ``leak``
variant and the own checks above. Power is at 1.2 GHz, full load, timed
activity, typical corner.

==================================== =========== =========== ====== =========== =========== ======
Figure                               G6          G7          Change H4          H5          Change
==================================== =========== =========== ====== =========== =========== ======
Hold cells outside hold repair       798         0                  728         0
Hold cells, hold pads and resized    2,324       867                2,064       1,102
Placement, worst setup               -311.2 ps   +3.2 ps            -5.9 ps     +12.9 ps
Cells                                57,945      57,009      -1.6%  57,579      57,075      -0.9%
Cell area                            9,133.5 um2 9,092.1 um2 -0.5%  9,100.9 um2 9,101.2 um2 +0.003%
Clock wire                           23,532 um   23,744 um   +0.9%  24,128 um   24,808 um   +2.8%
Clock wire on M7                     2,707 um    0                  3,211 um    0
Clock wire beside a strip            731 um      0                  614 um      0
Skew over all registers, slow        23.2 ps     23.3 ps     +0.1   21.1 ps     20.3 ps     -0.8
Mean insertion delay, slow           289.3 ps    282.2 ps    -7.1   285.7 ps    288.1 ps    +2.4
Port to root gate output             71.7 ps     73.0 ps     +1.3   62.3 ps     65.5 ps     +3.2
Root gate to lower gate output       185.1 ps    176.0 ps    -9.1   189.5 ps    188.4 ps    -1.1
Lower gate output to register        34.7 ps     35.4 ps     +0.7   35.0 ps     35.6 ps     +0.6
Port-register spread, slow, fast     10.9, 10.6  12.4, 10.5         12.4, 10.7  9.9, 8.3
Hold buffers (hold pads)             2,196       912         -58%   1,922       1,149       -40%
Scan path hold buffers               353         36          -90%   437         84          -81%
Padded ends, median hold, fast       33.2 ps     25 to 30 ps        32.6 ps     25 to 30 ps
Scan wire, Manhattan                 31,301 um   32,847 um   +4.9%  33,845 um   31,641 um   -6.5%
``scan_en``, worst slew, slow        309.2 ps    299.7 ps           315.8 ps    295.1 ps
``scan_en``, least hold, fast        not timed   27.0 ps            not timed   17.6 ps
Spares found by the search           25,473 by   800                25,875 by   800
                                     type                           type
Setup at 1.2 GHz, sign-off           +18.9 ps    +20.3 ps    +1.4   +20.6 ps    +20.3 ps    -0.3
Setup, flow's final report           +20.0 ps    +20.0 ps    0      +19.8 ps    +20.0 ps    +0.2
Hold, sign-off, fast                 +10.1 ps    +4.9 ps     -5.2   +10.7 ps    +6.1 ps     -4.6
Global route wire                    623,025 um  632,913 um  +1.6%  670,299 um  668,047 um  -0.3%
Global route overflow                5           6                  1           1
Routed utilization, no spares        54.07%      53.94%      -0.13  53.98%      53.98%      0
Clock group                          4.068 mW    4.050 mW    -0.4%  4.297 mW    4.215 mW    -1.9%
Leakage, standard cells              0.034 mW    0.030 mW    -12%   0.028 mW    0.027 mW    -4%
Hold buffers, power                  0.132 mW    0.112 mW    -15%   0.158 mW    0.168 mW    +6%
Full load, standard cells            16.41 mW    16.22 mW    -1.1%  16.49 mW    16.52 mW    +0.2%
SLVT share                           1.93%       1.48%              1.40%       1.20%
IR, worst rail, sign-off, full load  1.66% VDD   1.67% VDD          2.03% VSS   1.44% VSS
IR, 1.25x timed, ``ir-timed``        2.45% VDD   2.43% VDD          3.05% VSS   2.26% VSS
Ratios, 1.2 GHz timed                59.0, 43.5, 58.5, 44.0,        57.3, 45.2, 57.3, 45.0,
                                     2.2%        2.2%               2.1%        2.0%
==================================== =========== =========== ====== =========== =========== ======

The clock wire of ``clk`` and ``ring_clk`` together (tree and leaf nets)
is split by layer below in um (``make flow-clock-layers``; G6 and H4 from
runs B1 and B2). No clock wire lies on M1, M8 or M9. The power of the
clock group by part is in the power datasheet, section 3.6.

====== ======== ======== ======== ========
Layer  G6       G7       H4       H5
====== ======== ======== ======== ========
M2     2,440.8  172.7    2,349.9  172.4
M3     6,227.6  147.2    6,578.6  145.2
M4     5,430.9  8,320.9  5,348.1  8,516.9
M5     3,864.3  12,250.3 3,802.1  13,359.1
M6     2,861.3  2,852.8  2,839.0  2,614.4
M7     2,706.8  0        3,210.6  0
Total  23,531.7 23,743.9 24,128.3 24,808.2
====== ======== ======== ======== ========

The differences over a few percent have the causes below.

* Hold cells and cells. Port buffering and the setup repairs take BUFx2
  and larger, and the hold cells serve hold alone. Hold pads fell by 58%
  and 40%, most of it from global route and the repair round padding only
  the ends under their margin, and the scan path pads by the chains'
  order. Cells fell by 936 and 504. The cell area stayed 41 um2 under G6's
  and came out 0.3 um2 over H4's: the port buffers of BUFx2 (about 0.084
  um2 against 0.058 um2 for HB1xp67) about balance the pads removed.
* Scan wire. The order by arrival added 1.0% in G7 and saved 4.6% in H5
  against the order by position on the same placement. G7's placement
  itself gave 3.9% more scan wire than G6's before the new order.
* Clock wire. Every clock net keeps to M4 to M6, so the leaf nets that ran
  on M2 and M3 now run on M4 and M5, and the M7 share of the tree moved to
  M5. The portrait tree's wire is 2.8% longer.
* Insertion delay. The landscape tree came out 7.1 ps shorter, most
  between the root gates and the lower gates, and the portrait tree 2.4 ps
  longer, within the 5 ps that 17.4 allows.
* Hold at sign-off fell by about 5 ps, since the surplus of the padded
  ends is what section 17 removes. Padded ends still finish a median of 25
  to 30 ps above 0 ps at the fast corner (section 5).
* Leakage fell with the SLVT share: the leakage stage found more slack,
  since setup before it stood at +25.7 and +32.8 ps.
* Hold buffer power rose by 6% in H5 although it has 773 fewer pads. The
  activity of the pads that remain was not traced.
* IR. The straps at the banks' clock pins took H5's worst drop from the
  clock tap to the banks' own supply pins, and the sign-off figure from
  2.03% to 1.44%.

5 Open
======

* The median hold slack of the padded ends stays at 25 to 30 ps at the
  fast corner against the plan's 20 ps. Three ways were tried: pads for
  misses only at global route and in the repair round (Q13, Q14), a
  repair-round margin of 5 ps (Q16 to Q19), and pads for misses only at
  the tree as well (Q20, Q21), which left the portrait layout short of
  setup and shift hold. The tree's repair pads on placement estimates,
  and routing then adds delay to the padded data paths. A hold cell adds
  16 to 42 ps at the fast corner, so an end that misses by a few ps ends
  well above its margin.
* H5's cell area is 9,101.2 um2 against H4's 9,100.9 um2. Q17 and Q19,
  with the clock nets' M7 wire and without the shift hold repair, were
  under it (9,099.0 and 9,099.1 um2).
* ``scan_en``'s worst slew is 299.7 ps against Liberty's 320 ps, and no
  target of its own holds it.
* The portrait outline's clock power target of release 1.7 (15% below
  release 1.6) stays at -4.5% (4.413 to 4.215 mW). No fourth attempt of a
  different kind was made.
* Run N3 showed the timing check failing on a budget of 9.99 ns for
  ``scan_en``, but no run tried a minimum input delay that hold cannot
  meet. ``make flow-scan-en-bad`` fails on the setup budget alone.
