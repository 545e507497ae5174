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

**Release 1.11** is commit `364c58b`, **release 1.10** is commit
`7207499`, **release 1.9** is commit `13f31e5`, **release 1.8** is commit
`efd1d0d`, **release 1.7** is commit `9906c13`, **release 1.6** is commit
`bd4578a`, **release 1.5** is commit `86ac140`, **release 1.4** is commit
`1aac498`, **release 1.3** is commit `5b7ac9e`, **release 1.2** is commit
`b5f28e6`, **release 1.1** is commit `1fd7d6c` and **release 1.0** is
commit `8e0fffd`. Release 1.11 mends the decoder's
parser (section 20 of the implementation plan): a disable pending while
the decoder drops the rest of a row too long no longer closes its input
inside the next stripe's first row, and a row that opens with a literal,
offered when the row start rule admits it, follows a row of as many link
words as pixel words without a gap. The flow keeps the output port cells
out of every repair after placement, so every output allows 92.16 fF. The
RTL of `c6a3bde` is synthesized and laid out again in both outlines. Its
landscape layout (run G10) gives **SIGNOFF PASS** as `rlc_slice_1g2` (F35)
and `rlc_slice` (F36), its portrait layout (run H8) as
`rlc_slice_tall_1g2` (F37) and `rlc_slice_tall` (F38), each `rebuilt`
check judging the committed views in `views/`, and every one of the
project's own checks passes in both outlines at both grades.
`signoff/pending` is empty, so both outlines are **signed off** at 1.2 GHz
and at 1.0 GHz. Releases 1.5 to 1.10 were signed off at both grades,
release 1.4 at 1.0 GHz, release 1.3 was not signed off (encoders alone
66.2% against 65%), release 1.2 was signed off on zero-delay activity,
release 1.1 was signed off and release 1.0 was not. The layouts of release
1.8 rebuild from `efd1d0d`.

## Targets and results

The table below holds the specification's targets against the figures of
both layouts of release 1.11 at both grades: run G10 (landscape) with the
whole sign-off runs F35 (1.2 GHz) and F36 (1.0 GHz), and run H8
(portrait) with F37 and F38, each made with `--record` on the RTL of
`c6a3bde` and the flow of `c9c343e`, and the own checks of both, as
recorded in `runs/layout_1_11.rst`. The power figures are at the typical
corner. Timing and power rest on the typical-only views of the fake SRAM
macros and are estimates.

