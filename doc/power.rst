..
   ==========================================================================
   power.rst              power figures of rlc_slice
   ==========================================================================

========================
AARAU-RLC slice power
========================

1 Design
========

In service one direction of every slice is off, so the power budgets of
``rlc_slice`` are set against full load. Full load is both directions of
both lanes at full rate on a dense stripe pattern. Each direction of a lane
runs on its own root clock gate (``u_gate_enc0``, ``u_gate_enc1``,
``u_gate_dec0`` and ``u_gate_dec1``), which stops every flop and macro clock
of that direction while it is off. The chip enables of its macros are held
low over the same time.

The specification's power targets are listed below. The ratios count
standard cells only, so the macros do not enter them.

=============================== ============================================ ==================
Target                          Limit                                        Checked by
=============================== ============================================ ==================
Idle standard-cell power        at most 15% of full load                     ``make check-power``
One direction, standard cells   at most 65% of full load, each direction     ``make check-power``
Macro chip enables              low in every cycle of the idle and           ``make check-power``
                                one-direction runs
Gated flops                     at least 90%                                 ``make check-gated-flops``
Static IR drop                  2.4% at full load (3% at 1.25 times it)      sign-off
=============================== ============================================ ==================

Idle means both directions off with the ring running. The IR analysis
counts each 1R1W macro at 1.5 mW and each 256x128 macro at 3 mW at full
load for the 1.0 GHz grade, and at 1.8 and 3.6 mW for the 1.2 GHz grade
(section 5). The targets hold at both grades.

2 Measurement
=============

Each figure comes from a run of the self-checking testbench on the final
netlist. Full load is the ``workload`` run, the encoders alone the
``encode`` run, the decoders alone the ``decode`` run and idle the ``idle``
run. Every run prints the start and end of its power window, from its
first input transfer to its last output word. The idle window spans three
status reads through the ring while every input offers words. A second run
of the same test records the activity of every net over that window alone.
The timer then computes the power of the netlist with its extracted
parasitics and that activity at the typical corner. Standard-cell power is
the design's total less the macros. A run whose testbench does not pass
gives no figure.

2.1 Timed activity
------------------

The runs are timed, because a zero-delay run misses the glitches of the
logic (the encoders' shift compares, the E2 read select and the token
decision). The timer writes an SDF file of the routed netlist with its
extracted parasitics at the typical corner, from the same libraries as the
power figures and without the OCV derates of the constraints. The
simulator takes the late delay of each arc. The kit has simulation models
of its RVT cells only, so the simulation copy of the netlist names the RVT
twin of every LVT and SLVT cell, and the SDF file names the same twin while
it keeps the delays of the flavour that is placed.

The parts of the netlist are timed as listed below.

====================== ========================================================
Part                   Timing in the simulation
====================== ========================================================
Standard cells         cell arcs and timing checks of the SDF file in the
                       specify blocks of the kit's models
Clock gates (ICG)      the same as standard cells: the clock-to-output arcs,
                       conditional ones included, and the enable checks
Wires                  every interconnect delay, the block's output ports
                       included
SRAM macros            read delay of the macro view on the output pins of the
                       project's models, which have no specify block
Tie cells              none, since they have no arcs
Testbench              zero delay, so inputs reach the ports at the falling
                       clock edge as in every other run
====================== ========================================================

Timing checks report and never drive a notifier, so a violation cannot make
the run unknown. Every violation from 10 ns on fails the run, except the
data checks at a synchronizer's first stage (section 2.5). Before 10 ns
the core reset is still acting on the all-ones start state, and the
violations there are listed in the run's report only.

2.2 Completeness
----------------

A timed run never falls back to zero delay. Before any timed run, every
instance of the netlist must have its cell in the SDF file with the cell
type of the simulation copy, and every cell of the file must be an instance
of the netlist. Tie cells are the only exception. After each run, the
simulator's own account of the annotation must show every cell matched,
every arc, wire and timing check applied, all twelve macros timed and no
instance left partly annotated. Any other message about annotation or
timing fails the run. ``make check-power-sdf-bad`` shows both checks failing
on a copy of the file with cells missing and on a copy that names another
design.

Every timed run must put out the same words as the zero-delay run of its
test. Each windowed run writes every word of the link outputs of the
encoders and of the pixel outputs of the decoders, with its stream, order
and clock cycle, and the two files must be equal.

2.3 Pulse rejection
-------------------

