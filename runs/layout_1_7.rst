..
   ==========================================================================
   layout_1_7.rst      layouts and sign-off of release 1.7
   ==========================================================================

==========================================================================
Runs G6, H4 and F19 to F22: layouts of release 1.7
==========================================================================

1 Layouts
=========

Both layouts are ``make layout`` of release 1.5's netlist (RTL
``e1809a4``) at 833.3 ps with the clock network of specification section
16, on 7 threads each, side by side: run G6 in the landscape outline and
run H4 (``OUTLINE=tall``) in the portrait outline. ``make layout`` now ends
with the leakage stage, whose variant ``leak`` is the final layout that
sign-off, the own checks and the hand-off read. Both runs gave the same
final files as the trial layouts J8 and K5 of the same settings (*Clock
network trial of release 1.7*). The flow's figures at each stage are
listed below.

========================== ============ ============= ============ ============
Stage                      G5 (1.6)     G6            H3 (1.6)     H4
========================== ============ ============= ============ ============
Placement, worst setup     +1.8 ps      -311.2 ps     +16.3 ps     -5.9 ps
Tree, setup and hold       +20.1, +5.9  +20.8, +6.1   +26.2, n/a   +20.6, +7.2
Global route, setup, hold  +35.4, +10.2 +38.1, +10.1  +27.9, +7.0  +32.5, +9.7
Global route, overflow     1 gcell edge 5 gcell edges 1 gcell edge 1 gcell edge
Global route, wire         625,670 um   623,025 um    666,683 um   670,299 um
Routed, setup              +30.8 ps     +23.3 ps      +13.2 ps     +20.9 ps
Repair round, setup, hold  +29.1, +9.1  +23.9, +9.9   +13.2, +8.4  +19.7, +9.3
Leakage stage, setup, hold n/a          +20.0, +10.2  n/a          +19.8, +10.7
========================== ============ ============= ============ ============

The landscape placement missed by 311 ps on the encoders' history address
paths (12 endpoints), against +1.8 ps in G5. With the hold cells freed,
placement's own repair placed about 935 HB1xp67 cells besides the 40
spare ones, where G5's placement had the spares alone. Whether they lie on
those paths was not traced. The repair after the tree mended the paths
(-369.5 ps before it, +2.5 ps after resizing 16,504 cells and adding 743
buffers), and every later stage met its margin. The portrait placement
placed about 750 of them and missed by 5.9 ps on one path.

