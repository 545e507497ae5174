..
   ==========================================================================
   layout_1_10.rst     row start gate, layouts and sign-off of release 1.10
   ==========================================================================

==========================================================================
Runs G9, H7, F31 to F34 and I5: row start gate and layouts of release 1.10
==========================================================================

1 Decoder rules
===============

On the RTL of release 1.9 the decoder rules testbench, with the gap check
and the limit of 7 words of section 5.7 of the interface specification as
now written, failed in four new cases and in the gap check of most of the
others (``make check-decrules-before``). The failures and their causes are
listed below.

============== =================================== ===================================
Case           Failure on release 1.9              Cause
============== =================================== ===================================
error_tail     latency 10 (11 in ``run_past``) for the gate's time bound counted the last
               the next stripe's first row behind  row's tokens at one a cycle, but an
               a row broken at one of its last     error among them made D1 drop the
               tokens                              row's stored words one a cycle and
                                                   spend a cycle leaving the drop
late_store     latency 10 for a row that opens     three words of the row before still
               with a literal behind a row whose   filled the four-word store, so the
               link words came late                literal's second word waited for room
literal_gap,   a gap of one cycle after every row  the gate took a row with 6 words to
literal_rows   that opens with a literal           send, and its first word needs 8
                                                   cycles
random         1,015 gaps in 2,702 judged pairs    as above, and the finish count added
                                                   the row start's wait to every row
random_errors  latency 10 in ``mixed``, 206 gaps   as for error_tail and literal_gap
               in 576 judged pairs
============== =================================== ===================================

The change (commit ``c2e3303``, specification section 19) takes a row
start with at most 7 words of earlier rows to send, adds the row start's
wait to the finish count only for a first token of one word that does not
complete its row, and with the parser in the last row taken also needs at
most 3 of that row's words left to parse (2 when its word with ``tlast`` is
transferred in the same cycle). After an error D1 passes the broken row's
stored words in one cycle and parses the first token of a word with
``tuser`` in the cycle it reaches it. ``tready`` counts a store slot as
free at the edge at which D1 leaves its word or a drop step passes it.

Two faults of the first version of the change were found by the bench
before it was committed. Counting the drop step after an error at D1 as
well as the error itself let the store take a fifth word, which the
``random_errors`` case saw as a stripe dropped after a stray stripe start
that cut a literal (rows 67 and 259 of ``rw16``); the step now counts only
the words it passes beyond the first. The bench's capture of the status at
the end of a short variant came before the status snapshot held its last
words at 0.8333 ns; the capture now waits 15 ``ring_clk`` periods.

On the committed RTL all 72 runs of the 18 cases pass. At most 7 words are
owed at a row start. The latency is at most 9 after a format error in the
row before (``error_tail``, ``random_errors``, ``stray_start``,
``blank_row``, ``cut_row``, ``dict_blank``) and 8 otherwise, and no judged
pair of rows has a gap: ``literal_gap`` sends 192 words in 192 cycles at
``row_words`` 8, ``literal_rows`` 512 in 512, and the random case judges
2,714 pairs. The case ``idle_start`` catches mutant 20 of the sign-off draw
(latency 10 on the mutant, ``make check-decrules-mutant20``).

2 Layouts
=========

Synthesis of the committed RTL gave 50,099 cells (50,893 in release 1.9),
11,039 flops (+2, one count flag in each parser) and 7,731.6 um2. Both
layouts are ``make layout`` at 833.3 ps with release 1.9's flow settings
and hold repair kept off the output port cells (commit ``d8805e0``), on 6
threads each and side by side: run G9 in the landscape outline (13.3 min)
and run H7 (``OUTLINE=tall``, 13.1 min) in the portrait outline. The
flow's figures at each stage are listed below.

========================== ============ ============= ============ ============
Stage                      G8 (1.9)     G9            H6 (1.9)     H7
========================== ============ ============= ============ ============
Tree, setup and hold       +25.0, +5.6  +20.8, +6.2   +21.7, +7.9  +20.3, +4.3
Global route, setup, hold  +31.0, +1.9  +35.7, +1.0   +27.8, +0.3  +28.9, +0.8
Global route, overflow     8 edges      8 edges       5 edges      4 edges
Global route, wire         643,955 um   638,612 um    694,914 um   689,200 um
Repair round, setup, hold  +34.5, +4.5  +33.6, +5.3   +29.3, +4.0  +21.3, +4.3
Leakage stage, setup, hold +20.0, +6.0  +20.0, +5.0   +20.0, +5.2  +20.0, +5.3
Final report, setup, hold  +15.0, +4.9  +20.0, +5.4   +19.1, +5.2  +20.0, +5.6
========================== ============ ============= ============ ============