A pulse shorter than the delay of a cell arc or a wire is rejected in the
timed runs. ``make check-pulse`` drives pulses of 5 to 40 ps into three of
the kit's cells, with an SDF file of 20 ps on the XOR arcs and on one wire,
under the simulator options of the timed power runs. Pulses of 5, 10 and
15 ps left the outputs unchanged, while pulses of 25 and 40 ps passed. XOR
inputs that switch 3 ps apart gave no output pulse, and 30 ps apart gave
one. The path delays measured in the run equal those of the file, and
without delays every pulse passed. The glitch figures of section 3 are
therefore not upper bounds. A pulse slightly shorter than a cell's delay
can still cause a partial swing in silicon, and that power is not counted.
``make check-pulse-bad`` shows the check failing on three bad SDF files.
The case was run on three cells and not repeated on the slice's netlist.

2.4 Make targets
----------------

``make check-power`` makes the four runs and checks the ratios and the
macro enables. It takes the netlist from ``CHECK_NETLIST`` and its
parasitics from ``CHECK_SPEF``. Timed activity is the default, and
``POWER_ACTIVITY=zero`` gives the zero-delay figures, which stay for
comparison. ``scripts/power_table.py`` writes the two
tables of section 3 from the same files. ``make power-groups`` divides the
standard-cell power of one encoder lane into groups by the registers that
each cell feeds, for the run given by ``RUN``, and splits each group of
flops into their power at the clock pin, their other internal power, their
output switching, the clock cells that serve them and the logic that they
drive.

2.5 Speed grades
----------------

The same layout is checked at both speed grades, one grade at a time.
``GRADE=1g2``, the default, runs the testbench with ``+period_ns=0.8333``
and computes power with the 1.2 GHz functional constraints.
``GRADE=1g0`` runs it at 1.0 ns with the 1.0 GHz constraints. The files
of each grade and kind are kept in ``build/checks/power/GRADE/timed`` and
``build/checks/power/GRADE/zero``, so that neither grade overwrites the
other. For example, the zero-delay figures of the 1.0 GHz grade come from
the command below.

.. code-block:: text

   make -j4 check-power GRADE=1g0 POWER_ACTIVITY=zero CHECK_NETLIST=... CHECK_SPEF=...

The ratio check refuses a run whose testbench period or constraints are
not those of the grade, and prints the full-load power with its leakage
share. ``make own-checks`` runs the timed checks at both grades.

The testbench has a time precision of 1 ps, which rounds the half period
of 416.65 ps to 417 ps. The 1.2 GHz runs therefore clock at 834 ps, 0.08%
slower than the 833.3 ps of the constraints. In these runs the core clock
drifts against the ring clock, so a ring request can change inside the
setup window of its synchronizer's first stage, as it can in silicon.
Data check violations at the first stages that the crossings of the
sign-off configuration name are listed in the run's annotation report and
do not fail the run.

3 Results
=========

3.1 Power at 1.2 GHz
--------------------

The figures of the layout of release 1.5 (the repair round's final
netlist of sign-off runs F14 and F15, the RTL of ``e1809a4``) at the
1.2 GHz grade with timed activity are listed below in mW. Clock tree,
sequential and combinational power are internal and switching power of
each group, and leakage is the sum of the three groups' leakage.

============== ========== ========== ============= ======= ============== ====== ============ ===== ======
Figure         Clock tree Sequential Combinational Leakage Standard cells Macros Of full load Limit Result
               mW         mW         mW            mW      mW             mW
============== ========== ========== ============= ======= ============== ====== ============ ===== ======
Full load      4.957      6.054      6.505         0.106   17.622         66.069 100.0%
Encoders alone 2.723      2.912      4.708         0.111   10.454         33.811 59.3%        65%   met
Decoders alone 2.476      3.311      1.802         0.128   7.717          33.808 43.8%        65%   met
Idle           0.228      0.148      0.001         0.134   0.510          1.547  2.9%         15%   met
============== ========== ========== ============= ======= ============== ====== ============ ===== ======

Every ratio meets its limit: the encoders alone draw 59.3% of full load,
the decoders alone 43.8% and idle 2.9%. Leakage is 0.106 mW of the
17.622 mW of standard cells (0.60%), and 1.653 mW of the 83.691 mW with
the macros' views (1.97%). The same netlist with zero-delay activity gives
the figures below.

============== ========== ========== ============= ======= ============== ====== ============ ===== ======
Figure         Clock tree Sequential Combinational Leakage Standard cells Macros Of full load Limit Result
               mW         mW         mW            mW      mW             mW
============== ========== ========== ============= ======= ============== ====== ============ ===== ======
Full load      4.957      5.916      5.605         0.106   16.584         66.068 100.0%
Encoders alone 2.722      2.858      4.009         0.112   9.701          33.811 58.5%        65%   met
Decoders alone 2.475      3.222      1.592         0.130   7.421          33.801 44.7%        65%   met
Idle           0.227      0.148      0.001         0.136   0.512          1.547  3.1%         15%   met
============== ========== ========== ============= ======= ============== ====== ============ ===== ======

