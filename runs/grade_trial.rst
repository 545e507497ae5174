..
   ==========================================================================
   grade_trial.rst     trial of the 1.2 GHz grade on the release 1.4 RTL
   ==========================================================================

===============================================
Runs G1 to G3: trial of the 1.2 GHz grade
===============================================

1 Runs
======

Each run times the layout with the grade's functional constraints
(``constraints/rlc_slice_1g2.func.sdc``: 833.3 ps, 30 ps setup
uncertainty, 5% OCV on cells and nets, 10% on the macros, port budgets of
450 ps and 500 ps), with the scan flops and the clock gates in place.
Setup is at the slow corner and hold at the fast one. The path groups come
from ``make flow-paths`` (``scripts/path_groups.tcl``), which names each
endpoint's group by the units of its worst path, lanes merged, and lists
every endpoint under a margin of 60 ps.

===== ============================================= ============================
Run   Netlist                                       Layout
===== ============================================= ============================
G1    release 1.4 as built (RTL ``1aac498``,        ``make synth`` and ``make
      synthesis at 1000 ps)                         flow-place`` to the detailed
                                                    placement, timed at 833.3 ps
G2    release 1.4's RTL, synthesis at 833.3 ps      ``make layout`` at 833.3 ps
                                                    (commit ``9507843``)
G3    RTL ``a3a72df`` (the 16 unloaded XOR gates    ``make layout`` at 833.3 ps
      of release 1.4 removed), synthesis at         with setup repaired to 20 ps
      833.3 ps                                      after the tree and 5 ps in
                                                    the repair round
                                                    (commit ``a2ed881``)
===== ============================================= ============================

2 Slack by stage
================

The worst setup slack, its total and the failing endpoints at each stage
are listed below. Placement is timed with ideal clocks, the tree and global
route with estimated wires and the final layouts with the extracted ones.
The flow's own report gives the tree, global route and final figures,
``make flow-paths`` the placement ones. The sign-off figures come from
``signoff run signoff/rlc_slice_1g2.toml --only slack,clocks`` (G3) and
``--only slack,clocks,electrical,sdc,constrained`` (G2) on the final
layout.

========================= ======================== ================== ==================
Stage                     G1                       G2                 G3
========================= ======================== ================== ==================
Synthesis, cells          48,281                   50,667             48,927
Synthesis, cell area      7,519 um2                7,634 um2          7,575 um2
Placement, worst          -215.4 ps                -20.7 ps           -38.3 ps
Placement, total          -61,357 ps               -32.2 ps           -95.8 ps
Placement, failing        610 of 24,188            2                  3
Tree, worst (flow)        n/a                      +0.6 ps            +13.2 ps
Global route (flow)       n/a                      +13.3 ps           +21.7 ps
Routed (flow)             n/a                      +3.5 ps            +22.5 ps
Repair round (flow)       n/a                      +4.3 ps            +14.7 ps
Sign-off setup            n/a                      +14.9 ps           +15.2 ps
Sign-off hold             n/a                      +9.1 ps            +8.4 ps
Final cells               n/a                      60,733             58,664
========================= ======================== ================== ==================

G2's global routing ended with 7 gcell edges over the adjusted capacity,
none short of tracks, and detailed routing with no violation. Both final
layouts passed sign-off's slack and electrical checks at 833.3 ps.

3 Path groups
=============

The table below lists the groups of the worst paths. G1 is the release 1.4
netlist at placement, G2 the same RTL synthesized for the grade, at
placement and in the final layout. A figure is the group's worst slack
with its failing endpoints in parentheses, and a dash stands for a group
with no endpoint under 60 ps.

