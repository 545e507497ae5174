..
   ==========================================================================
   signoff_first.rst      first whole sign-off run of the slice
   ==========================================================================

=====================================
Run F1: first whole sign-off run
=====================================

1 Setup
=======

The sign-off command ran every check on the layout of run L2 (the ECO
database of the netlist of commit ``f1b9cc7``) with the configuration and
bench of commit ``66cfb26`` and the then uncommitted sign-off settings of
``286fc13``. It took about 18 minutes. The run was made in a copy of the
repository outside the checkout, so the ``lock`` check had no lock to
compare with and reported N/A; CI runs ``lock`` in the checkout.

2 Results
=========

Of 33 checks, 26 passed and 2 failed; the rest had nothing to judge (no
antenna rules in the kit, no frozen layout, no hardened block, no fault
and no committed view listed). The main figures are below. Timing and
power rest on the typical-only views of the fake SRAM macros and are
estimates.

=========================== =====================
Figure                      Value
=========================== =====================
Synthesized cells           47,899
Die                         225.6 x 142.6 um
Setup slack (SS)            +71 ps
Hold slack (FF)             +6.6 ps
Clock skew                  32 ps
Clock pin slew              27 ps
Power at TT (workload)      47.7 mW with macros
Static IR drop              2.07% (limit 2.4%)
Router and DRC markers      0
Lines and branches covered  99.7% and 99.2%
=========================== =====================

The failures are listed below.

.. code-block:: text

   FAIL  gatesim      11 of 22 items passed, 685 s
     fail final/test=workload: fails from seed1: BENCH FAIL at 3.500 ns:
          decoder 0 output tvalid high while off
   error run: runs/signoff.csv has no row for rlc_slice: run once with
          --record, and commit it

3 Diagnosis and fix
===================

Every run failed on the final netlist from a random start at 3.5 ns and
passed on the synthesized netlist. A register behind a root gate that
starts shut sees its first reset edge only once the synchronized reset has
set the gate enable and the gate has opened, which is the fourth ``clk``
edge after ``rst_n`` falls (the fifth when ``rst_n`` falls in the
synchronizer's setup window). The testbench judged the outputs from the
fourth edge. The specification now gives the fourth (or fifth) edge, and
the bench judges the reset state from the sixth sample.

The record check needs ``runs/signoff.csv``, which a run with ``--record``
writes; it is recorded with the next whole run.

The scan shift simulation (own check) failed on all 17 chains of this
layout, because synthesis tied the test enable of the 304 clock gates that
it inferred low. The scan swap now joins every clock gate's test enable to
``scan_en``; on the next layout (run L3) every chain shifts its length
exactly.