3.2 Power at 1.0 GHz
--------------------

The same netlist at the 1.0 GHz grade gives the figures below, with timed
activity first and zero-delay activity second. Leakage is 0.106 mW of
14.720 mW of standard cells (0.72%), and 1.653 mW of 70.080 mW with the
macros' views (2.36%).

============== ========== ========== ============= ======= ============== ====== ============ ===== ======
Figure         Clock tree Sequential Combinational Leakage Standard cells Macros Of full load Limit Result
               mW         mW         mW            mW      mW             mW
============== ========== ========== ============= ======= ============== ====== ============ ===== ======
Full load      4.137      5.052      5.425         0.106   14.720         55.360 100.0%
Encoders alone 2.273      2.431      3.927         0.111   8.742          28.456 59.4%        65%   met
Decoders alone 2.067      2.763      1.502         0.130   6.462          28.451 43.9%        65%   met
Idle           0.193      0.128      0.001         0.135   0.458          1.547  3.1%         15%   met
============== ========== ========== ============= ======= ============== ====== ============ ===== ======

============== ========== ========== ============= ======= ============== ====== ============ ===== ======
Figure         Clock tree Sequential Combinational Leakage Standard cells Macros Of full load Limit Result
               mW         mW         mW            mW      mW             mW
============== ========== ========== ============= ======= ============== ====== ============ ===== ======
Full load      4.136      4.935      4.674         0.106   13.851         55.348 100.0%
Encoders alone 2.273      2.385      3.343         0.112   8.113          28.450 58.6%        65%   met
Decoders alone 2.066      2.689      1.328         0.130   6.213          28.445 44.9%        65%   met
Idle           0.193      0.127      0.001         0.136   0.458          1.547  3.3%         15%   met
============== ========== ========== ============= ======= ============== ====== ============ ===== ======

Clock tree, sequential and combinational power scale with the clock, so
the ratios move by less than 0.3 points between the grades. Leakage rose
from 0.019 mW in release 1.4 to 0.106 mW, with the faster cells that
synthesis for 833.3 ps chose (11.34% SLVT cells against 1.00%) and with
no power recovery in the repair round, which the router took back because
it cost setup slack (section 14.4.3 of the implementation plan). Timed
activity adds 0.75 mW to the encode run at 1.2 GHz and 0.63 mW at
1.0 GHz. On the layout of release 1.4 (run F12) the encoders alone drew
60.2% of 13.974 mW at 1.0 GHz, timed. Between layouts of the same encoder
RTL the encode run moved by up to 0.41 mW, mostly in the clock tree, so a
figure holds for its own layout.

The chip enables of the idle macros stayed low in every cycle of every
run at both grades: all twenty in the ``idle`` run, the ten decoder
enables in the ``encode`` run and the ten encoder enables in the
``decode`` run.

3.3 Sources
-----------

Each figure was made by the testbench run, window and views listed below,
for the 1.2 GHz grade and then the 1.0 GHz grade. Make builds each file of
the last column with ``CHECK_NETLIST`` and ``CHECK_SPEF`` set to the
netlist and parasitics of the same row, ``GRADE`` set to the grade, and
the zero-delay files in the folders ``zero`` with ``POWER_ACTIVITY`` set
to ``zero``.

============== ================== ==== ============ ============================ ==================== ===================== ===============================================
Figure         Testbench run      Seed Window       Netlist                      Parasitics           Corner                Make target
                                       ns
============== ================== ==== ============ ============================ ==================== ===================== ===============================================
Full load      ``+test=workload`` 1    1440 to 3445 ``eco/6_final.v`` at e1809a4 ``eco/6_final.spef`` TT, typical libraries ``build/checks/power/1g2/timed/workload.power``
Encoders alone ``+test=encode``   1    1440 to 3445 ``eco/6_final.v`` at e1809a4 ``eco/6_final.spef`` TT, typical libraries ``build/checks/power/1g2/timed/encode.power``
Decoders alone ``+test=decode``   1    1440 to 3366 ``eco/6_final.v`` at e1809a4 ``eco/6_final.spef`` TT, typical libraries ``build/checks/power/1g2/timed/decode.power``
Idle           ``+test=idle``     1    71 to 4027   ``eco/6_final.v`` at e1809a4 ``eco/6_final.spef`` TT, typical libraries ``build/checks/power/1g2/timed/idle.power``
============== ================== ==== ============ ============================ ==================== ===================== ===============================================

