..
   ==========================================================================
   power_ratio.rst        encoders-alone power against full load
   ==========================================================================

=========================================
Runs P1 to P3: one-direction power ratio
=========================================

1 Target
========

With one direction active, standard-cell power must be at most 65% of
full load, for each direction. Full load is the testbench's workload run
(both directions of both lanes), the encoder figure its encode run and the
decoder figure its decode run, each over the window that the run prints.
The project's check is ``make power-runs check-power``. All figures are at
the typical corner and rest on the typical-only fake SRAM views, so they
are estimates.

2 Results
=========

The runs are listed below. The synthesized-netlist figures have ideal
clocks and no parasitics; the layout figures use the final netlist of the
ECO round with its clock tree and extracted parasitics.

====== ================================= ========= ========= ========= ====== ======
Run    Design                            Workload  Encode    Decode    Encode Decode
====== ================================= ========= ========= ========= ====== ======
P1     SHIFTS 16, first RTL, synthesis   9.96 mW   7.10 mW   3.26 mW   71.3%  32.7%
P2a    SHIFTS 32, synthesis              11.49     8.56      3.46      74.5%  30.1%
P2b    SHIFTS 32, packer ring, synthesis 10.70     7.78      3.43      72.7%  32.1%
P2c    as P2b, routed layout (run L3)    18.99     13.79     6.19      72.6%  32.6%
P3     as P2b with SHIFTS 16, routed     15.43     10.61     5.56      68.7%  36.1%
P4     P2b, rotating window, routed      18.02     13.12     5.93      72.8%  32.9%
====== ================================= ========= ========= ========= ====== ======

Idle was between 1.6% and 2.1% of full load in every run, against 15%, and
the macro enables of the idle directions stayed low in every cycle of the
idle, encode and decode runs.

3 Diagnosis
===========

In the encode run of P2a, the packer's five word slots (640 flops a lane)
were clocked every cycle because they shifted down on every link word
sent, and several 128-bit copies (the input queue head, the upper bits of
E4 and E5) were loaded every cycle although only literals use them. The
packer became a ring with one-hot head and tail pointers, and the wide
registers load only when they take a word (P2b). Encoder power fell by 23%
at synthesis level.

What remains is mostly needed by the specified pipeline: the SHIFTS
compares of E2 (about 0.7 mW a lane at synthesis level) and about six
128-bit word registers loaded for every word. The decoder has no compare,
so the encoders cost about twice the decoders. Halving the shift range
(P3) takes four points off the ratio and leaves it above the limit.

Run P4 wrote each history word once into one of three window registers
chosen by a one-hot pointer, in place of shifting the window, and reduced
the first-row compare to a test for an all-zero word. It saved 0.67 mW of
the encode run and 0.97 mW of the workload, so the ratio did not move,
and it cost 35 ps of setup slack. A per-instance breakdown of lane 0's
encoder in the routed encode run shows why.

================================================ ========== ==========
Group                                            P2c        P4
================================================ ========== ==========
Shift compares                                   1.79 mW    1.96 mW
Word registers (port, queue, E1, E2, E3)         1.93       1.88
Window                                           0.69       0.34
Packer                                           0.74       0.72
Dictionary valid flags                           0.52       0.51
Other                                            0.24       0.23
Total of the lane                                5.91       5.63
================================================ ========== ==========

An encoder saving lowers the workload as much as the encode run, so the
encoders must lose about 4 mW of the encode run (30%) to reach 65%. The
compares are the largest part and are needed for every word, since the
smallest matching shift must be known in E3 of every word that does not
extend its run. The valid flags cost the decoders as much, so gating them
saves power in both directions and moves the ratio up.

4 Outcome
=========

Three attempts (the clocked word registers, the window and compare
structure, and the shift range) missed the limit. SHIFTS stays at 32,
where the cell count comes nearest the plan, because 16 would give up the
copies of edges that move more than 8 pixels a row for a ratio that still
fails. The miss stands in ``signoff/pending`` with its best figure at
SHIFTS 32 and this cause.

The project's power check gives every pin of a clock net the net's toggle
count. On a synthesized netlist without a clock tree, the timer caps the
rate of a root gate's unbuffered net by its slew, so flops on a root clock
are undercounted there. Layout figures, with the tree and parasitics, do
not have this fault, and the target is judged on them.
