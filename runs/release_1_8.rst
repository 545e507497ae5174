..
   ==========================================================================
   release_1_8.rst        clean-checkout runs of release 1.8
   ==========================================================================

======================================
Run M10: release 1.8 from a checkout
======================================

1 Setup
=======

Release 1.8 is commit ``efd1d0d``. It was cloned into a fresh folder with
an empty ``HOME`` and no ``build/`` folder, and these commands ran there,
in this order: ``make synth``; the layout of both outlines side by side on
7 threads each, as ``make layout`` runs it (``make flow-place flow-final
flow-eco flow-leakage``, and the same with ``OUTLINE=tall``; the two
outlines share the synthesis step, so it ran once ahead of them); ``make
handoff handoff-views`` for both outlines; ``make macro-views``; and
``signoff run --release`` with each of the four configurations, one at a
time. ``make signoff`` was not run as such in the clone: its sign-off runs
with ``--record`` and its own checks were those of runs F23 to F26 and of
the own checks in the working tree, on layouts that the clone rebuilt
byte for byte (section 2), and the release runs judge every check again
with the record compared. ``signoff lock`` ran in the working tree at the
end of the run.

2 Layouts and views
===================

Synthesis took 23 s, and the layouts 6.1 and 5.9 minutes. The final
databases, DEFs, netlists, SPEF and GDS of the base layout, of its repair
round and of the leakage stage (15 files an outline) were byte for byte
those of runs G7 and H5, on which runs F23 to F26 were made. ``make
handoff handoff-views`` then left the checkout unchanged, so the built
LEF, Liberty and SDC views equal the committed ones in ``views/`` for
both outlines.

3 Release runs
==============

The four release runs gave the lines below.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  record       28 of 28 items passed
   SIGNOFF PASS rlc_slice_1g2: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  rebuilt      7 of 7 items passed
   PASS  record       27 of 27 items passed
   SIGNOFF PASS rlc_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  rebuilt      7 of 7 items passed
   PASS  record       28 of 28 items passed
   SIGNOFF PASS rlc_slice_tall_1g2: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  rebuilt      7 of 7 items passed
   PASS  record       27 of 27 items passed
   SIGNOFF PASS rlc_slice_tall: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The runs took 16.2, 18.1, 19.7 and 19.2 minutes. Every check passed in
each, the record matched the rows of its own configuration in
``runs/signoff.csv``, and ``rebuilt`` held the committed views of its
outline to the views built in the clone. The ``lock`` check was N/A in the
clone, which lies outside the checkout that holds the lock, and ``signoff
lock`` in the working tree gave LOCK PASS with no pending row. The clone's
``git status`` was empty at the end.

4 Release 1.7
=============

With the settings of release 1.8 the flow no longer rebuilds the layouts
of release 1.7 (G6 and H4): the hold cells, the clock layers, the scan
order, the hold repair, the repair round, the skew trim and, in the
portrait outline, the grid all change them, and the shift constraints no
longer hold ``scan_en``. Release 1.7 rebuilds from its own commit
``9906c13``, as run M9 showed, and its records stay in
``release_1_7.rst``. That rebuild was not repeated in this release.

5 Not run
=========

The own checks were not run again in the clone, and the whole CI target
was not run locally: the landing runs it. Its parts that the release
changes ran in the working tree on the release layouts: ``make ci-early``
in both outlines (every early check passed), ``make flow-check
flow-check-test`` in both outlines, and ``make eq-placed`` (equivalent).
The portrait outline's turned-over bump check (run I3) was made in the
working tree only.
