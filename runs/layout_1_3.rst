..
   ==========================================================================
   layout_1_3.rst      layout and sign-off of the release 1.3 RTL
   ==========================================================================

=====================================================
Runs L7, F10 and F11: layout of the release 1.3 RTL
=====================================================

1 Layout
========

Run L7 is ``make layout`` of the RTL of ``f35ab9a``, the dictionary-off
control in the RTL and the packer's slot groups, in the frozen outline
with the floorplan, pins and regions of release 1.2. It took 3.5 minutes
on 8 threads. The spare script placed 40 clusters of 20 cells (1.52% of
52,733 placed cells), one fewer than on release 1.2's layout, by its own
rule. The flow's final report of the repair round read as below.

.. code-block:: text

   setup  slow  worst     18.9 ps  total        0.0 ps  failing      0
   setup  fast  worst    241.2 ps  total        0.0 ps  failing      0
   hold   slow  worst     23.8 ps  total        0.0 ps  failing      0
   hold   fast  worst      8.5 ps  total        0.0 ps  failing      0
   cells  57958 (no taps, fillers or macros), area 9076.0 um2

Global routing ended with 4 gcell edges one track over the adjusted
capacity, none short of real tracks, and detailed routing with no
violation. The trial P15 of the same RTL (``power_timed.rst``), built in
another worktree, gave the same report line for line.

2 Sign-off
==========

Run F10, the whole sign-off run on that layout, passed every check but
``lock``:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 126 locked files are missing or changed: tests/power_dump.sv

The timed power runs had put the bind of their output-word monitor into
the locked top of the windowed runs. The bind moved into the monitor's own
file (``tests/power_words.sv``) and the locked file returned to its text
(``59c25ee``). Run F11 repeated the whole run with ``--record`` on the same
layout:

.. code-block:: text

   SIGNOFF PASS rlc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 1.4336 % (at most 2.4), 10 mV at u_lane1.u_dec_hist.u_bank_lo_clock_tap
           drop/VSS 1.1991 % (at most 2.4), 8.39 mV at u_lane0.u_enc.u_match.newest[2]
   PASS  mutants      2 of 2 items passed
           all: 93.3% by the design's own bench alone; control: 85.0%

Worst setup slack at the slow corner is +18.8 ps and hold +8.5 ps. The
flow's final report, which now reads the sign-off extraction
(specification section 10.1), gave +18.9 ps, so the layout does not lean
on any difference between the two. The figures against release 1.2's
base (run F8) are listed below.

=============================== ============ ============
Figure                          F8           F11
=============================== ============ ============
Synthesized cells               49,309       47,400
Cell area                       9,087 um2    9,076 um2
Setup, SS                       +24.2 ps     +18.8 ps
Hold                            +8.5 ps      +8.5 ps
Flow's final report, setup      +15.4 ps     +18.9 ps
Wire length                     489,280 um   484,743 um
IR drop, VDD                    1.31%        1.43%
Port-register spread            14.1 ps      10.3 ps
Spare cells                     820          800
=============================== ============ ============

3 Own checks
============

``make own-checks`` on the final netlist passed every check but the
power ratio: SLVT 0.83%, 98.83% of flops behind clock gates, starting
utilization 48.21%, 800 spare cells kept, the floorplan check, the
four-state reset check on the RTL and the netlist, the scan shift through
17 chains of 11,003 flops, the clock report, the hand-off views with 74
reserved M7 strips open, and both bad SDF files caught by the annotation
checks. The timed power runs gave the encoders alone 66.2% of full load
(63.6% at zero delay), over the limit of 65%, which ``signoff/pending``
lists. The power runs of the first attempt at the own checks were stopped
after the first timed run and made again with four runs side by side,
which ``make own-checks`` now does.