| Target | Limit | Landscape 1.2 GHz (F35) | Landscape 1.0 GHz (F36) | Portrait 1.2 GHz (F37) | Portrait 1.0 GHz (F38) | By | Status |
|---|---|---|---|---|---|---|---|
| Core clock | 833.3 ps / 1000 ps | 833.3 ps | 1000 ps | 833.3 ps | 1000 ps | sign-off `sdc` | met |
| Die area | at most 32,393.3 um2 (portrait) | 32,393 um2 | the same | 32,374 um2, 1 to 1.574 | the same | sign-off `goals`, `make flow-check` | met |
| Synthesized cells | about 48,000, at most 96,000 | 49,939 | 49,939 | 49,939 | 49,939 | sign-off `size` | met |
| Setup, SS with 5% OCV, both modes | >= 0 | +20.1 ps (flow +19.3) | +186.8 ps | +12.6 ps (flow +10.6) | +179.3 ps | sign-off `slack`, flow report | met |
| Hold, SS and FF, both modes | >= 0 | +5.3 ps | +5.3 ps | +5.7 ps | +5.7 ps | sign-off `slack` | met |
| Equivalence | to the RTL | to the RTL and its synthesis | the same | the same | the same | sign-off `equiv`, `rtl` | met |
| Port-register skew | 30 ps | 17.6 ps | 17.6 ps | 23.1 ps | 23.1 ps | sign-off `clocks`, `make flow-clocks` | met |
| Mean insertion delay | figure | 273.2 ps | 273.2 ps | 292.1 ps | 292.1 ps | sign-off `clocks` | figure |
| Static IR drop, worst rail | 2.4% at full load | 1.64% VDD (46.4 mW) | 1.38% VDD (38.9 mW) | 1.44% VSS (46.8 mW); 1.47% VSS (run I6) with the bump checkerboard turned over | 1.21% VSS (39.3 mW) | sign-off `ir`, `make ir-maps`, `make ir-flipped` | met |
| DRC, LVS, routing | no error | 0 (drc on 69 windows) | 0 | 0 (drc on 69 windows) | 0 | sign-off `drc`, `lvs`, `routing` | met |
| Hand-off views | equal to the committed ones | 7 of 7 | 7 of 7 | 7 of 7 | 7 of 7 | sign-off `rebuilt` | met |
| Output load limit of the views | at least 92.16 fF, as a BUFx2 port cell | 92.16 fF at every output | the same views | 92.16 fF at every output | the same views | `make check-output-drive` | met |
| Decoder throughput | >= 64 pixels a cycle; >= 76.8 Gpixel/s at 1.2 GHz | 64, 76.8 Gpixel/s | 64 | 64, 76.8 Gpixel/s | 64 | bench `workload`, `make check-decrules` | met; no gap in any pair of rows that interface 5.7 covers (3,524 in `random`, 82 in `literal_admit`); behind a row whose link words the decoder holds back with its store full, a gap of one cycle (`orders32`: 768 words in 774 cycles) |
| Encoder excess cycles | <= 0 | 0 | 0 | 0 | 0 | bench `workload` | met |
| Decoder latency | <= 9 cycles | 9 behind a format error (`late_error`, `error_tail`, `random_errors`), 8 otherwise (8 in the workload) | the same RTL | the same | the same | `make check-decrules`, bench `workload` | met |
| Decoder row start | at most 7 words of earlier rows to send | 7 | the same RTL | the same | the same | `make check-decrules` | met |
| Decoder stop and drop | interface 4.3 and 5.5 | 20 cases pass; a stop in each of 48 cycles around a row too long and the next stripe ends in state 0 with that stripe's row whole or not taken (`too_long`, 163 positions) | the same RTL | the same | the same | `make check-decrules`, `make check-stop` | met |
| Held data of the crossings | no change under the handshake | 4 runs pass | the same RTL | the same | the same | `make check-held`, sign-off `faults` | met |
| Gate-level runs, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% | pass; 100.0% and 99.8%; 90.0% and 85.0% (86.7% and 80.0% by the locked bench alone) | pass; 100.0% and 99.8%; 90.0% and 85.0% | pass; 100.0% and 99.8%; 90.0% and 85.0% | pass; 100.0% and 99.8%; 90.0% and 85.0% | sign-off `gatesim`, `coverage`, `mutants` | met |
| SLVT share | <= 32% | 5.21% | 5.21% | 5.96% | 5.96% | `make check-slvt` | met |
| Flops behind clock gates | >= 90% | 98.83% | 98.83% | 98.83% | 98.83% | `make check-gated-flops` | met |
| Starting utilization | 47% to 51% | 49.42% (49.73% with spares); routed 53.89%, 53.58% without spares | the same | 49.45% (49.76% with spares); routed 53.92%, 53.61% without spares | the same | `make check-utilization` | met |
| Spare cells | kept through repair and routing | 820, none used | the same | 820, none used | the same | `make check-spares` | met |
| Idle standard-cell power | <= 15% of full load | 2.3% (timed), 2.5% (zero delay) | 2.4%, 2.6% | 2.3%, 2.5% | 2.5%, 2.7% | `make check-power` | met |
| Decoders alone | <= 65% of full load | 45.9%, 46.8% | 45.9%, 46.9% | 45.7%, 47.1% | 45.7%, 47.1% | `make check-power` | met |
| Encoders alone | <= 65% of full load | 56.7%, 55.9% | 56.7%, 55.9% | 56.9%, 55.7% | 57.0%, 55.7% | `make check-power` | met |
| Full load, standard cells, and its leakage | figure | 16.88 mW, 0.33% (timed) | 14.09 mW | 17.37 mW, 0.33% | 14.50 mW | `make check-power`, `make power-parts` | figure |
| Macro enables of idle directions | low in every cycle | low | low | low | low | `make check-power` | met |
| Control outputs after reset, four-state | never unknown | 39 control outputs in the RTL and 22 in the netlist, 4 data outputs and 20 macro enables 0 | the same | the same | the same | `make check-reset-x` | met |
| Scan shift | every chain | 17 chains, 11,039 flops | the same | 17 chains, 11,039 flops | the same | `make check-scan` | met |
| Hand-off LEF | reserved M7 strips open | 74 strips open | the same | 47 strips open | the same | `make check-lef-reserve` | met |
| Copy compares equal to release 1.3's | every match bit, SHIFTS 8, 16, 32 | proved | the same | the same RTL | the same | `make check-compare-proof` | met |
| Encoder equal to release 1.4's | every output and register | proved | the same | the same RTL | the same | `make check-ready-proof` | met |
| Stop rule at every cycle offset | tready per interface 4.3 | 6 cases pass at 0.8333 ns | 6 cases pass at 1.0 ns | the same RTL | the same | `make check-stop` | met |

