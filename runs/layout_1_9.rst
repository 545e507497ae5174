..
   ==========================================================================
   layout_1_9.rst      decoder mend, layouts and sign-off of release 1.9
   ==========================================================================

==========================================================================
Runs G8, H6 and F27 to F30: decoder mend and layouts of release 1.9
==========================================================================

1 Decoder rules
===============

The decoder rules testbench (``make check-decrules``, ``tests/decrules``)
was written from sections 4.3, 5.5 and 5.7 of the interface specification
and run first on the RTL of release 1.8 (``make check-decrules-before``).
Every one of its 13 cases failed in all four runs (``SHIFTS`` 32 and 8,
1.0 and 0.8333 ns). The failures and their causes in the RTL of release
1.8 are listed below.

=================== ================================== ==================================
Case                Failure on release 1.8             Cause
=================== ================================== ==================================
stop                state 3 for good after a disable   the stop followed the link's
                    while a broken row is dropped;     ``tlast`` framing, not the
                    8 late link words taken            parser's drop after an error
copy_rows, uneven,  rows taken with 7 words to send;   the owed count fell at D4 issue,
late_literal,       latency 10 to 12 where rows        two stages and the output
random              arrive unevenly                    register before the port, and
                                                       counted words, not time
first_token,        7 words owed, latency 10 and 11    as above
literal_wait
stray_start,        71 words owed, latency 72; dropped the 6-bit owed count wrapped
blank_row           row's blank row lost from the      after stray stripe starts and was
                    count                              cleared on an empty pipeline
cut_row             an extra blank row after an        the invalid entry was found at D5,
                    invalid entry, for a row cut off   after the parser had framed later
                    by a stripe start                  rows by their tokens
=================== ================================== ==================================

The mend (commit ``468b58a``, specification section 18) counts owed words
as they enter the output register, in 9 bits, never cleared while the
direction runs and taken back for a dropped row that a stripe start cuts
off. A second 9-bit count bounds the cycles to the last word of the tokens
produced, so a row is taken only when its first word can follow within 9
cycles. The input side sees the parser's drop and closes at once on a
stop. The decoder's valid flags moved into the parser, which checks a dict
token at D2 and drops from there, as for its own errors. On the new RTL all
52 runs pass: at most 6 words are owed at a row start and the latency is
at most 9 cycles. The random case gives 1,418 one-cycle gaps between rows
in 5,364 rows at ``SHIFTS`` 32 and 1.0 ns (29 on release 1.8), and
``literal_rows`` 512 words in 527 cycles, because a row taken with 6 words
to send whose first word needs 8 cycles cannot follow them at once. The
locked bench's workload run keeps 64 pixels a cycle.

Five cases (``literal_wait``, ``first_token``, ``literal_rows``,
``literal_stray``, ``dict_blank``) came from the design review of the mend
(design review section 13) and pass without a change to the RTL.

2 Layouts
=========

Synthesis of the new RTL gave 50,893 cells (49,063 before), 11,037 flops
(+34: the two counts, the drop flag and the D2 fields in each decoder, and
the 256 valid flags moved from the macro wrapper into the parser) and
7,733.7 um2, proved equal to the RTL (``make eq``). Both layouts are ``make
layout`` at 833.3 ps with the flow settings of release 1.8 on 7 threads,
one after the other: run G8 in the landscape outline (11.8 min) and run
H6 (``OUTLINE=tall``, 15.5 min) in the portrait outline. The flow's
figures at each stage are listed below.

========================== ============ ============= ============ ============
Stage                      G7 (1.8)     G8            H5 (1.8)     H6
========================== ============ ============= ============ ============
Tree, setup and hold       +21.6, +5.5  +25.0, +5.6   +11.1, +5.4  +21.7, +7.9
Global route, setup, hold  +17.1, +0.1  +31.0, +1.9   +30.8, +0.6  +27.8, +0.3
Global route, overflow     6 edges      8 edges       1 edge       5 edges
Global route, wire         632,913 um   643,955 um    668,047 um   694,914 um
Repair round, setup, hold  +28.9, +5.2  +34.5, +4.5   +32.4, +4.3  +29.3, +4.0
Leakage stage, setup, hold +20.0, +4.8  +20.0, +6.0   +20.0, +6.2  +20.0, +5.2
Final report, setup, hold  +20.0, +4.8  +15.0, +4.9   +20.0, +6.2  +19.1, +5.2
========================== ============ ============= ============ ============

