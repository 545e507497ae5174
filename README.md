# AARAU-RLC slice

`rlc_slice` is the trapezoid run-length encoder and decoder slice of a
multi-beam mask writer's data-path ASIC: two lanes of 1,024 4-bit pixels,
each with an encoder (pixel words to compressed link words) and a decoder
(link words back to pixel words), twelve SRAM macros, one flat hardened
block in ASAP7 (SS, 0.63 V, 100 C). One RTL is laid out in two outlines,
the landscape outline (226.368 x 143.100 um) and the portrait outline
(143.424 x 225.720 um) for chips that place the slices side by side along
their link edge, and each layout is signed off in two speed grades, with
the core clock at 1.2 GHz and at 1.0 GHz. The copy shift range is
`SHIFTS` = 32.

![Routed rlc_slice, landscape outline](runs/rlc_slice_routed.png)

![Routed rlc_slice, portrait outline](runs/rlc_slice_tall_routed.png)

**Release 1.6** is commit `bd4578a`, **release 1.5** is commit
`86ac140`, **release 1.4** is commit `1aac498`, **release 1.3** is commit
`5b7ac9e`, **release 1.2** is commit `b5f28e6`, **release 1.1** is commit
`1fd7d6c` and **release 1.0** is commit `8e0fffd`. Release 1.6 adds the
portrait outline with the RTL, netlist, macros, modes, interfaces and
testbench of release 1.5 (section 15 of the implementation plan): its
layout gives **SIGNOFF PASS** as `rlc_slice_tall_1g2` (run F17) and as
`rlc_slice_tall` (run F18) and passes every one of the project's own
checks at both grades, and the landscape layout of release 1.5 rebuilds
byte for byte and stays signed off as `rlc_slice_1g2` and `rlc_slice`.
`signoff/pending` is empty, so both outlines are **signed off** at 1.2 GHz
and at 1.0 GHz. Release 1.5 was signed off at both grades in the
landscape outline, release 1.4 at 1.0 GHz, release 1.3 was not signed off
(encoders alone 66.2% against 65%), release 1.2 was signed off on
zero-delay activity, release 1.1 was signed off and release 1.0 was not.

## Targets and results

The table below holds the specification's targets against the figures of
both layouts of release 1.6 at both grades. The landscape layout is run G5
(RTL of `e1809a4`), with the whole sign-off runs F15 (1.2 GHz) and F14
(1.0 GHz) and its own checks, as recorded in `runs/layout_1_5.rst` at
commit `7c9897e`. The portrait layout is run H3 (the same netlist), with
the whole sign-off runs F17 and F18 and its own checks at commit
`d6f037d`, as recorded in `runs/layout_1_6.rst`. Every sign-off run was
made with `--record`. Run M8, a clean checkout of `bd4578a`, rebuilt both
layouts byte for byte, gave SIGNOFF PASS in all four configurations with
the records matched and every own check passed in both outlines, and all
four release runs passed (`runs/release_1_6.rst`). The power figures are at the typical corner. Timing
and power rest on the typical-only views of the fake SRAM macros and are
estimates.