Release 1.11 against release 1.10's layouts (G9 landscape, H7 portrait),
at 1.2 GHz with timed activity at full load, from the same runs and
`runs/layout_1_10.rst`:

| Figure | Landscape G9 to G10 | Portrait H7 to H8 |
|---|---|---|
| Synthesized cells, flops | 50,099 to 49,939; 11,039 to 11,039 | the same netlist |
| Placed cells, cell area | 57,941 to 57,925; 9,232.0 to 9,244.7 um2 | 57,705 to 58,531; 9,198.8 to 9,253.4 um2 |
| Setup, sign-off | +20.2 to +20.1 ps | +20.1 to +12.6 ps |
| Hold, sign-off | +5.4 to +5.3 ps | +5.2 to +5.7 ps |
| Clock skew, sign-off | 29.1 to 32.3 ps | 27.5 to 39.6 ps |
| Mean insertion delay | 266.8 to 273.2 ps | 289.2 to 292.1 ps |
| Outputs under 92.16 fF | 0 to 0 | 0 to 0 |
| SLVT share | 5.53% to 5.21% | 4.22% to 5.96% |
| Leakage, standard cells | 0.062 to 0.056 mW | 0.054 to 0.057 mW |
| Full load, standard cells | 17.28 to 16.88 mW | 17.57 to 17.37 mW |
| IR, worst rail, sign-off | 1.70% VDD to 1.64% VDD | 1.42% VSS to 1.44% VSS |
| IR, 1.25x, timed (`make ir-timed`) | 2.43% VDD to 2.49% VDD | 2.25% VSS to 2.27% VSS |

The power figures, with both activities and each with its simulation, are
in `doc/power.rst`, and the IR maps of both rails in `runs/ir_vdd_1g2.png`,
`runs/ir_vss_1g2.png`, `runs/ir_vdd.png` and `runs/ir_vss.png` for the
landscape outline and in `runs/ir_vdd_tall_1g2.png`,
`runs/ir_vss_tall_1g2.png`, `runs/ir_vdd_tall.png` and
`runs/ir_vss_tall.png` for the portrait outline, with timed activity in
`runs/ir_timed_vdd_1g2.png`, `runs/ir_timed_vss_1g2.png`,
`runs/ir_timed_vdd_tall_1g2.png` and `runs/ir_timed_vss_tall_1g2.png`.
The clock trees are drawn in `runs/rlc_slice_clock.png` and
`runs/rlc_slice_tall_clock.png`.

## Status