In the leakage stage the skew trim swapped 19 clock cells in G6 (skew of
the trim's own measure 35.7 to 26.7 ps, of the late arrivals) and 6 in H4
(23.1 to 22.0 ps), and the recovery moved the cells below to slower
flavours.

==================================== =============== ===============
Leakage stage                        G6              H4
==================================== =============== ===============
SLVT to LVT                          4,014           3,563
SLVT to RVT                          1,421           1,762
LVT to RVT                           4,341           3,680
SLVT cells after                     1,120           806
Worst setup, slow, before and after, +19.4, +19.4 ps +22.8, +20.0 ps
the stage's timer
Worst hold, fast, both modes, flow   +10.2 ps        +10.7 ps
==================================== =============== ===============

2 Sign-off
==========

``signoff run signoff/NAME.toml --record`` on each layout gave the lines
below: F19 (``rlc_slice_1g2``) and F20 (``rlc_slice``) on G6, F21
(``rlc_slice_tall_1g2``) and F22 (``rlc_slice_tall``) on H4. Each run's
``rebuilt`` check judged the outline's committed views against the views
that ``make handoff`` had built from the same layout.

::

   SIGNOFF PASS rlc_slice_1g2: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rlc_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rlc_slice_tall_1g2: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS rlc_slice_tall: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  rebuilt      7 of 7 items passed, 4 s

The main figures of the four runs are listed below.

========================== ========= ========= ========= =========
Figure                     F19       F20       F21       F22
========================== ========= ========= ========= =========
Core clock                 833.3 ps  1000 ps   833.3 ps  1000 ps
Setup, slow corner         +18.9 ps  +185.6 ps +20.6 ps  +187.3 ps
Hold, fast corner          +10.1 ps  +10.1 ps  +10.7 ps  +10.7 ps
Mean insertion delay       289.3 ps  289.3 ps  285.7 ps  285.7 ps
Clock skew                 23.8 ps   23.8 ps   21.6 ps   21.6 ps
Port-register skew         10.8 ps   10.8 ps   12.5 ps   12.5 ps
Clock power                4.07 mW   3.40 mW   4.30 mW   3.58 mW
Full load for IR           45.9 mW   38.5 mW   46.3 mW   38.8 mW
Static IR drop, worst rail 1.66% VDD 1.39% VDD 2.03% VSS 1.70% VSS
Run time                   19.2 min  24.2 min  17.3 min  19.3 min
========================== ========= ========= ========= =========

3 Own checks
============

``make own-checks`` and ``make own-checks OUTLINE=tall`` passed every
check on the ``leak`` variant, each beside a sign-off run. The power
checks ran at both grades with timed and zero-delay activity, and the
ratios are those of the encoders alone, the decoders alone and idle.

================================= ==================== ====================
Check                             G6                   H4
================================= ==================== ====================
SLVT share                        1.93% (1,120 cells)  1.40% (806 cells)
Flops behind clock gates          98.83%               98.83%
Starting utilization              48.99%, 49.29% with  49.02%, 49.32% with
                                  spares               spares
Spares                            800 kept, inputs low 800 kept, inputs low
Scan shift                        17 chains, 11,003    17 chains, 11,003
                                  flops                flops
Four-state reset, RTL and netlist pass                 pass
Port-register spread, slow, fast  10.9, 10.6 ps        12.4, 10.7 ps
Hand-off LEF                      74 strips open       47 strips open
Ratios, 1.2 GHz timed             59.0, 43.5, 2.2%     57.3, 45.2, 2.1%
The same, zero delay              57.9, 44.8, 2.4%     56.5, 46.0, 2.3%
The same, 1.0 GHz timed           59.1, 43.6, 2.3%     57.4, 45.2, 2.2%
The same, 1.0 GHz zero delay      57.9, 44.8, 2.5%     56.6, 46.1, 2.4%
Full load, 1.2 GHz, timed         16.41 mW, leakage    16.49 mW, leakage
                                  0.034 mW (0.21%)     0.028 mW (0.17%)
Full load, 1.0 GHz, timed         13.70 mW (0.25%)     13.77 mW (0.20%)
Idle macros' enables              low                  low
================================= ==================== ====================

The utilization check reads the placed DEF for its layout figure, so its
"final" utilization (53.42% and 53.43%) is the placement's, as in earlier
releases. The same script on the routed DEF of the final layout gives
54.37% (54.07% without spares) for G6 and 54.28% (53.98%) for H4, against
55.21% (54.90%) for G5 and 55.18% (54.87%) for H3.

The IR maps of both rails at 1.25 times each grade's full load (``make
ir-maps``) are listed below, in mV and in percent of 0.63 V.

=========================== =============== =============== ============= ===============
Rail                        G6, 1.2 GHz     G6, 1.0 GHz     H4, 1.2 GHz   H4, 1.0 GHz
=========================== =============== =============== ============= ===============
VDD at 1.25 times full load 14.55 mV, 2.31% 12.18 mV, 1.93% 14.50 mV, 2.3 0% 12.13 mV, 1.93%
VSS at 1.25 times full load 12.33 mV, 1.96% 10.33 mV, 1.64% 17.72 mV, 2.8 1% 14.84 mV, 2.35%
=========================== =============== =============== ============= ===============

With the bump checkerboard turned over, the case of every other portrait
slice at the pitch of 150 um (``make ir-flipped OUTLINE=tall GRADE=1g2``,
run I2, ``--only ir`` in 8.5 min), H4 at 1.2 GHz gives 15.29 mV (2.43%)
on VDD and 16.77 mV (2.66%) on VSS at 1.25 times full load, both at the
lane 0 decoder history low bank's clock tap, against 15.46 and 16.81 mV
for H3 (run I1). Every figure of this section is within the limit of
18.90 mV (3% of 0.63 V).

4 Against release 1.6
=====================

