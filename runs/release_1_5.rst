..
   ==========================================================================
   release_1_5.rst        clean-checkout runs of release 1.5
   ==========================================================================

=====================================
Run M7: release 1.5 from a checkout
=====================================

1 Setup
=======

Release 1.5 is commit ``86ac140``. It was cloned into a fresh folder with
an empty ``HOME`` and no ``build/`` folder, and four commands ran there one
after the other: ``make signoff`` (synthesis, the layout through its repair
round, the sign-off command at 1.2 GHz and then at 1.0 GHz on every check,
and the project's own checks at both grades), ``make handoff``, and
``signoff run --release`` with each configuration. The ``lock`` check was
N/A in the clone, which lies outside the checkout that holds the lock.
``signoff lock`` passed in the checkout (176 locked files, no pending
row). CI (``.ci/run`` in another clean clone of the same commit with an
empty ``HOME``) passed in 19.2 minutes, while the release run was going.

2 Sign-off
==========

``make signoff`` took 77 minutes and exited 0. The final
databases, DEFs, netlists, SPEF and GDS of the layout and of its repair
round were byte for byte those of run G5, on which runs F14 and F15 were
made. Both sign-off runs found every figure within its tolerance of
``runs/signoff.csv``, each against the rows of its own configuration.

.. code-block:: text

   PASS  record       28 of 28 items passed
   SIGNOFF PASS rlc_slice_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       27 of 27 items passed
   SIGNOFF PASS rlc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's own checks then all passed: SLVT 11.34%, 98.83% of flops
behind clock gates, starting utilization 48.99%, 800 spare cells kept, the
floorplan check, the four-state reset check on the RTL and the netlist,
the scan shift through 17 chains, the clock report (port-register spread
12.4 ps slow, 13.0 ps fast), the hand-off views with 74 reserved M7 strips
open, both bad SDF files caught by the annotation checks, and the power
runs of both grades with timed and zero-delay activity. The timed ratios
are listed below, 1.2 GHz first. The figures equal those of the working
tree's own checks on run G5.

.. code-block:: text

   workload           1440-3445       17.6223    66.0685        100.0%          full load
   encode             1440-3445       10.4542    33.8110         59.3%     65%  PASS
   decode             1440-3366        7.7166    33.8076         43.8%     65%  PASS
   idle                 71-4027        0.5098     1.5468          2.9%     15%  PASS

   workload           1442-3846       14.7202    55.3597        100.0%          full load
   encode             1442-3846        8.7421    28.4560         59.4%     65%  PASS
   decode             1442-3752        6.4622    28.4506         43.9%     65%  PASS
   idle                 71-4027        0.4578     1.5468          3.1%     15%  PASS

``signoff/pending`` is empty, so release 1.5 is signed off at both grades.

3 Hand-off and release runs
===========================

``make handoff`` checked the hand-off LEF's reserved strips and found
every other view up to date, the functional SDC of each grade among them.
The release runs ended as below, after 18.7 minutes at 1.2 GHz and 19.1
minutes at 1.0 GHz.

.. code-block:: text

   SIGNOFF PASS rlc_slice_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rlc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

4 Release 1.4
=============

Release 1.4 was rebuilt from a clean clone of ``1aac498`` with an empty
``HOME`` by ``make layout`` (run R14, ``repeatability.rst``): the final
databases, DEFs, netlists, SPEF and GDS of its base and repair round were
byte-identical to those of its release run M6.
