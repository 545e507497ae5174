..
   ==========================================================================
   clock_baseline.rst  clock network and hold buffers of release 1.6
   ==========================================================================

==========================================
Clock network baseline of release 1.6
==========================================

1 Databases and runs
====================

The clock network of release 1.6 (commit ``bd4578a``) was surveyed on the
repair-round databases (variant ``eco``) of both signed-off layouts, G5 in
the landscape outline and H3 in the portrait outline. Both were read from
kept copies of their flow folders, named ``$G5`` and ``$H3`` below, and
timed with their extracted parasitics at the slow and fast corners. Each
survey ran once with the 1.2 GHz functional constraints and once with the
shift constraints, and the second run compared its hold buffers with the
first. The commands were the following, on 4 threads, in about 30 s for
each layout.

.. code-block:: sh

   make flow-survey LAYOUT_BUILD=build/h_survey/land \
     FLOW_SURVEY_DIR=$G5/results/asap7/rlc_slice/eco FLOW_SURVEY_OUT=$PWD/build/h_survey/land
   make flow-survey OUTLINE=tall LAYOUT_BUILD=build/h_survey/tall \
     FLOW_SURVEY_DIR=$H3/results/asap7/rlc_slice/eco FLOW_SURVEY_OUT=$PWD/build/h_survey/tall
   make flow-survey-bad LAYOUT_BUILD=build/h_survey/land \
     FLOW_SURVEY_DIR=$G5/results/asap7/rlc_slice/eco FLOW_SURVEY_OUT=$PWD/build/h_survey/land
   make flow-survey LAYOUT_BUILD=build/h_survey/land FLOW_SURVEY_VARIANT=base \
     FLOW_SURVEY_STAGE=4_cts FLOW_SURVEY_MODES=func \
     FLOW_SURVEY_DIR=$G5/results/asap7/rlc_slice/base FLOW_SURVEY_OUT=$PWD/build/h_survey/land_base

Arrivals are midway between early and late, as the port budgets count
them. Register figures leave out the macro clock pins and the clock pins
of the gates. A lower gate is any clock gate other than the four root
gates, whether inferred by synthesis (``clockgate*``) or instantiated in a
module (the valid-flag groups of the encoder dictionaries). A gate domain
is the set of registers whose nearest gate is the same one. Every figure
rests on the typical-only views of the fake macros and is an estimate.

2 Tree
======

The clock networks of both layouts are compared below. Buffers include the
12 macro taps, and wire is the routed length of every net from the clock
port to the sinks.

=============================== ================ ================
Figure                          G5 (landscape)   H3 (portrait)
=============================== ================ ================
clk root gates                  4                4
clk lower gates, inferred       322              322
clk lower gates, in modules     32               32
clk clock buffers               550              461
clk leaf buffers                349              207
clk inverters                   0                5
clk macro taps                  12               12
clk buffers and inverters       911              685
clk buffer area                 165.6 um2        127.0 um2
clk register sinks              10,725           10,725
clk macro clock pins            20               20
clk nets, leaf nets             1,270, 589       1,044, 486
clk wire                        24,306 um        24,655 um
ring_clk lower gates            8                8
ring_clk buffers                39               37
ring_clk wire                   399 um           418 um
=============================== ================ ================

The depth of each branch, counted in cells from the clock port, is given
below. The builder balanced the branches by putting buffers ahead of the
root gates, so the root gates do not stand at one level.

========== ================== ================== ================== ==================
Branch     G5 root gate       G5 lower gates,    H3 root gate       H3 lower gates,
                              registers                             registers
========== ================== ================== ================== ==================
enc0       1                  6 to 7, 9 to 10    1                  7, 9 to 10
enc1       2                  8 to 9, 10 to 11   1                  6 to 7, 8 to 9
dec0       3                  8, 10 to 11        2                  6 to 7, 9
dec1       3                  7 to 8, 10         2                  6 to 7, 9
ungated    none               8, 10              none               8, 9 to 10
========== ================== ================== ================== ==================

3 Insertion delay
=================

The mean arrival at the register clock pins is split by stage below. Each
stage is averaged over the registers that pass through it.

