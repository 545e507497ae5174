..
   ==========================================================================
   release_1_1.rst        clean-checkout runs of release 1.1
   ==========================================================================

=====================================
Run M3: release 1.1 from a checkout
=====================================

1 Setup
=======

Release 1.1 is commit ``1fd7d6c`` (tag ``v1.1``). It was cloned into a
fresh folder with an empty ``HOME`` and no ``build/`` folder, and three
commands ran there one after the other: ``make signoff`` (synthesis, the
layout through the ECO round, the sign-off command on every check and the
project's own checks), ``make handoff``, and ``signoff run
signoff/rlc_slice.toml --release``. ``make signoff`` took 31 minutes,
``make handoff`` found every view already built by the own checks, and the
release run took 23 minutes. The ``lock`` check was N/A in the
clone, which lies outside the checkout that holds the lock; it passed in
run F6 in the checkout.

2 Sign-off
==========

The sign-off command ended as below. Its ``record`` check found every
figure within its tolerance of ``runs/signoff.csv``, so the layout rebuilt
from the checkout is that of runs F5, F6 and P9. The final DEF of the ECO
round was byte for byte that of F6.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 240 s
   PASS  drc          3 of 3 items passed, 670 s
   PASS  gatesim      24 of 24 items passed, 684 s
   PASS  mutants      2 of 2 items passed, 826 s
   PASS  ir           2 of 2 items passed, 906 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS rlc_slice: 28 passed; not applicable: lock, frozen,
          antenna, rebuilt, levels, faults

The main figures are those of run F6: setup +25.3 ps at the slow corner,
hold +9.0 ps, IR drop 1.41% of 0.7 V (9.86 mV), 49,309 synthesized cells,
mutants 93.3% and 85%, line coverage 100% and branch coverage 99.5%.

3 Own checks
============

The project's own checks gave the results below on the final netlist.

============================ ============================================ ======
Check                        Figure                                       Result
============================ ============================================ ======
SLVT share                   1.29% of cells                               pass
Flops behind clock gates     98.85%                                       pass
Starting utilization         48.43%                                       pass
Floorplan and scan targets   74 M7 strips, 17 chains, pins, macros        pass
Clock report                 port registers within 19.1 ps (clk, slow),   pass
                             clock pin slew 39.6 ps
Four-state reset, RTL        39 outputs, 20 macro enables 0               pass
Four-state reset, netlist    22 outputs, 20 macro enables 0               pass
Scan shift                   17 chains of their exact length              pass
Hand-off LEF                 74 reserved M7 strips open                   pass
Idle power                   2.1% of full load                            pass
Decoders alone               37.7% of full load                           pass
Encoders alone               64.4% of full load                           pass
Macro enables                low in idle, encode and decode runs          pass
============================ ============================================ ======

``make signoff`` ended without an error. The power figures equal those of
runs P9 and F5 to the last digit. They are at the typical corner and rest
on the fake SRAM views, so they are estimates.

The clock report of ``make flow-clocks`` gave a port-register spread of
19.1 ps at the slow corner and a mean insertion of 347.3 ps, as in run F5.
This record first gave 15.1 ps and 368.7 ps, which are the figures of the
clock tree stage's report (estimated parasitics) earlier in the same log;
``repeatability.rst`` gives the comparison.

4 Hand-off views
================

``make handoff`` left the views below in ``build/handoff``, with the
timing views written from the extracted parasitics, one corner per
session. Their timing model figures, read by ``make liberty-table``, equal
those of the integration notes.

================================================ ============
View                                             Size
================================================ ============
``rlc_slice.gds``                                95.2 MB
``rlc_slice.lef``                                187 kB
``rlc_slice.v``                                  8.0 MB
``rlc_slice.slow.lib``, ``.typical``, ``.fast``  3.0 MB each
``rlc_slice.slow.spef``, ``.typical``, ``.fast`` 85 MB each
``rlc_slice.func.sdc``, ``rlc_slice.shift.sdc``  508 kB each
================================================ ============

5 Release run
=============

The release run applies the release bars, under which nothing may stand
open in the command's own checks. It ended as below.

.. code-block:: text

   signoff 1.6d: rlc_slice (block, asap7); logs in build/signoff/release
   PASS  sdc          21 of 21 items passed, 1348 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS rlc_slice: 28 passed; not applicable: lock, frozen,
          antenna, rebuilt, levels, faults

With ``signoff/pending`` empty and every own check passed, release 1.1 is
signed off on the fake SRAM views.

6 Not run
=========

The IR maps were not drawn again, since the IR figures equal those of run
F6, from which ``runs/ir_vdd.png`` and ``runs/ir_vss.png`` come. The DRC
draws D1 to D12 ran on the layout of run F6, which this run rebuilt
byte for byte, and were not repeated.

7 Release 1.0 rebuilt
=====================

Release 1.0 stays buildable. A clean checkout of ``8e0fffd`` (tag
``v1.0``), with an empty ``build/`` and ``HOME``, ran ``make signoff`` with
the same tools in 30 minutes. The sign-off run gave SIGNOFF PASS with
release 1.0's own record matched in all 27 figures, and the own checks
gave release 1.0's figures to the last digit, among them the encoders alone
at 69.2% of full load, so the target ended with an error as it did at
release 1.0.