============== ================== ==== ============ ============================ ==================== ===================== ===============================================
Figure         Testbench run      Seed Window       Netlist                      Parasitics           Corner                Make target
                                       ns
============== ================== ==== ============ ============================ ==================== ===================== ===============================================
Full load      ``+test=workload`` 1    1442 to 3846 ``eco/6_final.v`` at e1809a4 ``eco/6_final.spef`` TT, typical libraries ``build/checks/power/1g0/timed/workload.power``
Encoders alone ``+test=encode``   1    1442 to 3846 ``eco/6_final.v`` at e1809a4 ``eco/6_final.spef`` TT, typical libraries ``build/checks/power/1g0/timed/encode.power``
Decoders alone ``+test=decode``   1    1442 to 3752 ``eco/6_final.v`` at e1809a4 ``eco/6_final.spef`` TT, typical libraries ``build/checks/power/1g0/timed/decode.power``
Idle           ``+test=idle``     1    71 to 4027   ``eco/6_final.v`` at e1809a4 ``eco/6_final.spef`` TT, typical libraries ``build/checks/power/1g0/timed/idle.power``
============== ================== ==== ============ ============================ ==================== ===================== ===============================================

The netlist and parasitics are those of the repair round in
``build/flow/results/asap7/rlc_slice/eco`` of release 1.5. From release
1.7 on the power checks read the final layout in
``build/flow/results/asap7/rlc_slice/leak`` (section 3.5). The activity covers every
pin of the netlist. Each run was made with one seed only, and no corner
other than the typical one was computed.

3.4 Portrait outline
--------------------

The portrait layout (run H3, the same netlist in the die of section 15 of
the implementation plan) gives the standard-cell figures below in mW, at
each grade with timed and zero-delay activity, from ``make check-power
OUTLINE=tall`` on its repair round's netlist and parasitics. The runs,
seeds and windows are those of section 3.3, and the files lie under
``build/tall/checks/power``.

============== ======= ============ ============ ============ ============ =====
Figure         Grade   Timed        Of full load Zero delay   Of full load Limit
                       mW                        mW
============== ======= ============ ============ ============ ============ =====
Full load      1.2     17.439       100.0%       16.304       100.0%
Encoders alone 1.2     10.259       58.8%        9.457        58.0%        65%
Decoders alone 1.2     7.716        44.2%        7.369        45.2%        65%
Idle           1.2     0.496        2.8%         0.496        3.0%         15%
Full load      1.0     14.570       100.0%       13.621       100.0%
Encoders alone 1.0     8.582        58.9%        7.912        58.1%        65%
Decoders alone 1.0     6.462        44.4%        6.172        45.3%        65%
Idle           1.0     0.448        3.1%         0.448        3.3%         15%
============== ======= ============ ============ ============ ============ =====

Every ratio meets its limit. Full load is 1.0% below the landscape
layout's at both grades, with 8% more signal wire but 228 fewer clock
buffers. Leakage is 0.119 mW (0.68% of full load at 1.2 GHz and 0.82% at
1.0 GHz), 12% more than the landscape layout's, with 12.66% SLVT cells
against 11.34%. With the macros' views full load is 83.51 mW at 1.2 GHz
and 69.93 mW at 1.0 GHz. The idle macros' chip enables stayed low in
every cycle of every run at both grades.

3.5 Release 1.7
---------------

Release 1.7 keeps the netlist and changes the clock network, the hold
repair and the threshold voltages of both layouts (implementation
specification, section 16). The standard-cell figures of its layouts, run
G6 (landscape) and run H4 (portrait), are listed below in mW, from ``make
check-power`` on the final layout (variant ``leak``) with the runs,
seeds and windows of section 3.3.

============== ===== ====== ============ ====== ============ ====== ============ ====== ============ =====
Figure         Grade G6     Of full load G6     Of full load H4     Of full load H4     Of full load Limit
                     timed               zero                timed               zero
============== ===== ====== ============ ====== ============ ====== ============ ====== ============ =====
Full load      1.2   16.409 100.0%       15.182 100.0%       16.494 100.0%       15.466 100.0%
Encoders alone 1.2   9.684  59.0%        8.783  57.9%        9.457  57.3%        8.746  56.5%        65%
Decoders alone 1.2   7.140  43.5%        6.801  44.8%        7.448  45.2%        7.118  46.0%        65%
Idle           1.2   0.365  2.2%         0.365  2.4%         0.352  2.1%         0.352  2.3%         15%
Full load      1.0   13.696 100.0%       12.670 100.0%       13.765 100.0%       12.906 100.0%
Encoders alone 1.0   8.088  59.1%        7.335  57.9%        7.896  57.4%        7.302  56.6%        65%
Decoders alone 1.0   5.965  43.6%        5.682  44.8%        6.220  45.2%        5.945  46.1%        65%
Idle           1.0   0.320  2.3%         0.320  2.5%         0.307  2.2%         0.307  2.4%         15%
============== ===== ====== ============ ====== ============ ====== ============ ====== ============ =====

