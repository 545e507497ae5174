..
   ==========================================================================
   layout_first_route.rst  first routed layout, tree without a skew bound
   ==========================================================================

==========================================
Run L1: first routed layout
==========================================

1 Purpose
=========

The run took the placed design through the clock tree, routing, fill and
the final views for the first time, with the macro clock pins on early taps
and the tree builder at its own settings.

2 Setup
=======

The netlist was ``build/synth/rlc_slice.v`` of commit ``f1b9cc7`` (47,899
cells, sha256 ``652230e7c94070a0``). The flow had the port buffers on the
scan ports, the macro taps of ``flow/macro_taps.tcl`` and a hold margin of
5 ps. The tree builder had no skew bound. The final report timed the
flow's copy of the SDC, whose port reference was chosen at CTS.

3 Results
=========

The figures at each step are listed below. Setup is at the slow corner and
hold at the fast corner, from placement estimates after the tree, global
routes after global routing, and extracted parasitics at the end.

============ ======== ====== ======= ========= ====== ======= ============
Step         Setup    TNS    Hold    Overflow  DRC    Cells   Cell area
============ ======== ====== ======= ========= ====== ======= ============
CTS          +5.8 ps  0      +5.1    n/a       n/a    58,143  8,879 um2
Global route +18.7    0      +8.5    0         n/a    59,405  8,988
Final        +19.1    0      +6.2    0         0      59,405  8,988
============ ======== ====== ======= ========= ====== ======= ============

The router left no violation. The port registers missed the 30 ps bound
of the specification after extraction, although they met it on the
placement estimate (21.6 ps).

.. code-block:: text

   clk        slow   enc1                     3028    298.3    318.5    335.3   37.0
   clk        slow   dec1                     2263    317.8    339.4    350.5   32.7
   FAIL clk at slow: port register u_lane1.u_enc.port_data[119]$_DFF_P_/CLK is 31.3 ps from the mean, over 30.0 ps

4 Cause and fix
===============

The tree builder spends skew on data paths unless it is bounded. It built
the lane 1 encoder's tree about 20 ps ahead of the decoders' trees, and the
pixel input registers of that encoder, which are port registers, came out
31.3 ps before the mean arrival at the slow corner. The next run bounds the
tree's skew to 35 ps (``PNR_CTS_ARGS`` in ``tools/tools.mk``).

The same database served as the failing case of ``scripts/clock_report.tcl``:
``make flow-clocks`` on it ended with FLW-0970 and a non-zero exit.

5 Not checked
=============

Sign-off was not run on this layout. The slack figures rest on the
typical-only views of the fake macros and are estimates.