=========================================== ========== ======= ======= ======= =======
Stage                                       Registers  G5      H3      G5      H3
                                                       slow    slow    fast    fast
=========================================== ========== ======= ======= ======= =======
Port to register, all                       10,725     349.0   344.6   187.7   187.1
Port to root gate output                    10,442     88.6    70.4    44.8    34.5
Root gate output to lower gate output       9,606      220.0   232.8   121.7   131.2
Lower gate output to register               9,806      42.0    42.7    22.3    22.7
Root gate output to register, no lower gate 836        240.9   260.0   132.2   143.7
Port to lower gate output, no root gate     200        311.1   298.6   159.9   148.8
Port to register, no gate                   83         351.4   347.3   180.4   175.0
Port to macro clock pin                     20         310.2   306.7   160.1   164.2
=========================================== ========== ======= ======= ======= =======

Times are in ps. At the slow corner, about two thirds of the insertion
delay (220 and 233 ps) lies between a root gate and the lower gates of its
branch, where three to six buffer levels carry the gated clock to the 68
to 104 lower gates of each direction. The path to the root gate outputs
takes 20 to 25%, and the last stage from a lower gate to its registers
only 12%. The macro clock pins arrive 39 ps (G5) and 38 ps (H3) before the
mean register.

4 Skew
======

The skew over all register sinks is listed below.

=================== ================ ================
Corner              G5 (landscape)   H3 (portrait)
=================== ================ ================
Slow                21.7 ps          29.7 ps
Fast                22.6 ps          35.1 ps
=================== ================ ================

The skew figures quoted for release 1.6 (22.6 and 35.1 ps) are those of
the fast corner. At the slow corner G5 is already within 25 ps.

The sinks under each root gate are compared below with the mean of all
registers at the slow corner.

=========== ======= ============ ============ ============ ============
Root gate   Sinks   G5 offset    G5 spread    H3 offset    H3 spread
=========== ======= ============ ============ ============ ============
enc0        2,958   -0.2 ps      21.7 ps      +5.7 ps      18.0 ps
enc1        2,958   +0.8         19.8         -1.8         15.1
dec0        2,263   -0.6         12.1         -2.3         18.8
dec1        2,263   -0.3         8.8          -2.3         21.8
ungated     283     +1.1         8.2          -4.9         20.9
=========== ======= ============ ============ ============ ============

The clk registers fall into 359 gate domains. Inside a domain the spread
is small, and only the root gates' own registers exceed 10 ps at the slow
corner (enc0 and enc1 with 91 registers each at 20.9 and 13.0 ps in G5,
dec0 with 327 at 11.1 ps in H3). The skew is set by the offsets of whole
domains from the mean. In G5 the latest domains are the lane 0 encoder's
packer and the lane 1 encoder's word store, up to +11.8 ps, and the
earliest registers are the enc0 root gate's own. In H3 the latest domains
are again the lane 0 packer, up to +14.8 ps, and the earliest are one
domain of the lane 1 decoder core (-13.8 ps) and six gated domains of the
control unit (-10 to -13 ps at the slow corner and -20 to -22 ps at the
fast corner). The ring clock's skew is 6.5 and 5.0 ps at the slow corner.

5 Hold buffers
==============

The hold buffers (instances named ``hold*``) are counted below. Their
leakage is the typical libraries' cell leakage.

=============================== ================ ================
Figure                          G5 (landscape)   H3 (portrait)
=============================== ================ ================
Hold buffers                    3,874            3,814
BUFx2_ASAP7_75t_R               2,807            2,407
BUFx4_ASAP7_75t_R               1,067            1,407
Area                            313.5 um2        319.1 um2
Leakage, TT                     0.64 uW          0.66 uW
Endpoints behind them           4,373            3,802
Worst path at the fast corner   3,874            3,814
Worst slack 10 to 20 ps         315              124
Worst slack 20 to 40 ps         3,279            2,466
Worst slack 40 ps and more      280              1,224
=============================== ================ ================

Each buffer is classed by the worst hold path through it, which lies at
the fast corner for every buffer. A path into the SI pin of a scan flop
counts as a scan path whatever its launch, and the other classes follow in
the order of the table.

