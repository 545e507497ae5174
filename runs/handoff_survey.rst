..
   ==========================================================================
   handoff_survey.rst     survey of release 1.7 for the hand-off clean-up
   ==========================================================================

=========================================
Hand-off survey of release 1.7
=========================================

1 Setup
=======

Runs A1 (layout G6, landscape) and A2 (layout H4, portrait) measure the
released layouts of release 1.7 from copies of their flow folders, named
``$G6`` and ``$H4`` below. Nothing was rebuilt. Every run used 4 threads
and took under 25 s. The final layout (variant ``leak``) was timed with
its extracted parasitics, the 1.2 GHz functional constraints (833.3 ps)
and the shift constraints, at the slow and fast corners. Every figure
rests on the typical-only views of the fake macros and is an estimate.

.. code-block:: sh

   make flow-hold-cells LAYOUT_BUILD=build/h18a/land \
     HOLD_CELLS_WORK=$G6 HOLD_CELLS_OUT=$PWD/build/h18a/land/hold_cells $SDC
   make flow-hold-cells OUTLINE=tall LAYOUT_BUILD=build/h18a/tall \
     HOLD_CELLS_WORK=$H4 HOLD_CELLS_OUT=$PWD/build/h18a/tall/hold_cells $SDC
   make flow-hold-cells-bad LAYOUT_BUILD=build/h18a/land \
     HOLD_CELLS_WORK=$G6 HOLD_CELLS_OUT=$PWD/build/h18a/land/hold_cells

``$SDC`` sets ``HOLD_CELLS_SDC_func`` and ``HOLD_CELLS_SDC_shift`` to the
constraints of release 1.7, whose shift mode holds ``scan_en`` at 1. With
the shift mode of release 1.8, which times ``scan_en``, the shift figures
differ for 10 hold cells of G6 and one padded endpoint, and the causes
are unchanged. The variants ``eco``
and ``base`` were reported the same way with ``HOLD_CELLS_VARIANT``. The
last command gives the report a stage database that does not exist.
The run stopped with exit code 2 and the line below, as it must.

::

   [ERROR FLW-0981] Database .../results/asap7/rlc_slice/base/missing.odb is missing or empty.

Run B1 is the landscape layout G6 and run B2 the portrait layout H4, both
read as released (variant ``leak``, ``6_final``) from the kept copies. No
layout was changed. Every figure below rests on the routed databases and
their extracted parasitics. Arrivals use the typical-only SRAM views only
where a path crosses a macro, which none of the scan enable paths does.

2 Hold cells by stage and role
==============================

The report lists the instances of every stage database from odb alone
and follows each hold cell (HB1xp67 to HB4xp67, any flavour) of the final
database back to the stage that inserted it or last resized it to a hold
cell. The tree and its repair share one database (``4_1_cts.odb`` and
``4_cts.odb`` are the same file), so they are told apart by name. The
tree builder's cells are named ``clkbuf*`` and ``clkload*`` and are BUFx
cells, so every hold cell that first appears there comes from the tree
repair. The final database holds as many hold cells as the final netlist
(3,162 in G6, 2,832 in H4).

The role is read from the name that the router's repair gives an
instance. Hold repair names its buffers ``hold*``, port buffering names
``input*`` and ``output*``, and the setup repairs of timing-driven
placement and of the later stages name ``rebuffer*``. No hold cell is
named ``split*``, ``wire*`` or ``max_length*``. A cell that exists at an
earlier stage under another master counts as resized. The hold cells of
the final layouts are counted below.

========================= ============== ======== ======== ==========
Stage                     Role           G6       H4       Masters
========================= ============== ======== ======== ==========
Placement (3_3_place_gp)  port buffer    597      433      HB1 (HB2,
                                                           HB3 13)
