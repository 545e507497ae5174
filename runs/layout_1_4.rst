..
   ==========================================================================
   layout_1_4.rst      layout and sign-off of the release 1.4 RTL
   ==========================================================================

==================================================
Runs L8 and F12: layout of the release 1.4 RTL
==================================================

1 Layout
========

Run L8 is ``make layout`` of the RTL of ``29bf3b4``, the copy compares in
the difference domain (specification section 13), in the frozen outline
with the floorplan, pins and regions of release 1.3. It took 3.8 minutes
on 8 threads, and its final database is byte-identical to that of trial
P17, built in a worktree of the same commit. The spare script placed 40
clusters of 20 cells (1.50% of 53,233 placed cells) by its own rule. The
flow's final report of the repair round read as below.

.. code-block:: text

   setup  slow  worst     31.6 ps  total        0.0 ps  failing      0
   setup  fast  worst    252.9 ps  total        0.0 ps  failing      0
   hold   slow  worst     26.2 ps  total        0.0 ps  failing      0
   hold   fast  worst     10.1 ps  total        0.0 ps  failing      0
   cells  57766 (no taps, fillers or macros), area 9222.5 um2

Global routing ended with 2 gcell edges over the adjusted capacity, with
free tracks on both, and detailed routing with no violation.

2 Sign-off
==========

Run F12, the whole sign-off run with ``--record`` on that layout, passed
every check and wrote ``signoff.csv``:

.. code-block:: text

   SIGNOFF PASS rlc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 1.2773 % (at most 2.4), 8.94 mV at u_lane1.u_dec_hist.u_bank_lo_clock_tap
           drop/VSS 1.1521 % (at most 2.4), 8.06 mV at u_lane0.u_dec_hist.u_bank_lo_clock_tap
   PASS  mutants      2 of 2 items passed
           all: 93.3% by the design's own bench alone; control: 85.0%

Worst setup slack at the slow corner is +33.6 ps, in the decoder's parser,
and hold +10.1 ps at the fast corner. The paths into the E3 match bits of
the encoders, which gained an XOR on each side of the compare array, read
+34.4 ps at the slow corner in a timer session on the final netlist and
extraction (+41.9 ps on release 1.3's layout), and the path through
``any_match`` +36.8 ps. The figures against release 1.3 (run F11) are
listed below.

=============================== ============ ============
Figure                          F11          F12
=============================== ============ ============
Synthesized cells               47,400       48,281
Starting utilization            48.21%       48.71%
Cell area                       9,076 um2    9,222 um2
Setup, SS                       +18.8 ps     +33.6 ps
Hold                            +8.5 ps      +10.1 ps
Flow's final report, setup      +18.9 ps     +31.6 ps
Wire length                     484,743 um   493,560 um
IR drop, VDD                    1.43%        1.28%
Port-register spread            10.3 ps      22.5 ps
Spare cells                     800          800
SLVT share                      0.83%        1.00%
=============================== ============ ============

3 Own checks
============

``make own-checks`` on the final netlist passed every check: SLVT 1.00%,
98.83% of flops behind clock gates, starting utilization 48.71% (49.01%
with the spares; 54.66% in the final layout, 54.36% without the spares), 800 spare
cells kept, the floorplan check, the four-state reset check on the RTL and
the netlist, the scan shift through 17 chains of 11,003 flops, the clock
report (port-register spread 22.5 ps at the slow corner, within 30 ps),
the hand-off LEF with 74 reserved M7 strips open, both bad SDF files
caught by the annotation checks, and the power check with timed activity.
The encoders alone draw 8.408 mW of 13.974 mW at full load, 60.2%, the
decoders alone 42.3% and idle 2.3%, and the idle macros' enables stayed
low. ``signoff/pending`` is empty. The zero-delay figures (58.9%, 43.7%
and 2.5%) were made after the own checks by ``make check-power
POWER_ACTIVITY=zero`` on the same netlist.