=================================== ================ ================
Class of the worst path             G5 (landscape)   H3 (portrait)
=================================== ================ ================
Scan path, into SI                  1,445            1,560
Input port to register              1,978            2,019
Register to output port             297              0
Register to macro input             45               73
Across gate domains                 109              161
Within one gate domain              0                1
=================================== ================ ================

The scan paths are split below by the gate domains of their launch and
capture registers.

=================================== ================ ================
Scan path launch and capture        G5 (landscape)   H3 (portrait)
=================================== ================ ================
Within one gate domain              17               11
Other domain under the same root    1,207            678
Under different roots               139              787
From a scan input port              82               84
=================================== ================ ================

The walk forward from each buffer through buffers and inverters to its
endpoints agrees closely. In G5, 2,061 buffers reach only flop D pins,
1,442 only SI pins, 297 only output ports and 45 only macro inputs, and in
H3 these are 2,116, 1,558, 0 and 72. The same walk passes 462 and 480
input port buffers (``input*``), 15 and 3 buffers of the setup repair
(``rebuffer*``), 6 and 12 netlist buffers and, in H3, one scan input
buffer. These are not hold buffers and are not counted as such.

The shift run gave the same worst hold slack as the functional run within
0.5 ps for 3,873 of 3,874 buffers in G5 and 3,806 of 3,814 in H3. The scan
flops' hold checks on D and SI carry no mode condition, so both modes time
both pins. A buffer therefore serves the shift mode where its path ends on
SI (1,445 and 1,560 buffers) and the functional mode otherwise (2,429 and
2,254).

6 Leakage by threshold voltage
==============================

The standard cells are counted by threshold voltage below, with the sum of
their typical cell leakage. Fill, decap and tap cells (88,107 and 86,746)
have no leakage in the libraries and are left out.

========= ================= ================= ================= =================
Flavour   G5 cells          G5 leakage        H3 cells          H3 leakage
========= ================= ================= ================= =================
LVT       7,884 (13.2%)     10.1 uW (8.6%)    8,754 (14.7%)     11.0 uW (8.1%)
RVT       45,280 (75.5%)    7.9 uW (6.7%)     43,390 (72.7%)    7.6 uW (5.6%)
SLVT      6,801 (11.3%)     99.3 uW (84.7%)   7,559 (12.7%)     116.4 uW (86.2%)
Total     59,965            0.117 mW          59,703            0.135 mW
========= ================= ================= ================= =================

The sum gives every state of a cell the same weight, and it is 11% and 13%
above the 0.106 and 0.119 mW of the power runs of release 1.6, which weigh
the states by the simulated activity. The SLVT cells are counted below by
the worst setup slack of the paths through them at the slow corner (one
cell in each layout lies on no timed path).

========================= ================ ================
Setup slack at least      G5 SLVT cells    H3 SLVT cells
========================= ================ ================
20 ps                     6,800            7,558
40 ps                     6,730            7,433
60 ps                     6,461            7,250
80 ps                     4,681            6,678
100 ps                    2,194            4,413
150 ps                    483              1,015
200 ps                    114              308
========================= ================ ================

7 Clock power by part
=====================

The clock power of release 1.6 was split by part with ``make power-parts``
on the power runs of both layouts. The script reads what the power report
reads (the final netlist of the ``eco`` variant, its extracted parasitics,
the grade's functional constraints, the timed activity of the measured
window and the typical libraries) for the workload run at full load and
for the encoder and decoder runs alone, at 1.2 and 1.0 GHz. The power runs
had been made on netlists and parasitics identical to the kept copies
(same SHA-256), and each split took about three minutes on one thread,
three at a time. The commands were the following, and the same again with
``GRADE=1g0`` and ``--period-ns 1.0``.

