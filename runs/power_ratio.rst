..
   ==========================================================================
   power_ratio.rst        encoders-alone power against full load
   ==========================================================================

=========================================
Runs P1 to P9: one-direction power ratio
=========================================

1 Target
========

With one direction active, standard-cell power must be at most 65% of
full load, for each direction. Full load is the testbench's workload run
(both directions of both lanes), the encoder figure its encode run and the
decoder figure its decode run, each over the window that the run prints.
From run P5 on, the encode run takes the workload's pixel streams and the
decode run the link words of the workload's encoders, so that the three
runs differ only in the direction switched off. Up to P4 the encode and
decode runs coded other stripes (seeds 1100 and 1101), and together drew
19.05 mW against 18.02 mW of full load in P4, although they share only
about 0.35 mW of idle logic.
The project's check is ``make power-runs check-power``. All figures are at
the typical corner and rest on the typical-only fake SRAM views, so they
are estimates.

2 Results
=========

The runs are listed below. The synthesized-netlist figures have ideal
clocks and no parasitics; the layout figures use the final netlist of the
ECO round with its clock tree and extracted parasitics.

====== ========================================= ========= ========= ========= ====== ======
Run    Design                                    Workload  Encode    Decode    Encode Decode
====== ========================================= ========= ========= ========= ====== ======
P1     SHIFTS 16, first RTL, synthesis           9.96 mW   7.10 mW   3.26 mW   71.3%  32.7%
P2a    SHIFTS 32, synthesis                      11.49     8.56      3.46      74.5%  30.1%
P2b    SHIFTS 32, packer ring, synthesis         10.70     7.78      3.43      72.7%  32.1%
P2c    as P2b, routed layout (run L3)            18.99     13.79     6.19      72.6%  32.6%
P3     as P2b with SHIFTS 16, routed             15.43     10.61     5.56      68.7%  36.1%
P4     P2b, rotating window, routed (93f88b3)    18.02     13.12     5.93      72.8%  32.9%
P5     P4 layout, workload streams in all runs   18.02     12.47     5.89      69.2%  32.7%
P5s    as P5, synthesis                          10.39     7.16      3.44      68.9%  33.1%
P6a    run-extension isolation, zeroed view,     10.63     7.38      3.50      69.5%  32.9%
       one-hot select, synthesis
P6b    as P6a with a shifter select, synthesis   11.02     7.78      3.51      70.6%  31.9%
P6c    as P6b with a held view, synthesis        10.73     7.46      3.55      69.5%  33.1%
P7s    word store, three read selects, synthesis 9.76      6.52      3.45      66.8%  35.4%
P8s    P7s with grouped dictionary flags, synth. 9.60      6.37      3.45      66.3%  35.9%
P8     as P8s, routed                            17.27     11.45     6.22      66.3%  36.0%
P8a    grouped flags alone, routed               17.10     11.66     5.77      68.2%  33.8%
P8b    P8 with a registered E2 word, routed      17.25     11.52     6.10      66.8%  35.3%
P8c    P8 with registered E2 and E3 words, rtd.  17.47     11.84     5.98      67.8%  34.2%
P9s    P8s, E3 ranking, E3 read on no match,     9.27      6.04      3.45      65.2%  37.2%
       synthesis (36e1d1d)
P9     as P9s, routed (36e1d1d)                  16.04     10.33     6.05      64.4%  37.7%
P10    as P9 with spare cells, routed (run F7)   15.56     10.14     5.73      65.2%  36.8%
====== ========================================= ========= ========= ========= ====== ======

Runs P1 to P4 used the old encode and decode streams, P5 to P9 the
workload's. P5 is the same layout and netlist as P4, so the four points
between them are a difference of pattern, not of design.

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

What remains lies mostly in the specified pipeline: the SHIFTS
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

An encoder saving lowers the workload as much as the encode run. On the
P5 figures the encoders must lose 2.2 mW of the encode run (17%) to reach
65%. The valid flags cost the decoders as much, so gating them saves power
in both directions and moves the ratio up.