Every ratio meets its limit, and the idle macros' chip enables stayed low
in every cycle of every run. Full load at 1.2 GHz with timed activity is
6.9% below release 1.6's landscape layout (17.622 mW) and 5.4% below its
portrait layout (17.439 mW). Leakage is 0.034 mW in G6 (0.21% of full
load at 1.2 GHz) and 0.028 mW in H4 (0.17%), about a quarter of release
1.6's, with 1.93% and 1.40% SLVT cells.

The clock power at full load at 1.2 GHz with timed activity is split by
part below in mW, from ``make power-parts`` (the method is given in the
*Clock network baseline of release 1.6* record). The clock group holds the
clock cells and the clock nets, and the flops' clock pins are in the
sequential group.

======================== ====== ====== ====== ======
Part                     G5     G6     H3     H4
======================== ====== ====== ====== ======
Clock buffers, internal  2.012  1.273  1.507  1.406
Branch nets              1.158  0.987  1.067  1.058
Leaf nets                1.200  1.220  1.257  1.250
Macro tap nets           0.296  0.296  0.296  0.296
Lower gates, internal    0.263  0.262  0.263  0.263
Trunk, root gates, ring  0.029  0.031  0.023  0.024
and leakage
Clock group              4.958  4.068  4.413  4.297
Flops at the clock pin   4.141  4.131  4.136  4.130
Hold buffers             0.373  0.132  0.394  0.158
======================== ====== ====== ====== ======

The clock group is 17.9% below release 1.6's in the landscape outline and
2.6% below in the portrait outline, whose stock tree had already 226 fewer
buffers. The leaf nets, the macro taps and the lower gates carry the
registers' own load and stay as they were. Every figure rests on the
typical-only views of the fake SRAM macros and is an estimate.

3.6 Release 1.8
---------------

Release 1.8 keeps the netlist and changes the hold repair, the clock
layers, the scan order and the portrait grid (implementation
specification, section 17). The standard-cell figures of its layouts, run
G7 (landscape) and run H5 (portrait), are listed below in mW, from ``make
check-power`` on the final layout (variant ``leak``) with the runs, seeds
and windows of section 3.3.

============== ===== ====== ============ ====== ============ ====== ============ ====== ============ =====
Figure         Grade G7     Of full load G7     Of full load H5     Of full load H5     Of full load Limit
                     timed               zero                timed               zero
============== ===== ====== ============ ====== ============ ====== ============ ====== ============ =====
Full load      1.2   16.224 100.0%       15.163 100.0%       16.524 100.0%       15.463 100.0%
Encoders alone 1.2   9.494  58.5%        8.722  57.5%        9.476  57.3%        8.722  56.4%        65%
Decoders alone 1.2   7.131  44.0%        6.830  45.0%        7.437  45.0%        7.118  46.0%        65%
Idle           1.2   0.353  2.2%         0.353  2.3%         0.334  2.0%         0.334  2.2%         15%
Full load      1.0   13.541 100.0%       12.654 100.0%       13.791 100.0%       12.904 100.0%
Encoders alone 1.0   7.928  58.5%        7.283  57.6%        7.913  57.4%        7.283  56.4%        65%
Decoders alone 1.0   5.957  44.0%        5.705  45.1%        6.212  45.0%        5.945  46.1%        65%
Idle           1.0   0.309  2.3%         0.308  2.4%         0.293  2.1%         0.292  2.3%         15%
============== ===== ====== ============ ====== ============ ====== ============ ====== ============ =====

Every ratio meets its limit, and the idle macros' chip enables stayed low
in every cycle of every run. Full load at 1.2 GHz with timed activity is
1.1% below release 1.7's landscape layout (16.409 mW) and 0.2% above its
portrait layout (16.494 mW). Leakage is 0.030 mW in G7 (0.18% of full
load at 1.2 GHz) and 0.027 mW in H5 (0.16%), with 1.48% and 1.20% SLVT
cells.

The clock power at full load at 1.2 GHz with timed activity is split by
part below in mW, from ``make power-parts``.

======================== ====== ====== ====== ======
Part                     G6     G7     H4     H5
======================== ====== ====== ====== ======
Clock buffers, internal  1.273  1.260  1.406  1.358
Branch nets              0.987  0.992  1.058  1.013
Leaf nets                1.220  1.214  1.250  1.257
Macro tap nets           0.296  0.297  0.296  0.296
Lower gates, internal    0.262  0.261  0.263  0.262
Trunk, root gates, ring  0.031  0.026  0.024  0.029
and leakage
Clock group              4.068  4.050  4.297  4.215
Flops at the clock pin   4.131  4.129  4.130  4.131
Hold buffers             0.132  0.112  0.158  0.168
======================== ====== ====== ====== ======