The RTL was frozen after the first full pass, at commit `93f88b3`, and
changed since at `36e1d1d` (release 1.1, for the encoders' power ratio),
at `08ad6c6` (the dictionary-off control of release 1.2 taken into the
RTL), at `f35ab9a` (the packer's slot groups, for the encoders' power
under timed activity), at `29bf3b4` (the difference-domain compares of
release 1.4), at `a3a72df` (the 16 unloaded XOR gates of release 1.4's
compares removed, design review R14-14) and at `e1809a4` (the tready
terms from registers, for the input handshakes that were the worst
sign-off paths of trial G3 at 1.2 GHz) and at `468b58a` (release 1.9, the
decoder's stop, row start gate and drop, for the decoder rules testbench,
which failed on release 1.8's RTL in every run) and at `c2e3303` (release
1.10, the row start gate, for the decoder rules cases `error_tail`,
`late_store`, `literal_gap` and `random_errors` and the gap check, which
failed on release 1.9's RTL) and at `c6a3bde` (release 1.11, the
parser's stored-slot count and parse bound, for the stop testbench case
`too_long` and the decoder rules case `literal_admit`, which fail on
release 1.10's RTL). The grade's trial, plan and review
are in section 14 of the implementation plan, section 9 of
`doc/design_review.rst` and `runs/grade_trial.rst`. The landscape outline
is frozen at a die of 226.368 x 143.100 um (32,393 um2), with a core of
222.048 x 138.780 um. Release 1.6 changes no RTL: the portrait outline's
plan, trial and review are in section 15 of the implementation plan,
section 10 of `doc/design_review.rst` and `runs/portrait_trial.rst`, and
its die is 143.424 x 225.720 um (32,374 um2), with a core of 139.104 x
221.400 um. Release 1.7 changes no RTL either: the clock network's
survey, plan, trial and review are in `runs/clock_baseline.rst`, section
16 of the implementation plan, `runs/clock_trial.rst` and section 11 of
`doc/design_review.rst`. Release 1.8 changes no RTL: its survey, plan,
trial and review are in `runs/handoff_survey.rst`, section 17 of the
implementation plan, `runs/handoff_trial.rst` and section 12 of
`doc/design_review.rst`. Release 1.9's decoder mend is in section 18 of
the implementation plan, its review in section 13 of
`doc/design_review.rst`, and its runs in `runs/layout_1_9.rst`. Release
1.10's row start gate is in section 19 of the implementation plan and its
runs in `runs/layout_1_10.rst`; it had no design review of its own.
Release 1.11's parser mend is in section 20 of the implementation plan and
its runs in `runs/layout_1_11.rst`; it had no design review either. No ECO
or metal-only change was made for release 1.9, 1.10 or 1.11, so no ECO
script or patch belongs to their layouts. The metal-only engine and its
spare search (`make metal-eco-patch`, `make spare-search`) hold no change
of their own and run on any layout.

Release 1.11 also:
- keeps the output port cells and port nets `dont_touch` through every
  setup repair, the repair round's design repair and its power recovery
  (`flow/hold_pads.tcl`, `flow/eco.tcl`), after a setup repair at global
  route had sized a portrait port inverter down to 46.08 fF;
- adds the stop testbench case `too_long` in `tests/stop/rlc_stop_drop_tb.sv`,
  a copy of the locked stop testbench, taken by the sign-off
  configurations as an extra bench of its own; `make check-stop-before`
  shows it failing on release 1.10's RTL, and the broken copy
  `parser_slot_wrap` in `make check-stop-bad`;
- judges the decoder rules testbench's gap check by the rule of interface
  5.7 as now worded and adds the cases `literal_admit` (failing on release
  1.10's RTL in `make check-decrules-before`) and `late_error`, which `make
  check-decrules-late-bound` sees fail when the gate's parse bound admits
  one word more.

Release 1.10 also:
- keeps hold repair off the cells that drive output ports and off the port
  nets (`flow/hold_pads.tcl`), and checks that every output of the timing
  views allows at least 92.16 fF (`make check-output-drive`, run by `make
  handoff`), which fails on release 1.9's landscape views (`make
  check-output-drive-bad`);
- adds to the decoder rules testbench a gap check for rows that keep up and
  the cases `error_tail`, `late_store`, `literal_gap`, `random_errors` and
  `idle_start`, 18 cases in all; `make check-decrules-before` shows every
  case but `copy_rows` failing on the RTL that it was written against, and `make
  check-decrules-mutant20` shows `idle_start` catching mutant 20 of the
  sign-off draw, which survives the draw's own benches.

Release 1.9 also:
- checks the decoder's row start, latency, stop and drop rules at the
  ports with 13 cases at both builds and both periods (`make
  check-decrules`, in CI and, with its first eight cases, as an extra
  bench of the sign-off configurations), and shows every case failing on
  release 1.8's RTL (`make check-decrules-before`);
- checks that the controls and the status snapshot never change under
  their handshake across the clock crossing (`make check-held`, with two
  broken copies in `make check-held-bad`, in CI), and plants the status
  snapshot written under the acknowledge as a fault that the sign-off
  configurations see the held-data testbench catch;
- proves the encoder alone against release 1.4's tready terms, since the
  parser's terms change by design.

Release 1.8 also:
- keeps the kit's hold cells for hold repair (`flow/hold_pads.tcl`,
  `HOLD_CELLS`), routes every clock net on M4 to M6
  (`CLOCK_ROUTING_LAYERS`, `flow/grt_pre.tcl`), orders the scan chains
  again by clock arrival after the tree (`flow/scan_restitch.tcl`), pads
  only the ends that miss at global route and in the repair round
  (`HOLD_MISSED_ONLY`, `ECO_HOLD_MARGIN` 5), repairs hold in scan shift too
  and mends setup again after the round's hold repair, lets the skew trim
  move cells above macro clock pins that also feed registers, and adds M5
  straps at the history banks' clock pins in the portrait outline
  (`PDN_TAP_STRAPS`);
- times `scan_en` in the shift mode against `clk` and `ring_clk` and
  reports its slack and port requirement (`make flow-scan-en`, seen to
  fail on a budget of 9.99 ns in `make flow-scan-en-bad`);
- reports the hold cells by stage and role and the padded ends' hold
  (`make flow-hold-cells`), G6's placement paths (`make
  flow-place-paths`), the clock wire by layer and beside the M7 strips
  (`make flow-clock-layers`), and the static drop with timed activity
  (`make ir-timed`), each seen to fail on a bad input (the clock layer
  report on release 1.7's landscape layout, with 2.7 mm of clock wire on
  M7, in `make flow-clock-layers-bad`);
- finds the metal-only change's spares by their mark (`make
  spare-search`), which stops on a renamed hold pad, a connected spare
  and a wrong count (`make metal-eco-spares-bad`).

Release 1.7 also:
- sets the clock network in `flow/config.mk` for both outlines (tree
  buffers, skew limit, evening-out, skew trim, non-default rule, scan
  order by gate domain, hold margins, repair round and leakage stage), read
  by the same scripts; the router's own commands for them stand in
  `tools/flow_hooks.tcl`;
- ends `make layout` with the leakage stage (`make flow-leakage`, variant
  `leak`), which first trims the skew by threshold-voltage swaps on the
  clock paths and then moves cells to slower threshold voltages where
  every path keeps 20 ps of setup and 0 ps of hold at both corners in both
  modes; its end check fails the run on a slack under its floor
  (`LEAKAGE_TEST_BREAK=1` shows it);
- commits the hand-off views of both outlines in `views/` (`make
  handoff-views`), which each sign-off configuration names under
  `[[rebuilt]]`; `make signoff` writes the hand-off before its sign-off
  runs;
- surveys a layout's clock network and hold buffers (`make flow-survey`),
  splits its clock power by part (`make power-parts`), estimates a trial's
  clock power at global route (`make flow-power-estimate`) and draws the
  clock tree (`make flow-picture-clock`).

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
- The decoder holds `tready` low inside a row for a cycle or two when
  copies early in a row of nearly a link word for each pixel word leave
  its four-word link store full. The next row is then offered with 7 or
  fewer words left to send, which the gap rule of interface 5.7 does not
  cover, and a row that opens with a literal follows after a gap of one
  cycle: `orders32` of `literal_admit` sends 768 words in 774 cycles in
  each lane. Behind a row of as many link words as pixel words that opens
  with a copy of one word, a row that opens with a literal also follows
  after a gap, since its first word needs 8 cycles; no case holds that
  pair. Interface 5.7 says which pairs it covers; the random case has 0
  gaps in its 3,524 judged pairs and 1,646 at row boundaries that it does
  not judge.
- The bounds of the row start gate (2 words left in the last row after the
  current cycle, one cycle for an error among them, the freed store slot)
  rest on the reasoning of sections 4.2 and 20 of the implementation plan
  and on the testbenches, not on a proof.
- Mutant 20 of the sign-off draw, which drops the finish count from the
  row start gate's bound, still survives the draw, whose extra bench runs
  only the decoder rules testbench's first eight cases; the case
  `idle_start` catches it outside the draw (`make
  check-decrules-mutant20`). The other survivors are mutants 7, 15 and 94
  of earlier releases, 91 (release 1.1's drop that waits for room in the
  token queue) and 110 (the status snapshot taken under the acknowledge,
  which the held-data testbench catches as the configurations' planted
  fault) (`doc/verification.rst`, section 6). The draw catches 90% of all
  mutants and 85% of the control mutants with every bench, and 86.7% and
  80.0% with the locked bench alone, which is the figure that binds.
- The sign-off configurations run the decoder rules testbench's first
  eight cases; the other twelve run in `make check-decrules` and CI only.
- Releases 1.9 to 1.11 were not rebuilt from a clean checkout with
  `signoff run --release`, as releases 1.0 to 1.8 were; the sign-off runs
  F35 to F38 ran in the working tree, on layouts built from the files of
  the release.
- The stop testbench's file is locked at its release 1.10 form, so its
  new case runs in a copy of it; both copies must be kept alike by hand.
- `scan_en` must be stable 1.75 ns before a `clk` edge (1.50 ns up to
  release 1.9), of which G10 and H8 need 1.12 ns. After the edge H8 needs
  it held for 0.23 ns of the 0.25 ns required, 19 ps of margin (92 ps in
  release 1.10), and its worst slew is 305.7 ps of Liberty's 320 ps in G10
  (integration notes, section 3.5).
- With the port cells kept out of the repairs, H8 met setup at 1.2 GHz by
  +12.6 ps at sign-off (+20.1 ps in H7): its repair round padded 32 ends
  that missed hold on the extracted wires and lost setup on the input
  paths, and the flow's final report read +10.6 ps. Its clock skew is
  39.6 ps and its port-register skew 23.1 ps of the 30 ps allowed (27.5
  and 14.6 ps in H7). The largest output transition in the timing views
  at the slow corner rose to 128.2 ps in G10 and 137.8 ps in H8 (77.6 ps
  in G9). No further layout was tried to win these back.
- The portrait outline's clock power target of release 1.7 (15% below
  release 1.6's 4.413 mW) stays open, and the padded ends' median hold
  surplus of release 1.8 (25 to 30 ps against 20 ps) was not measured
  again.
- `scan_en`'s worst slew has no target of its own, and a minimum input
  delay that hold cannot meet was not tried on the timing check.
- The utilization check's layout figure reads the placed DEF; the routed
  figures were taken with the same script on the final DEF.
- The drop with timed activity is the router's grid analysis, which reads
  1% to 11% more than sign-off's on the same inputs; sign-off's figure
  remains the judged one.
- The synchronizers' MTBF at 1.2 GHz is an estimate under assumed flop
  figures (section 14.7 of the implementation plan); it was not simulated.
  The leakage stage keeps the synchronizers' flops at their flavour.
- The 1.2 GHz power runs clock at 834 ps, since the testbench rounds the
  half period to 1 ps.
- Between layouts of the same encoder RTL the encode run moved by up to
  0.41 mW, mostly in the clock tree, so a figure holds for its own layout.
- The glitch power is a simulation estimate under the simulator's pulse
  rejection, at the typical corner. The pulse case ran on three cells.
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
| `make ci` | the test command: bench, coverage and mutants on the RTL with the extra benches, the benches at the 1.2 GHz period, the broken copies of the word store, dictionary-off and packer tests, the compare proof, the tready proof, the stop-rule and held-data testbenches with their broken copies, the decoder rules testbench, the design grade check, synthesis, the flow through global placement, its equivalence proof, the early sign-off run of both grades and the floorplan check, and the portrait outline through global placement with its floorplan check, bumps and early sign-off runs (`.ci/run` calls it) |
| `make synth` | synthesized netlist in `build/synth` |
| `make layout` | `make flow-place flow-final flow-eco flow-leakage`: the layout through placement, to GDS, its repair round and the leakage stage with the skew trim |
| `make signoff` | the layout from a clean checkout to GDS, the hand-off views, the sign-off run at 1.2 GHz and at 1.0 GHz and the project's own checks at both grades |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and the SDC files of both grades in `build/handoff` |
| `make handoff-views` | LEF, Liberty and SDC copied into `views/rlc_slice` (`views/rlc_slice_tall` with `OUTLINE=tall`), the views that sign-off's `rebuilt` check holds to the built ones |
| `make layout signoff handoff OUTLINE=tall` | the same for the portrait outline, under `build/tall`, with `signoff/rlc_slice_tall_1g2.toml` and `signoff/rlc_slice_tall.toml`; every own check, power, IR and flow target takes `OUTLINE=tall` |
| `make flow-grt` | the flow through global routing, where a floorplan is judged |
| `make flow-survey` | the clock network, insertion delay by stage, skew by gate domain, hold buffers by class and leakage by threshold voltage of a layout (`FLOW_SURVEY_VARIANT=leak`) |
| `make power-parts` | the clock power by part of the power runs of a grade |
| `make flow-power-estimate` | a trial's clock power at global route from the released layout's workload activity |
| `make flow-picture-clock` | the picture of the clock nets of the final layout |
| `make ir-flipped GRADE=1g2` | the grade's static IR check with the bump checkerboard turned over, on the final layout |
| `make liberty-table` | the timing model figures of the Liberty views |
| `make check-power` | the timed and zero-delay power runs, ratios and macro enables on `CHECK_NETLIST` with `CHECK_SPEF` (`POWER_ACTIVITY=zero` for the zero-delay figures, `GRADE=1g0` for 1.0 GHz, 1.2 GHz by default) |
| `make power-groups RUN=encode` | the split of one encoder lane by group |
| `make check-power-sdf-bad` | the annotation checks on an SDF with cells missing and on one of another design |
| `make ir-maps` | the IR maps of the last whole sign-off run of a grade, into `runs/` (`GRADE=1g0` for 1.0 GHz) |
| `make check-flat check-flat-bad` | the copy-compare and packer checkers on the RTL and on broken copies |
| `make check-compare-proof check-compare-proof-bad` | the proof of the copy compares against release 1.3's, and its broken copies |
| `make check-ready-proof check-ready-proof-bad` | the proof of the encoder against release 1.4's, and its broken copies |
| `make check-stop check-stop-bad` | the stop-rule testbenches at both periods, on the RTL and on broken copies (`make check-stop-before` on the RTL of release 1.10) |
| `make check-decrules` | the decoder rules testbench, 20 cases at `SHIFTS` 32 and 8 and at both periods (`DECRULES_RTL=folder` for another RTL; `make check-decrules-before` on the RTL of releases 1.8, 1.9 and 1.10, `make check-decrules-mutant20` on the sign-off draw's mutant 20, `make check-decrules-late-bound` with the gate's parse bound one word higher) |
| `make check-output-drive check-output-drive-bad` | every output's load limit in the hand-off timing views, and the check on release 1.9's landscape views |
| `make check-held check-held-bad` | the held-data testbench of the clock crossings, on the RTL and on broken copies |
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
