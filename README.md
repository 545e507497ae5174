# AARAU-RLC slice

`rlc_slice` is the trapezoid run-length encoder and decoder slice of a
multi-beam mask writer's data-path ASIC: two lanes of 1,024 4-bit pixels,
each with an encoder (pixel words to compressed link words) and a decoder
(link words back to pixel words), twelve SRAM macros, one flat hardened
block in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). The copy shift range is
`SHIFTS` = 32.

![Routed rlc_slice](runs/rlc_slice_routed.png)

**Release 1.3** is commit `5b7ac9e`, **release 1.2** is commit
`b5f28e6`, **release 1.1** is commit `1fd7d6c` and **release 1.0** is
commit `8e0fffd`. Release 1.3 is a full-layer build: the ring control
`dict_off` (segment bit 11, which turns the encoders' dictionary tokens
off) is in the RTL, the packer's slots load by nibble group, the power
check takes its activity from simulations annotated with the layout's
delays, and the flow's final report reads the parasitics that sign-off
extracts. The layout gives **SIGNOFF PASS** (run F11) and passes every one
of the project's own checks but one: with timed activity the encoders
alone draw **66.2%** of full load against the specification's 65%.
`signoff/pending` lists that miss with its cause, so release 1.3 is **not
signed off**. Release 1.2 was signed off on zero-delay activity (64.9%);
the same measure with timed activity gives 66.9% on its layout. Release
1.1 was signed off too, and release 1.0 was not.

## Targets and results

The table below holds the specification's targets against the figures of
the layout of release 1.3: the whole sign-off run F11 with `--record`, and
the own checks on its final netlist, as recorded in `runs/README.rst`.
Run M5, a clean checkout of `5b7ac9e`, rebuilt the layout byte for byte
and gave the same figures, and its release run passed
(`runs/release_1_3.rst`).
The power figures are at the typical corner. Timing and power rest on the
typical-only views of the fake SRAM macros and are estimates.

