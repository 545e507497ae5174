# AARAU-RLC slice

`rlc_slice` is the trapezoid run-length encoder and decoder slice of a
multi-beam mask writer's data-path ASIC: two lanes of 1,024 4-bit pixels,
each with an encoder (pixel words to compressed link words) and a decoder
(link words back to pixel words), twelve SRAM macros, one flat hardened
block in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). The copy shift range is
`SHIFTS` = 32.

![Routed rlc_slice](runs/rlc_slice_routed.png)

**Release 1.4** is commit `1aac498`, **release 1.3** is commit
`5b7ac9e`, **release 1.2** is commit `b5f28e6`, **release 1.1** is commit
`1fd7d6c` and **release 1.0** is commit `8e0fffd`. Release 1.4 is a
power-recovery spin of release 1.3 in
the same outline: the encoders' copy compares work on neighbour
differences of the word and the view instead of on pixels (section 13 of
the implementation plan), with every match bit proved equal to release
1.3's. Its layout gives **SIGNOFF PASS** (run F12) and passes every one of
the project's own checks, the power ratios with timed activity included:
the encoders alone draw **60.2%** of full load (66.2% in release 1.3).
`signoff/pending` is empty, so the layout is **signed off**. Release 1.3
was not signed off (encoders alone 66.2% against 65%), release 1.2 was
signed off on zero-delay activity, release 1.1 was signed off and release
1.0 was not.

## Targets and results

The table below holds the specification's targets against the figures of
the layout of release 1.4 (RTL of `29bf3b4`): the whole sign-off run F12
with `--record`, and the own checks on its final netlist, as recorded in
`runs/layout_1_4.rst`. Run M6, a clean checkout of `1aac498`, rebuilt
the layout byte for byte, gave SIGNOFF PASS with the record matched and
every own check passed, and its release run passed
(`runs/release_1_4.rst`). The power figures are at the typical corner.
Timing and power rest on the typical-only views of the fake SRAM macros
and are estimates.

