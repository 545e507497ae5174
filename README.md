# AARAU-RLC slice

`rlc_slice` is the trapezoid run-length encoder and decoder slice of a
multi-beam mask writer's data-path ASIC: two lanes of 1,024 4-bit pixels,
each with an encoder (pixel words to compressed link words) and a decoder
(link words back to pixel words), twelve SRAM macros, one flat hardened
block in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). The copy shift range is
`SHIFTS` = 32.

![Routed rlc_slice](runs/rlc_slice_routed.png)

**Release 1.1** is commit `1fd7d6c` (tag `v1.1`), and **release 1.0** is commit
`8e0fffd` (tag `v1.0`). From a clean checkout of release 1.1, `make signoff`
gives SIGNOFF PASS and every one of the project's own checks passes, so
the block is **signed off** at release 1.1, on the fake SRAM views. Release
1.0 was not: its encoders drew 69.2% of full load with the decoders off,
against 65%. `signoff/pending` is empty.

## Targets and results

The table below holds the specification's targets against the figures of
run F6, the whole sign-off run with `--record` of the layout of release
1.1's RTL (commit `36e1d1d`), and the project's own checks on its final
netlist (run F5 of the same layout), as recorded in `runs/README.rst`.
Run M3, `make signoff`, `make handoff` and `signoff run --release` from a
clean checkout of `1fd7d6c`, gave SIGNOFF PASS in both runs with the record
matched in all 27 figures, and the same own-check figures
(`runs/release_1_1.rst`). The power figures are run P9 (`runs/power_ratio.rst`) and the IR maps come from
F6 (`runs/ir_maps.rst`). Timing and power rest on the typical-only views of
the fake SRAM macros and are estimates.

| Target | Limit | Measured | By | Status |
|---|---|---|---|---|
| Synthesized cells | about 48,000, at most 96,000 | 49,309 by the sign-off count (58,974 placed with tree, hold and repair buffers) | sign-off `size` | met |
| Setup, SS with 5% OCV, both modes | >= 0 | +25.3 ps func, +5.66 ns shift | sign-off `slack` | met |
| Hold, SS and FF, both modes | >= 0 | +9.0 ps | sign-off `slack` | met |
| Port budgets and port-register skew | 450/500 ps, 4 ns; 30 ps | met; 19.1 ps spread | sign-off `sdc`, `clocks` | met |
| Clock pin slew at TT | <= 60 ps | 39.6 ps (worst of SS and FF) | sign-off `clocks`, `make flow-clocks` | met |
| Static IR drop per rail at 1.25 times full-load power | <= 3% | 1.96% of 0.63 V on VDD (12.3 mV), 1.73% on VSS; at full load 1.56% and 1.38% (sign-off: 1.41% of 0.7 V against 2.4%) | sign-off `ir`, `make ir-maps` | met |
| DRC, LVS, routing | no error | 0 (drc on 69 windows; no judged marker in twelve further draws, which covered 233 of the 345 windows with it) | sign-off `drc`, `lvs`, `routing`; `make drc-draws drc-windows` | met |
| Decoder throughput | >= 64 pixels a cycle | 64 | bench `workload` | met |
| Encoder excess cycles | <= 0 | 0 | bench `workload` | met |
| Decoder latency | <= 9 cycles | 8 (7 on a row with a late second link word) | bench `workload`, `offsets` | met |
| Gate-level runs, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% | pass; 100% and 99.5%; 93.3% and 85% | sign-off `gatesim`, `coverage`, `mutants` | met |
| SLVT share | <= 32% | 1.3% | `make check-slvt` | met |
| Flops behind clock gates | >= 90% | 98.9% | `make check-gated-flops` | met |
| Starting utilization | 48% | 48.43% (47.99% at release 1.0) | `make check-utilization` | met |
| Idle standard-cell power | <= 15% of full load | 2.1% | `make check-power` | met |
| Decoders alone | <= 65% of full load | 37.7% | `make check-power` | met |
| Encoders alone | <= 65% of full load | 64.4% (69.2% at release 1.0) | `make check-power` | met |
| Macro enables of idle directions | low in every cycle | low | `make check-power` | met |
| Control outputs after reset, four-state | never unknown | 22 outputs and 20 macro enables 0 | `make check-reset-x` | met |
| Scan shift | every chain | 17 chains of their exact length | `make check-scan` | met |
| Hand-off LEF | reserved M7 strips open | 74 strips open | `make check-lef-reserve` | met |

The power figures, each with its simulation, are in `doc/power.rst`, and
the IR maps of both rails in `runs/ir_vdd.png` and `runs/ir_vss.png`.

## Status

The RTL was frozen after the first full pass, at commit `93f88b3`, and
changed once since, at `36e1d1d`, for the encoders' power ratio that
`make check-power` reported missed (69.2% against 65%): a write-once word
store in each encoder, grouped dictionary valid flags behind clock gates of
their own, an E3 that reads its word only when no copy matches, and the
first-match ranking in E3. The design review of the change is section 5 of
`doc/design_review.rst`. Later RTL changes need a reason from a report, a
review or a failing test. The outline is frozen at a die of 226.368 x
143.100 um (32,393 um2), with a core of 222.048 x 138.780 um.

Release 1.1 also adds a VDD strap on M9 under the east bump column, so
that all 15 bumps feed the block; the worst static drop fell from 2.69% to
1.96% of 0.63 V at 1.25 times full load.

Open points:
- The encoders' ratio meets its limit by 0.6 points. The decoders' power
  moved by up to 0.45 mW between trial layouts of the same decoder RTL,
  which is nearly 2 points of the ratio, so a new layout must be measured
  again. The decoders' own valid flags keep one enable each, since grouping
  them would lower full load and raise the encoders' share to about 68%.
- The power activity comes from zero-delay simulation. The E2 read select
  of the word store may glitch into the compare array, which no figure
  here holds.
- Five mutants survive the bench (the bars are met): two only change macro
  accesses that no port shows, two cannot show within the specified reset
  length and snapshot age, and one in the decoder's drop logic is reached
  by no run; `doc/verification.rst` lists them.
- The drc check judges sampled windows only. With the twelve further draws
  of `runs/drc_draws.rst` it covered 233 of the 345 windows (67.5%); of the
  112 left, 69 lie mostly over macros.
- The clock report (`make flow-clocks`) gave a port-register spread of
  15.1 ps in run M3 and 19.1 ps in run F5 and five later runs on
  byte-identical inputs; the cause was not found, and both are within 30 ps.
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
| `make ci` | the test command: bench, coverage and mutants, synthesis, the flow through global placement, its equivalence proof, the early sign-off run and the floorplan check (`.ci/run` calls it) |
| `make synth` | synthesized netlist in `build/synth` |
| `make flow-place flow-final flow-eco` | layout through placement, to GDS, and the scripted ECO round |
| `make signoff` | every level from a clean checkout to GDS, the sign-off run and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/handoff` |
| `make liberty-table` | the timing model figures of the Liberty views |
| `make check-power` | the power runs, ratios and macro enables on `CHECK_NETLIST` with `CHECK_SPEF` |
| `make ir-maps` | the IR maps of the last whole sign-off run, into `runs/` |
| `make drc-draws drc-windows` | the drc check on twelve further window draws, and the windows and markers of all draws |
| `make check-store-bad` | the unit testbench of the encoder's word store, on the RTL and on broken copies |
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
