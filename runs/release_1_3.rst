..
   ==========================================================================
   release_1_3.rst        clean-checkout runs of release 1.3
   ==========================================================================

=====================================
Run M5: release 1.3 from a checkout
=====================================

1 Setup
=======

Release 1.3 is commit ``5b7ac9e``. It was cloned into a fresh folder with
an empty ``HOME`` and no ``build/`` folder, and three commands ran there
one after the other: ``make signoff`` (synthesis, the layout through its
repair round, the sign-off command on every check and the project's own
checks), ``make handoff``, and ``signoff run --release``. The ``lock``
check was N/A in the clone, which lies outside the checkout that holds the
lock; it passed in run F11 in the checkout. CI (``.ci/run`` in another
clean clone of the same commit with an empty ``HOME``) passed in 9.5
minutes.

2 Sign-off
==========

``make signoff`` took 33 minutes. Its sign-off run ended as below. The
``record`` check found every figure within its tolerance of
``runs/signoff.csv``, and the final databases, DEFs, netlists, SPEF and
GDS of the layout and of its repair round were byte for byte those of run
F11.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       27 of 27 items passed
   SIGNOFF PASS rlc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's own checks then passed, all but one: SLVT 0.83%, 98.83% of
flops behind clock gates, starting utilization 48.21%, 800 spare cells
kept, the floorplan check, the four-state reset check on the RTL and the
netlist, the scan shift through 17 chains, the clock report, the hand-off
views with 74 reserved M7 strips open, and both bad SDF files caught by
the annotation checks. The timed power runs gave the figures below, and
the encoders' ratio failed, so ``make signoff`` exited 2.

.. code-block:: text

   workload           1442-3846       17.2950    55.3611        100.0%          full load
   encode             1442-3846       11.4560    28.4575         66.2%     65%  FAIL
   decode             1442-3752        6.1757    28.4506         35.7%     65%  PASS
   idle                 71-4027        0.3152     1.5468          1.8%     15%  PASS

That miss stands in ``signoff/pending`` with its figure and cause
(``power_timed.rst``), so release 1.3 is not signed off.

3 Hand-off and release run
==========================

``make handoff`` found every view up to date and wrote nothing new. The
release run ended as below after 12 minutes.

.. code-block:: text

   SIGNOFF PASS rlc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

4 Release 1.2
=============

Release 1.2 was rebuilt from a clean clone of ``b5f28e6`` (run R12,
``repeatability.rst``): the final databases, DEFs, netlists, SPEF and GDS
of its base, repair round and change were byte-identical to those of its
release run M4.
