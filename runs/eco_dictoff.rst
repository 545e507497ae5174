..
   ==========================================================================
   eco_dictoff.rst     metal-only ECO of the dictionary-off bit
   ==========================================================================

=================================================
Runs E1 and F9: dictionary-off bit on spare cells
=================================================

1 Purpose
=========

The ring control bit ``dict_off`` was added to the routed base of release
1.2 as a metal-only change. Every cell of the base keeps its type and
place, and the new logic uses spare cells that the base already holds.
Run E1 is ``make flow-dictoff`` on the base of runs L6 and F8 (commit
``a23a4e4``, the layout of ``36e1d1d``'s RTL with spare cells and the
power recovery), and run F9 the whole sign-off run of its result with
``signoff/rlc_slice_dictoff.toml`` and ``--record``. Section 5 keeps the
attempts on an earlier trial base that shaped the method.

2 Method
========

The stage is ``make flow-dictoff``. It takes the base's final netlist, DEF,
database and extracted parasitics (the ``eco`` variant), the netlist that
synthesis makes of the patched RTL, and the kit's Liberty, and runs the
steps below.

1. ``scripts/eco_patch.py`` pairs registers by name (without the suffix
   that synthesis gives the kind of flop) and simulates both netlists on
   4,096 random patterns, with ``scan_en`` at 0. Register states, input
   ports and macro outputs are the variables of both. New registers are
   those that the base lacks.
