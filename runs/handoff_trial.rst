..
   ==========================================================================
   handoff_trial.rst      trial runs of the hand-off clean-up
   ==========================================================================

=========================================
Hand-off trial of release 1.8
=========================================

1 Setup
=======

Each change of specification section 17 was tried in both outlines and
set beside G6 and H4, the layouts of release 1.7. The trials ran from the
synthesized netlist of release 1.5 at 833.3 ps, each in a build folder of
its own (``LAYOUT_BUILD=build/t18/NAME``), at 3 or 4 threads. Runs Q1 to
Q10 stop at global route, runs Q11 to Q21 are whole layouts with the
repair round and the leakage stage. Runs Z1 to Z12 tried the scan order with the
scripts of release 1.7, from G6's and H4's placement, and run Y5 the
straps at the history banks' clock pins in the portrait outline.

The figures are the flow's own at the slow corner unless stated: mean
insertion delay and skew of ``clk`` over all register sinks from the
clock report, worst setup and fast-corner hold, the gcell edges left in
overflow by the first global route, the global route's wire, hold pads
(instances that a hold repair inserted, of any cell) and the clock group's
power at full load at global route (``make flow-power-estimate``, 1.2 GHz,
the timed workload activity of release 1.7 of the same outline). Times
are in ps. Power figures are estimates for comparing trials, and every
figure rests on the typical-only macro views.

2 Tree and global route
=======================

The runs that stop at global route are listed below in the order in
which they were run. Placement is the worst setup after detailed
placement (``make flow-paths`` on ``3_place``, ideal clocks).

=== ===================================== ========= ===== ==== ===== ==== ===== ==== ====== =========
Run Change                                Placement Tree  Tree Setup Hold Skew  Over Wire   Hold pads
                                                    mean  skew grt   grt  grt   flow um     grt
=== ===================================== ========= ===== ==== ===== ==== ===== ==== ====== =========
G6  release 1.7 (landscape)               -311.2    315.4 29.4 38.1  10.1 31.2  5    623025 1795
H4  release 1.7 (portrait)                -5.9      300.3 21.9 32.5  9.7  32.3  1    670299 1779
Q1  hold cells for hold repair only       +3.2      306.2 38.5 32.8  5.2  51.6  --   629146 --
Q2  as Q1, portrait                       +12.6     322.7 31.7 20.1  6.3  39.6  --   668745 --
Q3  Q1 with clock on M4 to M6             +3.2      306.2 38.5 36.3  6.7  47.5  --   629188 --
Q4  Q2 with clock on M4 to M6             +12.6     322.7 31.7 23.0  1.3  41.3  --   668762 --
Q5  Q3, four rounds of evening-out        +3.2      306.2 38.5 36.3  6.7  47.5  --   629188 --
Q6  Q4, four rounds of evening-out        +12.6     322.7 31.7 22.0  2.9  41.6  --   668762 --
Q7  Q3, global route pads misses only     +3.2      306.2 38.5 36.3  0.4  47.5  2    629188 1067
Q8  Q7, setup call at hold margin -1 ns   +3.2      306.2 38.5 36.3  0.4  47.5  --   629188 --
=== ===================================== ========= ===== ==== ===== ==== ===== ==== ====== =========

The changes gave the following.

* Hold cells for hold repair only (Q1, Q2). Placement's worst setup rose
  from -311.2 to +3.2 ps in the landscape outline and from -5.9 to +12.6 ps
  in the portrait outline, within the 5% of the period that the plan asks.
  The placement no longer has hold cells (40 spares only). The setup call
  of the split repair keeps a hold check of its own, which padded 161 and
  275 ends with BUFx2 after the tree.
* The tree came out differently on the new placement. In Q1 the decoders'
  root gates hang two buffers below the clock port, 65 ps after the
  encoders' root gates, and the dec0 domain ends 15 to 20 ps late, so
  skew at global route rose to 47.5 to 51.6 ps. In Q2 three root gates
  hang one or two buffers down, whose cells stand 21 um south of the gates
  towards the ungated registers, and the portrait tree came out 22 ps
  longer than H4's (322.7 against 300.3 ps), 15 ps of it between the port
  and the root gates. In run Q10, with the straps of run Y5 in the
  floorplan, the same portrait tree came out at 303.2 ps. The evening-out
  took back its rounds on both trees (Q5, Q6).
* Clock on M4 to M6 (Q3, Q4) took every clock wire off M7 and cost 3.2
  and 2.9 ps of mean insertion delay at global route (309.0 to 312.2 ps
  and 330.1 to 333.0 ps). The wire grew by 42 um and 17 um. On the routed
  layouts the landscape tree ends 9.5 ps shorter than G6's (Q18) and the
  portrait tree 3.3 ps longer than H4's (Q19).
* Pads at global route for misses only (Q7) cut the hold pads of global
  route that are hold cells from 1,777 to 781 (1,067 pads of any cell),
  and fast-corner hold at global route fell to 0.4 ps.
* A far lower hold margin on the setup call (Q8) did not change its own
  hold check, so its pads stayed BUFx2. They are swapped to HB1xp67 after
  the hold call instead where the path keeps 25 ps more than the setup
  margin (``flow/hold_pads.tcl``).

3 Whole layouts
===============

The whole layouts are listed below. The final figures are the flow's
report of the leakage stage's layout (variant ``leak``).

=== ================================= ===== ===== ===== ===== ===== ====== ========= ===== ====
Run Change                            Setup Hold  Skew  Mean  Cells Area   Hold pads Clock Over
                                      final final final final       um2              mW    grt