.. code-block:: sh

   make -j3 power-parts GRADE=1g2 POWER_PARTS_DIR=build/h_power_parts/land/1g2 \
     POWER_PARTS_NETLIST=$G5/results/asap7/rlc_slice/eco/6_final.v \
     POWER_PARTS_SPEF=$G5/results/asap7/rlc_slice/eco/6_final.spef
   make -j3 power-parts OUTLINE=tall GRADE=1g2 POWER_PARTS_DIR=build/h_power_parts/tall/1g2 \
     POWER_PARTS_NETLIST=$H3/results/asap7/rlc_slice/eco/6_final.v \
     POWER_PARTS_SPEF=$H3/results/asap7/rlc_slice/eco/6_final.spef
   python3 scripts/power_parts.py --period-ns 0.8333 --rst \
     --outline G5=build/h_power_parts/land/1g2 --outline H3=build/h_power_parts/tall/1g2

The clock group is the timer's own, which holds every cell whose outputs
all carry a clock, so the flops lie outside it. Its nets are classed from
the ``clk`` port down. The trunk runs from the port to the clock inputs of
the four root gates. Below it, a net that clocks a macro is a tap, a net
that clocks flops is a leaf, and a net that drives only buffers and gates
is a branch. The ring clock's tree is one row. The timer charges a net's
switching power to its driver, and the wire's share of it is taken as the
wire's share of the net's capacitance. In all twelve runs the parts added
up to the clock group within 0.0001%, and the clock group equalled the
power report's ``clock_total_mw`` of the same run to the last printed
digit (1 nW). The script fails beyond 0.5%. The nets of the two clock
ports are driven from outside the block and get no power from the timer,
so they are estimated as half C V squared times their transition density,
with V taken from the clock nets that the timer does price (0.700 V in
every run).

The flops' share at the clock pin was found by holding every other pin of
every flop still at its recorded duty and reading their internal power
again. What remains is the clock pin's own internal power tables under the
recorded states. The clock-to-output arcs draw power only when the output
changes, so they stay with the data. The figure follows how the kit's
tables divide a clock edge's energy between the clock pin and those arcs,
and it holds for the clock slew of this tree. The macros' clock pins are
in the macro group and are left out.

The parts at 1.2 GHz are listed below in uW, for the workload run (full)
and for the encoder (enc) and decoder (dec) runs alone. The wire rows are
shares of the net rows above them, and the clock group is the sum of the
other rows from the trunk nets to the ring clock tree.

========================== ======= ======= ====== ======= ======= ======
Part, uW                   G5 full G5 enc  G5 dec H3 full H3 enc  H3 dec
========================== ======= ======= ====== ======= ======= ======
Trunk nets                 9.8     9.8     9.8    3.7     3.7     3.7
Branch nets                1157.9  699.8   507.0  1067.0  624.2   494.2
Leaf nets                  1199.7  560.3   682.1  1257.0  593.8   709.4
Macro tap nets             296.3   148.1   148.2  296.3   148.1   148.2
Leaf nets, wire            364.6   199.4   175.1  421.9   232.9   202.5
Wire of these nets         731.6   432.5   330.8  777.2   446.9   367.1
Clock buffers, internal    2012.2  1125.2  1007.9 1507.0  795.3   796.6
Lower gates, internal      262.6   162.7   104.0  262.5   163.1   103.5
Root gates, internal       5.8     3.7     3.7    5.7     3.7     3.7
Clock cells, leakage       0.5     0.5     0.5    0.4     0.4     0.4
Ring clock tree            13.2    13.2    13.2   13.3    13.3    13.3
Clock group                4957.9  2723.3  2476.3 4412.9  2345.6  2273.1
Clock port nets, estimate  4.6     4.6     4.6    7.2     7.2     7.2
Flops, internal            5539.1  2595.7  3111.8 5554.8  2597.3  3126.6
Flops, at the clock pin    4140.6  1794.6  2519.2 4135.5  1792.5  2516.2
Clock group and clock pins 9098.5  4517.9  4995.6 8548.4  4138.1  4789.2
Standard cells             17622.3 10454.2 7716.6 17438.6 10258.6 7716.1
Hold buffers, internal     278.5   216.0   49.5   289.8   208.7   67.7
Hold buffers, switching    94.2    75.3    15.5   103.9   70.6    29.6
Hold buffers, leakage      0.4     0.5     0.5    0.5     0.6     0.6
Leakage of RVT cells       7.0     7.5     7.5    6.8     7.3     7.3
Leakage of LVT cells       9.0     9.5     9.9    9.9     10.6    11.1
Leakage of SLVT cells      90.0    94.3    110.9  102.6   110.0   125.3
========================== ======= ======= ====== ======= ======= ======