The clock group is 0.4% below release 1.7's in the landscape outline and
1.9% below in the portrait outline, most of it in the clock buffers'
internal power and the branch nets. The clock nets moved from M2 and M3 to M4 and M5
with little change in their power. Every figure rests on the typical-only
views of the fake SRAM macros and is an estimate.

3.7 Release 1.9
---------------

Release 1.9 changes the decoder's parser and core (implementation
specification, section 18). Both outlines are synthesized and laid out
again with the flow of release 1.8. The standard-cell figures of its
layouts, run G8 (landscape) and run H6 (portrait), are listed below in
mW, from ``make check-power`` on the final layout (variant ``leak``) with
the runs and seeds of section 3.3. The windows are those of section 3.3,
except that the decode runs end 7 ns later at 1.2 GHz (3373 ns) and 8 ns
later at 1.0 GHz (3760 ns). In release 1.9 a row whose first word needs 8
or 9 cycles follows the rows before it after a gap of one or two cycles
(implementation specification, section 18.2).

============== ===== ====== ============ ====== ============ ====== ============ ====== ============ =====
Figure         Grade G8     Of full load G8     Of full load H6     Of full load H6     Of full load Limit
                     timed               zero                timed               zero
============== ===== ====== ============ ====== ============ ====== ============ ====== ============ =====
Full load      1.2   17.158 100.0%       15.784 100.0%       17.346 100.0%       15.867 100.0%
Encoders alone 1.2   9.823  57.2%        8.893  56.3%        10.149 58.5%        9.056  57.1%        65%
Decoders alone 1.2   7.812  45.5%        7.356  46.6%        7.630  44.0%        7.233  45.6%        65%
Idle           1.2   0.444  2.6%         0.444  2.8%         0.399  2.3%         0.399  2.5%         15%
Full load      1.0   14.326 100.0%       13.177 100.0%       14.482 100.0%       13.246 100.0%
Encoders alone 1.0   8.210  57.3%        7.433  56.4%        8.481  58.6%        7.569  57.1%        65%
Decoders alone 1.0   6.530  45.6%        6.149  46.7%        6.378  44.0%        6.047  45.6%        65%
Idle           1.0   0.392  2.7%         0.391  3.0%         0.354  2.4%         0.354  2.7%         15%
============== ===== ====== ============ ====== ============ ====== ============ ====== ============ =====

Every ratio meets its limit, and the idle macros' chip enables stayed low
in every cycle of every run. Full load at 1.2 GHz with timed activity is
5.8% above release 1.8's landscape layout (16.224 mW) and 5.0% above its
portrait layout (16.524 mW). In the landscape layout the decoders alone
rose by 0.681 mW (9.5%) and the encoders alone by 0.329 mW (3.5%).
Synthesis gives 50,893 cells against 49,063 in release 1.8. Leakage is
0.061 mW in G8 (0.36% of full load at 1.2 GHz) and 0.062 mW in H6
(0.36%), about twice release 1.8's, since the leakage stage left 6.54%
and 6.64% SLVT cells against 1.48% and 1.20%.

The clock power at full load at 1.2 GHz with timed activity is split by
part below in mW, from ``make power-parts``.

======================== ====== ====== ====== ======
Part                     G7     G8     H5     H6
======================== ====== ====== ====== ======
Clock buffers, internal  1.260  1.464  1.358  1.261
Branch nets              0.992  1.100  1.013  0.990
Leaf nets                1.214  1.212  1.257  1.282
Macro tap nets           0.297  0.297  0.296  0.296
Lower gates, internal    0.261  0.262  0.262  0.261
Trunk, root gates, ring  0.026  0.027  0.029  0.026
and leakage
Clock group              4.050  4.362  4.215  4.118
Flops at the clock pin   4.129  4.173  4.131  4.168
Hold buffers             0.112  0.115  0.168  0.149
======================== ====== ====== ====== ======

The clock group is 7.7% above release 1.8's in the landscape outline,
most of it in the clock buffers' internal power (0.204 mW more) and the
branch nets (0.108 mW more), and 2.3% below it in the portrait outline.
The landscape tree has 877 clock buffers and the portrait tree 710. Every
figure rests on the typical-only views of the fake SRAM macros and is an
estimate.

3.8 Release 1.10
----------------