Placement (3_3_place_gp)  setup repeater 78       125      HB1
Placement (3_3_place_gp)  spare          40       40       HB1
Tree repair (4_cts)       hold pad       722      707      HB1 to HB4
Tree repair (4_cts)       resized        112      144      HB1 to HB3
Tree repair (4_cts)       setup repeater 89       124      HB1
Global route (5_1_grt)    hold pad       1,035    1,036    HB1, HB2
Global route (5_1_grt)    resized        35       40       HB1, HB2
Global route (5_1_grt)    setup repeater 34       46       HB1
Repair round (eco)        hold pad       397      135      HB1
Repair round (eco)        resized        23       2        HB1
Leakage stage (leak)      any            0        0
Total                                    3,162    2,832
========================= ============== ======== ======== ==========

Placement repair (3_4) inserted no hold cell and resized one away in G6.
Hold cells present at an earlier stage and removed later number 86
removed and 120 resized away at the tree repair and 26 and 78 at global
route in G6, and 78 and 46, 57 and 59 in H4. The hold cells of each stage
were 976, 975, 975, 1,742, 2,740, 2,740, 3,162 and 3,162 in G6 (3_3, 3_4,
3_place, 4_cts, 5_1_grt, base 6_final, eco, leak), and 787, 788, 788,
1,689, 2,689, 2,689, 2,832 and 2,832 in H4.

The placement's hold cells are the "about 935" of the release record. In
G6, 936 of the 976 at global placement are port buffers (297 ``input*``,
409 ``output*``) and timing-driven repeaters (230 ``rebuffer*``), and 40
are spares. Port buffering picked HB1xp67 as the smallest buffer, 532
input and 534 output buffers by the placement log. The resized cells cannot be tied to a repair by name.
Their counts stay below the hold repair's own resize figures of each stage
(G6 119, 290, 71; H4 92, 179, 33), and their hold slack resembles the
pads', so they are most likely hold resizing, but this was not proven.

The worst slack through each hold cell at the final layout is summarized
below (setup at the slow corner in the functional mode, hold at the fast
corner in the functional mode). The shift mode gives the same hold figures
but for 10 cells of G6 and 14 of H4, repeaters whose paths the shift mode
disables or retimes, and one or two pads whose slack differs by up to
2.3 ps.

=============== ================== ================== ================== ==================
Role            Setup, G6, min,    Setup, H4, min,    Hold fast, G6,     Hold fast, H4,
                median, under 30   median, under 30   min, median        min, median
=============== ================== ================== ================== ==================
hold pad        19.8, 86.9, 52     22.8, 95.8, 77     14.1, 34.6         14.0, 33.6
port buffer     24.4, 88.0, 14     26.7, 92.1, 3      17.9, 49.5         19.2, 39.8
resized         19.8, 57.7, 15     21.9, 71.5, 14     10.9, 38.5         12.9, 39.6
setup repeater  20.2, 156.4, 16    20.0, 333.8, 16    26.5, 84.8         24.7, 66.3
=============== ================== ================== ================== ==================

Hold cells serve setup paths in three ways: as port buffers (the largest
group outside hold repair), as repeaters of the setup repairs and as
resized cells. Few of them lie on near-critical setup paths in the final
layout (47 non-pad cells under 30 ps in G6, 33 in H4). The full 10 ps
histograms are in ``hold_cells_func.rpt`` of each run.

3 Placement worst paths of G6
=============================

The 12 worst setup paths of the G6 placement were traced cell by cell on
``3_3_place_gp``, ``3_4_place_resized`` and ``3_place`` with placement
parasitics, ideal clocks and the functional constraints at 833.3 ps, and
compared with H4's.

.. code-block:: sh

   make flow-place-paths PLACE_PATHS_STAGE=3_place LAYOUT_BUILD=build/h18a/land \
     HOLD_CELLS_WORK=$G6 HOLD_CELLS_OUT=$PWD/build/h18a/land/hold_cells
   make flow-place-paths PLACE_PATHS_STAGE=3_place \
     PLACE_PATHS_TO='u_lane*.u_enc_hist.u_bank_*/raddr_in*' ...