| Target | Limit | Release 1.3 (F11) | By | Status |
|---|---|---|---|---|
| Synthesized cells | about 48,000, at most 96,000 | 47,400 (47,264 logic cells in the size check); 57,958 placed with spares, tree, hold and repair buffers | sign-off `size` | met |
| Setup, SS with 5% OCV, both modes | >= 0 | +18.8 ps (flow's final report +18.9 ps) | sign-off `slack`, flow report | met |
| Hold, SS and FF, both modes | >= 0 | +8.5 ps | sign-off `slack` | met |
| Equivalence | to the RTL | to the RTL and its synthesis | sign-off `equiv`, `rtl` | met |
| Port-register skew | 30 ps | 10.3 ps | sign-off `clocks`, `make flow-clocks` | met |
| Static IR drop per rail | 2.4% at full load | VDD 1.43% (10.0 mV of 0.7 V), VSS 1.20% (8.4 mV) | sign-off `ir`, `make ir-maps` | met |
| DRC, LVS, routing | no error | 0 (drc on 69 windows) | sign-off `drc`, `lvs`, `routing` | met |
| Decoder throughput | >= 64 pixels a cycle | 64 | bench `workload` | met |
| Encoder excess cycles | <= 0 | 0 | bench `workload` | met |
| Decoder latency | <= 9 cycles | 8 | bench `workload`, `offsets` | met |
| Gate-level runs, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% | pass; 100% and 99.5%; 93.3% and 85% | sign-off `gatesim`, `coverage`, `mutants` | met |
| SLVT share | <= 32% | 0.83% | `make check-slvt` | met |
| Flops behind clock gates | >= 90% | 98.83% | `make check-gated-flops` | met |
| Starting utilization | 48% | 48.21% | `make check-utilization` | met |
| Spare cells | kept through repair and routing | 800 in 40 clusters, none used | `make check-spares` | met |
| Idle standard-cell power | <= 15% of full load | 1.8% (timed) | `make check-power` | met |
| Decoders alone | <= 65% of full load | 35.7% (timed) | `make check-power` | met |
| Encoders alone | <= 65% of full load | **66.2% (timed)**, 63.6% at zero delay | `make check-power` | **missed**, in `signoff/pending` |
| Macro enables of idle directions | low in every cycle | low | `make check-power` | met |
| Control outputs after reset, four-state | never unknown | 22 outputs and 20 macro enables 0 | `make check-reset-x` | met |
| Scan shift | every chain | 17 chains, 11,003 flops | `make check-scan` | met |
| Hand-off LEF | reserved M7 strips open | 74 strips open | `make check-lef-reserve` | met |
| Encoder rate with `dict_off` set | one word every two cycles where no copy | 0.500 words a cycle | `make check-dictoff` | met |

The power figures, with both activities and each with its simulation, are
in `doc/power.rst`, and the IR maps of both rails in `runs/ir_vdd.png` and
`runs/ir_vss.png`.

## Status

The RTL was frozen after the first full pass, at commit `93f88b3`, and
changed since at `36e1d1d` (release 1.1, for the encoders' power ratio),
at `08ad6c6` (the dictionary-off control of release 1.2 taken into the
RTL) and at `f35ab9a` (the packer's slot groups, for the encoders' power
under timed activity, `runs/power_timed.rst`). The plan of that last change
and its review are in section 12 of the implementation plan and section 7
of `doc/design_review.rst`. The outline is frozen at a die of 226.368 x
143.100 um (32,393 um2), with a core of 222.048 x 138.780 um.

Release 1.3 also:
- takes the power check's activity from simulations of the routed netlist
  annotated with its SDF, which fail when annotation is incomplete, and
  compares their output words with the zero-delay runs' (`doc/power.rst`,
  section 2);
- writes the flow's final parasitics with the extractor, rules and via
  resistances that sign-off uses, which closed a 9 to 12 ps gap between
  the flow's report and sign-off (specification section 10.1); the
  hand-off views read the same file;
- re-derives the spare plan from the new cell counts (800 cells in 40
  clusters, specification section 7.5);
- adds checkers of the copy compares and the packer with five new case
  folders and a bench that sign-off runs as an extra bench
  (`tests/flat/`).

Release 1.2 rebuilt from a clean clone of `b5f28e6` gave final databases,
netlists, DEF, SPEF and GDS byte-identical to its release run (run R12,
`runs/repeatability.rst`), as releases 1.0 and 1.1 did before.

Open points:
- The encoders alone draw 66.2% of full load under timed activity, against
  65% (aim 63%). Three attempts missed (`runs/power_timed.rst`): the
  compare array draws 2.9 of each encoder lane's 6.0 mW, a fifth of it
  glitch power, and holding its inputs on flat words cost as much as it
  saved. The decoders' dictionary valid flags keep one enable each, since
  grouping them raised the encoders' share to 70.5%.
- Between layouts of the same encoder RTL the encode run moved by up to
  0.41 mW, mostly in the clock tree, so a figure holds for its own layout.
- The timed runs show two setup-check notices in the first nanosecond,
  while the start state settles, and none after the reset; the simulator's
  handling of pulses shorter than a cell delay was not examined.
- The drc check judges sampled windows only (69 of 345 in run F11).
- Five mutants survive on the design's own bench (the bars are met);
  `doc/verification.rst` lists them.
- The hazards run counts different underrun cycles in the two simulators,
  because of the locked bench; the bench stays as it is.
- Every timing and power figure rests on the fake SRAM views, which are
  typical-only; the real macros' views must replace them.
- The Murphi models leave out history, copy matching, resets and the
  parser (`doc/model_check.rst`).

## Building

The tools are listed in `tools/README.rst`: synthesis, the router, the
simulator and the equivalence checker named there, OpenROAD, Verilator,
Python 3 and the sign-off command `signoff`, which is the project's
sign-off.

| Command | Result |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL with the extra benches, the broken copies of the word store, dictionary-off and packer tests, synthesis, the flow through global placement, its equivalence proof, the early sign-off run and the floorplan check (`.ci/run` calls it) |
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