=============================================== ================= ============ ============
Group (start -> end)                            G1 placement      G2 placed    G2 final
=============================================== ================= ============ ============
Encoder E3 loop (``e3`` -> ``e3``, ``parked``)  -215.4 (78)       -20.7 (2)    +16.3
Word store -> dictionary valid flags            -210.3 (257)      +51.1        +17.9
Encoder E3 -> packer (``e4_second_low``)        -138.0 (6)        --           +45.6
Word store -> dictionary macro                  -101.9 (1)        --           --
Encoder E1 -> history macro read address        -86.2 (6)         --           +26.6
Word store -> E3 and parking register           -74.2 (27)        +6.1         +47.9
Encoder E1/E3 -> dictionary read valid          -73.4 (76)        +18.9        +25.8
Port ``pix_encL_tuser`` -> ``input_ready``      -68.9 (4)         +16.2        +18.2
E2 match bits (``newest``) -> E3                -66.1 (23)        +45.1        +17.1
Decoder core queue -> ``head_done``             -60.9 (21)        --           +21.1
Decoder core -> dictionary read valid           -57.4 (2)         +50.7        +30.1
Parser pointer loop (``slot_select``)           -55.0 (53)        +31.4        +18.9
Decoder core -> control (``dir_run``)           -48.9 (2)         --           --
Control counters                                -40.9 (2)         +38.4        --
Port ``lnk_decL_tvalid`` -> ``lnk_tready``      -34.6 (2)         +27.2        +23.0
Control -> history macro read address           -28.8 (6)         --           +24.5
Packer (``e4_length`` -> ``hold``)              -27.1 (5)         +55.6        +29.0
Parser -> decoder core entries                  -11.2 (36)        --           --
Port ``lnk_encL_tready`` -> packer              -0.3 (1)          --           +43.5
Decoder core -> ``pix_dec0_tdata`` (no logic)   --                --           +5.0
Port ``pix_encL_tdata`` -> word store slots     --                --           +16.7
=============================================== ================= ============ ============

No path from a macro's clock to output comes under the margin in any run,
and neither do the ring's and the resets' paths, whose bounds of one core
period keep more than 400 ps. The output paths of decoder 0's pixel
register have no logic: in G2 the register's clock arrived behind the root
gate and one inferred gate, 64 ps after the mean that the budget counts
from, and the path to the south edge took 238 ps. The input paths into the
word store and ``input_ready`` come from the south edge as well.

4 Slack histogram
=================

Every setup endpoint at placement, in 25 ps bins by the bin's lower edge:

========== ======== ========
Slack      G1       G2
========== ======== ========
-225 ps    93       0
-200 ps    164      0
-175 ps    1        0
-150 ps    2        0
-125 ps    2        0
-100 ps    3        0
-75 ps     85       0
-50 ps     106      0
-25 ps     154      2
0 ps       447      7
25 ps      658      39
50 ps      714      170
75 ps      536      596
100 ps     595      725
125 ps     973      942
150 ps     1,537    1,416
175 ps     984      1,282
200 ps     439      971
>= 225 ps  16,695   18,038
========== ======== ========

5 Threshold voltages
====================

The mix of the standard cells at placement and in G2's final layout is
listed below (taps, fill and macros left out). The flops are LVT in
synthesis. Synthesis for 833.3 ps gives four times the SLVT cells (4,009
against 1,058), and the placement's buffering and the repair round move
most of them to RVT again.

=================== ========= ========= ======== ========
Netlist             LVT       RVT       SLVT     Cells
=================== ========= ========= ======== ========
G1, synthesis       16,797    30,426    1,058    48,281
G2, synthesis       14,378    32,280    4,009    50,667
G1, placement       10.98%    84.21%    4.81%    54,062
G2, placement       15.19%    76.94%    7.87%    56,537
G2, final           13.49%    82.39%    4.12%    60,733
G3, final           12.95%    80.90%    6.15%    58,664
=================== ========= ========= ======== ========

6 Findings
==========

Release 1.4 as built misses 833.3 ps by 215 ps at placement, in 610
endpoints, most of them in the encoders (E3's decision and bypass compare,
the word store's read into the dictionary's valid flags and the E3 to
packer fields). These are paths that synthesis had mapped for area at
1000 ps. Synthesized for the grade's period, the same RTL is short by only
20.7 ps at placement, in two endpoints of the E3 loop, and meets the grade
after the flow's repair, with sign-off's slack at +14.9 ps. The area grows
by 115 um2 of cells, a starting utilization of 49.08%.

What limits the grade after that are the port paths, whose budgets stay in
picoseconds: the input handshakes into ``input_ready`` and ``lnk_tready``,
the pixel data into the word store, and decoder 0's output register, which
together fill the lowest bins of the final layouts. The internal groups
keep 16 to 30 ps. The plan that follows from this is in section 14 of the
implementation plan.