Release 1.10 changes the decoder's row start gate (implementation
specification, section 19) and keeps hold repair off the output port
cells. Both outlines are synthesized and laid out again. The standard-cell
figures of its layouts, run G9 (landscape) and run H7 (portrait), are
listed below in mW, from ``make check-power`` on the final layout (variant
``leak``) with the runs and seeds of section 3.3. The windows are those of
section 3.3, except that the decode run at 1.0 GHz ends 1 ns earlier
(3751 ns). Against release 1.9 the decode runs end 7 ns earlier at 1.2 GHz
and 9 ns earlier at 1.0 GHz, since rows that open with a literal now
follow the rows before them without a gap.

============== ===== ====== ============ ====== ============ ====== ============ ====== ============ =====
Figure         Grade G9     Of full load G9     Of full load H7     Of full load H7     Of full load Limit
                     timed               zero                timed               zero
============== ===== ====== ============ ====== ============ ====== ============ ====== ============ =====
Full load      1.2   17.281 100.0%       15.728 100.0%       17.573 100.0%       15.978 100.0%
Encoders alone 1.2   9.808  56.8%        8.743  55.6%        10.119 57.6%        8.942  56.0%        65%
Decoders alone 1.2   7.906  45.8%        7.407  47.1%        7.881  44.8%        7.453  46.6%        65%
Idle           1.2   0.394  2.3%         0.396  2.5%         0.390  2.2%         0.390  2.4%         15%
Full load      1.0   14.428 100.0%       13.130 100.0%       14.670 100.0%       13.337 100.0%
Encoders alone 1.0   8.197  56.8%        7.308  55.7%        8.454  57.6%        7.472  56.0%        65%
Decoders alone 1.0   6.610  45.8%        6.193  47.2%        6.587  44.9%        6.229  46.7%        65%
Idle           1.0   0.351  2.4%         0.352  2.7%         0.345  2.3%         0.344  2.6%         15%
============== ===== ====== ============ ====== ============ ====== ============ ====== ============ =====

Every ratio meets its limit, and the idle macros' chip enables stayed low
in every cycle of every run. Full load at 1.2 GHz with timed activity is
0.7% above release 1.9's landscape layout (17.158 mW) and 1.3% above its
portrait layout (17.346 mW). The decoders alone draw 0.094 mW (1.2%) more
in G9 than in G8, over a decode window 7 ns shorter. Synthesis gives
50,099 cells against 50,893 in release 1.9. Leakage is 0.062 mW in G9
(0.36% of full load at 1.2 GHz) and 0.054 mW in H7 (0.31%), with 5.53% and
4.22% SLVT cells against 6.54% and 6.64%.

The clock power at full load at 1.2 GHz with timed activity is split by
part below in mW, from ``make power-parts``.

======================== ====== ====== ====== ======
Part                     G8     G9     H6     H7
======================== ====== ====== ====== ======
Clock buffers, internal  1.464  1.392  1.261  1.386
Branch nets              1.100  1.026  0.990  1.060
Leaf nets                1.212  1.254  1.282  1.261
Macro tap nets           0.297  0.297  0.296  0.296
Lower gates, internal    0.262  0.263  0.261  0.262
Trunk, root gates, ring  0.027  0.028  0.026  0.020
and leakage
Clock group              4.362  4.260  4.118  4.284
Flops at the clock pin   4.173  4.228  4.168  4.239
Hold buffers             0.115  0.092  0.149  0.187
======================== ====== ====== ====== ======

The clock group is 2.3% below release 1.9's in the landscape outline and
4.0% above it in the portrait outline, most of it there in the clock
buffers' internal power (0.125 mW more) and the branch nets (0.070 mW
more). The landscape tree has 756 clock buffers and the portrait tree
723. Every figure rests on the typical-only views of the fake SRAM macros
and is an estimate.

3.9 Release 1.11
----------------

Release 1.11 changes the decoder's parser (implementation specification,
section 20) and keeps every repair after placement off the output port
cells. Both outlines are synthesized and laid out again. The standard-cell
figures of its layouts, run G10 (landscape) and run H8 (portrait), are
listed below in mW, from ``make check-power`` on the final layout (variant
``leak``) with the runs and seeds of section 3.3. The windows are those of
release 1.10 (section 3.8).

============== ===== ====== ============ ====== ============ ====== ============ ====== ============ =====
Figure         Grade G10    Of full load G10    Of full load H8     Of full load H8     Of full load Limit
                     timed               zero                timed               zero
