..
   ==========================================================================
   hazards_simulators.rst  hazards run in the two simulators
   ==========================================================================

==========================================
Run T1: hazards run in the two simulators
==========================================

1 Setup
=======

The sign-off command builds the testbench in the compiled two-state
simulator and runs it there alone, for the bench, coverage, mutant and
gate-level checks. The project's own runs use the event-driven four-state
simulator (``tools/README.rst``). With seed 1 the ``hazards`` run of release
1.0 passed in both, but the second pass counted different underrun cycles.
The bench and the RTL were those of ``814b0b1``, and neither was changed.

``make trace-hazards`` ran the ``hazards``
run in both simulators beside ``tests/hazards_trace.sv``, a second top that
prints the bench's generator state, source pointers, gap and ready
percentages and every port handshake a fifth of a period after each rising
edge of ``clk``, and the ring inputs on each ``ring_clk`` edge. A third run
used the compiled simulator with its removal of unread assignments switched
off. ``trace-hazards-settled`` repeated the three runs on a copy of the bench
in the build folder whose two waits, described in section 3, read the
monitor's counts a quarter period after the edge. ``scripts/first_difference.py``
gave the first cycle at which two traces differ. In what follows, rising
edge N of ``clk`` lies at N - 0.5 ns and the falling edge after it at N ns.

2 Results
=========

The underrun cycles of both lanes in the second pass and the agreement of
each trace with the event-driven run are listed below.

============== ===================== ========== ===============================
Bench          Simulator             Underruns  Trace against event-driven run
============== ===================== ========== ===============================
as released    event-driven          25, 35     reference
as released    compiled              31, 35     draws from cycle 2
as released    compiled, all draws   25, 35     encoders from cycle 2606
settled copy   event-driven          25, 35     reference
settled copy   compiled              31, 35     draws from cycle 2
settled copy   compiled, all draws   25, 35     identical (8,137 cycles, 814
                                                ``ring_clk`` cycles)
============== ===================== ========== ===============================

The first differences between the released bench in the compiled
simulator and in the event-driven simulator are listed below.

======= ============================== ============ ============ =================================
Cycle   Signal                         Compiled     Event-driven Cause
======= ============================== ============ ============ =================================
2       generator state                ``91cd9a59`` ``83d5d401`` 33 draws on the edge at 1 ns, not 36
2       ``lnk_dec1_tdata`` (idle)      other junk   other junk   the same, with ``tvalid`` low
2606    ``pix_enc1_tvalid``            0            1            gaps start one edge earlier
2615    ``lnk_dec1_tvalid``            1            0            the draws, now with 30% gaps
2736    ``pix_dec0_underrun``          0            1            the draws
======= ============================== ============ ============ =================================

Up to cycle 2605 every handshake and output count was equal, so the slice
ignored the different junk words on its idle inputs. The ``random`` run
with seed 1 also differs (11 and 12 underrun cycles in the compiled
simulator, 38 and 37 in the event-driven one), from the same draws. It was
not traced further.

3 Cause
=======

The difference is in the testbench and in the compiled simulator. The RTL
takes no part in it: with every draw made and the waits settled, both
simulators gave the same trace through the whole run.

The underrun counts differ because the compiled simulator drops random
draws. The ``drivers`` block (``tb/rlc_slice_tb.sv`` lines 761 to 806) makes
nine draws for each of the four directions on every falling edge (lines 770
to 774). The values of ``ready_roll``, ``burst_roll`` and ``burst_length``
(lines 772 to 774) are read only for the encoders (``if (d < 2)``, lines
792 to 804). After the loop is unrolled, these three assignments for
``d = 2`` are overwritten for ``d = 3`` before any read. The compiled
simulator removes them, and with them the inlined calls of
``next_random``, which are the only change of ``random_state``. Its
generated code holds four assignments of ``gap_roll`` but only three of
each of the other three. It therefore makes 33 draws an edge where the
language requires 36, and every later gap and ready decision differs. The
draws for ``d = 3`` are kept because the block's static variables live on
to the next edge. This is a fault of the simulator, since a call with a side
effect must be executed. It is the condition that the comments at lines
297, 305 and 759 rely on.

A second departure moves the encoders by one cycle but, for this seed, not
the counts. The main thread waits on ``@(posedge clk)`` in
``wait_second_pass`` (line 1656) and ``wait_done`` (line 1334) and then
reads ``src_pass`` and ``out_total``, which the ``monitor`` block (line
1041) writes with blocking assignments on the same edge. The standard
leaves the order of the two processes open. The compiled simulator runs the
monitor first and leaves the loop at edge 2605, while the event-driven
simulator runs the main thread first and leaves it at edge 2606. The gaps
and back-pressure of lines 1677 to 1680 therefore start one edge apart, and
the ring accesses after a ``wait_done`` can move by one ``ring_clk`` period.
With every draw made, the capture of the last status read reached the
ring at the ``ring_clk`` edge of 6,832 ns in the compiled simulator and of
6,842 ns in the event-driven one.

4 Consequence
=============

The bench is locked for release 1.0 and stays as it is. Both counts are
right for the stimulus that each simulator applied, because every run
checks its count against the lane's ring counter. The sign-off runs keep
31 and 35, as the bench, coverage, mutant and gate-level logs of the last
full sign-off run show, since the sign-off command builds the bench with
its own options. A later bench that should give one run per seed in every
simulator must use every draw whatever the direction, for example by
reading all of them in one expression or drawing into an array, and must
let the main thread read the monitor's counts after the edge. Neither
change was made or run on the bench itself.

Not run: other seeds, the other runs beyond one ``random`` run, and the
netlists.