| Target | Limit | Landscape 1.2 GHz (F15) | Landscape 1.0 GHz (F14) | Portrait 1.2 GHz (F17) | Portrait 1.0 GHz (F18) | By | Status |
|---|---|---|---|---|---|---|---|
| Core clock | 833.3 ps / 1000 ps | 833.3 ps | 1000 ps | 833.3 ps | 1000 ps | sign-off `sdc` | met |
| Die area | at most 32,393.3 um2 (portrait) | 32,393 um2 | the same | 32,374 um2, 1 to 1.574 | the same | sign-off `goals`, `make flow-check` | met |
| Synthesized cells | about 48,000, at most 96,000 | 49,063 | 49,063 | 49,063 | 49,063 | sign-off `size` | met |
| Setup, SS with 5% OCV, both modes | >= 0 | +27.7 ps (flow +29.1) | +194.4 ps | +14.3 ps (flow +13.2) | +181.0 ps | sign-off `slack`, flow report | met |
| Hold, SS and FF, both modes | >= 0 | +9.1 ps | +9.1 ps | +8.4 ps | +8.4 ps | sign-off `slack` | met |
| Equivalence | to the RTL | to the RTL and its synthesis | the same | the same | the same | sign-off `equiv`, `rtl` | met |
| Port-register skew | 30 ps | 13.0 ps | 13.0 ps | 13.2 ps | 13.2 ps | sign-off `clocks`, `make flow-clocks` | met |
| Mean insertion delay | figure | 349.0 ps | 349.0 ps | 344.7 ps | 344.7 ps | sign-off `clocks` | figure |
| Static IR drop, worst rail | 2.4% at full load | 1.71% VDD (47.3 mW) | 1.43% VDD (39.7 mW) | 2.03% VSS (47.1 mW); 1.92% VSS with the bump checkerboard turned over (run I1) | 1.70% VSS (39.6 mW) | sign-off `ir`, `make ir-maps`, `make ir-flipped` | met |
| DRC, LVS, routing | no error | 0 (drc on 69 windows) | 0 | 0 (drc on 69 windows) | 0 | sign-off `drc`, `lvs`, `routing` | met |
| Decoder throughput | >= 64 pixels a cycle; >= 76.8 Gpixel/s at 1.2 GHz | 64, 76.8 Gpixel/s | 64 | 64, 76.8 Gpixel/s | 64 | bench `workload` | met |
| Encoder excess cycles | <= 0 | 0 | 0 | 0 | 0 | bench `workload` | met |
| Decoder latency | <= 9 cycles | 8 | 8 | 8 | 8 | bench `workload`, `offsets` | met |
| Gate-level runs, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% | pass; 100% and 99.5%; 86.7% and 85% | the same | the same | the same | sign-off `gatesim`, `coverage`, `mutants` | met |
| SLVT share | <= 32% | 11.34% | 11.34% | 12.66% | 12.66% | `make check-slvt` | met |
| Flops behind clock gates | >= 90% | 98.83% | 98.83% | 98.83% | 98.83% | `make check-gated-flops` | met |
| Starting utilization | 47% to 51% | 48.99% (49.29% with spares); 53.39% final, 53.08% without spares | the same | 49.02% (49.32% with spares); 53.43% final, 53.13% without spares | the same | `make check-utilization` | met |
| Spare cells | kept through repair and routing | 800 in 40 clusters, none used | the same | 800 in 40 clusters, none used | the same | `make check-spares` | met |
| Idle standard-cell power | <= 15% of full load | 2.9% (timed), 3.1% (zero delay) | 3.1%, 3.3% | 2.8%, 3.0% | 3.1%, 3.3% | `make check-power` | met |
| Decoders alone | <= 65% of full load | 43.8%, 44.7% | 43.9%, 44.9% | 44.2%, 45.2% | 44.4%, 45.3% | `make check-power` | met |
| Encoders alone | <= 65% of full load | 59.3%, 58.5% | 59.4%, 58.6% | 58.8%, 58.0% | 58.9%, 58.1% | `make check-power` | met |
| Full load, standard cells, and its leakage | figure | 17.62 mW, 0.60% (timed) | 14.72 mW, 0.72% | 17.44 mW, 0.68% | 14.57 mW, 0.82% | `make check-power` | figure |
| Macro enables of idle directions | low in every cycle | low | low | low | low | `make check-power` | met |
| Control outputs after reset, four-state | never unknown | 22 outputs and 20 macro enables 0 | the same | the same | the same | `make check-reset-x` | met |
| Scan shift | every chain | 17 chains, 11,003 flops | the same | 17 chains, 11,003 flops | the same | `make check-scan` | met |
| Hand-off LEF | reserved M7 strips open | 74 strips open | the same | 47 strips open | the same | `make check-lef-reserve` | met |
| Copy compares equal to release 1.3's | every match bit, SHIFTS 8, 16, 32 | proved | the same | the same RTL | the same | `make check-compare-proof` | met |
| Encoder and parser equal to release 1.4's | every output and register | proved | the same | the same RTL | the same | `make check-ready-proof` | met |
| Stop rule at every cycle offset | tready per interface 4.3 | 5 cases pass at 0.8333 ns | 5 cases pass at 1.0 ns | the same RTL | the same | `make check-stop` | met |

