..
   ==========================================================================
   release_1_0.rst        clean-checkout runs of release 1.0
   ==========================================================================

=====================================
Run M2: release 1.0 from a checkout
=====================================

1 Setup
=======

Release 1.0 is commit ``8e0fffd``. It was cloned into a fresh folder with
an empty ``HOME`` and no ``build/`` folder, and three commands ran there
one after the other: ``make signoff`` (synthesis, the layout through the
ECO round, the sign-off command on every check and the project's own
checks), ``make handoff``, and ``signoff run signoff/rlc_slice.toml
--release``. ``make signoff`` took 25 minutes, ``make handoff`` found
every view already built by the own checks, and the release run took 13
minutes. The ``lock`` check was N/A in the clone, which lies outside the
checkout that holds the lock; CI runs it in the checkout, and it passed in
run F4.

2 Sign-off
==========

The sign-off command ended as below. Its ``record`` check found every
figure within its tolerance of ``runs/signoff.csv``, so the layout rebuilt
from the checkout is that of runs F4 and P5.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 187 s
   PASS  gatesim      24 of 24 items passed, 610 s
   PASS  mutants      2 of 2 items passed, 678 s
   PASS  ir           2 of 2 items passed, 752 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS rlc_slice: 28 passed; not applicable: lock, frozen,
          antenna, rebuilt, levels, faults

The main figures are those of run F4: setup +40.2 ps at the slow corner,
hold +6.8 ps, IR drop 1.94% of 0.7 V (13.5 mV), 47,750 synthesized cells,
mutants 93.3% and 85%, line coverage 100% and branch coverage 99.5%.

3 Own checks
============

The project's own checks gave the results below on the final netlist.

============================ ============================================ ======
Check                        Figure                                       Result
============================ ============================================ ======
SLVT share                   0.77% of cells                               pass
Flops behind clock gates     98.88%                                       pass
Starting utilization         47.99%                                       pass
Floorplan and scan targets   74 M7 strips, 17 chains, pins, macros        pass
Clock report                 port registers within 12.1 ps (clk, slow)    pass
Four-state reset, RTL        39 outputs, 20 macro enables 0               pass
Four-state reset, netlist    22 outputs, 20 macro enables 0               pass
Scan shift                   17 chains of their exact length              pass
Hand-off LEF                 74 reserved M7 strips open                   pass
Idle power                   1.9% of full load                            pass
Decoders alone               32.7% of full load                           pass
Encoders alone               69.2% of full load                           fail
Macro enables                low in idle, encode and decode runs          pass
============================ ============================================ ======

The target ended with an error because of the encoders' power ratio,
which stands in ``signoff/pending`` (``power_ratio.rst``). The power
figures equal those of run P5 to the last digit. They are at the typical
corner and rest on the fake SRAM views, so they are estimates.

4 Hand-off views
================

``make handoff`` left the views below in ``build/handoff``, with the
timing views written from the extracted parasitics. Their timing model
figures, read by ``make liberty-table``, equal those of the integration
notes.

================================================ ============
View                                             Size
================================================ ============
``rlc_slice.gds``                                89.7 MB
``rlc_slice.lef``                                187 kB
``rlc_slice.v``                                  7.8 MB
``rlc_slice.slow.lib``, ``.typical``, ``.fast``  3.0 MB each
``rlc_slice.slow.spef``, ``.typical``, ``.fast`` 81 MB each
``rlc_slice.func.sdc``, ``rlc_slice.shift.sdc``  515 kB each
================================================ ============

5 Release run
=============

The release run applies the release bars, under which nothing may stand
open in the command's own checks. It ended as below, with the same
figures as the sign-off run of ``make signoff``.

.. code-block:: text

   signoff 1.6d: rlc_slice (block, asap7); logs in build/signoff/release
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS rlc_slice: 28 passed; not applicable: lock, frozen,
          antenna, rebuilt, levels, faults

The verdict covers the command's checks only. The project's own target
on the encoders' power ratio, which the command does not measure, is
missed, so the block is not signed off.

6 Not run
=========

The IR maps were not drawn again, since the IR figures equal those of run
F4, from which ``runs/ir_vdd.png`` and ``runs/ir_vss.png`` come. The power
breakdown of ``make power-groups`` was not repeated.