The same commands ran for the other two stages and with ``OUTLINE=tall``
on H4. The worst path of each set is listed below.

=============================== ============ ============ ============ ============
Figure                          G6 3_3       G6 3_place   H4 3_place   G6 3_place
                                                                       lane 1
=============================== ============ ============ ============ ============
Worst path slack                -400.3 ps    -311.2 ps    +94.6 ps     +80.8 ps
Endpoints under 0 ps            all 12       all 12       none         none
Cell delay                      952.2 ps     867.8 ps     539.2 ps     563.7 ps
Wire delay                      85.7 ps      80.1 ps      20.8 ps      10.7 ps
Hold cells on the path          0            0            0            0
Cell to cell wire               358.8 um     351.9 um     65.9 um      51.4 um
Span, x by y                    84 by 61 um  83 by 61 um  30 by 32 um  9 by 38 um
=============================== ============ ============ ============ ============

The 12 endpoints are ``raddr_in[0]`` to ``raddr_in[5]`` of both banks of
``u_lane0.u_enc_hist``, launched from ``u_lane0.u_enc.e1``. The worst path
runs from the lane 0 encoder column at x = 18 um to x = 67 and 89 um at
y = 116 to 118 um, back to x = 21 um, out again to x = 56 um and back to
the macro. The three gates out in the middle (``OA22x2``, ``OA331x1``,
``OR2x2``) take the row-length controls ``u_control.dir_row_words[0..4]``,
whose registers stand in the control unit at x = 91 to 98 um, through
``rebuffer*`` inverters placed beside them. Legs of 50 to 90 um are driven
by x1 cells, which give 70 to 108 ps each (``INVx2`` 105 ps at fanout 5,
``AO32x1`` 108 ps, ``OA331x1`` 84 ps, ``INVx1`` 88 ps into the macro).
No hold cell is on any of the 12 paths at any placement stage, nor on the
four worst history address paths of H4. Placement repair (3_4) took the
worst path from -400.3 to -319.7 ps and detailed placement to -311.2 ps.

Cause: the address logic of the lane 0 encoder alone is pulled towards
the control unit by its row-length inputs, so the path crosses about 70 um
of die three times on x1 cells, and its cell delay grows by 330 ps against
the same logic in lane 1 of G6 and in H4. The hold cells are not on these
paths, so barring them from placement does not mend this miss by itself.
Whether the pull comes from the port buffers' weaker cells changing the
timing-driven placement's net weights was not tested.

4 Hold surplus of padded paths
==============================

A padded endpoint is one whose fanin cone, walked back through buffers,
inverters and hold cells only, holds a hold pad (``hold*``). Of 3,287 such
endpoints in G6 and 3,086 in H4, 3,253 and 2,990 are timing endpoints
(the rest are logic inputs behind a pad). Their worst hold slack at the
fast corner in the functional mode is distributed as below. The shift
mode gives the same slack at every padded endpoint but one in G6 and two
in H4, within 2.3 ps.

=============== ========= =========
Slack, ps       G6        H4
=============== ========= =========
10 to 15        3         4
15 to 20        69        25
20 to 25        266       313
25 to 30        699       772
30 to 35        895       826
35 to 40        679       642
40 to 45        264       277
45 to 50        121       65
50 to 80        257       66
Median          33.2      32.6
=============== ========= =========

Each endpoint over 10 ps is given every cause that applies. The counts
are listed below.

================================================== ========= =========
Cause                                              G6        H4
================================================== ========= =========
Endpoints over 10 ps at the fast corner            3,253     2,990
Corner: another mode or the slow corner binds      0         0
Margin: a repair-round pad on the cone             1,189     464
Repeated passes: pads of two or more repairs       1,497     1,858
Shared pad: a pad that a tighter endpoint needs    243       100
Cell step: no pad less, no smaller cell meets 0    52        44
A pad less or a smaller cell still meets 0 ps      3,201     2,946
None of the named causes                           1,533     1,009
================================================== ========= =========