The repair round padded 197 (G8) and 55 (H6) ends under its 5 ps margin.
The skew trim swapped 35 clock cells in G8 (43.9 to 22.2 ps by its own
measure), and the leakage stage kept 15,551 and 16,292 swaps to slower
flavours. The flow's final report of G8 reads +15.0 ps at the slow
corner where the leakage stage's own end check and sign-off read +20.0 ps;
the final report's extraction was not compared with the others'.

3 Sign-off
==========

``signoff run signoff/NAME.toml --record`` on each layout gave the lines
below: F27 (``rlc_slice_1g2``) and F28 (``rlc_slice``) on G8, F29
(``rlc_slice_tall_1g2``) and F30 (``rlc_slice_tall``) on H6. Each run's
``rebuilt`` check judged the outline's committed views against the views
that ``make handoff`` had built from the same layout, and each ran the new
extra bench and the planted fault of the held-data testbench. The runs took
about three times as long as release 1.8's, most of it in the timing
exceptions audit of the slow corner (57 min in F27).

::

   SIGNOFF PASS rlc_slice_1g2: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS rlc_slice: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS rlc_slice_tall_1g2: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS rlc_slice_tall: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  faults       1 of 1 items passed, 3 s
   PASS  mutants      2 of 2 items passed, 1752 s
   PASS  exceptions   3 of 3 items passed, 3438 s

The main figures of the four runs are listed below.

========================== ========= ========= ========= =========
Figure                     F27       F28       F29       F30
========================== ========= ========= ========= =========
Core clock                 833.3 ps  1000 ps   833.3 ps  1000 ps  
Setup, slow corner         +20.0 ps  +186.7 ps +20.5 ps  +187.2 ps
Hold, fast corner          +5.6 ps   +5.6 ps   +5.1 ps   +5.1 ps  
Shift setup, slow corner   4.358 ns  4.358 ns  4.650 ns  4.650 ns 
Mean insertion delay       293.2 ps  293.2 ps  295.5 ps  295.5 ps 
Clock skew                 27.3 ps   27.3 ps   32.9 ps   32.9 ps  
Port-register skew         15.0 ps   15.0 ps   20.2 ps   20.2 ps  
Clock power                4.36 mW   3.64 mW   4.12 mW   3.44 mW  
Full load for IR           46.5 mW   39.1 mW   46.7 mW   39.2 mW  
Static IR drop, worst rail 1.62% VDD 1.36% VDD 1.44% VSS 1.21% VSS
Mutants, every bench       90%, 90%  90%, 90%  90%, 90%  90%, 90% 
Timed endpoints            59,673    59,673    59,673    59,673   
Run time                   57.6 min  40.3 min  48.1 min  47.5 min 
========================== ========= ========= ========= =========

4 Own checks
============

``make own-checks`` and ``make own-checks OUTLINE=tall`` passed every
check on the ``leak`` variant.

================================= ==================== ====================
Check                             G8                   H6
================================= ==================== ====================
SLVT share                        6.54% (3,894 cells)  6.64% (3,933 cells)
Flops behind clock gates          98.83%               98.83%
Starting utilization              49.40%, 49.72% with  49.43%, 49.75% with
                                  spares               spares
Routed utilization                53.93%, 53.61%       53.99%, 53.67%
                                  without spares       without spares
Spares                            840 kept, inputs low 840 kept, inputs low
Scan shift                        17 chains, 11,037    17 chains, 11,037
                                  flops                flops
Four-state reset, RTL and netlist pass                 pass
Port-register spread, slow, fast  11.0, 11.4 ps        12.5, 16.4 ps
Ratios, 1.2 GHz timed             57.2, 45.5, 2.6%     58.5, 44.0, 2.3%
The same, zero delay              56.3, 46.6, 2.8%     57.1, 45.6, 2.5%
The same, 1.0 GHz timed           57.3, 45.6, 2.7%     58.6, 44.0, 2.4%
The same, 1.0 GHz zero delay      56.4, 46.7, 3.0%     57.1, 45.6, 2.7%
Full load, 1.2 GHz, timed         17.16 mW             17.35 mW
Full load, 1.0 GHz, timed         14.33 mW             14.48 mW
Leakage of full load, 1.2 GHz     0.061 mW (0.36%)     0.062 mW (0.36%)
Idle macros' enables              low                  low
================================= ==================== ====================