Each new layout is set beside its release 1.6 layout below, figure by
figure. Figures of G5 and H3 are from sign-off runs F15 and F17, the
survey and the power parts of *Clock network baseline of release 1.6*, and
from the power checks of release 1.6. Figures of G6 and H4 are from F19,
F21, ``make flow-survey`` and ``make power-parts`` on the ``leak`` variant
and the own checks above. Power is at 1.2 GHz, full load, timed activity,
typical corner.

================================ =========== =========== ====== =========== =========== ======
Figure                           G5          G6          Change H3          H4          Change
================================ =========== =========== ====== =========== =========== ======
Clock group power                4.958 mW    4.068 mW    -17.9% 4.413 mW    4.297 mW    -2.6%
Skew over all registers, slow    21.7 ps     23.2 ps     +1.5   29.7 ps     21.1 ps     -8.6
Skew over all registers, fast    22.6 ps     23.8 ps     +1.2   35.1 ps     21.6 ps     -13.5
Hold buffers                     3,874       2,196       -43.3% 3,814       1,922       -49.6%
Hold buffers, area               313.5 um2   141.0 um2   -55%   319.1 um2   119.8 um2   -62%
Leakage, standard cells          0.106 mW    0.034 mW    -68%   0.119 mW    0.028 mW    -76%
Mean insertion delay, slow       349.0 ps    289.3 ps    -59.7  344.6 ps    285.7 ps    -58.9
Port to root gate output         88.6 ps     71.7 ps     -16.9  70.4 ps     62.3 ps     -8.1
Root gate to lower gate output   220.0 ps    185.1 ps    -34.9  232.8 ps    189.5 ps    -43.3
Lower gate output to register    42.0 ps     34.7 ps     -7.3   42.7 ps     35.0 ps     -7.7
Macro clock pins' lead, mean     39 ps       33 ps       -6     38 ps       41 ps       +3
Port-register spread, sign-off   13.0 ps     10.8 ps     -2.2   13.2 ps     12.5 ps     -0.7
Setup at 1.2 GHz, sign-off       +27.7 ps    +18.9 ps    -8.8   +14.3 ps    +20.6 ps    +6.3
Setup, flow's final report       +29.1 ps    +20.0 ps    -9.1   +13.2 ps    +19.8 ps    +6.6
Hold, sign-off, fast             +9.1 ps     +10.1 ps    +1.0   +8.4 ps     +10.7 ps    +2.3
Clock buffers and inverters      911         728         -20%   685         713         +4%
Clock buffer area                165.6 um2   106.3 um2   -36%   127.0 um2   106.3 um2   -16%
Clock wire                       24,306 um   23,140 um   -4.8%  24,655 um   23,772 um   -3.6%
Placed cells                     59,965      57,945      -3.4%  59,703      57,579      -3.6%
Cell area                        9,389 um2   9,134 um2   -2.7%  9,377 um2   9,101 um2   -2.9%
Utilization, routed, no spares   54.90%      54.07%      -0.83  54.87%      53.98%      -0.89
Global route wire                625,670 um  623,025 um  -0.4%  666,683 um  670,299 um  +0.5%
Global route overflow            1           5           +4     1           1           0
Static IR drop, full load, worst 1.71% VDD   1.66% VDD   -0.05  2.03% VSS   2.03% VSS   0
SLVT share                       11.34%      1.93%       -9.41  12.66%      1.40%       -11.26
Full load, standard cells        17.622 mW   16.409 mW   -6.9%  17.439 mW   16.494 mW   -5.4%
Clock buffers, internal          2.012 mW    1.273 mW    -37%   1.507 mW    1.406 mW    -6.7%
Branch nets                      1.158 mW    0.987 mW    -15%   1.067 mW    1.058 mW    -0.9%
Leaf nets                        1.200 mW    1.220 mW    +1.6%  1.257 mW    1.250 mW    -0.5%
Macro tap nets                   0.296 mW    0.296 mW    0      0.296 mW    0.296 mW    0
Lower gates, internal            0.263 mW    0.262 mW    0      0.263 mW    0.263 mW    0
Flops at the clock pin           4.141 mW    4.131 mW    -0.2%  4.136 mW    4.130 mW    -0.1%
Hold buffers, power              0.373 mW    0.132 mW    -65%   0.394 mW    0.158 mW    -60%
Sequential                       6.054 mW    6.056 mW    0      6.071 mW    6.061 mW    -0.2%
Combinational                    6.505 mW    6.254 mW    -3.9%  6.836 mW    6.110 mW    -10.6%
Encoders, decoders, idle         59.3, 43.8, 59.0, 43.5,        58.8, 44.2, 57.3, 45.2,
                                 2.9%        2.2%               2.8%        2.1%