The pad delays at the fast corner, read on the worst paths, are 16 to
17 ps for HB1xp67, 27 to 29 ps for HB2xp67, 34 to 35 ps for HB3xp67,
about 42 ps for HB4xp67 and 13 ps for BUFx2. The worst path of a padded
endpoint carries a median of 40 ps of pads (G6, 39 ps H4) against 33 ps
of surplus, and a third of the endpoints (1,141 in G6, 793 in H4) would
meet 0 ps with every pad on their worst path removed. Most pads serve
one, four or six endpoints (1,145, 500 and 384 pads in G6). The spread of
slack among the endpoints of one pad is 5 ps at most for all but 276 pads
in G6 and 146 in H4, so sharing explains little.

The same report on the routed layout before the repair round (variant
``base``) and after it (``eco``) shows where the surplus is formed.

=================================================== ========= =========
Padded endpoints, hold slack at the fast corner     G6        H4
=================================================== ========= =========
Routed (base), median                               24.8 ps   28.7 ps
Repair round (eco), median                          32.0 ps   31.3 ps
Leakage stage (leak), median                        33.2 ps   32.6 ps
Padded at global route only, routed median          32.9 ps   31.6 ps
Padded by the repair round, median before it        19.6 ps   21.5 ps
Padded by the repair round, median after it         35.0 ps   33.9 ps
=================================================== ========= =========

Cause: the surplus is formed by the repairs themselves, not by later
stages. The leakage stage adds a median of 0 ps and the repair round
about 6 ps (G6) and 2 ps (H4) on average. Hold repair pads ends that
already meet hold (the repair round found no violation and still padded
1,388 endpoints in G6 and 594 in H4 whose hold it judged too narrow, and the global route repair found 276 and 152 violating
endpoints while 915 and 511 endpoints carry its pads alone), and each such
pad is at least one HB1xp67 of 16 to
17 ps, so the ends settle at 30 to 35 ps. The margins of 0 ps
(``HOLD_SLACK_MARGIN``, ``ECO_HOLD_MARGIN``) are therefore not the
repair's real target, and the 8 ps hold uncertainty is already inside
these slacks.

5 Clock wire by layer
=====================

Command (B2 adds ``OUTLINE=tall`` and the ``tall`` copy)::

   make LAYOUT_BUILD=build/h18b/g6 FLOW_THREADS=4 \
     HANDOFF_SURVEY_DIR=<kept copy>/results/asap7/rlc_slice/leak \
     HANDOFF_SURVEY_OUT=build/h18b/g6 flow-clock-layers

The clock nets are traced from ``clk`` and ``ring_clk`` through buffers,
inverters and the gates' ``CLK`` to ``GCLK`` (1,128 nets in B1, 1,105 in
B2, 11,023 sinks each). A leaf net reaches a register, macro or other sink
pin. Lengths are the long side of each dbWire shape less its width, in um.

============== ======= ======= ======= ======= ======= ======= ========
Net class      M2      M3      M4      M5      M6      M7      Total
============== ======= ======= ======= ======= ======= ======= ========
B1 clock tree  226.8   399.9   700.4   861.2   1,257.0 1,334.5 4,779.9
B1 clock leaf  2,214.0 5,827.7 4,730.5 3,003.1 1,604.3 1,372.3 18,751.9
B1 all nets    71,301  139,620 98,813  93,705  52,674  39,969  496,080
B2 clock tree  234.0   372.0   523.1   932.9   1,005.6 1,810.3 4,877.9
B2 clock leaf  2,115.9 6,206.6 4,825.0 2,869.2 1,833.4 1,400.3 19,250.3
B2 all nets    69,414  154,582 91,911  131,454 40,296  55,145  542,803
============== ======= ======= ======= ======= ======= ======= ========