=== ================================= ===== ===== ===== ===== ===== ====== ========= ===== ====
G6  release 1.7                       20.0  10.2  23.2  289.3 57945 9133.5 2196      4.250 5
H4  release 1.7                       19.8  10.7  21.1  285.7 57579 9100.9 1922      4.497 1
Q11 Q3 whole                          14.8  7.7   34.7  282.3 58051 9152.6 --        --    --
Q12 Q4 whole                          20.0  8.1   31.5  310.0 58305 9163.9 --        --    --
Q13 Q11, grt and round pad misses     20.1  3.8   36.1  282.5 57065 9098.7 1067      4.263 2
Q14 Q12 as Q13, straps at the banks   20.0  2.6   19.7  288.7 57284 9118.9 1214      4.452 0
Q15 Q13, trim above macro pins        20.1  2.2   23.9  280.7 57065 9098.7 --        --    --
Q16 Q15, scan order, round margin 5   20.0  5.1   23.8  279.8 57312 9102.1 978       4.266 7
Q17 Q14 as Q16                        14.4  5.1   21.2  289.0 57182 9099.0 1158      4.447 0
Q18 Q16, setup mended after the round 20.0  5.1   23.8  279.8 57312 9102.1 978       --    7
Q19 Q17, setup mended after the round 20.0  4.2   21.2  289.0 57183 9099.1 1159      --    0
Q20 Q18, the tree pads misses only    20.1  5.1   22.0  282.1 57205 9100.3 --        --    --
Q21 Q19, the tree pads misses only    --    --    --    --    56920 9091.2 --        --    --
=== ================================= ===== ===== ===== ===== ===== ====== ========= ===== ====

The changes gave the following.

* The whole layouts of the hold cells and the clock layers alone (Q11, Q12)
  missed skew (34.7 and 31.5 ps) and, in Q11, setup (+14.8 ps). The repair
  round of Q11 padded 87 ends that met hold narrowly and took 10 ps of
  setup, and the trim stopped at the setup floor.
* Pads for misses only at global route and in the repair round (Q13, Q14)
  removed about 900 pads in each outline and the repair round's setup
  loss. Q14 took the straps at the banks as well and trimmed to 19.7 ps.
* In Q13 the trim moved only 8 cells in 150 tries (44.5 to 41.3 ps by its
  own timer). The late dec0 domain hangs from buffers that also feed the
  decoders' macro clock pins, which the trim kept. Letting it move them
  (Q15) took the skew to 23.9 ps with 26 swaps, judged by the same setup
  and hold floors.
* The scan order by arrival, a repair-round hold margin of 5 ps and a
  trim hold floor of 2 ps (Q16, Q17) brought hold to +5.1 ps in both
  outlines and cut the hold pads to 978 and 1,158. In Q17 the round's hold
  repair padded the pixel input paths after its setup repair and left
  them at +12.5 ps (flow's report +14.4 ps).
* Mending setup again after the round's hold repair (Q19) brought Q17 back
  to +20.0 ps.
* Padding only misses at the tree as well (Q20, Q21) left the portrait
  layout's repair round at +11.6 ps on the pixel input paths and its shift
  hold at -3.0 ps at the fast corner, and its leakage stage stopped on its
  end check, so the tree keeps its padding.
* Q18 and Q19 still had 1,491 and 2,046 um of clock wire on M7. The
  router's clock layer range binds only the nets above the leaves, and its
  detailed route moves timed nets to the layers that their slack asks. The
  release layouts G7 and H5 give every clock net the layers M4 to M6 by
  net (``tool_clock_layers``). Their shift hold repair also found the path
  from ``scan_en`` into the ring reset synchronizer's scan enable, which
  the functional mode holds constant. In a first portrait layout with Q19's
  settings and the ``ring_clk`` budget of ``scan_en`` it had missed by
  2.7 ps at the fast corner after the repair round, and only the leakage
  stage's swaps took it to +0.4 ps.
  So the repair round now repairs hold in the shift mode's scenes too.

4 Scan order and straps
=======================

Runs Z1 to Z12 tried the scan order from the placement of G6 and H4 with
the scripts of release 1.7 and the restitching hook alone. At global route
the scan path hold buffers fell from 342 to 143 in the landscape outline
(Z1 to Z9) and from 431 to 238 in the portrait outline (Z3 to Z10), with
1.00% more and 3.49% less scan wire (Manhattan distance between
consecutive flops). Only 26 and 36 of the scan path buffers of the
controls lay within one gate domain. Most padded links cross from one
domain into the next with a hold skew of 10 ps or more at the fast corner,
so the script orders by that skew, net of the shared clock path, rather
than by mean arrival, which cut only the landscape's buffers (Z2: 232, Z4:
432). The scan shift check passed on netlists of Z9 and Z10 with 17 chains
and 11,003 flops, and the script stops with FLW-0947 on a chain that would
end on a synchronizer's first stage.

Run Y5 built the portrait layout with the scripts of release 1.7 and the
straps at the history banks' clock pins (``PDN_TAP_STRAPS`` 1). Five straps
were added, the routing stayed clean, and the worst drop with timed
activity at 1.25 times full load fell from 3.05% to 2.24% of 0.63 V on VSS
and from 2.57% to 2.05% on VDD at 1.2 GHz (*Hand-off survey of release
1.7*, section 8, for the method). Setup stayed at +20.0 ps.

5 Not tried or open
===================

* The portrait tree's trunk, whose buffers stand south of the root gates,
  was not changed. Its length moves with the placement by up to 20 ps, and
  Q19 ends 3.3 ps above H4's insertion delay.
* The global route's clock power estimate of Q16 is 0.4% above G6's, which
  the release figure from the sign-off layout decides.
* Runs Q9 and Q10 were meant to run the tree on G6's and H4's placement,
  but the flow placed again from the floorplan, since its scripts had
  changed. Their tree and global route figures equal Q1's and the straps
  trial's.
