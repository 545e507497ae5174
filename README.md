# AARAU-RLC slice

`rlc_slice` is the trapezoid run-length encoder and decoder slice of a
multi-beam mask writer's data-path ASIC: two lanes of 1,024 4-bit pixels,
each with an encoder (pixel words to compressed link words) and a decoder
(link words back to pixel words), twelve SRAM macros, one flat hardened
block in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). The copy shift range is
`SHIFTS` = 32.

![Routed rlc_slice](runs/rlc_slice_routed.png)

**Release 1.2** is commit `b5f28e6`, **release 1.1** is commit `1fd7d6c`
and **release 1.0** is commit `8e0fffd`. Release 1.2 builds the RTL of
release 1.1 into a base layout with 820 spare cells, and then adds the
ring control `dict_off` (segment bit 11, which turns the encoders'
dictionary tokens off) to that routed base as a metal-only change on 25 of
the spares. The RTL change is the patch `eco/dict_off.patch`, which make
applies to a copy; `rtl/` is that of release 1.1. Both layouts give
SIGNOFF PASS and pass every one of the project's own checks, so release
1.2 is **signed off** on the fake SRAM views. Release 1.1 was signed off
too; release 1.0 was not (its encoders drew 69.2% of full load with the
decoders off, against 65%). `signoff/pending` is empty.

## Targets and results

The table below holds the specification's targets against the figures of
the delivered layout, the dictionary-off change (whole sign-off run F9
with `--record`, and the own checks on its final netlist), and of its base
(run F8 and its own checks), as recorded in `runs/README.rst`. Run M4, a
clean checkout of `b5f28e6`, rebuilt both layouts byte for byte and gave
the same figures (`runs/release_1_2.rst`). The power figures are at the
typical corner. Timing and power rest on the typical-only views of the
fake SRAM macros and are estimates.