No net has wire on M1, M8 or M9. The clock M7 wire beside the reserved
strips (74 strips in B1, 47 in B2, M7 pitch 0.064 um) is listed below.

============= ======== ============== ================ ============ =====
Net class     M7 total Within 1 pitch Within 2 pitches Inside strip Share
============= ======== ============== ================ ============ =====
B1 clock tree 1,334.5  0.0            486.2            0.0          36.4%
B1 clock leaf 1,372.3  0.0            244.9            0.0          17.8%
B2 clock tree 1,810.3  0.0            253.8            0.0          14.0%
B2 clock leaf 1,400.3  0.0            359.9            0.0          25.7%
============= ======== ============== ================ ============ =====

No clock wire uses the first track beside a strip, whose wire would stand
16 nm from the obstruction, so the router keeps it free. The second track
(1.5 pitches from the edge) carries 731 um of clock wire in B1 and 614 um
in B2, a third of the tree's M7 in B1. M7 carries 28% of the tree wire in
B1 and 37% in B2, so a tree kept off M7 or off the strips' second tracks
would move about 1.3 to 1.8 mm of wire. Horizontal M7 jogs count in the
total only. ``ring_clk`` has 30 um (B1) and 15 um (B2) on M7, 4 um of it
beside a strip in B2.

6 Scan-enable network
=====================

Command (B2 as above)::

   make LAYOUT_BUILD=build/h18b/g6 FLOW_THREADS=4 \
     HANDOFF_SURVEY_DIR=<kept copy>/results/asap7/rlc_slice/leak \
     HANDOFF_SURVEY_OUT=build/h18b/g6 flow-scan-en

