..
   ==========================================================================
   make_signoff.rst       make signoff from a clean checkout
   ==========================================================================

======================================
Run M1: make signoff from a checkout
======================================

1 Setup
=======

``make signoff`` ran in a fresh clone of commit ``95cde7b`` with an empty
``HOME`` and no ``build/`` folder. It synthesized the frozen RTL, ran the
layout through the ECO round, ran the sign-off command on every check and
then the project's own checks. It took about 35 minutes on this machine.
The ``lock`` check was N/A, since the clone lies outside the checkout that
holds the lock; CI runs it in the checkout. The testbench has gained
checks since (commits ``ef46619`` and later); those were run with
``--only design,bench,mutants`` and passed.

2 Results
=========

The sign-off command ended as below, and ``record`` found every figure
within its tolerance of ``runs/signoff.csv``, so the layout rebuilt from
the checkout matches run F3.

.. code-block:: text

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS rlc_slice: 28 passed; not applicable: lock, frozen,
          antenna, rebuilt, levels, faults

The project's own checks gave the results below.

============================ ======================================= ======
Check                        Figure                                  Result
============================ ======================================= ======
SLVT share                   0.77% of cells                          pass
Flops behind clock gates     98.88%                                  pass
Starting utilization         47.99%                                  pass
Floorplan and scan targets   all                                     pass
Clock report                 port registers within 30 ps             pass
Four-state reset, RTL        39 outputs, 20 macro enables 0          pass
Four-state reset, netlist    22 outputs, 20 macro enables 0          pass
Scan shift                   17 chains of their exact length         pass
Hand-off LEF                 73 reserved M7 strips open              pass
Idle power                   1.9% of full load                       pass
Decoders alone               32.9% of full load                      pass
Encoders alone               72.8% of full load                      fail
Macro enables                low in idle, encode and decode runs     pass
============================ ======================================= ======

The target ended with an error because of the encoders' power ratio,
which stands in ``signoff/pending`` (``power_ratio.rst``). Power figures
are at the typical corner and rest on the fake SRAM views, so they are
estimates.
