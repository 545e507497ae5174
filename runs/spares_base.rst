..
   ==========================================================================
   spares_base.rst        base layout with spare cells (runs L5, F7)
   ==========================================================================

=======================================
Runs L5 and F7: spare cells in the base
=======================================

1 Layout
========

The layout of release 1.1's RTL (``36e1d1d``) was built again with the
spare cells of specification section 7.5, placed by ``flow/spares.tcl``
after the scan chains are stitched. The RTL, constraints and synthesis are
unchanged, so the synthesized netlist still has 49,309 cells. The script
printed the lines below.

.. code-block:: text

   Spare cells: 41 clusters of 20 cells, 820 cells, 1.50% of 54746 placed cells
   check_setup: 82 spare flop clock pins held low are set apart

The first try stopped at the placement check (FLW-0940), because
``check_setup`` lists every spare flop's clock pin as unclocked. The check
now sets apart exactly those pins whose flop is a spare held by its own
cluster's tie-low cell, and still stops the flow on any other line.

Run L5 is ``make layout`` (synthesis, ``flow-place``, ``flow-final`` and
``flow-eco``), and run F7 the whole sign-off run on its ECO variant.
``make check-spares`` found all 820 spares in the final netlists of both
variants, each with its placed cell, its inputs on its cluster's tie cell
and its outputs open, so no repair step, the tree builder or the ECO round
(73 cells new, moved or resized there) touched them.

2 Results
=========

The figures of run F7 are listed below beside those of release 1.1 (run
M3). Setup is the worst slack at the slow corner and hold the worst at the
fast corner, both from sign-off.

=============================== ================ ================
Figure                          Release 1.1 (M3) Spares (F7)
=============================== ================ ================
Sign-off verdict                PASS             PASS, 28 checks
Setup                           +25.3 ps         +21.3 ps
Hold                            +9.0 ps          +7.7 ps
Placed cells                    58,974           59,553
Cell area                       9,122.1 um2      9,143.8 um2
Overflow at global routing      4 gcell edges    2 gcell edges
Router violations               0                0
IR drop                         1.41%            1.32%
Starting utilization            48.43%           48.43%, 48.74% with spares
Gated flops                     98.9%            98.85%, 82 spares apart
Encoders alone                  64.4%            65.2% (fail)
Decoders alone                  37.7%            36.8%
Idle                            2.1%             1.9%
=============================== ================ ================

Every other own check passed on the final netlist: SLVT 1.67%, the
floorplan check (17 chains hold 10,998 scan flops, 82 spare flops stand
apart), the clock report, the four-state reset runs, the scan shift of all
17 chains, the hand-off views and the macro enables. The proof of the
placed netlist against the RTL (``make eq-placed``) passed without a new
setting, with the spare flops as extra registers.

3 Encoders' power ratio
=======================

The encoders' share rose from 64.4% to 65.2% and misses its 65% limit.
The power runs, listed below in mW at the typical corner, show that the
encoders did not draw more. Full load fell further than the encode run.

=========================== =========== ======== ======== ========
Power                       Run         Rel. 1.1 Spares   Change
=========================== =========== ======== ======== ========
Standard cells              workload    16.036   15.561   -0.475
Standard cells              encode      10.331   10.140   -0.191
Clock network               workload    4.035    3.614    -0.421
Clock network               encode      2.193    2.052    -0.141
Lane 0 encoder (groups)     encode      5.393    5.326    -0.067
Lane 0 encoder clock tree   encode      0.922    0.920    -0.002
=========================== =========== ======== ======== ========

``make power-groups`` gives the encoder lane's groups within 0.04 mW of
release 1.1 (word registers -0.037 mW, logic shared by groups -0.041 mW,
the lane's clock tree -0.002 mW). The group that moved lies outside the
encoders: the decoders' clock network, the workload's clock power less the
encode run's, fell from 1.84 to 1.56 mW. The spares moved the detailed
placement, and the tree built on it has 708 buffers against 816 and a
mean insertion delay at the slow corner of 341.5 ps against 347.3 ps. The
spare cells themselves switch nothing and add about 0.003 mW of leakage.
The RTL was not changed, and the miss stands in ``signoff/pending``.

4 Power recovery (runs L6 and F8)
=================================

The decoders' cheaper tree is no fault to mend, and a fatter one would
only hide the encoders' share. The encoders' own power had to fall. Their
logic carries most of the full load's switching, and a power recovery on
the cells with setup slack to spare acts mostly there. The repair round of
the routed base (``flow/eco.tcl``) now first runs ``repair_timing
-recover_power 100 -match_cell_footprint`` with 18 ps of setup margin
(``ECO_RECOVER_MARGIN``), on the extracted parasitics. The trials on run
L5's base are listed below, power from ``make check-power`` in mW.

======= ============== ============ ========== =========== ============
Margin  Cells resized  Setup, flow  Encode run Workload    Encoders
======= ============== ============ ========== =========== ============
none    0              +21.5 ps     10.140     15.561      65.2%
12 ps   4,311          +4.2 ps      9.962      15.371      64.8%
18 ps   2,235          +15.4 ps     9.991      15.402      64.9%
======= ============== ============ ========== =========== ============

With 15, 16 and 20 ps the recovery ended 0.1 ps short of its margin and
the tool took it back whole, so those margins changed nothing. The 18 ps
margin keeps timing room for the metal-only change, at 0.03 mW of the
12 ps margin's saving. Nearly all of the saving (0.15 of 0.16 mW at full
load) falls in the encode run, so it lies in the encoders and the shared
cells. The decoders alone read 37.1%.

Run L6 is ``make layout`` at ``a23a4e4``, and its base is byte-identical
to the 18 ps trial. Run F8, the whole sign-off run of it with
``--record``, gave the figures below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 227 s
   PASS  ir           2 of 2 items passed, 910 s
   PASS  drc          3 of 3 items passed, 665 s
   SIGNOFF PASS rlc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ================ ================
Figure                          Release 1.1 (M3) Base 1.2 (F8)
=============================== ================ ================
Setup (sign-off)                +25.3 ps         +24.2 ps
Hold (sign-off)                 +9.0 ps          +8.5 ps
Cell area                       9,122.1 um2      9,086.8 um2
IR drop (sign-off)              1.41%            1.31%
Encoders alone                  64.4%            64.9%
Decoders alone                  37.7%            37.1%
Idle                            2.1%             1.9%
=============================== ================ ================

Every own check passed on run F8's final netlist (``make own-checks``):
SLVT 1.26%, gated flops 98.85% with the 82 spare flops apart, starting
utilization 48.43% (48.74% with the spares), all 820 spares kept, tied
and open, the floorplan check, both four-state reset runs, the scan shift
of all 17 chains, a port-register spread of 14.1 ps, the hand-off LEF's
reserved strips and the macro enables. ``signoff/pending`` is empty again.
The power figures rest on the typical-only fake SRAM views and are
estimates.

5 Not run
=========

``make ci`` was not run as a whole on run L5. Its flow through global
placement, the placed netlist's proof, the floorplan check and its bad
cases, and the early sign-off run were run on their own.