The flow's final report now agrees with the leakage stage's end check in
both outlines. Every output of both layouts allows at least 92.16 fF at
all three corners of the timing views (``make check-output-drive``), and
no output port is driven by a hold cell.

3 Sign-off
==========

``signoff run signoff/NAME.toml --record`` on each layout gave the lines
below: F31 (``rlc_slice_1g2``) and F32 (``rlc_slice``) on G9, F33
(``rlc_slice_tall_1g2``) and F34 (``rlc_slice_tall``) on H7, one after the
other. Each run's ``rebuilt`` check judged the outline's committed views
against the views that ``make handoff`` had built from the same layout.

::

   SIGNOFF PASS rlc_slice_1g2: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS rlc_slice: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS rlc_slice_tall_1g2: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS rlc_slice_tall: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  mutants      2 of 2 items passed, 1679 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  exceptions   3 of 3 items passed, 2707 s

The main figures of the four runs are listed below.

========================== ========= ========= ========= =========
Figure                     F31       F32       F33       F34
========================== ========= ========= ========= =========
Core clock                 833.3 ps  1000 ps   833.3 ps  1000 ps
Setup, slow corner         +20.2 ps  +186.9 ps +20.1 ps  +186.8 ps
Hold, fast corner          +5.4 ps   +5.4 ps   +5.2 ps   +5.2 ps
Shift setup, slow corner   4.063 ns  4.063 ns  4.625 ns  4.625 ns
Mean insertion delay       266.8 ps  266.8 ps  289.2 ps  289.2 ps
Clock skew                 29.1 ps   29.1 ps   27.5 ps   27.5 ps
Port-register skew         14.9 ps   14.9 ps   14.6 ps   14.6 ps
Clock power                4.26 mW   3.55 mW   4.28 mW   3.57 mW
Full load for IR           46.5 mW   39.0 mW   46.8 mW   39.3 mW
Static IR drop, worst rail 1.70% VDD 1.42% VDD 1.42% VSS 1.20% VSS (39.3 mW)
Mutants, every bench       90%, 85%  90%, 85%  90%, 85%  90%, 85%
Timed endpoints            59,683    59,683    59,683    59,683
Run time                   45.5 min  40.4 min  47.7 min  47.1 min
========================== ========= ========= ========= =========

The draw's survivors are mutants 7, 15, 20, 91, 94 and 110 in every run.
Mutant 20 is caught outside the draw by ``idle_start`` (``make
check-decrules-mutant20``), and mutant 110, the status snapshot taken
under the acknowledge, by the held-data testbench, which the
configurations plant as their fault (``faults`` passed in every run).
Run I5 (``make ir-flipped OUTLINE=tall GRADE=1g2``, ``--only ir`` in 16.9
min) turned H7's bump checkerboard over: 1.38% on VDD and 1.46% on VSS of
0.7 V at full load.

4 Own checks
============

``make own-checks`` (69.2 min) and ``make own-checks OUTLINE=tall`` (61.8
min) passed every check on the ``leak`` variant.

================================= ==================== ====================
Check                             G9                   H7
================================= ==================== ====================
SLVT share                        5.53% (3,206 cells)  4.22% (2,433 cells)
Flops behind clock gates          98.83%               98.83%
Starting utilization              49.40%, 49.71% with  49.43%, 49.74% with
                                  spares               spares
Routed utilization                53.84%, 53.53%       53.86%, 53.55%
                                  without spares       without spares
Spares                            820 kept, inputs low 820 kept, inputs low
Scan shift                        17 chains, 11,039    17 chains, 11,039
                                  flops                flops