The shift constraints (10 ns, input delay 4 ns max and 0 min after the
clock's mean arrival, driving cell ``BUFx4_ASAP7_75t_L``) time both
transitions with the case analysis lifted. Arrivals are from the port, in
ps, late (max) at SS and FF.

====================================== ================= =================
Figure                                 B1 (G6)           B2 (H4)
====================================== ================= =================
Scan mux select pins (SE)              11,003            11,003
Root gate test enables                 4                 4
Other gate test enables                362               362
Other sinks (macro enable logic)       9                 9
Buffers and inverters, levels          620, 11           597, 11
Max fanout of a driver                 56                56
Worst slew, SS (limit 320 ps)          309.2 ps          315.8 ps
Worst capacitance, SS (limit 23.04 fF) 6.92 fF           7.77 fF
Scan mux, late mean and max, SS        598, 1,077 ps     604, 1,072 ps
Root gates, late max, SS               626.5 ps          852.5 ps
Scan mux, early min, FF                24.2 ps           29.4 ps
Latest sink at SS                      1,077.2 ps (fall) 1,072.4 ps (rise)
====================================== ================= =================

``scan_en`` reaches every scan flop's ``SE``, all 366 gate test enables
and nine gates of the macro enable logic through a repeater tree of 11
levels that the placement repair built. The worst slew at SS is 4.2 ps
(B2) and 10.8 ps (B1) inside the 320 ps limit, on the inputs of deep
repeaters, so the net has little slew margin even at the 10 ns shift
period. The latest sink is 1.08 ns from the port at SS, well inside the
shift period. The report passes in both layouts. Per-sink arrivals of both
edges at both corners are in ``6_final_scan_en.tsv``.

The script lifts the case analysis on ``scan_en`` itself. B1 gave the same
report line for line with the shift constraints of release 1.7 and with
those of release 1.8, which no longer hold ``scan_en``.

Runs N1 and N2 then timed ``scan_en`` with sign-off's timing group
(``signoff run signoff/rlc_slice_1g2.toml --only timing``, and the portrait
configuration), on G6 and H4 with shift constraints that no longer hold
``scan_en`` by case analysis, before the ``ring_clk`` budget of release 1.8
was added. Every check of the group passed in both (17.6 and 17.1 min).
The timed endpoints rose from 48,114 to 59,503, exactly the 11,389 sinks
of ``scan_en``. The shift mode's worst setup was 4.77 ns (G6) and 4.70 ns
(H4) at the slow corner, and the least hold of a ``scan_en`` path 28.5 and
39.4 ps at the fast corner, at a scan flop's enable on the falling edge.
Run N3 gave ``scan_en`` a maximum input delay of 9.99 ns in a copy of the
constraints outside the repository and failed on setup at all 11,937
``scan_en`` sinks (-1.217 ns at the slow corner). Its four other checks
ended in an error when the disk filled during the run, and N3 was not
repeated.

7 Spare search
==============

Commands (B2 adds ``OUTLINE=tall``)::

   make LAYOUT_BUILD=build/h18b/g6 FLOW_THREADS=4 SPARE_SEARCH_DIR=<kept copy>/results/asap7/rlc_slice/leak \
     SPARE_SEARCH_OUT=build/h18b/g6/spares spare-search
   make ... metal-eco-spares-bad

The search by type counts every cell of the 16 spare masters. The table
lists the types where the repair's cells mix with the spares.

==================== ====== ====== ====== ====== ====== ======
Type                 B1 all spare  repair B2 all spare  repair
==================== ====== ====== ====== ====== ====== ======
HB1xp67_ASAP7_75t_R  2,527  40     2,467  2,351  40     2,296
BUFx2_ASAP7_75t_R    519    40     467    654    40     596
BUFx4_ASAP7_75t_R    139    40     98     129    40     89
INVx1_ASAP7_75t_R    5,245  80     607    5,481  80     606
All 16 types         25,473 800    3,639  25,875 800    3,587
==================== ====== ====== ====== ====== ====== ======

In B1 the 2,467 HB1xp67 repair cells are 1,701 hold pads, 288 input and 273
output port buffers and 205 repeaters, and 20 more buffer scan ports. A
search by type alone would have offered 24,673 (B1) and 25,075 (B2) live
cells beside the spares. The fixed
search (``ECO_STEP=spares`` in ``flow/eco_metal.tcl``) takes a cell only by
the spare script's name form, with every input on its own cluster's
tie-low net and every output open. It found exactly 800 spares in B1 and in
B2 and none of the repair's cells, and wrote the list that the change's
later steps use. The bad case renamed a live hold pad into cluster
``lane0_enc_00`` (801 marked cells) and, in a second edit, joined a spare
inverter's output to a hold pad's net; both stopped the search with
FLW-0976 on G6 and H4. The count check (FLW-0977) was not seen to fail on
its own, because both edits trip FLW-0976 first.

8 IR drop with timed activity
=============================

The static drop of both rails was mapped on the final layouts of release
1.7 (variant ``leak``, kept copies of G6 and H4) by a script of the project,
``scripts/ir_timed.tcl``, run through the flow's run target from
``flow/ir_timed.mk`` (target ``ir-timed``). The script reads the final
database with its SPEF, the typical libraries and the macro views without
placeholder internal power (``build/macros``), and the grade's functional
constraints. It puts the activity of each net of the workload SAIF of the
power checks on every pin of that net and stops when under 90% of the pins
are annotated. It adds each macro's ``macro_mw`` of the grade's limits file
to the macro's own power, feeds each net at the points of
``signoff/LEVEL.power.toml`` (1.6 um squares at 0.7 V or 0 V) and solves
the drop with the router's power-grid analysis at the typical corner. It
writes ``NET.voltage.csv``, ``NET.log`` and ``summary.txt``, and the target
draws the maps with ``scripts/ir_maps.py``. One run takes about 6 s.

The commands were as below (G6 with ``OUTLINE=`` and the SAIF under
``build/checks``), with GRADE 1g2 and 1g0 and IR_TIMED_ACTIVITY timed and
zero::

   make ir-timed OUTLINE=tall GRADE=1g2 \
     IR_TIMED_ACTIVITY=timed LAYOUT_BUILD=build/h18d/tall \
     IR_TIMED_DIR=/var/cache/aarau-rlc/base17/tall/results/asap7/rlc_slice/leak \
     IR_TIMED_SAIF=build/tall/checks/power/1g2/timed/workload.saif

Every run annotated 100.00% of the pins (259,072 in G6, 258,348 in H4).

8.1 Calibration
---------------

Y1 ran the script with the zero-delay SAIF of the power checks and set it
beside sign-off's figures of F19 to F22 (runs/layout_1_7.rst). The
script's full-load power matches sign-off's ir check within 0.5% (46.10
against 46.3 mW for H4 at 1.2 GHz, 45.83 against 45.9 mW for G6), and the
worst pins are the same cells (G6 VSS and H4 VSS at the lane 0 decoder
history low bank's clock tap, G6 VDD at the row end beside lane 1's
decoder history low bank). The drops are higher, as listed below.

======= ===== ======= ===================== ===================== =======
Layout  Grade Rail    Sign-off, 1.25x       Y1, 1.25x             Ratio
======= ===== ======= ===================== ===================== =======
G6      1.2   VDD     14.55 mV, 2.31%       15.30 mV, 2.43%       1.052
G6      1.2   VSS     12.33 mV, 1.96%       12.47 mV, 1.98%       1.011
H4      1.2   VDD     14.50 mV, 2.30%       16.05 mV, 2.55%       1.107
H4      1.2   VSS     17.72 mV, 2.81%       19.04 mV, 3.02%       1.074
G6      1.0   VDD     12.18 mV, 1.93%       12.81 mV, 2.03%       1.052
G6      1.0   VSS     10.33 mV, 1.64%       10.44 mV, 1.66%       1.011
H4      1.0   VDD     12.13 mV, 1.93%       13.44 mV, 2.13%       1.108
H4      1.0   VSS     14.84 mV, 2.35%       15.93 mV, 2.53%       1.073
======= ===== ======= ===================== ===================== =======

Y2 found the cause. Sign-off's own ir scripts of the 1.2 GHz runs
(its instance powers, layer resistances and source boxes) were run in the
router on the final DEF, with only the database read and the power command
changed to the router's. The router gave 12.2, 9.98, 12.9 and 15.2 mV at
full load (G6 VDD, G6 VSS, H4 VDD, H4 VSS), the script's own figures to
within 0.1 mV, against sign-off's 11.6, 9.87, 11.6 and 14.2 mV. The
inputs agree, and the difference is the solver's. The router's solver
reads 1% to 11% more drop, most where the worst pin sits at a row end fed
from one side, and it warns that 8 macro VSS pins (u_lane0.u_dec_hist.u_bank_hi
5.3% of its area) have metal that no via joins, which it takes as joined
to the nearest metal. Its figures are therefore the more pessimistic, and
sign-off's remain the judged ones. Both sit on the typical-only fake SRAM
views and the specification's macro powers, so every figure is an
estimate. The power is turned into current at 0.7 V, as in sign-off.

8.2 Timed activity
------------------

The timed workload raises the standard-cell power by 7.9% (H4 1.2 GHz:
15.55 to 16.58 mW), but the macros' 30.5 mW are unchanged, so full load
rises by 2.2% and the worst drop by 0.3% to 1.0%. The worst pins do not
move. The figures below are the router's, at full load and at 1.25 times
full load, in percent of 0.63 V.

======= ===== ==== ====== ========= ===== ========= ===== ==========================================
Layout  Grade Rail Act.   Full load %     1.25x     %     Worst point
======= ===== ==== ====== ========= ===== ========= ===== ==========================================
G6      1.2   VDD  zero   12.24 mV  1.94  15.30 mV  2.43  (125.71, 68.85) row end beside
                                                          u_lane1.u_dec_hist.u_bank_lo, 35.9 um
                                                          from a feed
G6      1.2   VDD  timed  12.35 mV  1.96  15.43 mV  2.45  same
G6      1.2   VSS  zero    9.97 mV  1.58  12.47 mV  1.98  (100.28, 69.12) u_lane0.u_dec_hist.u_bank_lo
                                                          clock tap (BUFx4f), 23.4 um
G6      1.2   VSS  timed  10.09 mV  1.60  12.61 mV  2.00  same
G6      1.0   VDD  zero   10.25 mV  1.63  12.81 mV  2.03  as G6 1.2 VDD
G6      1.0   VDD  timed  10.34 mV  1.64  12.92 mV  2.05  same
G6      1.0   VSS  zero    8.35 mV  1.33  10.44 mV  1.66  as G6 1.2 VSS
G6      1.0   VSS  timed   8.45 mV  1.34  10.56 mV  1.68  same
H4      1.2   VDD  zero   12.84 mV  2.04  16.05 mV  2.55  (13.99, 66.69) u_lane0.u_enc_hist.u_bank_lo
                                                          clock tap (BUFx8), 35.9 um
H4      1.2   VDD  timed  12.97 mV  2.06  16.21 mV  2.57  same
H4      1.2   VSS  zero   15.23 mV  2.42  19.04 mV  3.02  (58.64, 66.42) u_lane0.u_dec_hist.u_bank_lo
                                                          clock tap (BUFx12f), 34.9 um
H4      1.2   VSS  timed  15.39 mV  2.44  19.23 mV  3.05  same
H4      1.0   VDD  zero   10.75 mV  1.71  13.44 mV  2.13  as H4 1.2 VDD
H4      1.0   VDD  timed  10.86 mV  1.72  13.57 mV  2.15  same
H4      1.0   VSS  zero   12.75 mV  2.02  15.93 mV  2.53  as H4 1.2 VSS
H4      1.0   VSS  timed  12.87 mV  2.04  16.09 mV  2.55  same
======= ===== ==== ====== ========= ===== ========= ===== ==========================================

Full load in the router (cells, macro views and added macro powers):
G6 45.83 / 47.06 mW (zero / timed, 1.2 GHz) and 38.47 / 39.50 mW (1.0
GHz), H4 46.10 / 47.13 mW and 38.70 / 39.55 mW. The cell power of the
script is 0.08 mW above the power checks' (16.49 against 16.41 mW, G6 1.2
GHz timed), since the database also holds the taps, fillers and spares.

