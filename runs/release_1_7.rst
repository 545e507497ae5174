..
   ==========================================================================
   release_1_7.rst        clean-checkout runs of release 1.7
   ==========================================================================

=====================================
Run M9: release 1.7 from a checkout
=====================================

1 Setup
=======

Release 1.7 is commit ``9906c13``. It was cloned into a fresh folder with
an empty ``HOME`` and no ``build/`` folder, and these commands ran there,
in this order: ``make synth``; the layout of both outlines side by side on
7 threads each, as ``make layout`` runs it (``make flow-place flow-final
flow-eco flow-leakage``, and the same with ``OUTLINE=tall``; the two
outlines share the synthesis step, so it ran once ahead of them); ``make
handoff handoff-views`` for both outlines; ``make macro-views``; and
``signoff run --release`` with each of the four configurations, one at a
time. The first attempt at the release runs started without ``make
macro-views``, which ``make signoff`` runs ahead of its sign-off runs, and
the first run failed on the missing run-time macro views
(``build/macros/fakeregfile_64x64.lib``) in 19 checks and its record. The
script was stopped, the views were built and the four runs were made
again from the start. ``make signoff`` was
not run as such in the clone: its sign-off runs with ``--record`` and its
own checks were those of runs F19 to F22 in the working tree, on layouts
that the clone rebuilt byte for byte (section 2), and the release runs
judge every check again with the record compared. ``signoff lock`` passed
in the working tree at the release commit (179 locked files, no pending
row).

2 Layouts and views
===================

Synthesis took 29 s, and each layout about 5.6 minutes. The final
databases, DEFs, netlists, SPEF and GDS of the base layout, of its repair
round and of the leakage stage (15 files an outline) were byte for byte
those of runs G6 and H4, on which runs F19 to F22 were made. ``make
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

The runs took 16.3, 17.6, 19.7 and 16.7 minutes. Every check passed in
each, the record matched the rows of its own configuration in
``runs/signoff.csv``, and ``rebuilt`` held the committed views of its
outline to the views built in the clone. The ``lock`` check was N/A in the
clone, which lies outside the checkout that holds the lock. The clone's
``git status`` was empty at the end.

4 Release 1.6
=============

With the settings of release 1.7 the flow no longer rebuilds the layouts
of release 1.6 (G5 and H3): the clock tree, the scan order, the hold cells,
the repair round and the leakage stage all change them. Release 1.6
rebuilds from its own commit ``bd4578a``, as run M8 showed, and its
records stay in ``release_1_6.rst``.

5 Not run
=========

The own checks were not run again in the clone, and the CI target was
not run locally: the landing runs it. The portrait outline's turned-over
bump check (run I2) was made in the working tree only.