| Target | Limit | Release 1.4 (F12) | By | Status |
|---|---|---|---|---|
| Synthesized cells | about 48,000, at most 96,000 | 48,281 (48,165 logic cells in the size check); 57,766 placed with spares, tree, hold and repair buffers | sign-off `size` | met |
| Setup, SS with 5% OCV, both modes | >= 0 | +33.6 ps (flow's final report +31.6 ps) | sign-off `slack`, flow report | met |
| Hold, SS and FF, both modes | >= 0 | +10.1 ps | sign-off `slack` | met |
| Equivalence | to the RTL | to the RTL and its synthesis | sign-off `equiv`, `rtl` | met |
| Port-register skew | 30 ps | 22.5 ps | sign-off `clocks`, `make flow-clocks` | met |
| Static IR drop per rail | 2.4% at full load | VDD 1.28% (8.94 mV of 0.7 V), VSS 1.15% (8.06 mV) | sign-off `ir`, `make ir-maps` | met |
| DRC, LVS, routing | no error | 0 (drc on 69 windows) | sign-off `drc`, `lvs`, `routing` | met |
| Decoder throughput | >= 64 pixels a cycle | 64 | bench `workload` | met |
| Encoder excess cycles | <= 0 | 0 | bench `workload` | met |
| Decoder latency | <= 9 cycles | 8 | bench `workload`, `offsets` | met |
| Gate-level runs, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% | pass; 100% and 99.5%; 93.3% and 85% | sign-off `gatesim`, `coverage`, `mutants` | met |
| SLVT share | <= 32% | 1.00% | `make check-slvt` | met |
| Flops behind clock gates | >= 90% | 98.83% | `make check-gated-flops` | met |
| Starting utilization | 48% +/- 1 point | 48.71% at the start (49.01% with spares); 54.66% in the final layout, 54.36% without spares | `make check-utilization` | met |
| Spare cells | kept through repair and routing | 800 in 40 clusters, none used | `make check-spares` | met |
| Idle standard-cell power | <= 15% of full load | 2.3% (timed) | `make check-power` | met |
| Decoders alone | <= 65% of full load | 42.3% (timed) | `make check-power` | met |
| Encoders alone | <= 65% of full load (aim 63%) | 60.2% (timed), 58.9% at zero delay | `make check-power` | met |
| Macro enables of idle directions | low in every cycle | low | `make check-power` | met |
| Control outputs after reset, four-state | never unknown | 22 outputs and 20 macro enables 0 | `make check-reset-x` | met |
| Scan shift | every chain | 17 chains, 11,003 flops | `make check-scan` | met |
| Hand-off LEF | reserved M7 strips open | 74 strips open | `make check-lef-reserve` | met |
| Encoder rate with `dict_off` set | one word every two cycles where no copy | 0.500 words a cycle | `make check-dictoff` | met |
| Copy compares equal to release 1.3's | every match bit, SHIFTS 8, 16, 32 | proved | `make check-compare-proof` | met |

The power figures, with both activities and each with its simulation, are
in `doc/power.rst`, and the IR maps of both rails in `runs/ir_vdd.png` and
`runs/ir_vss.png`.

## Status

The RTL was frozen after the first full pass, at commit `93f88b3`, and
changed since at `36e1d1d` (release 1.1, for the encoders' power ratio),
at `08ad6c6` (the dictionary-off control of release 1.2 taken into the
RTL), at `f35ab9a` (the packer's slot groups, for the encoders' power
under timed activity) and at `29bf3b4` (the difference-domain compares of
release 1.4, for the encoders' power ratio listed in `signoff/pending` of
release 1.3). The plan of that last change and its two reviews are in
section 13 of the implementation plan and section 8 of
`doc/design_review.rst`, and its trials in `runs/power_timed.rst`. The
outline is frozen at a die of 226.368 x 143.100 um (32,393 um2), with a
core of 222.048 x 138.780 um.

Release 1.4 also:
- proves the compares equal to a kept copy of release 1.3's module for
  every input and register state at `SHIFTS` of 8, 16 and 32, and sees the
  proof fail on six broken copies (`make check-compare-proof-bad`, in CI);
- counts the compare array's input toggles in both forms on the bench's
  runs (`make compare-toggles`: 0.131 of the pixel form on the workload);
- shows that the timed power runs reject pulses shorter than a cell's
  delay (`make check-pulse`, `doc/power.rst` section 2.3), so the glitch
  figures are not upper bounds;
- keeps the decoders' dictionary valid flags ungrouped, since grouping them
  raised the encoders' share to 64.2%, above the 63% that section 12.4 of
  the implementation plan allows (run P18).

Release 1.3 rebuilt from a clean clone of `5b7ac9e` with an empty HOME gave
final databases, netlists, DEF, SPEF and GDS byte-identical to its release
run M5 (run R13, `runs/repeatability.rst`), as releases 1.0 to 1.2 did
before.

Open points:
- The compares' 16 XOR gates that form the two view differences across
  window words drive nothing but are kept by the `keep` mark (about 2.6
  um2); trimming them needs a new layout.
- Between layouts of the same encoder RTL the encode run moved by up to
  0.41 mW, mostly in the clock tree, so a figure holds for its own layout.
- The glitch power is a simulation estimate under the simulator's pulse
  rejection, at the typical corner; silicon also swings partly on shorter
  pulses. The pulse case ran on three cells, not on the slice's netlist.
- The IR analysis takes zero-delay activity; with the timed figure the
  VDD drop at 1.25 times full load would be about 11.4 mV (1.81%), which
  was not analysed.
- The drc check judges sampled windows only (69 of 345 in run F12).
- Five mutants survive on the design's own bench (the bars are met);
  `doc/verification.rst` lists them.
- The hazards run counts different underrun cycles in the two simulators,
  because of the locked bench; the bench stays as it is.
- Every timing and power figure rests on the fake SRAM views, which are
  typical-only; the real macros' views must replace them.
- The Murphi models leave out history, copy matching, resets and the
  parser (`doc/model_check.rst`).
- The P12a anomaly of release 1.3's trials (one port wire counted but not
  applied by the simulator in a timed run) was not traced; every timed run
  of release 1.4 annotated fully.

## Building

The tools are listed in `tools/README.rst`: synthesis, the router, the
simulator and the equivalence checker named there, OpenROAD, Verilator,
Python 3 and the sign-off command `signoff`, which is the project's
sign-off.

| Command | Result |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL with the extra benches, the broken copies of the word store, dictionary-off and packer tests, the compare proof and its broken copies, synthesis, the flow through global placement, its equivalence proof, the early sign-off run and the floorplan check (`.ci/run` calls it) |
| `make synth` | synthesized netlist in `build/synth` |
| `make layout` | `make flow-place flow-final flow-eco`: the layout through placement, to GDS, and its repair round |
| `make signoff` | the layout from a clean checkout to GDS, the sign-off run and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/handoff` |
| `make liberty-table` | the timing model figures of the Liberty views |
| `make check-power` | the timed and zero-delay power runs, ratios and macro enables on `CHECK_NETLIST` with `CHECK_SPEF` (`POWER_ACTIVITY=zero` for the zero-delay figures) |
| `make power-groups RUN=encode` | the split of one encoder lane by group |
| `make check-power-sdf-bad` | the annotation checks on an SDF with cells missing and on one of another design |
| `make ir-maps` | the IR maps of the last whole sign-off run, into `runs/` |
| `make check-flat check-flat-bad` | the copy-compare and packer checkers on the RTL and on broken copies |
| `make check-compare-proof check-compare-proof-bad` | the proof of the copy compares against release 1.3's, and its broken copies |
| `make compare-toggles` | the copy-compare input toggles of three bench runs, pixel and difference form |
| `make check-pulse check-pulse-bad` | pulse rejection of the timed simulation on three cells |
| `make check-store-bad` | the unit testbench of the encoder's word store, on the RTL and on broken copies |
| `make check-dictoff check-dictoff-bad` | the dictionary-off testbench on the RTL and on broken copies |
| `make metal-eco-patch ECO_PATCH=eco/NAME.patch` | the engine of a metal-only change on the spares (specification section 7.6) |
| `make bump-sources` | the sign-off power sources under the bumps, from the final layout |
| `make model` | the Murphi model checks of the dictionary protocol (outside CI) |

`build/` may be a link to a cache folder; nothing under it is committed.

## Documents

- `doc/specification.rst`: the implementation plan, floorplan and clocking
- `doc/interface.rst`: ports, registers and behaviour, to verify from
- `doc/integration.rst`: notes for chip integration, with the timing model
- `doc/power.rst`: the power figures and their simulations
- `doc/design_review.rst`: review findings and their fixes
- `doc/model_check.rst`: the dictionary protocol model check
- `doc/verification.rst`: the testbench's runs
- `runs/README.rst`: the table of layout runs and their records