Only H4's VSS at 1.2 GHz comes within 0.2 points of 3%: 3.05% here, and
2.81% by sign-off with zero-delay activity (scaled by the timed rise of
this script, about 2.82%). The router puts it over the limit. No other
rail of either layout reaches 2.8% in either tool, so the landscape grid
stays as it is.

8.3 Bad inputs
--------------

``make check-ir-timed-bad`` on G6 at 1.2
GHz ran the script three times, and each run ended non-zero with the
script's own message::

   [ERROR FLW-1281] ir_timed: IR_SAIF file '.../bad/missing.saif' is missing or empty.
   [ERROR FLW-1286] ir_timed: .../bad/partial.saif annotates 4.3% of the 259072 pins, under 90.0%.
   [ERROR FLW-1281] ir_timed: IR_SOURCES file '.../bad/missing.power.toml' is missing or empty.

A first version of the partial case cut the SAIF without closing it, and
the timer's reader stopped on it with its own error before the script's check, so
the case now closes the brackets after the first 2,000 nets.

9 Unchecked and weak points
===========================

* The slack that each repair saw when it padded an end was not measured.
  The tree and global route databases have no extracted parasitics, and
  the report times only databases that do.
* The role of a resized cell is inferred, not read. The cause "margin"
  counts only repair-round pads, since the tree and global route repairs
  do not log their near-miss padding apart.
* The pad delays and the "pad less" test use the fast corner's cell delay
  on the worst path alone and ignore the load change of a removed pad.
* The placement paths' cause is traced to the row-length inputs' pull, but
  no placement was rerun to confirm it.
