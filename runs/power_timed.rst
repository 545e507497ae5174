..
   ==========================================================================
   power_timed.rst        one-direction power ratio under timed activity
   ==========================================================================

============================================================
Runs P11 to P18: one-direction power ratio, timed activity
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
P17   difference-domain compares (``29bf3b4``)     13.974 8.408  60.2%  42.3%  12.949 7.624  58.9%  43.7%
P18   as P17, decoders' flags grouped              13.238 8.498  64.2%  38.3%  11.944 7.480  62.6%  40.0%
===== ============================================ ====== ====== ====== ====== ====== ====== ====== ======

P12 to P18 carry the dictionary-off control in the RTL. Idle stayed at
1.7% to 2.6% of full load in every run, and the macro enables passed in
every run. P18 is P17 with ``trials/decoder_flags_p18.patch``.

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

4 Difference-domain compares
============================

Section 13 of the specification plans the copy compares on neighbour
differences of the word and the view, with two pixel compares at each
shift's anchor. Counted on the RTL, the weighted toggles at the array's
inputs fall to 0.131 of the pixel form on the workload run (``make
compare-toggles``). Three versions were synthesized and measured at zero
delay on the synthesized netlist, without a clock tree or wires, as listed
below in mW.

========================================== ========== ============ ======= ======
Version                                    Start util Encoders     Full    Share
========================================== ========== ============ ======= ======
release 1.3 RTL                            48.21%     5.756        8.992   64.0%
differences from registers (E2 register    49.15%     4.860        8.091   60.1%
and XOR gates behind each window register)
differences behind the selects             48.92%     n/a          n/a     n/a
as above, difference nets kept             48.71%     4.556        7.793   58.5%
========================================== ========== ============ ======= ======

The registered version broke the floorplan's 48% +/- 1 point and was not
taken. Without the ``keep`` marks synthesis folded the XOR gates into the
compares and gave 49,834 cells, so its power was not measured. The kept
version was laid out as P17. The split of lane 0's encoder in the encode
run is listed below in mW, timed, with the zero-delay figure of P17.

========================= ====== ====== =========
Group                     P15    P17    P17 zero
========================= ====== ====== =========
Shift compares            2.879  1.257  0.938
Word registers            0.697  0.669  0.668
Window                    0.272  0.268  0.268
Packer                    0.646  0.643  0.515
Dictionary valid flags    0.066  0.072  0.057
Clock tree                0.968  0.902  0.901
Other                     0.195  0.176  0.170
Shared by groups          0.309  0.356  0.341
Lane                      6.034  4.343  3.860
========================= ====== ====== =========

The array fell by 1.62 mW, and its glitch power from about 0.6 to 0.32
mW. The XOR gates that form the differences sit in the shared row. The
flow's final report of P17 gave +31.6 ps of setup slack at the slow corner
and +10.1 ps of hold. P18 grouped the decoders' flags: the decode run fell
by 0.85 mW and the encoders' share rose to 64.2%, above the 63% that
section 12.4 of the specification allows, so the flags stay ungrouped.

The first timed ``idle`` run of P17 stopped at the word compare: the
output-word monitor recorded a transfer on ``lnk_enc0`` at cycle 1 with
unknown ``tvalid`` and data, before the core reset had acted, which the
zero-delay run did not have. The monitor now counts transfers only while
``rst_n`` is high (``ae4d509``), and P17 and P18 were measured with it.

5 Outcome
=========

Three attempts were made at the encoders' power under timed activity:
compare operands from registers (P12), a flat-word compare with held array
inputs (P13) and the packer's slot groups (P15). The first two saved less
than they cost. The third saves about 0.085 mW a lane. Up to release 1.3
the aim of 63% and the limit of 65% were both missed under timed activity.
What limited the figure was the compare array, which the decoders do not have: 2.9 mW of
each encoder lane of 6.0 mW, a fifth of it glitch power from the unequal
depth of its XOR and OR trees, with its inputs changing at every change of
pixel level. Holding it cost as much in registers as it saved.

The fourth attempt changed what the array compares. On differences the
array's inputs stay still between pattern edges, and the encoders alone
came to 60.2% of full load under timed activity (P17), within the limit
and the aim of 63%. It was taken for release 1.4.
