..
   ==========================================================================
   signoff_final.rst      whole sign-off runs of the frozen RTL
   ==========================================================================

=========================================
Runs L3, F2, L4 and F3: frozen RTL
=========================================

1 Setup
=======

The RTL of commit ``93f88b3`` was synthesized (47,750 cells, 7,299 um2)
and taken through the flow with the clock gates' test enables joined to
``scan_en`` (run L3). The outline derived from it was frozen. Sign-off ran
every check on the ECO database (run F2). After the fix below, the ECO
round was run again on the same routed database (run L4) and sign-off ran
once more with ``--record`` (run F3), which wrote ``runs/signoff.csv``.
Timing and power rest on the typical-only views of the fake SRAM macros
and are estimates.

2 Run F2
========

Every check passed except one.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 245 s
     fail slew/func/SS: 22 pins over; worst rebuffer2213/A 0.3519 ns
          (at most 0.32), u_lane1.u_enc.e3[3]$_DFFE_PP_/SE 0.3503 ns

The 22 pins are on the ``scan_en`` tree. Joining the 380 inferred clock
gates' test enables to ``scan_en`` raised its load, and every repair
passed over the net, because the functional case analysis makes it a
constant. The ECO round now lifts the case for its design repair.

3 Run F3
========

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 190 s
   PASS  slack        36 of 36 items passed, 192 s
   PASS  gatesim      24 of 24 items passed, 565 s
   PASS  ir           2 of 2 items passed, 784 s
   SIGNOFF PASS rlc_slice: 28 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults, record

The main figures of the two runs are listed below.

============================= ============= =============
Figure                        F2            F3
============================= ============= =============
Setup slack (SS, func)        +41.3 ps      +40.2 ps
Setup slack (SS, shift)       n/a           +5.65 ns
Hold slack (FF)               +6.7 ps       +6.8 ps
Clock skew                    n/a           30 ps
Port register spread          n/a           13 ps
Clock pin slew (TT)           n/a           31 ps
Static IR drop                n/a           1.94%
Power at TT, workload         43.6 mW       43.6 mW
Router and DRC violations     0             0
Electrical items              11 of 13      13 of 13
============================= ============= =============

The power figure includes the specification's macro powers (25.7 mW of
43.6 mW). The project's own checks on the F3 layout all passed except the
one-direction power ratio of the encoders (72.8% against 65%), which
``power_ratio.rst`` records.