The power figures, with both activities and each with its simulation, are
in `doc/power.rst`, and the IR maps of both rails in `runs/ir_vdd_1g2.png`,
`runs/ir_vss_1g2.png`, `runs/ir_vdd.png` and `runs/ir_vss.png` for the
landscape outline and in `runs/ir_vdd_tall_1g2.png`,
`runs/ir_vss_tall_1g2.png`, `runs/ir_vdd_tall.png` and
`runs/ir_vss_tall.png` for the portrait outline. The portrait outline's
trial, layouts and comparison with the landscape layout are in
`runs/portrait_trial.rst` and `runs/layout_1_6.rst`, and its chip
integration (pins, bumps and slice pitch, M7 strips, clock) in section 9
of `doc/integration.rst`.

## Status

The RTL was frozen after the first full pass, at commit `93f88b3`, and
changed since at `36e1d1d` (release 1.1, for the encoders' power ratio),
at `08ad6c6` (the dictionary-off control of release 1.2 taken into the
RTL), at `f35ab9a` (the packer's slot groups, for the encoders' power
under timed activity), at `29bf3b4` (the difference-domain compares of
release 1.4), at `a3a72df` (the 16 unloaded XOR gates of release 1.4's
compares removed, design review R14-14) and at `e1809a4` (the tready
terms from registers, for the input handshakes that were the worst
sign-off paths of trial G3 at 1.2 GHz). The grade's trial, plan and review
are in section 14 of the implementation plan, section 9 of
`doc/design_review.rst` and `runs/grade_trial.rst`. The landscape outline
is frozen at a die of 226.368 x 143.100 um (32,393 um2), with a core of
222.048 x 138.780 um. Release 1.6 changes no RTL: the portrait outline's
plan, trial and review are in section 15 of the implementation plan,
section 10 of `doc/design_review.rst` and `runs/portrait_trial.rst`, and
its die is 143.424 x 225.720 um (32,374 um2), with a core of 139.104 x
221.400 um.

Release 1.6 also:
- builds the portrait outline as a variant of the one flow (`OUTLINE=tall`
  reads `flow/outline_tall.mk` after `flow/config.mk`, and keeps its
  results under `build/tall`); with the default settings the landscape
  layout rebuilds byte for byte (run L9);
- holds the portrait layout to its stacked macro plan, die ratio, area,
  margins and width step in the floorplan check, which rejects nine faults
  of a portrait DEF and three of portrait settings (`make flow-check-test
  OUTLINE=tall`, in CI with the portrait outline's placement, bumps and
  early sign-off runs);
- analyses the static drop with the bump checkerboard turned over (`make
  ir-flipped`), the case of every other slice when the chip places the
  portrait slices at the required pitch of 150 um.

Release 1.5 also:
- trials release 1.4's RTL at 833.3 ps (`make flow-paths`: setup by path
  group, a histogram and the threshold-voltage mix of any stage): as built
  it misses by 215.4 ps at placement in 610 endpoints, and synthesized for
  the grade by 20.7 ps in two;
- proves the encoder and the parser equal to kept copies of release 1.4's
  modules for every input and register state, and sees the proof fail on
  ten broken copies (`make check-ready-proof-bad`, in CI);
- checks the input stop rule at every cycle offset in all four directions
  at both periods (`make check-stop`), which catches the three mutants of
  the sign-off draw that survive the locked bench;
- runs the power checks, the hand-off constraints and the IR maps at
  either grade (`GRADE=1g2` or `GRADE=1g0`).

Release 1.4 rebuilt from a clean clone of `1aac498` with an empty HOME is
recorded in `runs/repeatability.rst` (run R14).

Open points:
- The portrait layout keeps +14.3 ps of setup at 1.2 GHz, 13.4 ps less
  than the landscape layout, in the pixel data paths into the word stores,
  and its worst static drop is about a fifth higher (VSS, 2.03% of 0.7 V
  at full load), which leaves the chip 1.12 mV of its own drop at 1.25
  times full load at 1.2 GHz. The chip must place the portrait slices at
  a pitch of 150 um, or analyse the drop again at its own bump offsets.
- The first portrait layout (run H2, die 142.940 um wide) broke the die
  margin rule on its east side; its sign-off run F16 passed but it is not
  the release layout.
- Three mutants of the sign-off draw (22, 29 and 90) lie in the new tready
  terms and survive the locked bench, which never checks tready cycle by
  cycle around a stop; the stop-rule testbench, an extra bench of both
  configurations, and the proof catch each of them. With the other four
  survivors of earlier releases (7, 15, 91, 94), the locked bench alone
  catches 86.7% of all mutants and 85.0% of the control mutants, which is
  the figure that binds.
