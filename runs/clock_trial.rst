..
   ==========================================================================
   clock_trial.rst     trials of the clock network of release 1.7
   ==========================================================================

==========================================
Clock network trial of release 1.7
==========================================

1 Runs
======

Each trial ran the flow from the floorplan of release 1.6 (netlist of
``e1809a4``, 833.3 ps) through the tree and global route, with the settings
of the row and everything else as in the row it names. Runs C0 to C19 are
the landscape outline and D0 to D20 the portrait outline. C0 and D0, with
the settings of release 1.6, gave the tree and global-route figures of G5
and H3 again (setup +35.4 and +27.9 ps at global route). Each row took
about two minutes on three or four threads.

The figures are the flow's own at the slow corner unless stated: clock
buffers and mean insertion delay of ``clk`` from the tree step, skew over
all register sinks from the tree step's clock report, hold buffers
inserted by the repairs after the tree and at global route, worst setup
and fast-corner hold at global route, the gcell edges left in overflow,
the port-register spread at the tree, the clock group's power at full load
(``make flow-power-estimate``, 1.2 GHz, release 1.6's timed workload
activity on the trial's global routes) and the global route's wire
length. Times are in ps. The power figures are estimates for comparing
trials, and they rest on the typical-only macro views.

2 Tree and global route
=======================

The trials are listed below in the order in which they were run.

=== ================================ ======= ===== ==== ========= ===== ==== ======== ====== ======== =======
Run Change                           Buffers Mean  Skew Hold buf. Setup Hold Overflow Spread Clock mW Wire um
=== ================================ ======= ===== ==== ========= ===== ==== ======== ====== ======== =======
C0  release 1.6 settings             974     370.3 24.9 3582      35.4  10.2 1        13.6   5.16     625670
C1  hold cells free                  865     349.5 25.1 2966      29.0  6.3  6        10.2   4.52     618897
C2  C0, builder bound 25 ps          974     370.3 24.9 3582      35.4  10.2 1        13.6   n/a      625670
C3  C1, RVT buffer list              901     350.4 28.4 3194      34.0  5.5  3        11.9   5.15     619029
C4  C3, hold margin 0                901     350.4 28.4 3103      35.3  0.4  1        11.9   5.15     619310
C5  C1, LVT buffer list              771     300.1 55.7 2375      34.6  8.7  1        25.9   4.40     617789
C6  C5, on the clock alone, margin 0 711     319.7 37.4 2754      30.4  5.3  4        16.3   4.10     616640
C7  C5, margin 0, no useful skew     771     300.1 55.7 2083      27.6  8.7  3        25.9   4.39     618354
C8  C7, slew aim 60 ps               876     314.0 26.4 2654      31.9  7.0  5        12.6   4.66     619650
C9  C11, cluster span 30 um          1077    318.8 34.3 1766      35.8  6.0  3        17.9   4.67     627322
C10 C11, evening-out 20 ps           784     315.4 29.4 1795      38.1  10.1 5        10.9   4.28     623025
C11 C6, scan by gate domain          784     310.7 38.4 1615      35.4  7.1  1        21.1   4.28     624087
C12 C11, evening-out 15 ps           784     316.0 31.2 1536      32.1  10.0 1        12.7   4.27     624460
C13 C10, clusters of 32              869     306.9 32.0 1822      32.8  7.6  5        14.2   4.40     625328
C14 C10, builder bound 15 ps         886     312.0 33.6 1744      35.6  9.5  3        9.7    4.54     626012
C15 C10, RVT buffer list             651     370.9 39.8 2257      36.1  9.2  4        22.1   4.16     624362
C16 C10, placement by clock          764     305.4 37.8 2086      31.1  6.3  3        14.5   4.14     618965
C17 C16, gates as leaves             410     329.6 50.6 1960      32.8  9.4  5        23.9   3.64     615242
C18 C17, gate copies                 410     329.6 50.6 1960      32.8  9.4  5        23.9   n/a      615242
C19 C10, trim, margin -0.1 ps        784     315.4 26.3 935       21.7  6.4  1        10.9   4.28     624449
D0  release 1.6 settings             746     361.2 35.3 3765      27.9  7.0  1        7.5    4.62     666683
D11 as C11                           761     300.3 21.8 1862      34.6  9.6  4        12.7   4.52     671295
D12 as C12                           761     300.3 21.9 1779      32.5  9.7  1        12.8   4.52     670299
D13 D11, SLVT buffer list            712     273.8 27.2 1926      33.1  11.5 4        13.1   4.46     671235
D14 D11, rule on all levels          761     300.3 21.8 1920      30.7  9.6  2        12.7   4.51     671800
D15 D11, placement by clock          794     307.1 28.9 1619      32.6  6.1  1        13.9   4.30     665944
D16 D11, gates as leaves             487     320.6 44.5 2423      20.4  9.7  1        21.1   4.04     667240
D17 D15, leaves, evening-out         469     329.7 46.4 2404      33.1  10.6 3        24.6   3.85     661563
D18 D15, evening-out 20 ps           794     307.1 29.0 1922      26.2  5.0  1        13.9   4.30     665891
D19 D17, gate sizes free             333     312.1 41.8 2112      21.2  -0.0 1        19.2   n/a      661944
D20 D17, gate copies                 469     329.7 46.4 2404      33.1  10.6 3        24.6   n/a      661563
=== ================================ ======= ===== ==== ========= ===== ==== ======== ====== ======== =======

The rows show the following.

* The hold cells (C1) took about 1,100 hold buffers off the tree stage,
  but the tree builder then also used 92 of them as clock buffers. An
  explicit buffer list keeps them out of the tree (C3).
* The builder's bound was not binding: 25 ps gave the tree of 35 ps (C2).
* LVT buffers (C5) took 50 to 70 ps off the insertion delay and 15% off the
  clock power estimate, but the builder then spent skew on data paths and
  left the root gates' branches up to 22 ps apart (55.7 ps skew). Balanced
  on the clock alone (C6), the skew fell to 37.4 ps.
* Scan chains grouped by gate domain (C11 against C6) cut the hold buffers
  by about 1,100, with 1.2% more wire.
* The builder's evening-out at 20 ps (C10) brought the tree's skew to
  29.4 ps and 10.9 ps of port spread. A tighter aim (C12), smaller
  clusters (C13), a tighter bound (C14) or a smaller cluster span (C9) did
  not do better, and the span cost 300 buffers. C10 is the tree of the
  release in both outlines.
* Placement that prices the registers' clock pins (C16, D15, D18) saved a
  further 3 to 5% of clock power but cost 8 ps of skew and 6 to 7 ps of
  setup at global route. Lower gates as leaves of the tree (C17, D16, D17,
  D19) saved 12 to 21%, but left 41 to 66 ps of skew, which the
  evening-out did not mend. Gate copies (C18, D20) changed nothing.
* In the portrait outline every balanced LVT tree gave 2 to 7% less clock
  power than D0, against 17% in the landscape outline, since H3's stock
  tree already had 230 fewer buffers than G5's.
* A hold margin just under 0 ps (C19) left 935 hold buffers at global
  route, half of C10's, at 16 ps less setup. Section 3 follows it to the
  routed layout.
* No trial left more than six gcell edges in overflow.

The worst path groups at global route (``make flow-paths
FLOW_PATHS_STAGE=5_1_grt``) of the release 1.6 settings and of the tree
that the release took are listed below, in ps at the slow corner.

=== ======================================= =========== ==========
Run Group                                   Endpoints   Worst
                                            under 60 ps
=== ======================================= =========== ==========
C0  encoders, e2_slot to e3                 18          +32.1
C0  port pix_enc0 into the word store       393         +37.8
C10 decoder core to port pix_dec1           132         +6.9
C10 packer to port lnk_enc0                 17          +32.9
C10 port pix_enc1 into the word store       330         +39.9
D0  port pix_enc0 into the word store       768         +16.7
D0  port pix_enc1 into the word store       750         +16.7
D12 decoder core to port pix_dec1           116         +12.8
D12 port pix_enc1 into the word store       559         +31.6
=== ======================================= =========== ==========

With the LVT tree the pixel inputs into the word stores gain 2 to 16 ps,
and the decoders' pixel outputs become the worst group in this report
only: the report's own session picks the port budgets' reference register
anew, and the flow's summary of the same database read +38.1 and
+32.5 ps. Sign-off judged these paths on the release layouts (F19, F21).

3 Routed layouts
================

Settings that the tree and global route could not judge were tried on
full layouts (``make layout`` on three to seven threads, about five
minutes each). The figures below are from the flow's final report of the
repair round (``eco``) or of the leakage stage (``leak``).

=== ================================================ ======= ===== ===== ==== =========
Run Settings                                         Variant Setup Hold  Skew Insertion
=== ================================================ ======= ===== ===== ==== =========
J1  as C10, round to 5 ps with power recovery        eco     +23.3 +9.9  30.9 289.8
K1  as D11 with evening-out, round as J1             eco     +11.6 +8.0  20.5 286.5
J4  J1, trim after the tree, round to 20 ps          eco     +14.8 +8.1  29.9 290.8
K2  as J4                                            eco     +12.3 +9.3  21.5 286.0
J5  J4 without the trim, margin -0.1 ps, no recovery eco     +9.4  +8.5  28.7 290.2
J6  J5 with the trim after the tree                  eco     +14.1 +8.4  29.5 290.1
K3  as J6                                            eco     +11.9 +8.5  24.0 286.7
J7  J5 with margin 0                                 eco     +23.3 +9.9  30.9 289.8
K4  as J7                                            eco     +15.7 +9.3  21.1 285.9
J7  J7, trim and leakage stage at 17 ps              leak    +17.0 +10.2 22.3 289.3
K4  as J7                                            leak    +15.8 +10.9 18.5 285.9
J8  J7, round to 25 ps, leakage stage at 20 ps       leak    +20.0 +10.2 23.2 289.3
K5  as J8                                            leak    +19.8 +10.7 21.1 285.7
=== ================================================ ======= ===== ===== ==== =========

The routed runs decided the following.

* The tree's skew of 26 to 30 ps in the landscape outline came out at
  29 to 31 ps after routing (J1). The trim by threshold voltage on J1's
  routed layout, tried on its own, took the skew from 30.9 to 20.9 ps with
  20 swaps in 5 s. With the cells above the macros left out it took 25
  swaps and reached 22.3 ps. A trim right after the tree (J4,
  J6) gave 22 ps there, but routing undid it (29.5 to 29.9 ps), so the
  trim runs on the routed layout.
* The router's own evening-out on the routed layout counts the macros and
  the gates' clock pins as sinks, reported 75 ps of skew and made the
  register skew worse (30.9 to 35.0 ps). It is not used there.
* With the margin just under 0 ps (J5, J6, K3), the repair round on the
  extracted wires added 550 to 650 hold buffers, on the pixel input paths
  among others, and setup fell to +9.4 to +14.1 ps. The margin stays 0 ps.
* The repair round's power recovery resized about 6,000 cells in K1, whose
  rerouting cost 7 ps of setup. It is left out, since the leakage stage
  recovers the leakage without routing.
* With the round at 20 ps, K4's hold repair and rerouting left +15.7 ps.
  The round aims at 25 ps (K5: +19.7 ps), and the leakage stage keeps
  20 ps (J8, K5: +20.0 and +19.8 ps). The leakage stage took the standard
  cells' leakage at the typical corner from 0.113 to 0.041 mW on J8 (its
  own Liberty sum).

4 Not tried
===========

Scan chains ordered by the clock arrival of their gate domains, clock
wires kept off M7, a second size of the macro tap cells and placement of
the root gates towards their columns were not tried. Every figure rests
on the typical-only macro views and is an estimate.