The static drop of both rails at 1.25 times each grade's full load
is listed below in percent of 0.63 V, with sign-off's zero-delay activity
(``make ir-maps``) and with the timed workload's activity (``make
ir-timed``).

================================ ========= ========= ========= =========
Rail, 1.25 times full load       G8 1.2    G8 1.0    H6 1.2    H6 1.0
================================ ========= ========= ========= =========
VDD, sign-off, zero delay        2.25%     1.88%     1.84%     1.55%
VSS, sign-off, zero delay        1.98%     1.66%     2.00%     1.68%
VDD, ``ir-timed``, timed         2.46%     2.06%     2.10%     1.77%
VSS, ``ir-timed``, timed         2.10%     1.76%     2.27%     1.91%
================================ ========= ========= ========= =========

With the bump checkerboard turned over (``make ir-flipped OUTLINE=tall
GRADE=1g2``, run I4, ``--only ir`` in 12.2 min) H6 gives 1.25% on VDD and
1.47% on VSS of 0.7 V at full load, 10.94 and 12.85 mV at 1.25 times full
load (1.74% and 2.04% of 0.63 V). Every figure is under 2.8% of 0.63 V.

5 Against release 1.8
=====================

The new layouts are set beside release 1.8's below, at 1.2 GHz. Figures of
G7 and H5 are from F23, F25 and the own checks of ``layout_1_8.rst``, those
of G8 and H6 from F27, F29 and the own checks above. Power is at full load
with timed activity, typical corner.

==================================== =========== =========== =========== ===========
Figure                               G7          G8          H5          H6
==================================== =========== =========== =========== ===========
Synthesized cells                    49,063      50,893      49,063      50,893
Placed cells                         57,009      59,517      57,075      59,252
Cell area                            9,092.1 um2 9,310.4 um2 9,101.2 um2 9,291.8 um2
Setup, sign-off                      +20.3 ps    +20.0 ps    +20.3 ps    +20.5 ps
Hold, sign-off                       +4.9 ps     +5.6 ps     +6.1 ps     +5.1 ps
Clock skew, sign-off                 23.3 ps     27.3 ps     20.4 ps     32.9 ps
Port-register skew, sign-off         12.7 ps     15.0 ps     11.7 ps     20.2 ps
Mean insertion delay                 282.2 ps    293.2 ps    288.2 ps    295.5 ps
Global route overflow, edges         6           8           1           5
SLVT share                           1.48%       6.54%       1.20%       6.64%
Leakage, standard cells              0.030 mW    0.061 mW    0.027 mW    0.062 mW
Full load, standard cells            16.22 mW    17.16 mW    16.52 mW    17.35 mW
Ratios, 1.2 GHz timed                58.5, 44.0, 57.2, 45.5, 57.3, 45.0, 58.5, 44.0,
                                     2.2%        2.6%        2.0%        2.3%
IR, 1.25x, timed, ``ir-timed``       2.43% VDD   2.46% VDD   2.26% VSS   2.27% VSS
==================================== =========== =========== =========== ===========

The decoder mend adds 1,830 cells to the synthesis, most of them in the two
counts, their comparisons and the parser's valid flags and hash. The
leakage stage kept more SLVT cells (3,894 against 845 in the landscape
layout) at the same setup floor of 20 ps, so leakage doubled and full load
rose by 5.8% and 5.0%. The ratios stay within their limits, and the
portrait outline's encoders now draw the larger share (58.5%).

6 Not done
==========

* The layouts were not rebuilt from a clean checkout, and ``signoff run
  --release`` was not run on release 1.9; each whole sign-off run took 48
  to 58 minutes, three times release 1.8's.
* The stage figures of release 1.8's survey (hold cells by role, padded
  ends' hold, scan path pads, ``scan_en`` slew and slack, clock wire by
  layer) were not measured again on G8 and H6, but where the integration
  notes give them (``doc/integration.rst``).
* The flow's final report of G8 (+15.0 ps) and its leakage stage's end
  check (+20.0 ps) were not compared.
* In G8, 27 bits of ``lnk_enc1_tdata`` leave through HB1xp67 port cells
  (23.04 fF of load at most, against BUFx2's 92.16 fF), which hold repair
  took for those port buffers. The integration notes give the limit. H6
  has none.
* Mutant 20 of the sign-off draw (the finish count dropped from the gate's
  bound while the parser works in the last row taken) survives every bench
  (``doc/verification.rst``, section 6).