The same parts at 1.0 GHz are listed below.

========================== ======= ====== ====== ======= ====== ======
Part, uW                   G5 full G5 enc G5 dec H3 full H3 enc H3 dec
========================== ======= ====== ====== ======= ====== ======
Trunk nets                 8.2     8.2    8.2    3.1     3.1    3.1
Branch nets                965.7   583.6  422.8  889.9   520.5  412.1
Leaf nets                  1000.6  467.4  568.8  1048.4  495.3  591.6
Macro tap nets             247.1   123.5  123.6  247.1   123.6  123.6
Leaf nets, wire            304.1   166.3  146.1  351.9   194.3  168.9
Wire of these nets         610.1   360.7  275.8  648.2   372.7  306.1
Clock buffers, internal    1678.2  938.4  840.5  1256.9  663.3  664.3
Lower gates, internal      219.1   135.8  86.8   219.0   136.1  86.4
Root gates, internal       4.8     3.1    3.1    4.8     3.1    3.1
Clock cells, leakage       0.5     0.5    0.5    0.4     0.4    0.4
Ring clock tree            13.2    13.2   13.2   13.3    13.3   13.3
Clock group                4137.3  2273.7 2067.4 3682.9  1958.7 1897.9
Clock port nets, estimate  3.9     3.9    3.9    6.0     6.0    6.0
Flops, internal            4621.9  2166.8 2596.8 4634.9  2168.1 2609.1
Flops, at the clock pin    3455.2  1498.4 2102.5 3450.8  1496.6 2099.8
Clock group and clock pins 7592.5  3772.1 4169.8 7133.7  3455.3 3997.7
Standard cells             14720.2 8742.1 6462.2 14569.5 8581.6 6462.3
Hold buffers, internal     232.2   180.2  41.3   241.6   174.1  56.4
Hold buffers, switching    78.5    62.8   12.9   86.6    58.9   24.7
Hold buffers, leakage      0.4     0.5    0.5    0.5     0.6    0.6
Leakage of RVT cells       7.0     7.5    7.5    6.8     7.3    7.3
Leakage of LVT cells       9.0     9.5    10.1   9.9     10.6   11.1
Leakage of SLVT cells      90.0    94.4   112.5  102.7   110.1  125.3
========================== ======= ====== ====== ======= ====== ======

The counts of nets and cells below depend on the netlist alone, so every
run of a layout gives the same.

================ ====== ======
Count            G5     H3
================ ====== ======
Trunk nets       4      2
Branch nets      677    556
Leaf nets        577    474
Macro tap nets   12     12
Clock buffers    911    685
Lower gates      354    354
Root gates       4      4
Ring clock nets  48     46
Ring clock cells 47     45
Flops            11,083 11,083
Hold buffers     3,874  3,814
RVT cells        45,280 43,390
LVT cells        7,884  8,754
SLVT cells       6,801  7,559
================ ====== ======

At full load at 1.2 GHz the clock group is 4.96 mW in G5 and 4.41 mW in
H3, 28% and 25% of the standard-cell power. The clock buffers' internal
power is the largest part (2.01 and 1.51 mW), followed by the leaf nets
(1.20 and 1.26 mW) and the branch nets (1.16 and 1.07 mW). The buffers'
internal power is 0.51 mW lower in H3, which has 226 fewer clock buffers,
and that is most of its 0.55 mW lead over G5. The macro taps take
0.30 mW, of which only 2.5 uW is wire, and the lower gates' internal
power is 0.26 mW. The trunk, the root gates, the ring clock tree and the
clock cells' leakage stay under 30 uW together. With one direction alone
the clock group falls to 54.9% (encoders) and 49.9% (decoders) of full
load in G5, and to 53.2% and 51.5% in H3, because the idle direction's
root gate stops its branches. At 1.0 GHz the dynamic figures are about
0.83 times those at 1.2 GHz.