The record of P4 said that the compares are needed for every word. That
is not so. By rule 1 of the encoder (interface specification, section
5.4) a word that extends the open run needs only the compare at the run's
own shift, and in the workload 78% (lane 0) and 77% (lane 1) of the words
do. The full array is needed only for the words that do not, where the
smallest matching shift must be known in E3. The array's power, however,
follows the changes of its operands, not the words: 83% and 92% of the
words that an early test can mark are flat or zero, whose operands do not
move, so most of the array's power falls on the words at pattern edges.
Run P6 tried to remove it.

4 Fourth attempt: isolation on run extension
============================================

An early test in E1 compares the word entering E2 with the copy at the
open run's shift, using the run state after the word that E3 decides in
the same cycle and the array's result for the word in E2. A word that
passes is certain to extend the run. On such a word the array's operands,
the E2 word and index and the E3 and parked words are held, and E2 forces
its match bits, so that E3 extends the run unchanged. The early test
marked 1,542 of 2,304 words in lane 0 and 1,460 in lane 1. The link
words of every case stayed exactly as before, and the bench passed on all
three versions below. The plan was reviewed first (*AARAU-RLC slice design
review*, DR-28 to DR-32).

Three versions were synthesized and simulated at synthesis level, against
the present RTL at the same level (P5s). P5s agreed with its layout (P5)
to 0.3 points. The trial RTL of each version is kept as a patch of the
frozen RTL in ``runs/trials/``. Applied to a copy of the checkout, ``make
synth`` and ``make check-power CHECK_NETLIST=build/synth/rlc_slice.v``
give its figures.

- P6a zeroes the array's view on marked words and selects the copy for
  the early test with a one-hot AND-OR select.
- P6b selects the copy with a five-stage shifter instead.
- P6c registers the array's view with its word, so that both stay in
  place on marked words instead of being zeroed, and leaves the dictionary
  compare alone.

Every version drew more than the present RTL. In P6a, sequential power of
the encode run fell by 0.60 mW and combinational power rose by 0.91 mW.
The breakdown of lane 0's encoder in the encode run (P5s against P6c,
``make power-groups``) shows where. In P6c the early test and the
isolation enables reach both the compares and the word registers, so the
script counts most of the compare logic as shared, and the two rows are
best read together.

=========================================== ========== ==========
Group                                       P5s        P6c
=========================================== ========== ==========
Shift compares and cells shared with them   1.275 mW   1.717 mW
Word registers                              1.247      0.883
Window                                      0.280      0.281
Packer                                      0.561      0.568
Dictionary valid flags                      0.120      0.094
Clock tree and other                        0.203      0.169
Total of the lane                           3.686      3.712
Cells of the lane                           15,642     19,692
=========================================== ========== ==========

The word registers saved 0.36 mW, as planned. The compare logic lost
0.44 mW instead of saving: the array saves little on the marked words,
whose operands mostly do not move, while the one-shift compare and its
select see every change of the view on every word. The P6c breakdown was
made with a copy of the grouping script that takes the trial RTL's
register names (``e3_word``, ``parked_word``, ``array_view``); the script
of the project fits the present RTL only.

The review bounds what isolation can give at all. With both operands held
at no cost, the arrays of both lanes would save about 1.2 mW and the word
registers at most 0.8 mW, about 2 mW in all, which leaves the ratio at
about 65.4% on the P5 figures before any cost of the early test. The
versions also added 6,500 to 7,900 cells (+10% to +12% of cell area),
which in the frozen outline would raise the starting utilization from 48%
to about 52%.

5 Fifth attempt: write-once word store
======================================

``make power-groups`` now splits each group of lane 0's encoder by kind:
the flops' internal power at the clock pin, the rest of their internal
power, the switching of their outputs, the clock gates and buffers that
serve them, and the logic that they drive. On the routed encode run of P5
the lane clocked about 1,310 flops a cycle. The word pipeline (pixel input
register, E1, E2 and E3, each loaded for every word) took about 600 of
them, and the 256 dictionary valid flags, which synthesis left on the
direction's clock because each flag had an enable of its own, another 256.

