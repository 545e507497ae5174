..
   ==========================================================================
   release_1_2.rst        clean-checkout runs of release 1.2
   ==========================================================================

=====================================
Run M4: release 1.2 from a checkout
=====================================

1 Setup
=======

Release 1.2 is commit ``b5f28e6``. It was cloned into a fresh folder with
an empty ``HOME`` and no ``build/`` folder, and four commands ran there one
after the other: ``make signoff`` (synthesis, the base layout through its
repair round, the patched RTL and its synthesis, the metal-only change,
the sign-off command on every check of both configurations and the
project's own checks on both layouts), ``make handoff``, and ``signoff
run --release`` with ``signoff/rlc_slice.toml`` and with
``signoff/rlc_slice_dictoff.toml``. The ``lock`` check was N/A in the
clone, which lies outside the checkout that holds the lock; it passed in
runs F8 and F9 in the checkout. CI (``.ci/run`` in another clean clone of
the same commit with an empty ``HOME``) passed in 848 s.

Two earlier clean runs were stopped. The one of ``7070c23`` was stopped
early because its own checks of the change would have run the scan check
on the base's netlist, which ``00b1f79`` mended. The one of ``00b1f79``
failed when the disk filled during the change's hand-off views, after both
of its sign-off runs had passed. Old build folders were then removed, and
this run started from a fresh clone.

2 Sign-off
==========

Both sign-off runs of ``make signoff`` ended as below. Their ``record``
checks found every figure within its tolerance of ``runs/signoff.csv``,
and the final databases, DEFs, netlists, SPEF and GDS of both layouts were
byte for byte those of runs F8 and F9.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 249 s
   PASS  drc          3 of 3 items passed, 693 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS rlc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  slack        36 of 36 items passed, 200 s
   PASS  frozen       3 of 3 items passed, 217 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS rlc_slice_dictoff: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The main figures are listed below.

=============================== ================ ===================
Figure                          Base             Change
=============================== ================ ===================
Setup, slow corner              +24.2 ps         +4.9 ps
Hold, fast corner               +8.5 ps          +7.7 ps
Synthesized cells               49,309           47,909
Cell area                       9,086.8 um2      9,086.8 um2
IR drop (of 0.7 V)              1.31%            1.31%
Frozen                          n/a              0 cells added, removed,
                                                 resized or moved
=============================== ================ ===================

3 Own checks
============

The project's own checks gave the results below on the final netlist of
each layout, and every one passed.

============================ ======================== ========================
Check                        Base                     Change
============================ ======================== ========================
SLVT share                   1.26% of cells           1.26%
Flops behind clock gates     98.85%                   98.83%
Starting utilization         48.43% (48.74% spares)   48.43%
Spare cells                  820 kept, tied, open     820 in the base
Floorplan and scan targets   pass                     pass
Clock report, slow spread    14.1 ps                  14.1 ps
Four-state reset, netlist    22 outputs, 20 enables 0 the same
Scan shift                   17 chains, 10,998 flops  17 chains, 11,003 flops
Hand-off LEF                 74 reserved strips open  74
Encoders alone               64.9%                    64.9% (bit 0)
Decoders alone               37.1%                    37.1%
Idle                         1.9%                     1.9%
Macro enables                low                      low
============================ ======================== ========================

The power figures are at the typical corner and rest on the fake SRAM
views, so they are estimates.

``make signoff`` took 60 minutes and ended without an error.

4 Hand-off views
================

``make handoff`` found every view of the change's layout already built by
its own checks (3 s) and left them in ``build/handoff``, with the timing
views written from the extracted parasitics, one corner per session. The
base's views went to ``build/handoff_base`` during its own checks.

================================================ ============
View                                             Size
================================================ ============
``rlc_slice.gds``                                95.2 MB
``rlc_slice.lef``                                187 kB
``rlc_slice.v``                                  8.0 MB
``rlc_slice.slow.lib``, ``.typical``, ``.fast``  3.0 MB each
``rlc_slice.slow.spef``, ``.typical``, ``.fast`` 85 MB each
``rlc_slice.func.sdc``, ``rlc_slice.shift.sdc``  504 kB each
================================================ ============

5 Release runs
==============

The release runs apply the release bars, under which nothing may stand
open in the command's own checks. They ended as below, in 13.5 and 12.5
minutes.

.. code-block:: text

   PASS  sdc          21 of 21 items passed, 804 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS rlc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  frozen       3 of 3 items passed, 110 s
   PASS  sdc          21 of 21 items passed, 742 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS rlc_slice_dictoff: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

With ``signoff/pending`` empty and every own check passed on both
layouts, release 1.2 is signed off on the fake SRAM views.

6 Not run
=========

The IR maps were not drawn again, since both layouts were rebuilt byte
for byte and ``runs/ir_vdd.png`` and ``runs/ir_vss.png`` come from run F9
of the same change. The drc draws E-D1 to E-D12 ran on the layout of run
F9, which this run rebuilt byte for byte, and were not repeated. At a
release the change's own testbench counts for no check of the command
(an extra bench counts for coverage and mutants only, and not at a
release), so it ran in CI (``make check-dictoff-bad``) and not here.
