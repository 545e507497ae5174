..
   ==========================================================================
   release_1_4.rst        clean-checkout runs of release 1.4
   ==========================================================================

=====================================
Run M6: release 1.4 from a checkout
=====================================

1 Setup
=======

Release 1.4 is commit ``1aac498``. It was cloned into a fresh folder with
an empty ``HOME`` and no ``build/`` folder, and three commands ran there
one after the other: ``make signoff`` (synthesis, the layout through its
repair round, the sign-off command on every check and the project's own
checks), ``make handoff``, and ``signoff run --release``. The ``lock``
check was N/A in the clone, which lies outside the checkout that holds the
lock. ``signoff lock`` passed in the checkout (175 locked files, no
pending row). CI (``.ci/run`` in another clean clone of the same commit
with an empty ``HOME``) passed in 10.6 minutes.

2 Sign-off
==========

``make signoff`` took 30 minutes and exited 0. Its sign-off run ended as
below. The ``record`` check found every figure within its tolerance of
``runs/signoff.csv``, and the final databases, DEFs, netlists, SPEF and
GDS of the layout and of its repair round were byte for byte those of run
F12.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       27 of 27 items passed
   SIGNOFF PASS rlc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's own checks then all passed: SLVT 1.00%, 98.83% of flops
behind clock gates, starting utilization 48.71%, 800 spare cells kept, the
floorplan check, the four-state reset check on the RTL and the netlist,
the scan shift through 17 chains, the clock report, the hand-off views
with 74 reserved M7 strips open, both bad SDF files caught by the
annotation checks, and the timed power runs below.

.. code-block:: text

   workload           1442-3846       13.9739    55.3611        100.0%          full load
   encode             1442-3846        8.4082    28.4575         60.2%     65%  PASS
   decode             1442-3752        5.9102    28.4506         42.3%     65%  PASS
   idle                 71-4027        0.3244     1.5468          2.3%     15%  PASS

``signoff/pending`` is empty, so release 1.4 is signed off.

3 Hand-off and release run
==========================

``make handoff`` checked the hand-off LEF's reserved strips and found
every other view up to date. The release run ended as below after
13 minutes.

.. code-block:: text

   SIGNOFF PASS rlc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

4 Release 1.3
=============

Release 1.3 was rebuilt from a clean clone of ``5b7ac9e`` with an empty
``HOME`` by ``make layout`` (run R13, ``repeatability.rst``): the final
databases, DEFs, netlists, SPEF and GDS of its base and repair round were
byte-identical to those of its release run M5.