- The repair round's power recovery was taken back by the router because
  it cost setup slack, so the layout keeps 11.34% SLVT cells and about five
  times the leakage of release 1.4 (0.106 mW, at most 0.72% of full load).
- The synchronizers' MTBF at 1.2 GHz is an estimate under assumed flop
  figures (section 14.7 of the implementation plan); it was not simulated.
- The 1.2 GHz power runs clock at 834 ps, since the testbench rounds the
  half period to 1 ps.
- Between layouts of the same encoder RTL the encode run moved by up to
  0.41 mW, mostly in the clock tree, so a figure holds for its own layout.
- The glitch power is a simulation estimate under the simulator's pulse
  rejection, at the typical corner. The pulse case ran on three cells.
- The IR analysis takes zero-delay activity; with the timed figure the VDD
  drop at 1.25 times full load at 1.2 GHz would be about 15.1 mV (2.40% of
  0.63 V), which was not analysed.
- The drc check judges sampled windows only (69 of 345 in each run).
- The hazards run counts different underrun cycles in the two simulators,
  because of the locked bench; the bench stays as it is.
- Every timing and power figure rests on the fake SRAM views, which are
  typical-only; the real macros' views must replace them.
- The Murphi models leave out history, copy matching, resets and the
  parser (`doc/model_check.rst`).
- The P12a anomaly of release 1.3's trials (one port wire counted but not
  applied by the simulator in a timed run) was not traced.

## Building

The tools are listed in `tools/README.rst`: synthesis, the router, the
simulator and the equivalence checker named there, OpenROAD, Verilator,
Python 3 and the sign-off command `signoff`, which is the project's
sign-off.

| Command | Result |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL with the extra benches, the benches at the 1.2 GHz period, the broken copies of the word store, dictionary-off and packer tests, the compare proof, the tready proof and the stop-rule testbench with their broken copies, the design grade check, synthesis, the flow through global placement, its equivalence proof, the early sign-off run of both grades and the floorplan check, and the portrait outline through global placement with its floorplan check, bumps and early sign-off runs (`.ci/run` calls it) |
| `make synth` | synthesized netlist in `build/synth` |
| `make layout` | `make flow-place flow-final flow-eco`: the layout through placement, to GDS, and its repair round |
| `make signoff` | the layout from a clean checkout to GDS, the sign-off run at 1.2 GHz and at 1.0 GHz and the project's own checks at both grades |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and the SDC files of both grades in `build/handoff` |
| `make layout signoff handoff OUTLINE=tall` | the same for the portrait outline, under `build/tall`, with `signoff/rlc_slice_tall_1g2.toml` and `signoff/rlc_slice_tall.toml`; every own check, power, IR and flow target takes `OUTLINE=tall` |
| `make flow-grt` | the flow through global routing, where a floorplan is judged |
| `make ir-flipped GRADE=1g2` | the grade's static IR check with the bump checkerboard turned over, on the final layout |
| `make liberty-table` | the timing model figures of the Liberty views |
| `make check-power` | the timed and zero-delay power runs, ratios and macro enables on `CHECK_NETLIST` with `CHECK_SPEF` (`POWER_ACTIVITY=zero` for the zero-delay figures, `GRADE=1g0` for 1.0 GHz, 1.2 GHz by default) |
| `make power-groups RUN=encode` | the split of one encoder lane by group |
| `make check-power-sdf-bad` | the annotation checks on an SDF with cells missing and on one of another design |
| `make ir-maps` | the IR maps of the last whole sign-off run of a grade, into `runs/` (`GRADE=1g0` for 1.0 GHz) |
| `make check-flat check-flat-bad` | the copy-compare and packer checkers on the RTL and on broken copies |
| `make check-compare-proof check-compare-proof-bad` | the proof of the copy compares against release 1.3's, and its broken copies |
| `make check-ready-proof check-ready-proof-bad` | the proof of the encoder and the parser against release 1.4's, and its broken copies |
| `make check-stop check-stop-bad` | the stop-rule testbench at both periods, on the RTL and on broken copies |
| `make flow-paths FLOW_PATHS_STAGE=3_place` | setup slack of a flow database by path group, with a histogram and the threshold-voltage mix |
| `make check-design-grade` | `design_1g2.json` against `design.json` with the 1.2 GHz grade applied |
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