============== ===== ====== ============ ====== ============ ====== ============ ====== ============ =====
Full load      1.2   16.877 100.0%       15.629 100.0%       17.372 100.0%       15.947 100.0%
Encoders alone 1.2   9.561  56.7%        8.731  55.9%        9.886  56.9%        8.877  55.7%        65%
Decoders alone 1.2   7.742  45.9%        7.314  46.8%        7.937  45.7%        7.509  47.1%        65%
Idle           1.2   0.384  2.3%         0.386  2.5%         0.405  2.3%         0.406  2.5%         15%
Full load      1.0   14.090 100.0%       13.047 100.0%       14.504 100.0%       13.313 100.0%
Encoders alone 1.0   7.990  56.7%        7.296  55.9%        8.261  57.0%        7.419  55.7%        65%
Decoders alone 1.0   6.472  45.9%        6.114  46.9%        6.634  45.7%        6.277  47.1%        65%
Idle           1.0   0.342  2.4%         0.342  2.6%         0.359  2.5%         0.359  2.7%         15%
============== ===== ====== ============ ====== ============ ====== ============ ====== ============ =====

Every ratio meets its limit, and the idle macros' chip enables stayed low
in every cycle of every run. Full load at 1.2 GHz with timed activity is
2.3% below release 1.10's landscape layout (17.281 mW) and 1.1% below its
portrait layout (17.573 mW). Over the same decode window the decoders
alone draw 0.164 mW (2.1%) less in G10 than in G9 and 0.055 mW (0.7%) more
in H8 than in H7. Synthesis gives 49,939 cells against 50,099 in release
1.10. Leakage is 0.056 mW in G10 (0.33% of full load at 1.2 GHz) and
0.057 mW in H8 (0.33%), with 5.21% and 5.96% SLVT cells against 5.53% and
4.22%.

The clock power at full load at 1.2 GHz with timed activity is split by
part below in mW, from ``make power-parts``.

======================== ====== ====== ====== ======
Part                     G9     G10    H7     H8
======================== ====== ====== ====== ======
Clock buffers, internal  1.392  1.328  1.386  1.387
Branch nets              1.026  1.001  1.060  1.025
Leaf nets                1.254  1.245  1.261  1.252
Macro tap nets           0.297  0.297  0.296  0.297
Lower gates, internal    0.263  0.262  0.262  0.262
Trunk, root gates, ring  0.028  0.023  0.020  0.024
and leakage
Clock group              4.260  4.156  4.284  4.247
Flops at the clock pin   4.228  4.192  4.239  4.191
Hold buffers             0.092  0.121  0.187  0.115
======================== ====== ====== ====== ======

The clock group is 2.4% below release 1.10's in the landscape outline,
most of it in the clock buffers' internal power (0.064 mW less) and the
branch nets (0.025 mW less), and 0.9% below it in the portrait outline.
The landscape tree has 728 clock buffers and the portrait tree 703. Every
figure rests on the typical-only views of the fake SRAM macros and is an
estimate.

4 Estimates
===========

The SRAM macros are the kit's fake views, which have typical-only timing
and power. Every figure of this document rests on them and is an estimate.
The macro column gives the views' own figures. The standard-cell figures
depend on the views too, through the macros' pin loads and the slew of
their read data.

5 Macro power
=============

The fake views charge a fixed energy at every edge of each clock pin and a
small energy at each toggle of a data pin, and a leakage of 0.129 mW for
every macro. A running macro therefore costs about the same whether it is
accessed or not, and a macro behind a stopped root gate costs only its
leakage, which is why the idle run shows 1.547 mW for the twelve macros.
A 1R1W macro has two clock pins and a 256x128 macro one.

The specification gives other figures for the IR analysis, which stand for
the real macros at the access rates of full load. The two are compared
below in mW. The simulated figure of each kind is that of the lane 0
encoder's macros in the ``workload`` run, and the last row is the macro
total of that run.

=================== ====== =============== ============== =============
Macro               Macros Specification   Fake view,     Of which
                           for IR          simulated      leakage
=================== ====== =============== ============== =============
fakeregfile_64x64   8      1.5             5.510          0.129
fakeram_256x128     4      3.0             2.819          0.129
All twelve                 24.0            55.348         1.547
=================== ====== =============== ============== =============

The view of the 1R1W macro gives more than three times the specification's
figure, and the view of the 256x128 macro a little less than it. The IR
analysis reads copies of the views without their internal power and adds
the specification's figure to each macro, so a macro counts its
specification figure and its leakage. Full load for the IR analysis of
release 1.5 is then about 39.7 mW at 1.0 GHz (14.2 mW of standard cells,
24.0 mW of macro figures and 1.5 mW of macro leakage, sign-off run F14)
and 47.3 mW at 1.2 GHz (17.0 mW, 28.8 mW and 1.5 mW, run F15), against
69.2 and 82.7 mW with the views' own figures.
