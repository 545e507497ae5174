..
   ==========================================================================
   power_timed.rst        one-direction power ratio under timed activity
   ==========================================================================

============================================================
Runs P11 to P16: one-direction power ratio, timed activity
============================================================

1 Method
========

From release 1.3 the power check takes its activity from simulations of the
routed netlist annotated with its own delays (SDF at the typical corner,
*AARAU-RLC slice power*, section 2). Zero-delay runs of the same netlist
stay beside them. Every figure below is standard-cell power at the typical
corner over the window that each run prints, on the typical-only fake SRAM
views, so every figure is an estimate. The trials were built by ``make
synth flow-place flow-final flow-eco`` in worktrees of the commits named,
with the RTL changes of each row, and measured by ``make check-power`` with
``POWER_ACTIVITY`` set to ``timed`` and to ``zero``.

2 Results
=========

The runs are listed below in mW, first with timed activity and then at
zero delay. Full load is the ``workload`` run, and the ratios are those of
the encoders alone and of the decoders alone.

===== ============================================ ====== ====== ====== ====== ====== ====== ====== ======
Run   Design                                       Full   Enc.   Enc.   Dec.   Full   Enc.   Enc.   Dec.
                                                   timed  timed  timed  timed  zero   zero   zero   zero
===== ============================================ ====== ====== ====== ====== ====== ====== ====== ======
P11   release 1.2, change layout (``c0021f5``)     17.225 11.530 66.9%  34.9%  15.410 9.999  64.9%  37.1%
P12   both compare operands from registers         18.504 12.512 67.6%  34.3%  16.885 11.156 66.1%  36.0%
P12a  E2 word register alone                       n/a    n/a    n/a    n/a    15.775 10.373 65.8%  36.2%
P13   flat-word compare with held array inputs,    17.155 11.503 67.1%  34.8%  15.253 9.908  65.0%  37.0%
      packer slot groups
P14   as P13, decoders' flags grouped              17.065 11.915 69.8%  32.2%  15.348 10.441 68.0%  34.1%
P15   packer slot groups alone                     17.295 11.456 66.2%  35.7%  15.299 9.723  63.6%  38.6%
P16   as P15, decoders' flags grouped              16.641 11.735 70.5%  31.7%  14.688 10.067 68.5%  33.9%
===== ============================================ ====== ====== ====== ====== ====== ====== ====== ======

P12 to P16 carry the dictionary-off control in the RTL. Idle stayed at
1.7% to 2.1% of full load in every run, and the macro enables passed in
every run.

3 Diagnosis
===========

P11 is the layout of release 1.2. Timed activity adds 1.53 mW to the
encode run and 0.30 mW to the decode run, so the encoders' share rises
from 64.9% to 66.9%. Lane 0's encoder gains 0.79 mW of glitch power, 0.61
mW of it in the shift compares (specification section 12.1).

P12 took both compare operands from registers (an E2 word register and a
shifting window). The encode run still carried 1.36 mW of glitch power, so
the glitches arise inside the array and not at its selects, and the 320
window flops loaded for every word cost more than the selects they
replaced. P12a, the E2 word register alone, was not measured: the timed
run's completeness check failed on one wire into the output port
``lnk_enc1_tlast`` that the simulator counted but did not apply. The
check stopped the run as it must, and the row was not pursued. A later
layout of the same RTL with the flow of release 1.3 annotated every one
of its 204,224 wires in a timed ``idle`` run, and there the port is driven
by a port buffer instead of a hold buffer. The cause in the first layout
was not found.

P13 held the compare array's inputs on flat words (73% and 77% of the
words of the two lanes) and coded them with a compare of their own. The
split of lane 0's encoder (``make power-groups RUN=encode``) is listed
below against P11 and P15, in mW, timed.

========================= ====== ====== ======
Group                     P11    P13    P15
========================= ====== ====== ======
Shift compares            2.860  2.048  2.879
Word registers            0.688  0.649  0.697
Window                    0.283  0.300  0.272
Packer                    0.731  0.664  0.646
Dictionary valid flags    0.077  0.069  0.066
Clock tree                0.845  0.998  0.968
Other                     0.182  0.619  0.195
Shared by groups          0.295  0.716  0.309
Lane                      5.961  6.065  6.034
========================= ====== ====== ======

The held array saved 0.81 mW, as the plan expected. The 383 operand flops
(in other) cost 0.47 mW with their clock cells, because the view
register's D inputs follow the live window in every cycle, and the flat
compare with the view register's select (in shared) cost 0.42 mW. The
clock tree grew with the 766 flops. The lane came out 0.10 mW above P11,
with 7.8% more cell area and a starting utilization of 50.18%, which the
floorplan check does not accept. The change was not taken.

P15 is the packer's slot groups alone: the packer group fell from 0.731 to
0.646 mW in lane 0, with its flops' clock pins from 0.295 to 0.219 mW. The
change was taken (``f35ab9a``).

P14 and P16 grouped the decoders' dictionary valid flags. The decode run
fell by 0.48 mW and 0.90 mW, full load with it, and the encoders' share
rose to 69.8% and 70.5%. The flags stay ungrouped (section 12.4 of the
specification).

Between layouts of the same encoder RTL the encode run moved by up to
0.41 mW (P13 and P14), most of it in the clock tree, whose buffer count
ranged from 709 to 925 over these trials. A difference between two
routed trials below about 0.4 mW is within that spread, so the groups of
the split are compared where a change is small.

4 Outcome
=========

Three attempts were made at the encoders' power under timed activity:
compare operands from registers (P12), a flat-word compare with held array
inputs (P13) and the packer's slot groups (P15). The first two saved less
than they cost. The third saves about 0.085 mW a lane. The aim of 63% and
the limit of 65% are both missed under timed activity. What limits the
figure is the compare array, which the decoders do not have: 2.9 mW of
each encoder lane of 6.0 mW, a fifth of it glitch power from the unequal
depth of its XOR and OR trees, with its inputs changing at every pattern
edge. Holding it costs as much in registers as it saves.