2. Where a patched net first mixes a new register into old logic, the step
   simulates it again with the new registers at 0, their reset value, and
   looks for a base net of that function or its inverse. The loads of that
   base net whose registers read a new register in the patched netlist
   then read the patched net instead. Loads that reach only scan inputs,
   and loads that keep the old value (such as a register's own hold path),
   stay where they are. A copy behind a buffer or inverter of a switched
   load follows by itself.
3. Every register, macro input and output of the base with these loads
   switched is compared with the patched netlist. A register that still
   differs gets a patch at its D pin: a gate on the early inputs of its D
   cell, checked on the cell's whole truth table, or a small function of
   its old D net, or a copy of its patched cone. New registers get their
   patched cones. Cones are cut at base nets of the same function or its
   inverse. A match whose signature is constant or nearly so (fewer than
   one pattern in 64 differs) is refused, since a wide compare is 0 in
   every random pattern. Nets that only the scan chains read are never
   taken, and of equal nets the root of a buffer tree is taken.
4. The logic above the cuts is written as one Verilog module and mapped by
   synthesis onto the types of the free spares alone (``tools/eco.mk``).
5. ``scripts/eco_assign.py`` gives each mapped cell the nearest free spare
   that serves its function. A spare may serve a smaller function with its
   other inputs left on their tie (an AO22 as an AND2, a NOR2 as an
   inverter). New registers come first, since a cluster has only two spare
   flops. Each is placed by the pins that it feeds, and close to a leaf
   buffer of the clock that it shares with base registers in the patched
   netlist, the leaf distance weighted three times. Gates follow in order
   of their pins on base cells, and a second pass moves each cell against
   the places taken in the first.
6. A new net with loads more than 60 um from its driver gets a spare buffer
   halfway to each far group. A base net read by a spare more than 30 um
   from a driver smaller than x1, or 60 um from any driver, gets a spare
   buffer beside its driver.
7. Each new register joins a scan chain ahead of the nearest chained flop
   on its clock leaf, in a chain that has no new register yet where the
   clock has one. Its SE pin takes that flop's scan enable.
8. The change list is applied to the base in memory and simulated against
   the patched netlist once more. The step stops if any register, macro
   input or output differs.
9. ``flow/eco_dictoff.tcl`` reads the base database and parasitics, applies
   the change list, destroys the wires of every touched net, and runs the
   incremental global route and the detailed route. No filler is removed
   and no cell is legalized. It stops if the router leaves a violation or
   if any instance has left its base place, orientation or type, and
   writes the ``dictoff`` variant, from which the flow makes the final
   report and GDS.

3 Patch
=======

Synthesis of the patched RTL gave 11,003 registers against the base's
10,998 and 47,921 cells. In the patched netlist 817 registers read a new
register, all of them through the replaced nets, and the other 10,998
registers kept the base's next state on 4,096 random patterns. The step
printed::

    _049697_: 1 loads read patched net _048299_
    _005497_: 2 loads read the inverse of patched net u_lane0.u_enc.e3_dictionary_hit
    _005496_: 1 loads read the inverse of patched net u_lane0.u_enc.e3_inserted_equal
    _003421_: 2 loads read the inverse of patched net u_lane1.u_enc.e3_dictionary_hit
    _003420_: 1 loads read the inverse of patched net u_lane1.u_enc.e3_inserted_equal
    patch: 16 cut nets, 5 new registers, 11 copied gates, 10 outputs

The first line is the D input of ``u_ring.segment[11]``, which now loads
``dict_off`` at a capture. The other four are the QN nets of the ``e3``
hit bits, whose functional loads now read an OR2 of the QN net and the
inverse of the lane's ``dict_off_word``, one gate on the path from the
register. Each new register takes its clock from a base register on the
same clock in the patched netlist: ``u_control.dict_off`` that of
``u_control.cfg_acknowledge``, each ``dict_off_word`` that of
``u_laneL.pix_enc_tready_seen`` (the encoder's root gate), and both ring
registers that of ``u_ring.cfg_counter_clear``.

Synthesis mapped the patch onto 17 cells of the free spare types. With
the five flops and three buffers the change took 25 of the 820 spares,
listed below with their distance from the place that the assignment aimed
at.

=============================== ============ ====================================== ===========
Cell of the patch               Type         Spares                                 Distance
=============================== ============ ====================================== ===========
``u_control.dict_off``          SDFHx1       ``spare_control_00_sdfh_0``            50.0 um
``u_lane0.u_enc.dict_off_word`` SDFHx1       ``spare_lane0_enc_06_sdfh_0``          11.4 um
``u_lane1.u_enc.dict_off_word`` SDFHx1       ``spare_lane1_enc_06_sdfh_1``          8.6 um
``u_ring.cfg_dict_off``         SDFHx1       ``spare_ring_00_sdfh_0``               57.6 um
``u_ring.dict_off``             SDFHx1       ``spare_ring_00_sdfh_1``               10.9 um
``e3`` masks                    4 OR2x2      lane0 enc 06, 07; lane1 enc 06, 09     5.0-16.1 um
next states, and-or             5 AO22x1     ring 00; lane0 dec 04; lane0 enc 09-11 6.3-42.4 um
next states, and                2 AND2x2     ring 00; lane0 dec 05                  9.8-21.4 um
next states, other              AOI21, NOR2  lane0 enc 10                           26.2-31.0 um
inverters                       3 XNOR2, INV lane0 dec 05; lane0 enc 06, 11;        5.8-37.5 um
                                             lane1 enc 06
net splits                      2 BUFx4,     lane0 dec 03; lane1 dec 05; ring 00    11.1-34.3 um
                                BUFx2
=============================== ============ ====================================== ===========

A spare of a wider function stands in where it is nearest, with its other
inputs left on the tie (an XNOR2 as an inverter). The two ring flops are
the ring cluster's only two, so ``cfg_dict_off`` sits 57.6 um from its
aim. The new flops joined the scan chains on their clock leaves: chains
3, 6 and 8 on ``clk`` grew from 671, 670 and 670 to 672, 671 and 671
flops, and the ring chain from 276 to 278. ``make check-scan`` on the
change's netlist traced 11,003 flops in the 17 chains, with the other 77
spare flops outside, and every chain shifted its walking bit without a
mismatch.

4 Results
=========

The stage took 1 min 42 s on 8 threads. The router left no violation,
and no instance left its base place, orientation or type. Run F9 gave::

    PASS  frozen       3 of 3 items passed, 248 s
    PASS  equiv        6 of 6 items passed, 341 s
    PASS  rtl          6 of 6 items passed, 419 s
    PASS  crossings    10 of 10 items passed, 158 s
    PASS  slack        36 of 36 items passed, 226 s
    PASS  drc          3 of 3 items passed, 696 s
    SIGNOFF PASS rlc_slice_dictoff: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check counted 0 cells added, removed, resized or moved and 79
nets rerouted (25 new and 54 changed). Timing before and after the change
is listed below, in ps.

=============================== ========= ========= ========= =========
Figure                          Setup SS  Setup FF  Hold SS   Hold FF
=============================== ========= ========= ========= =========
Base, sign-off (F8)             +24.2     n/a       n/a       +8.5
Change, sign-off (F9)           +4.9      n/a       n/a       +7.7
Base, flow's final report       +15.4     +236.0    +25.1     +7.7
Change, flow's final report     -7.2      +236.0    +25.1     +7.8
=============================== ========= ========= ========= =========

The worst path of the change starts at lane 0's ``dict_off_word`` flop and
runs through its XNOR2 inverter (82 ps) and OR2 mask, the token decision
and the E3 logic into the enable of a dictionary flag group's clock gate.
Sign-off, which binds, gives it +4.9 ps. The flow's own final report, on
its own extraction, reads the same path at -7.25 ps (3 failing ends,
-18.7 ps in all). The
flow's report read 9 ps below sign-off on the base too (+15.4 against
+24.2 ps). The registers that lost most slack at the slow corner in the
flow's report are listed below.

=============================================== ======== ======== ========
Endpoint (D pin)                                Before   After    Hold FF
=============================================== ======== ======== ========
``u_lane0.u_enc.frame_error``                   221.0    117.6    77.1
``u_lane0.u_enc.e3[37]``                        415.9    312.5    52.5
``u_lane0.u_enc.close_pending``                 200.0    104.7    54.6
``u_lane0.u_enc_dict.entry_valid[67]``          146.1    57.5     54.7
=============================================== ======== ======== ========

The change's own checks (``make own-checks FINAL_VARIANT=dictoff``) all
passed: SLVT 1.26%, gated flops 98.83%, the spare check of the base, both
four-state reset runs, the scan run above, a port-register spread of
14.1 ps, the hand-off views with 74 reserved M7 strips open, and the power
runs with the bit 0: encoders alone 64.9% (9.999 of 15.410 mW), decoders
alone 37.1% and idle 1.9%, estimates on the fake SRAM views. The sign-off
IR drop is 1.31% of 0.7 V, as on the base.

Wiring changed on every signal layer from M2 to M7 and M1 is unchanged.
The layers are compared below (``make dictoff-layers``, lengths in um).

====== ========== ========== ========= =========
Layer  Length     Length     Vias up   Vias up
       before     after      before    after
====== ========== ========== ========= =========
M2     71,321.3   71,403.8   281,002   281,123
M3     141,457.0  141,539.9  102,974   103,105
M4     93,147.7   93,417.3   47,350    47,480
M5     99,549.0   99,638.0   23,344    23,428
M6     48,257.9   48,635.4   11,223    11,273
M7     35,547.3   35,652.4   n/a       n/a
====== ========== ========== ========= =========

The wires of the 79 nets cross 73 of the drc check's 345 windows
(``make dictoff-windows``). Their coverage by drc draws is in
``drc_draws.rst``.

5 Earlier attempts
==================

The attempts below each failed a check and led to a step of section 2.

- A gate at the D pin of each ``e3`` bit, before the mask moved to the
  register's output side: sign-off's ``equiv`` refused two bits. Only the
  input B1 of their AO32 cells had been gated, which the random patterns
  showed to be enough, because the other product term is true only when a
  128-bit compare matches. The gated cell is now checked on its whole
  truth table, and near-constant signatures are refused.
- Cuts on the least loaded equal net: the patch read far copies of the
  ``e3`` outputs, and setup fell to -17.6 ps with 6 failing ends. Nets that
  only the chains read are now left out, and the root of a buffer tree is
  taken.
- New flops placed by all their pins: the ``dict_off_word`` flop of lane 0
  went about 110 um toward the control, its output took a buffer, and the
  path ran through that buffer and two inverters because an inverter's
  input and output were both switched. Setup fell to -152.7 ps with 337
  failing ends. Flops are now placed by the pins that they feed, and a
  copy behind a switched load is left to follow.
- A flop placed by its data alone sat in the decoder column, and the last
  arrival under its root gate moved from 352.4 to 367.4 ps with 79.3 ps of
  clock pin slew. The leaf distance now weighs in.
- Without tap buffers an xp33 inverter drove a spare 40 um away, at
  444 ps of slew against the 320 ps limit. Buffering every far tap put a
  buffer on an ``e3`` output and cost 14.3 ps of negative slack, so only
  drivers smaller than x1 get one at 30 um.

6 Not done
==========

- No hold repair was needed, so the stage has none. A repair would take
  spare delay cells by the same search.
- A router stop on a pin without access (DRT-1231) is not handled by
  itself. ``ECO_DICTOFF_REROUTE`` names nets whose wires are routed again.
- The cut nets rest on random simulation in this stage, and the sign-off
  ``equiv`` and ``rtl`` checks are their proof.
- The assignment takes an XNOR2 as an inverter where it is nearest. On the
  worst path it takes 82 ps. Neither an inverter spare there nor a new
  flop with an inverted D, which would save that inverter, was tried.