A planned tree can change the buffers' internal power, the branch nets
(0.36 and 0.35 mW of wire and the buffer inputs they drive) and the wire
of the leaf nets (0.36 and 0.42 mW). These come to 3.53 mW of G5's clock
group and 3.00 mW of H3's. Taken on the clock group, the target of 15%
less clock-tree power is 0.74 and 0.66 mW, which is 21% and 22% of that
share. A tree cannot change the flops' clock pins. Their internal power
at the clock pin is 4.14 mW in both layouts, three quarters of the flops'
internal power and nearly as much as the whole clock group, and the pins
on the leaf nets account for another 0.84 mW of those nets' switching
(835.1 uW in both layouts). Together with the macros' clock pins behind
the taps (0.29 mW) and the lower gates' own internal power, about 1.4 mW of the
clock group and all of the clock pins' 4.14 mW can only fall with fewer
enabled cycles. The clock pins' tables also depend on the clock slew, so
a tree with slower edges would raise them.

The hold buffers take 0.37 mW at full load in G5 (0.28 mW internal and
0.09 mW switching) and 0.39 mW in H3, about 2% of the standard-cell power,
and leak 0.4 to 0.6 uW. Most of it is spent in the encoder run (0.29 and
0.28 mW) and little in the decoder run (0.07 and 0.10 mW). The SLVT cells
give 85% and 86% of the standard cells' leakage (90.0 of 106.0 uW and
102.6 of 119.4 uW). The runs with one direction alone leak a little more
than full load, since the leakage of a cell depends on the state of its
inputs.

The figures rest on the typical libraries and on the fake macros'
typical-only views, so they are estimates at TT and say nothing of the
corners. The idle runs and the zero-delay runs were not split, and the
flops' clock-pin share was not checked by a second method such as a sum
of the Liberty tables by hand. The bad-input target ``make
power-parts-bad`` ran on G5 at 1.2 GHz, and each case ended with an error
and the script's own message: parasitics that do not exist, activity
recorded under another scope (the whole run's file, under the testbench's
instance), and the workload's activity against the encoder run's power
report, whose clock group of 2.723348 mW was 82% off the workload's
4.957854 mW.

8 Outcome
=========

The insertion delay goes mostly into the buffered branches between each
root gate and its lower gates, not into the root gates or the last stage
to the registers, so a shorter tree must come from fewer levels in those
branches. The skew is not set inside the gate domains, which are tight,
but by the offsets of a few groups of whole domains. The lane 0 encoder's
packer runs late in both layouts, and in H3 the control unit's gated
domains and one decoder core domain run early. A tree planned by gate
domain can balance those means directly.

The hold buffers mostly serve two classes. About half (51% and 53%) pad
the short paths from the input ports to their first registers, whose
minimum input delay counts from the mean clock arrival. Another 37% and
41% pad scan paths, most of them between registers of different gate
domains, which the stitching by location joins. They lie under different
root gates for 787 buffers in H3 and under one root for 1,207 in G5. Scan
chains kept within a gate domain could remove most of them. The worst hold
slack through most buffers lies well above the repair's 5 ps margin (20 ps
or more for 92% of G5's and 97% of H3's), and the tree stage's own
database already shows it (1,701 of 2,286 buffers above 20 ps in G5's
``4_cts``). The hold buffers and the clock buffers are RVT and leak under
1.2 uW together. The leakage is the SLVT cells', 85% of the total, and
almost all of them lie on paths with 40 ps or more of setup slack.

9 Not checked
=============

The survey was not run on the base variants, on the 1.0 GHz functional
constraints, or on the databases before the final stage, apart from G5's
``4_cts`` and ``5_1_grt`` databases (the last command above, and the same
with ``FLOW_SURVEY_STAGE=5_1_grt``), run as a test of the estimated wires,
where the wire lengths are half perimeters and global routes. Clock power
was not measured here. The cause of the surplus hold slack was not
examined. The leakage figures are the libraries' state-averaged values at
TT and not a power analysis. The bad-input target ran on G5 and every
case ended with an error and the survey's own message: a missing
database, a missing parasitics file, parasitics cut off after 2,000 nets
(1,284 clock drivers without parasitics), constraints without ``clk``,
and constraints with the two clock ports swapped (``clk`` reaching none
of the four root gates).
