..
   ==========================================================================
   release_1_6.rst        clean-checkout runs of release 1.6
   ==========================================================================

=====================================
Run M8: release 1.6 from a checkout
=====================================

1 Setup
=======

Release 1.6 is commit ``bd4578a``. It was cloned into a fresh folder with
an empty ``HOME`` and no ``build/`` folder, and these commands ran there:
``make signoff`` for the landscape outline (synthesis, the layout through
its repair round, the sign-off command at 1.2 GHz and then at 1.0 GHz on
every check, and the project's own checks at both grades), ``make signoff
OUTLINE=tall`` for the portrait outline, ``signoff run --release`` with
each of the four configurations, and ``make handoff`` for both outlines.
One whole sign-off run went at a time: the portrait outline's ``make
signoff`` started once the landscape's second sign-off run had ended,
while the landscape's own checks went on, and the release runs started
once the portrait's second sign-off run had ended. The ``lock`` check was
N/A in the clone, which lies outside the checkout that holds the lock.
``signoff lock`` passed in the checkout (179 locked files, no pending
row).

2 Landscape outline
===================

``make signoff`` took 73 minutes and exited 0. The final databases, DEFs,
netlists, SPEF and GDS of the layout and of its repair round were byte for
byte those of run G5, on which runs F14 and F15 were made. Both sign-off
runs found every figure within its tolerance of ``runs/signoff.csv``,
each against the rows of its own configuration.

.. code-block:: text

   PASS  record       28 of 28 items passed
   SIGNOFF PASS rlc_slice_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       27 of 27 items passed
   SIGNOFF PASS rlc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check passed with the figures of release 1.5: SLVT 11.34%,
98.83% of flops behind clock gates, starting utilization 48.99%, 800 spare
cells kept, the floorplan check, the four-state reset check, the scan
shift through 17 chains, the port-register spread (12.4 ps slow, 13.0 ps
fast), the hand-off views with 74 reserved M7 strips open and the power
runs of both grades. The timed ratios at 1.2 GHz and 1.0 GHz were 59.3%,
43.8% and 2.9%, and 59.4%, 43.9% and 3.1%.

3 Portrait outline
==================

``make signoff OUTLINE=tall`` took 82 minutes, beside the landscape's own
checks and then the first release run, and exited 0. The final databases,
DEFs, netlists, SPEF and GDS of the layout and of its repair round were
byte for byte those of run H3, on which runs F17 and F18 were made, and
both sign-off runs matched their record rows.

.. code-block:: text

   PASS  record       28 of 28 items passed
   SIGNOFF PASS rlc_slice_tall_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       27 of 27 items passed
   SIGNOFF PASS rlc_slice_tall: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check passed with the figures of the working tree's run on H3:
SLVT 12.66%, 98.83% of flops behind clock gates, starting utilization
49.02%, 800 spare cells kept, the floorplan check of the portrait
outline, the four-state reset check, the scan shift through 17 chains,
the port-register spread (13.1 ps slow, 12.3 ps fast), the hand-off views
with 47 reserved M7 strips open, both bad SDF files caught and the power
runs of both grades. The timed ratios are listed below, 1.2 GHz first.

.. code-block:: text

   workload           1440-3445       17.4386    66.0682        100.0%          full load
   encode             1440-3445       10.2586    33.8107         58.8%     65%  PASS
   decode             1440-3366        7.7161    33.8076         44.2%     65%  PASS
   idle                 71-4027        0.4964     1.5468          2.8%     15%  PASS

   workload           1442-3846       14.5695    55.3593        100.0%          full load
   encode             1442-3846        8.5816    28.4557         58.9%     65%  PASS
   decode             1442-3752        6.4623    28.4506         44.4%     65%  PASS
   idle                 71-4027        0.4484     1.5468          3.1%     15%  PASS

``signoff/pending`` is empty, so release 1.6 is signed off in both
outlines at both grades.

4 Hand-off and release runs
===========================

The release runs ended as below, one after the other, after 22.8 and 21.4
minutes for the landscape outline (1.2 and 1.0 GHz) and 23.5 and 26.2
minutes for the portrait outline, the first two beside the portrait
outline's own checks.

.. code-block:: text

   SIGNOFF PASS rlc_slice_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rlc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rlc_slice_tall_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rlc_slice_tall: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make handoff`` and ``make handoff OUTLINE=tall`` found the views of
both outlines up to date from the own checks (GDS, LEF, Liberty at three
corners, netlist, SPEF and the functional SDC of each grade and the shift
SDC) and checked each hand-off LEF's reserved strips:

.. code-block:: text

   74 reserved M7 strips, 75 M7 obstructions, 6593 M7 wires of the block
   LEF RESERVE PASS
   47 reserved M7 strips, 48 M7 obstructions, 7333 M7 wires of the block
   LEF RESERVE PASS

The checkout's ``git status`` was empty after the runs.

5 CI
====

CI (``make ci`` through ``.ci/run``) runs the landscape outline's checks
of release 1.5 and, for the portrait outline, the flow through global
placement, its floorplan check with the nine DEF faults and three
settings faults of its bad inputs, its bump sources and the early
sign-off runs of both its grades, about five minutes in a clean clone.
CI leaves to the release run the layouts to GDS, every whole sign-off
run, the own checks on the final netlists, the hand-off views, the IR
maps and ``make ir-flipped``.