Four-state reset, RTL and netlist pass                 pass
Port-register spread, slow, fast  9.4, 14.9 ps         13.5, 12.9 ps
Output load limit, every output   at least 92.16 fF    at least 92.16 fF
Ratios, 1.2 GHz timed             56.8, 45.8, 2.3%     57.6, 44.8, 2.2%
The same, zero delay              55.6, 47.1, 2.5%     56.0, 46.6, 2.4%
The same, 1.0 GHz timed           56.8, 45.8, 2.4%     57.6, 44.9, 2.3%
The same, 1.0 GHz zero delay      55.7, 47.2, 2.7%     56.0, 46.7, 2.6%
Full load, 1.2 GHz, timed         17.28 mW             17.57 mW
Full load, 1.0 GHz, timed         14.43 mW             14.67 mW
Leakage of full load, 1.2 GHz     0.062 mW (0.36%)     0.054 mW (0.31%)
Idle macros' enables              low                  low
================================= ==================== ====================

The static drop of both rails at 1.25 times each grade's full load is
listed below in percent of 0.63 V, with sign-off's zero-delay activity
(``make ir-maps``) and with the timed workload's activity (``make
ir-timed``).

================================ ========= ========= ========= =========
Rail, 1.25 times full load       G9 1.2    G9 1.0    H7 1.2    H7 1.0
================================ ========= ========= ========= =========
VDD, sign-off, zero delay        2.36%     1.97%     1.81%     1.53%
VSS, sign-off, zero delay        1.97%     1.65%     1.97%     1.66%
VDD, ``ir-timed``, timed         2.43%     2.04%     2.15%     1.79%
VSS, ``ir-timed``, timed         2.12%     1.78%     2.25%     1.89%
================================ ========= ========= ========= =========

Every figure is under 3% of 0.63 V.

5 Against release 1.9
=====================

The new layouts are set beside release 1.9's below, at 1.2 GHz. Figures of
G8 and H6 are from F27, F29 and the own checks of ``layout_1_9.rst``, those
of G9 and H7 from F31, F33 and the own checks above.

==================================== =========== =========== =========== ===========
Figure                               G8          G9          H6          H7
==================================== =========== =========== =========== ===========
Synthesized cells                    50,893      50,099      50,893      50,099
Placed cells                         59,517      57,941      59,252      57,705
Cell area                            9,310.4 um2 9,232.0 um2 9,291.8 um2 9,198.8 um2
Setup, sign-off                      +20.0 ps    +20.2 ps    +20.5 ps    +20.1 ps
Hold, sign-off                       +5.6 ps     +5.4 ps     +5.1 ps     +5.2 ps
Clock skew, sign-off                 27.3 ps     29.1 ps     32.9 ps     27.5 ps
Port-register skew, sign-off         15.0 ps     14.9 ps     20.2 ps     14.6 ps
Mean insertion delay                 293.2 ps    266.8 ps    295.5 ps    289.2 ps
Global route overflow, edges         8           8           5           4
Outputs under 92.16 fF               27          0           0           0
SLVT share                           6.54%       5.53%       6.64%       4.22%
Leakage, standard cells              0.061 mW    0.062 mW    0.062 mW    0.054 mW
Full load, standard cells            17.16 mW    17.28 mW    17.35 mW    17.57 mW
Ratios, 1.2 GHz timed                57.2, 45.5, 56.8, 45.8, 58.5, 44.0, 57.6, 44.8,
                                     2.6%        2.3%        2.3%        2.2%
IR, 1.25x, timed, ``ir-timed``       2.46% VDD   2.43% VDD   2.27% VSS   2.25% VSS
==================================== =========== =========== =========== ===========

Synthesis gives 794 cells fewer than release 1.9's. The versions of the
gate tried on the way synthesized to between 49,530 and 51,591 cells, so
the count moves by a few percent with small changes of the RTL. Full load
rose by 0.7% and 1.3%, and the ratios stay within their limits.

6 Not done
==========

* The layouts were not rebuilt from a clean checkout, and ``signoff run
  --release`` was not run on release 1.10; each whole sign-off run took 40
  to 48 minutes.
* The stage figures of release 1.8's survey (hold cells by role, padded
  ends' hold, scan path pads) were not measured again on G9 and H7, but
  where the integration notes give them.
* No design review was made of the gate's change, and its bounds rest on
  the reasoning of specification section 19 and on the decoder rules
  testbench, not on a proof.
* G9 needs ``scan_en`` stable 1.65 ns before a ``clk`` edge, over the
  1.50 ns that the integration notes gave up to release 1.9, so the notes
  now require 1.75 ns (section 3.5); its worst ``scan_en`` slew is 319.2 ps
  of 320 ps.