| Target | Limit | Change (F9) | Base (F8) | By | Status |
|---|---|---|---|---|---|
| Synthesized cells | about 48,000, at most 96,000 | 47,909 (patched RTL); 59,553 placed with spares, tree, hold and repair buffers | 49,309 | sign-off `size` | met |
| Setup, SS with 5% OCV, both modes | >= 0 | +4.9 ps | +24.2 ps | sign-off `slack` | met |
| Hold, SS and FF, both modes | >= 0 | +7.7 ps | +8.5 ps | sign-off `slack` | met |
| Metal-only change | same cells, places, pins and outline | 0 cells added, removed, resized or moved; 79 nets rerouted | n/a | sign-off `frozen` | met |
| Equivalence | to the RTL | to the patched RTL and its synthesis | to the RTL | sign-off `equiv`, `rtl` | met |
| Port-register skew | 30 ps | 14.1 ps | 14.1 ps | sign-off `clocks`, `make flow-clocks` | met |
| Static IR drop per rail at 1.25 times full-load power | <= 3% | 1.82% of 0.63 V on VDD (11.5 mV), 1.73% on VSS (sign-off: 1.31% of 0.7 V against 2.4%) | 1.31% (sign-off) | sign-off `ir`, `make ir-maps` | met |
| DRC, LVS, routing | no error | 0 (drc on 69 windows, and on 12 further draws that covered 55 of the 73 windows crossed by the change's nets) | 0 | sign-off `drc`, `lvs`, `routing`; `make drc-draws drc-windows` | met (18 windows of the change not drawn) |
| Decoder throughput | >= 64 pixels a cycle | 64 | 64 | bench `workload` | met |
| Encoder excess cycles | <= 0 | 0 | 0 | bench `workload` | met |
| Decoder latency | <= 9 cycles | 8 | 8 | bench `workload`, `offsets` | met |
| Gate-level runs, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% | pass; 100% and 99.5%; 93.3% and 90% (patched RTL) | pass; 93.3% and 85% | sign-off `gatesim`, `coverage`, `mutants` | met |
| SLVT share | <= 32% | 1.26% | 1.26% | `make check-slvt` | met |
| Flops behind clock gates | >= 90% | 98.83% | 98.85% | `make check-gated-flops` | met |
| Starting utilization | 48% | 48.43% (48.74% with spares) | 48.43% | `make check-utilization` | met |
| Idle standard-cell power | <= 15% of full load | 1.9% | 1.9% | `make check-power` | met |
| Decoders alone | <= 65% of full load | 37.1% | 37.1% | `make check-power` | met |
| Encoders alone | <= 65% of full load | 64.9% (bit 0) | 64.9% | `make check-power` | met |
| Macro enables of idle directions | low in every cycle | low | low | `make check-power` | met |
| Control outputs after reset, four-state | never unknown | 22 outputs and 20 macro enables 0 | the same | `make check-reset-x` | met |
| Scan shift | every chain | 17 chains, 11,003 flops | 17 chains, 10,998 flops | `make check-scan` | met |
| Hand-off LEF | reserved M7 strips open | 74 strips open | 74 | `make check-lef-reserve` | met |
| Encoder rate with `dict_off` set | one word every two cycles where no copy | 0.500 words a cycle | n/a | `make check-dictoff` | met |

The power figures, each with its simulation, are in `doc/power.rst`, and
the IR maps of both rails in `runs/ir_vdd.png` and `runs/ir_vss.png`.

## Status

The RTL was frozen after the first full pass, at commit `93f88b3`, and
changed once since, at `36e1d1d`, for the encoders' power ratio that
`make check-power` reported missed. The dictionary-off control is a patch
of that RTL (`eco/dict_off.patch`), specified in the interface
specification (sections 5.4 and 6.2) and the implementation plan (section
11), and reviewed before it was built (`doc/design_review.rst`, section 6).
The outline is frozen at a die of 226.368 x 143.100 um (32,393 um2), with
a core of 222.048 x 138.780 um.

Release 1.2 also:
- places 820 spare cells in 41 clusters over the floorplan's units
  (specification section 7.5), kept through repair and routing
  (`make check-spares`);
- gives the base's repair round a power recovery on cells with setup slack
  to spare, since the spares' layout first put the encoders at 65.2%
  (`runs/spares_base.rst`);
- builds the change by a scripted metal-only stage (`make flow-dictoff`,
  `runs/eco_dictoff.rst`) and signs it off with its own configuration
  (`signoff/rlc_slice_dictoff.toml`);
- makes the GDS repeatable: two builds of one commit were byte-identical
  in every stage and differed only in GDS dates, which are now zeroed
  (`runs/repeatability.rst`);
- traces the hazards run's differing underrun counts to the locked bench
  and the compiled simulator (`runs/hazards_simulators.rst`).

Releases 1.0 and 1.1 stay buildable: `make layout` in clean clones of
`8e0fffd` and `1fd7d6c` gave final databases byte-identical to their
earlier builds (`runs/repeatability.rst`).

Open points:
- The encoders' ratio meets its limit by 0.1 points (64.9%). The decoders'
  power moved by up to 0.45 mW between layouts of the same RTL, nearly
  2 points of the ratio, so every new layout must be measured again.
- The change's setup margin is +4.9 ps at sign-off. Its worst path starts
  at a new `dict_off_word` flop and passes a spare XNOR2 used as an
  inverter. The flow's own final report reads that path at -7.25 ps;
  sign-off binds.
- The drc check judges sampled windows only. The change's nets cross 73
  windows, and twelve further draws on the change's layout covered 55 of
  them with no judged marker. The other 18, 14 of them mostly over macros,
  were not drawn (`runs/drc_draws.rst`, section 4).
- The power activity comes from zero-delay simulation, so select glitches
  are in no figure.
- Four mutants survive on the patched RTL and five on the base (the bars
  are met); `doc/verification.rst` lists them.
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
| `make ci` | the test command: bench, coverage and mutants on the RTL and on the patched RTL, the change's testbench, synthesis, the flow through global placement, its equivalence proof, the early sign-off run and the floorplan check (`.ci/run` calls it) |
| `make synth` | synthesized netlist in `build/synth` |
| `make flow-place flow-final flow-eco` | base layout through placement, to GDS, and its repair round |
| `make eco-rtl eco-synth flow-dictoff` | the patched RTL, its synthesis and the metal-only change on the base |
| `make signoff` | every level from a clean checkout to GDS, base and change, each sign-off run and the project's own checks on both |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the change in `build/handoff` |
| `make liberty-table` | the timing model figures of the Liberty views |
| `make check-power` | the power runs, ratios and macro enables on `CHECK_NETLIST` with `CHECK_SPEF` |
| `make ir-maps` | the IR maps of the last whole sign-off run, into `runs/` |
| `make drc-draws drc-windows` | the drc check on twelve further window draws, and the windows and markers of all draws |
| `make check-store-bad` | the unit testbench of the encoder's word store, on the RTL and on broken copies |
| `make check-dictoff-bad` | the change's testbench on the patched RTL and on broken copies |
| `make dictoff-windows` | the drc windows that the change's nets cross |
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
