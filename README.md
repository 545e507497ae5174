# AARAU-RLC slice

`rlc_slice` is the trapezoid run-length encoder and decoder slice of a
multi-beam mask writer's data-path ASIC: two lanes of 1,024 4-bit pixels,
each with an encoder (pixel words to compressed link words) and a decoder
(link words back to pixel words), twelve SRAM macros, one flat hardened
block in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). The copy shift range is
`SHIFTS` = 32.

![Routed rlc_slice](runs/rlc_slice_routed.png)

**Release 1.0** is commit `8e0fffd`. From a clean checkout of it,
`make signoff` gives SIGNOFF PASS and every own check passes except one:
the block is **not signed off**, because the encoders' one-direction power
ratio is missed. The open items stand in `signoff/pending`.

## Targets and results

The table below holds the specification's targets against the figures of
run M2, `make signoff` from a clean checkout of release 1.0 (commit
`8e0fffd`, layout of the frozen RTL of `93f88b3`): its sign-off run and the
project's own checks on its final netlist, as recorded in
`runs/release_1_0.rst`. They equal those of the sign-off run F4 and the
power runs P5 (`runs/power_ratio.rst`), and the IR maps come from F4
(`runs/ir_maps.rst`). Timing and power rest on the typical-only views of the
fake SRAM macros and are estimates.

| Target | Limit | Measured | By | Status |
|---|---|---|---|---|
| Synthesized cells | about 48,000, at most 96,000 | 47,750 (58,196 placed with tree, hold and repair buffers) | sign-off `size` | met |
| Setup, SS with 5% OCV, both modes | >= 0 | +40 ps func, +5.65 ns shift | sign-off `slack` | met |
| Hold, SS and FF, both modes | >= 0 | +6.8 ps | sign-off `slack` | met |
| Port budgets and port-register skew | 450/500 ps, 4 ns; 30 ps | met; 13 ps spread | sign-off `sdc`, `clocks` | met |
| Clock pin slew at TT | <= 60 ps | 31 ps | sign-off `clocks` | met |
| Static IR drop per rail at 1.25 times full-load power | <= 3% | 2.69% of 0.63 V on VDD (16.9 mV), 2.43% on VSS; at full load 2.15% and 1.94% (sign-off: 1.94% of 0.7 V against 2.4%) | sign-off `ir`, `make ir-maps` | met |
| DRC, LVS, routing | no error | 0 | sign-off `drc`, `lvs`, `routing` | met |
| Decoder throughput | >= 64 pixels a cycle | 64 | bench `workload` | met |
| Encoder excess cycles | <= 0 | 0 | bench `workload` | met |
| Decoder latency | <= 9 cycles | 8 (7 on a row with a late second link word) | bench `workload`, `offsets` | met |
| Gate-level runs, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% | pass; 100% and 99.5%; 93.3% and 85% | sign-off `gatesim`, `coverage`, `mutants` | met |
| SLVT share | <= 32% | 0.8% | `make check-slvt` | met |
| Flops behind clock gates | >= 90% | 98.9% | `make check-gated-flops` | met |
| Starting utilization | 48% | 47.99% | `make check-utilization` | met |
| Idle standard-cell power | <= 15% of full load | 1.9% | `make check-power` | met |
| Decoders alone | <= 65% of full load | 32.7% | `make check-power` | met |
| Encoders alone | <= 65% of full load | **69.2%** | `make check-power` | **missed** |
| Macro enables of idle directions | low in every cycle | low | `make check-power` | met |
| Control outputs after reset, four-state | never unknown | 22 outputs and 20 macro enables 0 | `make check-reset-x` | met |
| Scan shift | every chain | 17 chains of their exact length | `make check-scan` | met |
| Hand-off LEF | reserved M7 strips open | 74 strips open | `make check-lef-reserve` | met |

The power figures, each with its simulation, are in `doc/power.rst`, and
the IR maps of both rails in `runs/ir_vdd.png` and `runs/ir_vss.png`.

## Status

The RTL is frozen (RTL freeze declared after the first full pass, at
commit `93f88b3`); later RTL changes need a reason from a report, a review
or a failing test. The outline is frozen at a die of 226.368 x 143.100 um
(32,393 um2), with a core of 222.048 x 138.780 um.

Release 1.0 was built from a clean checkout of `8e0fffd` with an empty
`build/` (run M2): `make signoff` gave SIGNOFF PASS (28 checks, the record
matched in all 27 figures), `make handoff` wrote every hand-off view, and
`signoff run --release` gave SIGNOFF PASS under the release bars, which
cover the command's own checks only. The
block is still **not signed off**, because one of the project's own
targets is missed: with the encoders alone, standard-cell power is 69.2%
of full load against 65%, measured with the workload's streams in every
run. Four attempts missed it: the packer's shifting word slots and the
wide registers loaded every cycle, the window and first-row compare, a
halved shift range tried in a copy, and an early test that holds the
compare array and word registers on words that extend the open run. The
last one drew more power than the frozen RTL in three versions, because
the array's power falls on the words at pattern edges, which no early
test can spare, and even a free hold would stop near 65.4%. The item
stands in `signoff/pending` with its figure.

Other open points:
- Five mutants survive the bench (the bars are met): two only change macro
  accesses that no port shows, two cannot show within the specified reset
  length and snapshot age, and one in the decoder's drop logic is reached
  by no run; `doc/verification.rst` lists them.
- The block's own IR drop at 1.25 times full load leaves 1.96 mV (0.31%
  of 0.63 V) of the 3% limit on VDD to the chip's grid up to the bumps
  (`doc/integration.rst`).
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