================================ =========== =========== ====== =========== =========== ======

The differences over a few percent have the causes below. The clock
group here includes the clock cells' leakage, as ``make power-parts``
gives it.

* Clock power. In G6 the clock buffers' internal power fell by 37% and
  the branch nets' by 15%: the LVT tree has 183 fewer buffers and a
  third less buffer area than G5's RVT tree. The leaf nets, the macro
  taps, the lower gates and the flops' clock pins are the registers' own
  load and did not move. H3's stock tree already had 226 fewer buffers
  than G5's, and the balanced LVT tree of H4 has 28 more than H3's, so its
  buffers' internal power fell by 7% only and the clock group by 2.7%.
  The target of 15% is met in the landscape outline and missed in the
  portrait outline (section 5).
* Skew. The trim took G6 from the routed tree's 30.9 ps to 23.2 ps and
  H4 to 21.1 ps at the slow corner. G6 stays 1.5 ps above G5, whose stock
  tree was balanced on data paths within the builder's bound.
* Hold buffers. By the class of their worst path, the buffers on scan
  paths fell from 1,445 to 353 (G6) and from 1,560 to 437 (H4), with the
  chains grouped by gate domain, and those on paths from the input ports
  from 1,978 to 1,346 and from 2,019 to 1,275, with the hold cells. Those
  into the macros rose from 45 to 148 and from 73 to 97, since the taps'
  lead came out at 33 ps against 39 ps in G5. The buffers' area and power
  fell by more than their count.
* Leakage and SLVT share. The leakage stage moved about 10,000 cells to
  slower flavours in each layout (SLVT cells 6,801 to 1,120 and 7,559 to
  806).
* Insertion delay. The LVT buffers shortened every stage of the tree,
  most between the root gates and the lower gates (35 ps).
* Setup. G6 keeps +18.9 ps against G5's +27.7 ps, since the repair round
  and the leakage stage aim at 25 and 20 ps and give the rest to leakage.
  H4 gains, since the repair round now mends setup to 25 ps.
* Full load falls by 5 to 7%. In G6 the clock tree gives most of it, in
  H4 the combinational logic (-0.73 mW), whose cells the repair round no
  longer resizes for power and the leakage stage moves to slower flavours
  with lower internal power.
* Global route overflow in G6 (5 gcell edges against 1) was cleared by the
  detailed router, and ``routing`` and ``drc`` passed.

5 Open
======

* The clock power of the portrait outline fell by 2.6% (4.413 to
  4.297 mW) against the target of 15%. The trials tried three different
  ways beyond the balanced LVT tree: placement that prices the clock pins
  (D15, D18: 7% below D0 in the estimate, at 7 ps more skew and 2 to 6 ps
  less setup at global route), lower gates as leaves of the tree (D16,
  D17: 12 and 17%, at 44 to 66 ps of skew; D19 with the gates' sizes
  free, 42 ps) and SLVT tree buffers (D13: 3%). None met the target with
  the skew target held. What limits it is that the leaf nets, the macro
  taps and the lower gates, 1.8 mW of the portrait's 4.3 mW clock group,
  carry the registers' own load, and that H3's stock tree was already
  lean.
* With the hold cells freed, placement's own repair also places them, and
  G6's placement came out 311 ps short on the history address paths,
  mended after the tree. Whether the hold cells cause it was not traced,
  and freeing them for hold repair alone was not tried.
* The utilization check's layout figure reads the placed DEF (section 3).
* The skew trim on the routed layout judges its floors on the extracted
  wires of the flow's timer, and sign-off's figures differ from the flow's
  by about 1 ps.
* Every timing and power figure rests on the typical-only fake SRAM views
  and is an estimate.