The plan wrote each pixel word once into one of six slots of a word store
and let the stages carry its slot, with a read select at E1, E2 and E3,
and put the encoder's valid flags in 16 groups behind clock gates of their
own. It estimated 1.05 mW a lane, which would have left the ratio at about
65.1%. It was reviewed first (*AARAU-RLC slice design review*, WS-1 to
WS-5). The review found no fault in the store's function, but showed that
the plan missed the limit by its own figures and that the cost of the read
selects was a lump figure.

The trial layouts P8 to P8c measured that cost. A read select costs about
as much as the 128-bit register load that it replaces: with the flags
grouped, the store with three selects (P8) drew 0.21 mW less in the
encode run than the pipeline of registers (P8a), a registered E2 word
(P8b) 0.14 mW less, and a store that serves only E0 to E1 (P8c) 0.18 mW
more. Most of the saving came from the flags. Two changes that the split
pointed to closed the rest:

- E3 reads its word only when no copy matches, since only a literal, its
  insert and the bypass compare use it there. On the workload most words
  match a copy, so the E3 select, the bypass compare, the literal path
  into the packer and the dictionary write data stay still.
- The ranking of the first match moves from E2 to E3, so that E3 and the
  parking register no longer load 32 first-match bits for every word.

Together they took the encode run from 11.45 to 10.33 mW (P9). The split of
lane 0's encoder in the routed encode run is given below, before (P5) and
after (P9). The compare row of P9 contains the E2 read select, whose cone
ends in the compare results.

=========================================== ========== ==========
Group                                       P5         P9
=========================================== ========== ==========
Shift compares                              1.701 mW   2.307 mW
Word registers                              1.272      0.726
Window                                      0.290      0.278
Packer                                      0.604      0.612
Dictionary valid flags                      0.330      0.058
Clock tree                                  1.242      0.922
Other                                       0.223      0.168
Shared by groups                            0.736      0.323
Total of the lane                           6.400      5.393
=========================================== ========== ==========

By kind, the word registers and the valid flags changed as follows (flops
with the clock cells that serve them).

=========================================== ========== ==========
Word registers                              P5         P9
=========================================== ========== ==========
Clock pin                                   0.565 mW   0.177 mW
Other internal power                        0.248      0.185
Output switching                            0.144      0.083
Clock gates and buffers                     0.443      0.241
Flops and clock cells                       1.400      0.685
Logic that they drive                       1.501      1.521
Valid flags, flops and clock cells          0.491      0.060
=========================================== ========== ==========

The activity comes from zero-delay simulation, so it holds no glitches.
The E2 read select changes with the slot of each word, and a real select
may glitch into the compare array where a register did not.

6 Outcome
=========

Four attempts (the clocked word registers, the window and compare
structure, the shift range, and isolation on run extension) missed the
limit, and release 1.0 kept 69.2% (P5). The fifth, the word store with the
grouped valid flags, E3's read only on no match and the ranking in E3,
meets it at 64.4% on the routed layout of ``36e1d1d`` (P9), with the
decoders alone at 37.7% and idle at 2.1%. The margin is 0.6 points. The
decoders' power moved by up to 0.45 mW between layouts of the same decoder
RTL (P8 to P8c), nearly 2 points of the ratio, so the figure belongs to
this layout. SHIFTS stays at 32. The layout with spare cells (P10) shows
the same spread: its decoders' clock network drew 0.28 mW less, and the
encoders' share came to 65.2% (``spares_base.rst``).

The decoders' valid flags keep one enable each. Grouped like the
encoders', they would save in the order of 0.4 mW a lane (the encoders'
flags saved 0.43 mW in lane 0), which would lower full-load power by about
0.8 mW and raise the encoders' share from 64.4% to about 68%.

The project's power check gives every pin of a clock net the net's toggle
count. On a synthesized netlist without a clock tree, the timer caps the
rate of a root gate's unbuffered net by its slew, so flops on a root clock
are undercounted there. Layout figures, with the tree and parasitics, do
not have this fault, and the target is judged on them.
