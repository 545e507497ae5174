..
   ==========================================================================
   design_review.rst      review findings against the slice plan
   ==========================================================================

===============================
AARAU-RLC slice design review
===============================

1 Findings
==========

The plan was reviewed against the requirements by readers who had no part
in it. Each finding below is a concrete case that failed on the plan, with
the fix that the plan or the specification took and the testbench run or
layout check that covers it. Runs are named by their ``+test`` argument
(*AARAU-RLC verification plan*).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Pad nibbles parsed one per cycle. An 8-word row of one copy token
       and 29 pads took 30 parser cycles and put the next row's first word
       36 cycles after its token.
     - serious
     - The pointer loop counts the row's words and jumps to the next link
       word on the token that completes the row. Pads are never parsed.
     - ``offsets``: rows of 8, 16 and 32 words coded as 1, 11, 22, 31 and
       32 tokens at full link rate. Pointer loop in the placement timing
       report.
   * - DR-2
     - With a two-word parser window shared by D1 and D2, a literal at
       nibble 31 mid-row stalled D1 one cycle and a row word went missing.
     - serious
     - D1 reads a three-word view and D2 extracts from words 0 and 1.
     - ``offsets``: 32 single-word tokens a row with a literal at every
       nibble offset, no underrun.
   * - DR-3
     - Root gates of a disabled direction stayed shut during reset, so a
       register behind them kept a random 1 (a macro enable or ``tready``)
       through the idle run.
     - serious
     - The synchronized core reset forces the four root gates open. Macro
       enables are qualified by the ungated running flag.
     - Four-state reset simulation (``scripts/``), ``idle``, gate-level
       runs from random and all-ones starts, macro-enable check.
   * - DR-4
     - After a format error the decoder went on after ``tlast`` while the
       encoder's dictionary held an insert that the decoder had dropped, so
       later rows decoded wrongly with ``underrun`` low.
     - serious
     - The rest of the stripe is blanked with ``underrun`` high and
       decoding resumes at the next ``tuser`` word, where both sides clear.
     - ``errors``: each error class in row 5 of a stripe whose row 6
       names what row 5 inserted.
   * - DR-5
     - Enables, disables and the restart after a core reset ignored row
       boundaries. A decoder restarted mid-literal parsed pixel nibbles.
     - serious
     - A starting direction drops input until a ``tuser`` word. A disable
       takes effect at a row boundary after the pipeline drains.
     - ``ring``: disable and re-enable at every word of a row, link
       ``tready`` low at the disable. ``resets``: core reset mid-row.
   * - DR-6
     - With no logic allowed after ``lnk_encL_tready``, the encoder sent at
       most a word every two cycles and all-literal 8-word rows stalled.
     - serious
     - ``tready`` drives only the load enables of a two-entry output skid
       buffer.
     - ``short_rows``: all-literal 8-word rows, ``enc_excess_cycles`` = 0.
       Sign-off port budget on ``lnk_encL_tready``.
   * - DR-7
     - A core reset released during a ring update of ``row_words`` sampled
       a mix of old and new bits, and the reset cleared the snapshot at a
       time asynchronous to the capture.
     - moderate
     - ``row_words`` crosses under a handshake. The snapshot is written
       only on a ring request and not cleared by a core reset.
     - ``resets``: core reset release stepped through a ring period around
       an update from 32 to 31. Sign-off crossings check.
   * - DR-8
     - The stripe clear was not ordered with inserts in the encoder
       pipeline, so a late insert of the old stripe survived the clear.
     - moderate
     - Both sides clear in token order with no bypass across the stripe
       boundary.
     - ``hazards``: literal as the old stripe's last word, repeated as
       word 1 of the new stripe after 0 to 3 idle cycles. Dictionary
       pipeline model check.
   * - DR-9
     - ``enc_excess_cycles`` subtracted dictionary misses, so it went
       negative and hid a stall at every row end.
     - moderate
     - The figure is input stall cycles less literal tokens, bounded at 0.
     - ``workload`` and ``short_rows`` figures. Mutants.
   * - DR-10
     - Cell area of 0.058 um2 a cell beside 9,500 flops put the starting
       utilization near 53%.
     - moderate
     - Cell area is taken from the first synthesis.
     - Floorplan check in CI: starting utilization 48% within one point.
   * - DR-11
     - The macros' 50 ps hold at every corner costs two to five hold
       buffers on each of about 1,700 macro inputs.
     - moderate
     - ``wmask`` tied high. Macro clock pins take an early tap.
     - Hold-buffer count after the clock tree in the run record.

2 Second review
===============

A second reading of the plan found the cases below. Each was settled in the
interface specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - A row of a 20-word run, a literal and an 11-word run. The literal
       completes only with the row-end flush about 11 cycles later, and
       a row that waits for its second token starts in cycle 18.
     - serious
     - A row also starts on a first token that is a run of two or more
       words, and a first token waits at most one cycle for the second.
     - ``offsets``: second link word of such a row held back 11 cycles,
       latency at most 9.
   * - DR-13
     - Writing the reserved M7 strips as obstructions in the hand-off LEF
       keeps the chip top's bus off its own tracks and leaves the block's
       M7 wires unprotected.
     - serious
     - The LEF obstructs the M7 areas that the block uses and leaves the
       reserved strips open.
     - ``make check-lef-reserve`` on the hand-off LEF, and its bad cases.
   * - DR-14
     - After a core reset alone, the direction restarted with the reset
       value of ``row_words`` before the ring had sent it again.
     - serious
     - Enables and ``row_words`` cross together under one handshake. The
       core holds no controls after its reset until the ring sends them
       again, and no direction starts before.
     - ``resets``: core reset alone with ``row_words`` 16, first stripe
       after it decoded at 16.
   * - DR-15
     - A stripe start in mid-row (the far encoder was reset) was read as an
       error, and the intact stripe that it starts was blanked.
     - serious
     - A ``tuser`` word always starts a stripe. The broken row is
       completed with blanked words and decoding resumes at that word.
     - ``errors``: stray ``tuser`` followed by an intact stripe.
   * - DR-16
     - A row with ``tlast`` on its 31st word at ``row_words`` 32 had no
       defined encoder response. Counting words displaced every later row
       without any error at the far end.
     - serious
     - The encoder ends the link row with a reserved token and ``tlast``
       and drops input until ``tuser``, so the far decoder blanks the
       stripe.
     - ``errors``: early ``tlast``, missing ``tlast`` and ``tuser`` in a
       row at the encoder.
   * - DR-17
     - With a disable pending and the next stripe sent without a gap, the
       registered ``tready`` fell a cycle late and the next stripe's first
       word was taken and lost.
     - serious
     - Input ``tvalid`` and ``tlast`` reach the ``tready`` register through
       logic, which is the one exception to the port-path rule.
     - ``ring``: disable pending at a stripe end with the next stripe
       offered back to back. Sign-off port budgets on the input ports.

3 Review of the specification
=============================

The interface specification and the implementation plan changed the plan
in several places, so they were reviewed again in the
same way before the RTL was complete. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-18
     - Rows of one 8-word copy token sent back to back: the decoder took a
       row a cycle while sending a row every 8 cycles, so the k-th row's
       latency was 7 + 7k cycles.
     - serious
     - The decoder takes the first link word of a row only when at most 6
       words of earlier rows remain to be sent.
     - ``workload`` and ``offsets``: ``dec_latency_cycles`` over every row
       with the link always valid.
   * - DR-19
     - The encoder's reads for a stripe's first words are issued while the
       old row is in the pipeline. A first word equal to the old row's
       word matched at shift 0 and was sent as a copy, which the decoder
       rebuilt from zeros.
     - moderate
     - A first-row bit set from ``tuser`` forces the history window to zero
       for every word of a stripe's first row.
     - ``hazards``: old stripe's last row and new stripe's first row of the
       same words.
   * - DR-20
     - With the link output holding the encoder while a stripe's first
       word sat in E2, the flag clear and the old stripe's last flag set
       could fall on different edges and leave an old entry valid.
     - moderate
     - The clear, E3's flag set and its macro write take place on the edge
       that moves the first word from E2 to E3.
     - ``hazards``: link ``tready`` low for 1 to 3 cycles at the stripe
       change.
   * - DR-21
     - A row that lost its ``tlast`` just before a stripe start: one
       reading dropped the whole next stripe, another decoded it.
     - moderate
     - A ``tuser`` link word always ends the drop and starts a stripe.
     - ``errors``.
   * - DR-22
     - A ``tuser`` bit set by a link error in mid-row starts a stripe there,
       and a few words are decoded from zero history with ``underrun`` low.
     - moderate
     - None. Such a word cannot be told apart from the first word after a
       far encoder's reset (DR-15), which must decode. Like other link bit
       errors it is caught when the framing breaks.
     - Listed as a limitation in the integration notes.
   * - DR-23
     - A disable cannot complete while the link partner holds ``tready``
       low or never ends its row. Only a core reset recovers, and it also
       cuts the other lane.
     - moderate
     - None in the design. The integration notes give the order in which
       directions are disabled, and a core reset clears a stuck stop.
     - Integration notes.
   * - DR-24
     - A clock slew target at the typical corner only.
     - moderate
     - The typical-corner limit is sign-off's own. The SDC sets no
       clock-path slew limit, so no corner figure is owed beyond it.
     - Sign-off ``clocks``.
   * - DR-25
     - A lost ``tlast`` in mid-stripe takes the next row's ``tlast`` as the
       end of the broken row, so the stripe comes out one row short.
     - minor
     - None. The decoder blanks the stripe and counts the error, which
       marks it.
     - ``errors``.
   * - DR-26
     - The block's bump grid starts 25 um in from its own corner, which
       need not hold once slices abut in the chip.
     - minor
     - The sign-off sources follow the block's own grid. The integration
       notes state it.
     - Sign-off ``ir``.
   * - DR-27
     - Outputs behind a root gate that starts shut fall one edge after the
       gate opens, and one edge later when ``rst_n`` falls in the
       synchronizer's setup window.
     - minor
     - The specification counts the synchronizer, the gate enable and the
       gate: outputs are low from the fourth edge, or the fifth.
     - ``resets``.

4 Review of the run-extension change
====================================

A change of the encoder was planned to lower its one-direction power: an
early test in E1 at the open run's shift marks a word that certainly
extends the run, and on such a word the SHIFTS compare array, the E2 and
E3 word registers and the dictionary compare are held. The plan was
reviewed against the requirements and the specification by a reader who
had no part in it, with toggle counts from the reference model on the
workload's streams and a cycle model of E1 to E3. The findings are listed
below. Trial synthesis of three versions (runs P6a to P6c in the power
record) confirmed the first finding, and the change was not adopted.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - The view of the array is forced to zero on isolated words. Of these
       words, 83% (lane 0) and 92% (lane 1) are flat or zero, whose views
       do not move today, while entering and leaving each of the 268 (269)
       isolation intervals flips every set view bit. The array's XNOR
       outputs then toggle 39% (28%) more than today. With both operands
       held instead of zeroed, at most about 2 mW of both encoders can be
       saved, which still leaves the ratio at about 65.4% before the cost
       of the one-shift compare.
     - serious
     - Hold instead of zeroing (the array's view registered with its word,
       run P6c). The one-shift select sees every view change and made the
       encoders 0.3 mW worse than today at synthesis, so the change was
       dropped.
     - ``make check-power``, runs P5s and P6a to P6c.
   * - DR-29
     - The run state for the early test looks only at E3 and E2. If E1
       advanced while the parking register drains, the parked word, which
       comes first in token order, would be ignored: a row of
       ``copy(+1,4) dict copy(+1,11)`` under a one-cycle hold became
       ``copy(+1,4) dict copy(0,1) copy(+1,10)``.
     - serious
     - The trial RTL advances E1 only when the parking register is empty,
       so the parked word reaches E3 before the next test. Section 4.1 of
       the specification now states the advance rule.
     - ``hazards``: breaks with random pixels and a return to the old
       shift, replayed with link back-pressure.
   * - DR-30
     - The new paths run from the array through the match bit at the run's
       shift into the load enable of 136 word flip-flops, and from the
       history SRAM output (218 ps) through a 32-to-1 select and a 128-bit
       compare. Neither was budgeted.
     - moderate
     - Trial synthesis gave a clock-gate enable slack of +7.8 ps (layout
       estimate) on the first path. Not taken further, since the change
       was dropped.
     - Synthesis estimate of run P6a.
   * - DR-31
     - Isolating the dictionary compare saves nothing: flat and zero words
       hash to entry 0 (73% and 77% of the words), so the read data
       rarely moves, and the gate adds a stage after the SRAM output.
     - minor
     - Left out of the hold version.
     - ``make check-power``, run P6c.
   * - DR-32
     - The one-shift compare, its select and the isolation gates add about
       5,000 cells. In the frozen outline the starting utilization rises
       from 48.0% to about 51%.
     - moderate
     - Measured: 54,203 to 55,609 cells and 8,016 to 8,187 um2 of cells
       against 47,750 and 7,299 um2 today, which would also fail the
       utilization target of the frozen outline.
     - Synthesis of runs P6a to P6c.

5 Review of the word store change
=================================

A change of the encoder was planned to lower its one-direction power: each
pixel word is written once into one of six slots of a word store, the
stages carry its slot, E1, E2 and E3 read it through selects, and the
encoder dictionary's valid flags stand in groups behind clock gates of
their own. The plan was reviewed against the requirements and the
specification by a reader who had no part in it, with a cycle model of the
input stage, queue, E1 to E3 and the fill pointer (900 random runs of
3,000 cycles with link holds, literals, dropped words and ``tvalid`` gaps,
which found no slot in use written). Worked cases that held: link
back-pressure filling the queue with ``tready`` falling and rising, a
literal's second cycle across the pointer wrap, samples with ``tvalid``
low, words dropped while seeking a stripe start, framing slots, reset,
direction clear and stop with words in flight, and the grouped flags
against the clear and the bypass. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - WS-1
     - By the plan's own figures the encoders save 2.10 mW, which leaves
       the ratio at 65.1%, and at least 2.16 mW is needed on the P5
       figures.
     - serious
     - Measured before adopting: the store with three read selects and the
       grouped flags gave 66.3% on a trial layout (P8). Two further
       encoder-only changes that the split showed were added: E3 reads its
       word only when no copy matches, and the first-match ranking moves
       to E3. The layout of ``36e1d1d`` gives 64.4% (P9).
     - ``make check-power`` on the routed layout, runs P8 to P9.
   * - WS-2
     - The cost of the read selects was one lump figure. From first
       principles the select nets, the AND-OR cells, the wider input fanout
       and the new clock gates cost 0.32 to 0.54 mW a lane, which puts the
       ratio between 64.9% and 65.9%.
     - moderate
     - Measured on trial layouts with the grouped flags: a read select
       costs about as much as the register load that it replaces (P8, P8b
       and P8c against P8a), so the store alone saves 0.2 mW of the encode
       run. The split by kind gives the figures in the power record.
     - ``make power-groups``, runs P8 to P9.
   * - WS-3
     - The E2 compare gets the 6:1 select in front of it, estimated at 60
       to 100 ps at SS against about 40 ps of slack, and the fallback of a
       registered E2 word costs 0.26 mW a lane.
     - serious
     - Measured: the worst setup path after the change runs from the
       pixel ``tuser`` input into the encoder's stop state, not through
       the select, with +26.6 ps at the slow corner in the flow's final
       report against +39.4 ps with the flags alone. No registered copy
       was needed.
     - Flow report and sign-off ``slack``.
   * - WS-4
     - Lower full-load power tightens the idle limit and raises the
       decoders' share, and the plan gave neither figure.
     - moderate
     - Recomputed on the routed layout: idle 2.1% against 15%, decoders
       alone 37.7% against 65%.
     - ``make check-power``, run P9.
   * - WS-5
     - The area count was wrong: 896 word flops are removed and 768 slot
       flops added, with 42 one-hot slot flops, so the net is -86 flops a
       lane, and the selects add about 2,400 cells. The plan gave no
       utilization.
     - minor
     - Counted from the netlist: synthesis gives 48,056 cells with the
       store and the grouped flags, and the starting utilization in the
       frozen outline is 48.41% against 47.99% for the frozen RTL, within
       the floorplan check's point of 48%. The RTL of ``36e1d1d`` gives
       48.43%.
     - ``make check-utilization`` and CI's floorplan check.
   * - WS-6
     - Unclear in the plan: whether a kept word can wait in the input
       stage through a cycle with ``tready`` low, in which case the fill
       pointer would already have moved on.
     - minor
     - No fix needed: a word is kept only in the cycle after it was
       sampled, because the port's ready flag is the registered
       ``tready``, so it leaves the input stage at the next edge. The
       assertion on slot writes lists the kept word as in use.
     - Unit bench of the store (``not_kept``, ``disable_mid_row``) and
       the slot assertion in every slice bench run.
   * - WS-7
     - Unclear in the plan: after scan shift the fill pointer may be
       all zero or hold several ones.
     - minor
     - Every direction start spends four clear cycles, which set the
       pointer to slot 0, so functional use after scan begins from a
       valid pointer. The specification says so in section 4.1.
     - Every slice bench run starts its directions with the clear. No
       run goes from scan shift to functional use.

6 Review of the dictionary-off change
=====================================

The specification of ``dict_off`` (interface specification sections 5.4
and 6.2) and its change plan (implementation plan section 11) were
reviewed against the requirements by a reader who had no part in them and
saw neither the RTL nor the patch. The reader worked the decoded output
and the two dictionaries through ordinary operation, the first word of a
stripe, the bypass of an insert followed by a read of the same entry, row
ends, framing errors, a pending disable, a ring reset alone, a core reset
alone and both, and any mix of the two values in a row, and found them
right. The timing figures of the review were estimates on a small
netlist of its own with lumped wires. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DO-1
     - The AND gate on the E3 hit bits' D inputs must sit on the nearest
       spare, not next to the register. A spare 15 um away adds about
       67 ps, 30 um about 102 ps, against 60 to 80 ps of setup slack.
     - serious
     - The mask moved to the output side of the hit bits, where the token
       decision reads them, with 170 to 200 ps of slack on the routed
       base. The masked bits are kept nets, so the change stays one gate
       a bit.
     - Sign-off ``slack`` of the change: +4.9 ps setup (run F9). Its
       worst path starts at the new ``dict_off_word`` flop, not at the
       hit bits.
   * - DO-2
     - One spare flop driving both lanes' wires (about 320 um) gives
       about 800 ps of slew and 56 fF against 320 ps and 46 fF.
     - moderate
     - The change splits long nets by spare buffers near their loads (two
       BUFx4 on the lane wires).
     - Sign-off ``electrical`` of the change: pass (run F9).
   * - DO-3
     - The plan cites a spare-cell section that did not exist, so no wire
       length could be checked.
     - moderate
     - Section 7.5 of the implementation plan gives the spare cells.
     - ``runs/eco_dictoff.rst``: 25 spares taken, 5 to 58 um from their
       aim.
   * - DO-4
     - Matching cut nets by random simulation cannot tell a 128-bit
       compare output from a constant, since both are 0 in every pattern.
     - moderate
     - Signatures that are constant or nearly so are refused. With the
       mask on the register side, the nets matched are register outputs.
       The sign-off equivalence proof covers the result.
     - Sign-off ``equiv`` and ``rtl`` of the change: pass (run F9).
   * - DO-5
     - New flops outside the scan chains leave ``dict_off_word`` and so
       the dictionary compares of both encoders unobservable in test.
     - moderate
     - Each new flop is joined into the nearest scan chain by the change.
     - ``make check-scan`` on the change's netlist: 11,003 flops in 17
       chains, every chain shifts.
   * - DO-6
     - A ``dict_off_word`` clocked behind a synthesis clock gate (such as
       E3's load enable) would update only when E3 loads, so a word after
       a long idle could still leave as a dict token.
     - minor
     - ``dict_off_word`` has no enable of its own and is clocked from the
       encoder's root-gated clock, like the base registers without an
       enable.
     - Case ``idle_set`` of the change's testbench, caught copy
       ``next_start_only``.
   * - DO-7
     - A mask only on the E2-to-E3 path would miss a parked word, and a
       mask after E3's hold select could change a held word's decision.
     - minor
     - The mask stands where the decision reads the bits, and the decision
       counts only in the cycle in which the word leaves E3.
     - Case ``backpressure``, caught copy ``parked_unmasked``.
   * - DO-8
     - The effect point was tied to the core's take, which the ports do
       not show, and the single switch was not promised.
     - minor
     - Section 5.4 ties it to ``controls_current`` and states one switch
       per lane per change with no return.
     - Case ``switch``, caught copies ``sticky`` and
       ``next_start_only``.
   * - DO-9
     - The reset of ``cfg_dict_off`` was not stated.
     - minor
     - Stated: 0 on a ring reset, as the other held controls.
     - Case ``reset_ring``, caught copy ``ring_reset_keeps``; four-state
       reset run of the change's netlist.
   * - DO-10
     - The crossing table of section 5.2 lacked the new bit.
     - minor
     - Row added; the change's sign-off configuration holds the crossing.
     - Sign-off ``crossings`` of the change: 123 crossings, pass (run F9).
   * - DO-11
     - Software that writes ones into reserved bits would turn the
       dictionary off after release 1.2.
     - minor
     - Section 6.2 states that reserved bits are written 0 and that bit
       11 is ``dict_off`` from release 1.2.
     - None (a rule for software).

7 Review of the encoder power plan
==================================

The plan of the encoders' power cut (implementation plan section 12, as
first written) was reviewed against the requirements by a reader who had
no part in it and saw neither the RTL nor the tests. The reader worked the
flat-word compare through flat words of value 0 and of other values, zero
flags at row edges and on first rows, framing slots, words held in E3 or
parked, the insert bypass, back-to-back non-flat words and bubbles, and
the mode changes (direction enable, ``dict_off``, row end, stripe start,
each reset alone and both), and found them right. The packer's rules and
the figures drew the findings listed below. The flat-word compare was
measured on a routed trial and not taken (section 12.8), so its rows close
on the trial.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EP-1
     - A word started by the second or third part of a bundle loads only
       the groups that the part reaches, so the rest of a reused slot
       keeps an old word's nibbles (row ending 1 to 3 nibbles into a new
       link word after the slot ring has wrapped).
     - serious
     - Section 12.3 states that those parts load every group of their
       slots, as the RTL does. Only a merge into the word being filled
       is grouped.
     - Cases ``flat_endings`` (rows ending 1, 2 and 3 nibbles into a new
       word after the ring wrapped) and the packer checker's pad and
       shadow checks; copy ``second_grouped`` fails all 13 runs.
   * - EP-2
     - The plan gave the slot's ``tlast`` and ``tuser`` bits to no group,
       so a row ending in another group would lose ``tlast``, or a reused
       slot keep a stale one.
     - serious
     - Section 12.3 states that both bits keep their own loads on every
       write that reaches the slot.
     - The packer checker's shadow compares all 130 bits of every word
       that leaves; copy ``last_grouped`` fails all 13 runs.
   * - EP-3
     - The rule for the decoders' flags measured the share before the
       grouping, which could pass 63% and then exceed 65% with it.
     - serious
     - Section 12.4 measures the share against full load with the
       grouping in place.
     - Runs P14 and P16 (``power_timed.rst``): with the grouping the
       encoders' share rose to 69.8% and 70.5%, so the flags stay
       ungrouped.
   * - EP-4
     - The expected 64.3% did not follow from figures given in the plan,
       and the margin to 65% was thin.
     - moderate
     - Section 12.1 gives the release 1.2 figures and 12.7 the
       arithmetic.
     - Measured: runs P13 and P15.
   * - EP-5
     - The idle and decoder shares were not rechecked against the lower
       full load.
     - moderate
     - Section 12.7 gives both.
     - Every timed run's ratio table (``power_timed.rst``).
   * - EP-6
     - The flat compare's AND structure was unstated; a linear chain
       would be deep and glitchy.
     - moderate
     - Section 12.2 states trees of at most five levels.
     - Trial synthesis: slow-corner estimate -0.8 ps. Not taken.
   * - EP-7
     - The source of the array's view register was unstated; fed from
       its own contents it would miss copies after a flat run.
     - minor
     - Section 12.2 states the live window and the window's own shift
       enable as the select.
     - Copies ``view_from_array`` and ``view_unshifted`` of the trial,
       each caught. Not taken.
   * - EP-8
     - The flat mark's path into the operand registers' clock gates was
       not budgeted.
     - minor
     - Section 12.6 names it. The trial routed at +16.6 ps in the flow's
       report.
     - Trial layout P13. Not taken.
   * - EP-9
     - Area and utilization were not stated.
     - minor
     - Section 12.6 gives them.
     - Trial: 7.8% more cell area and 50.18% starting utilization, out
       of the floorplan check's 48% +/- 1 point; one reason the change
       was not taken.
   * - EP-10
     - It was not said whether the packer's group gates come from the RTL
       or from synthesis.
     - minor
     - Section 12.3: from synthesis, on the group enables.
     - Netlist of run P15: each of the 20 groups of a lane's slots on a
       clock net of its own.

8 Review of the difference-domain compares
==========================================

The first version of section 13 of the implementation plan formed the
word's differences in an E2 register of 128 flops, loaded from E1's
select, and the view's differences behind each of the three window
registers. It was reviewed against the requirements and the interface
specification by a reader who had no part in it and saw neither the RTL
nor the tests. The reader modelled the plan's compare in Python and found
it equal to the pixel compare for every shift and every zero-flag
combination at ``SHIFTS`` of 8 to 32 (200,000 random cases at 8, 16 and
32, every word with each of its 32 single-pixel corruptions), and worked
through rows of 8, 16 and 32 words, stripe starts, the direction enables,
``dict_off``, each reset alone, link back-pressure with the parking
register and input gaps without finding a fault. The findings are listed
below. Synthesis confirmed R14-4, so the adopted version forms both
difference vectors behind the existing selects, with no new register
(section 13.2), and several rows close on that.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14-1
     - The equivalence held only while the E2 register equalled the
       differences of E2's word, which nothing proved; one stale bit
       changes about half the match bits in a model.
     - moderate
     - The adopted version has no such register. The differences are
       formed from ``word`` and ``view`` inside the module.
     - ``make check-compare-proof``: every match bit equal to release
       1.3's for every input and register content.
   * - R14-2
     - The module gained no view-difference input although the
       differences were to be formed in the window registers.
     - moderate
     - Moot in the adopted version, which forms ``view_delta`` from
       ``view`` inside the module (section 13.2).
     - Proof as above.
   * - R14-3
     - Select glitches reach the compares on the view side, against the
       plan's claim.
     - minor
     - Section 13.2 now states that both neighbours of a difference come
       through the same select lines and that only pulses as short as
       their skew remain, which the timed simulation rejects.
     - ``make check-pulse`` (pulses shorter than a cell's delay are
       rejected); run P17, 0.32 mW of glitch power in lane 0's array
       against about 0.6 mW before.
   * - R14-4
     - The stated area (+136 um2, 48.65%) was below the plan's own
       minimum of added cells (+205 um2).
     - moderate
     - Synthesis of that version gave 49.15%, outside 48% +/- 1 point,
       and it was dropped. The adopted version gives 48.71% (section
       13.5).
     - Floorplan check in CI; synthesis figures in the power record.
   * - R14-5
     - The E2 register's load enable was a late signal feeding the
       enable of a clock gate of 128 flops.
     - moderate
     - Moot: the adopted version has no new register.
     - None needed.
   * - R14-6
     - The slack of the touched paths was not shown.
     - moderate
     - Section 13.5 gives the match paths' slack on release 1.3 (about 60
       ps, 42 ps through ``any_match``) and the routed figures.
     - Run P17 and the release layout: flow's final report +31.6 ps at
       the slow corner, sign-off slack in the release record.
   * - R14-7
     - The power estimate left out costs, applied a zero-delay ratio to a
       timed figure and started from release 1.2's figures.
     - moderate
     - Section 13.6 starts from run P15, lists the costs, gives the
       thresholds (0.31 mW a lane for 65%, 0.76 mW for 63%) and leaves the
       decision to a routed trial.
     - Run P17: lane 0's encoder 6.034 to 4.343 mW, encoders alone 60.2%.
   * - R14-8
     - The framing slot was not defined, and its stale match bits relied
       on not being read.
     - minor
     - Moot: with no register, a framing slot's match bits are release
       1.3's, from the same word and view.
     - Proof as above.
   * - R14-9
     - After scan shift the window pointer need not be one-hot before a
       start without a core reset.
     - minor
     - The proof holds for every pointer value, so the match bits are
       release 1.3's in any state.
     - Proof as above; random start state run of ``make check-flat``.
   * - R14-10
     - The proof's assumptions, time-outs and bad copies were not set
       out.
     - minor
     - A time-out or undecided proof fails; the proof must fail on the
       broken copies of the compares; the kept copy of release 1.3 is in
       no file list of synthesis or the benches.
     - ``make check-compare-proof-bad`` in CI, six broken copies caught.
   * - R14-11
     - Random stimulus rarely reaches the pixel compare below the anchor
       (0.3% of random cases in a model).
     - minor
     - A broken copy drops that compare.
     - Copy ``below_not_compared``: caught by 11 of the 13 flat runs and
       by the proof.
   * - R14-12
     - Wording: the zero test is a NOR, the anchor of the high zero term
       is read from ``word``, and the array's figure differed from 12.1.
     - minor
     - Section 13.4 and 13.6 corrected.
     - None needed.

The adopted version, with both difference vectors behind the selects, was
reviewed again by a second reader with the same documents. The reader
proved a model of it equal to the pixel compare with free pointer states
at every even ``SHIFTS`` from 8 to 32, saw the first version fail at
pointer values that are not one-hot, and found the mode changes, the zero
terms, the anchor depth and the area and power arithmetic right. The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14-13
     - The timing room was not shown. An RVT XOR at the slow corner
       takes 42 to 59 ps, and the path through ``any_match`` had 42 ps;
       the zero terms put the XOR on the ``zero_mid`` override too.
     - moderate
     - Routed figures reported (section 13.8). The zero terms stay on
       ``word_delta``, since the layout met timing.
     - Run F12: setup +33.6 ps and hold +10.1 ps in sign-off, flow's
       report +31.6 ps; SLVT share in the release record.
   * - R14-14
     - The cost named 248 XOR gates where a lane has 372, and the kept
       nets include the two view differences that span window words,
       whose 8 XOR gates a lane drive nothing.
     - minor
     - Section 13.6 corrected. The 16 unloaded gates of both lanes stay
       in release 1.4 (about 2.6 um2); trimming them needs a new layout.
     - Listed as an open point in the README.
   * - R14-15
     - "The output stays still" holds only under the simulation's pulse
       rejection; the array's glitch share was 25% in P17 against 21%
       before.
     - minor
     - Section 13.2 states the glitch power as a simulation estimate at
       the typical corner under that rule.
     - ``make check-pulse``; split of run P17 (``power_timed.rst``).
   * - R14-16
     - The proof's form, engine, failure on bad inputs and place in CI
       were not described.
     - minor
     - Section 13.7 describes them. The reference stays the kept copy of
       release 1.3, since equality to the released compares is the claim.
     - ``make check-compare-proof-bad`` in CI.
   * - R14-17
     - With one unknown view pixel, four-state simulation gives more
       unknown match bits than release 1.3.
     - minor
     - Section 13.7 states that the equality is for two-state values and
       why operation does not reach the case.
     - Four-state reset check on the RTL and the final netlist (``make
       check-reset-x``).
   * - R14-18
     - The 48% +/- 1 point band that decided 12.8, 13.2 and 13.5 was not
       defined.
     - minor
     - Section 7.1 defines it with its check.
     - ``make check-utilization`` in the own checks and CI's floorplan
       check.

9 Review of the 1.2 GHz grade
=============================

Section 14 of the implementation plan, the 1.2 GHz grade, was reviewed
against the requirements, the plan's sections 4, 5, 7.1 and 10 and the
interface specification by a reader who had no part in it and saw neither
the RTL nor the tests nor the run records. The reader modelled the
encoder's stop rules and the parser's row-start rule in Python (stop and
row parts only, not room or reset) and worked through ``tlast`` at,
before and after the last column, ``tuser`` in and out of a row, input
gaps, the skid buffer's back-pressure, ``dict_off``, the stripe-start
clear and scan followed by function, and checked the budget arithmetic of
14.1, the throughput figure, the utilization, the SLVT share and the 166.7
ps gain of the 1.0 GHz grade without finding a fault there. The findings
are listed below. The four serious ones concern the plan's wording of the
tready terms in 14.4.2, which left out terms that the RTL has; the RTL's
terms are those of release 1.4, which the proof shows, and 14.4.2 now
writes them out.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15-1
     - The text let the port inputs alone select the term, not tied to the
       ``tready`` register: with a stop pending and tready low for a cycle,
       an offered word with ``tlast`` would close the input untaken and
       the direction would never stop. Reset, clear, off and ``closed``
       were missing from both terms.
     - serious
     - 14.4.2 states that a transfer is ``tvalid`` with the ``tready``
       register, and that both terms hold the run, closed and room
       conditions; clear and reset set the registers as before.
     - ``make check-ready-proof`` with the inputs and every register
       free; ``make check-stop``, the stop at every cycle offset.
   * - R15-2
     - The encoder's text had no room term, so a sixth word could
       overwrite a live slot, and kept the input open for a word without
       ``tuser`` while dropping words with a stop pending.
     - serious
     - 14.4.2 names the room term and the dropping states among the words
       that end a row.
     - ``make check-ready-proof``; ``make check-stop``; the locked bench's
       ``errors`` run and the dictionary-off bench's ``backpressure``.
   * - R15-3
     - The parser's text had no stop or closed term, so with the link
       streaming a pending disable would never take effect.
     - serious
     - 14.4.2 gives both terms of the parser with the stop, ``input_closed``
       and row-start conditions.
     - ``make check-ready-proof``; ``make check-stop``, the decoder's stop
       at every offset.
   * - R15-4
     - The parser's "row start allowed" after a word with ``tlast`` missed
       the row that the word itself starts, which gave latencies of 13
       cycles on single-token rows of 8 words in a model.
     - serious
     - 14.4.2 keeps the term of release 1.4: no row start is allowed in
       the cycle after a word that started one.
     - ``make check-ready-proof``; the locked bench's ``offsets`` and
       ``workload`` runs (latency 8 at both periods).
   * - R15-5
     - The proofs were read as comparing only tready, ``closed`` and the
       match bits, and 14.4.1's "the RTL is the same" was wrong for the
       release.
     - moderate
     - 14.4.1 speaks of that change alone. 14.4.2 states that the proof
       covers every output and register input of both modules and that the
       RTL differs from release 1.4's only in three modules.
     - ``make check-ready-proof``, ``make check-compare-proof``; sign-off
       ``equiv`` and ``rtl`` on the netlists.
   * - R15-6
     - Decoder 0's output register was called 64 ps late against the 30 ps
       port-register rule.
     - moderate
     - The 64 ps is the OCV of the path report; the register's clock
       arrives about 20 ps after the mean (14.3).
     - Sign-off ``clocks`` at both grades; ``make flow-clocks``.
   * - R15-7
     - Flow and sign-off figures disagreed (+4.3, +5.0 and +14.9 ps), and
       whether the flow repairs with OCV was not said.
     - moderate
     - 14.4.1 states that the flow and sign-off read the same constraints
       with the same derates. The run records give the flow's report and
       sign-off's figure of each layout side by side.
     - Runs G2 to G5 (*Runs G1 to G3: trial of the 1.2 GHz grade*) and
       the release layout's record.
   * - R15-8
     - The power ratios were argued at 1.2 GHz only; at 1.0 GHz the added
       leakage weighs more.
     - moderate
     - 14.8: the ratios are measured at both grades with both activities.
     - ``make check-power`` at both grades on the final layout.
   * - R15-9
     - Static IR drop at 1.2 GHz was not estimated, with the grid frozen.
     - moderate
     - 14.8: each grade's sign-off run analyses it.
     - Sign-off ``ir`` at both grades; ``make ir-maps``.
   * - R15-10
     - Synchronizer MTBF at 833.3 ps was not evaluated.
     - moderate
     - 14.7 gives an estimate under stated assumptions.
     - Estimate only; no resolution data or simulation.
   * - R15-11
     - The macros' minimum period and pulse width at 833.3 ps rest on
       typical-only views.
     - minor
     - Marked as estimates with the other macro figures.
     - Sign-off ``slack`` (pulse width, minimum period) at both grades.
   * - R15-12
     - Section 10 named only ``tvalid`` and ``tlast`` as inputs with
       logic, and ``lnk_encL_tready`` may end at a root gate's enable,
       which is clocked early.
     - minor
     - Section 10 names the handshake and framing registers. The gate
       enables are timed as gating checks.
     - Sign-off ``slack`` (gating) at both grades.
   * - R15-13
     - The 1.0 GHz claim needs the crossing bound to follow the period,
       and the grade's sign-off of the same layout had not been run.
     - minor
     - The crossing bound is the SDC's ``clk_period``, which the grade
       sets.
     - Sign-off of the release layout with both configurations.
   * - R15-14
     - The slot count (6 slots of 128 bits, not 1,024 registers), the
       area growth, run G3 and the hand-off views of the grade were stated
       wrongly or not at all, and the interface still gave 1.0 GHz only.
     - minor
     - Corrected in 14.3 and 14.4; the interface and the integration
       notes give both grades and their views.
     - Read.
   * - R15-15
     - The trimmed XOR gates were thought to be gone already, the register
       stage's reason named a latency without a limit, and 14.4.2 was
       taken for a group with +18.2 ps.
     - minor
     - The 1.4 netlist held the eight gates a lane with no load (14.4.5).
       14.4.6 gives the stage's cost in flops. 14.4.2 answers the worst
       sign-off paths of run G3 (+15.2 ps), and its gain is measured.
     - Runs G3 to G5.
   * - R15-16
     - SLVT share, leakage, gated flops, spares, M7 routing and area came
       from a trial repaired to 0 ps.
     - minor
     - Every own check is run on the release layout.
     - ``make own-checks`` at both grades.

10 Review of the portrait outline
=================================

Section 15 of the implementation plan, the portrait outline, was reviewed
against the requirements and the plan's other sections by a reader who
had no part in it and saw neither the flow scripts nor the run records.
The reader checked the core and row arithmetic, the aspect and area
bounds, the stacks' orientations and keep-outs, the pin density on the M5
edges, the clock entry, the scan pins beside the west stack, the bump
count and layout, the budgets at both grades and the spare shares, and
modelled the static drop as a uniform sheet with the bumps as ideal
sources, for ratios between layouts only. The findings are listed below.
The serious one concerns the bump array of a chip that tiles the slices,
which the plan had not stated. The die width of the first plan did not
follow from its core, and run H3 built the corrected outline.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16-1
     - Slices abutted at the die pitch would each see the chip's 50 um
       bump array at another offset and polarity. In the reader's sheet
       model the worst offset gives 1.29 times the signed-off drop, over
       the limit at 1.2 GHz.
     - serious
     - The chip places the slices at a pitch of 150 um (three bump
       columns), so that every slice sees its bumps 25 um in from its
       south-west corner (15.6, integration notes). The checkerboard is
       then turned over in every other slice, and that polarity is
       analysed as well.
     - Sign-off ``ir`` of both portrait levels; ``make ir-flipped``
       at both grades (runs I1 and I2).
   * - R16-2
     - The die width (142.940 um) did not follow from the core and the
       2.16 um margin, and no width was a whole number of the vertical
       layers' track pitches, so abutted slices would put their tracks
       off one grid.
     - moderate
     - Die 143.424 x 225.720 um, 83 times 1.728 um wide (15.2), core
       139.104 x 221.400 um at 49.02%.
     - Run H3; the floorplan check's die ratio, area and margin tests;
       the hand-off LEF's size.
   * - R16-3
     - 46 strips of 16 M7 tracks were 32.9% of the tracks, and a 47th
       fitted.
     - minor
     - With the corrected die the reservation has 47 strips (33.6%). The
       integration notes give the strips' positions.
     - The floorplan check's third of the tracks; ``make
       check-lef-reserve`` on the hand-off LEF.
   * - R16-4
     - The channel widths left out the 3.0 um keep-outs beside the
       macros: each column gets about 15 um beside the dictionaries, and
       both directions' vertical buses cross there.
     - moderate
     - 15.3 gives the widths without the keep-outs. A global-route trial
       judged the plan before detailed routing.
     - Runs H1 and H3 (overflow, layer use and path groups at global
       route).
   * - R16-5
     - The stacked macros put the dictionary pins about 70 um north of
       the word store and the control further from lane 1's encoder, so
       the groups into the macros could lose 10 to 20 ps with a frozen
       netlist.
     - moderate
     - Groups measured at placement and global route at 833.3 ps before
       routing; sizing and buffering by the flow's repair.
     - Runs H1 and H3 (path groups); sign-off ``slack`` of both portrait
       levels.
   * - R16-6
     - The farthest sink is 290 um from the clock pin against 250 um,
       which would make the tree longer than the 349 ps target, and the
       spread of the north and south port rows was not estimated.
     - moderate
     - 15.5 gives the estimate (about 10 ps more) and keeps the spread
       target for every port register of both edges.
     - ``make flow-clocks OUTLINE=tall``; sign-off ``clocks`` at both
       grades.
   * - R16-7
     - The IR estimate assumed uniform current. With the macros' power
       in place the hot spots move to the history banks on the core
       edges, and VSS was not estimated.
     - moderate
     - 15.6 names the hot spots and compares like with like. Both rails
       are analysed at both grades and drawn.
     - Sign-off ``ir`` of both portrait levels; ``make ir-maps
       OUTLINE=tall``.
   * - R16-8
     - The control and ring regions cover parts of the decoders' and
       encoder 0's link spans and could push the link port registers
       away.
     - moderate
     - No change: both regions admit other cells (15.4).
     - Run H1's link-side port groups; sign-off ``slack`` and
       ``clocks``.
   * - R16-9
     - No integration notes for the portrait: pin map, bump map, slice
       pitch, M7 strip positions, clock latency.
     - moderate
     - The integration notes gain the portrait outline.
     - ``make handoff OUTLINE=tall``; ``make check-lef-reserve``.
   * - R16-10
     - The plan's list of changes left out the sign-off configurations,
       the floorplan check, CI, the power runs and the landscape rebuild.
     - moderate
     - 15.8 lists them.
     - ``make own-checks OUTLINE=tall``; the landscape rebuild compared
       byte for byte; the release run.
   * - R16-11
     - The spare shares were stated before placement.
     - minor
     - 15.7 states them as the rule's outcome in run H3.
     - ``make check-spares OUTLINE=tall``.
   * - R16-12
     - Chains stitched by location pass between the encoders' and
       decoders' gated trees more often in the shared channels, which
       adds hold buffers on scan paths.
     - minor
     - No change. Shift hold is repaired and signed off like function.
     - Sign-off ``slack`` in shift mode; ``make check-scan OUTLINE=tall``.
   * - R16-13
     - The start of 49.02% differs from section 7.1's 48% without a
       reason.
     - minor
     - 15.2 gives the reason: at 48% the die would exceed the landscape
       die's area.
     - ``make check-utilization``; the floorplan check.

11 Review of the clock network plan
===================================

Section 16 of the implementation plan, the clock network and power
recovery of release 1.7, was reviewed against the requirements and the
plan's other sections by a reader who had no part in it and saw neither
the flow scripts nor the run records. The reader set the skew trim's
acceptance rule against the state of the layout at each stage where it
runs and against the checks of sign-off, the hold margins against the
timers of the flow and of sign-off, the hold cells against the worst setup
paths, the leakage stage against the registers and the trimmed skew, the
non-default rule against the M7 reservation and the portrait columns, the
scan order against the clock order, and the mode change from shift to
function against the test enables. The findings are listed below with the
fix that followed and the run that covers it. Runs C, D, J and K are the
trials (*Clock network trial of release 1.7*), G6 and H4 the release
layouts and F19 to F22 their sign-off runs (*Layouts of release 1.7*).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17-1
     - The trim's rule (setup above 16 ps, hold above 0 ps) could keep no
       swap where the layout already stood under a floor: after the tree
       before the hold repair, and on the routed portrait layout, whose
       worst setup path stood at +14.3 ps in release 1.6.
     - serious
     - Each floor is the lower of its value and the slack before the
       trim, so that a swap may never make the worst slack worse (16.3).
       The trim runs on the routed layout only, after the repair round.
     - Runs K4 and K5 (9 and 6 swaps kept on the portrait layout); the
       trim's lines in the leakage stage's log of G6 and H4.
   * - R17-2
     - The trim judged setup at the slow corner and hold at the fast
       corner only, while a swap moves launch and capture clocks of its
       registers in both modes, and its place in the flow was not stated.
     - serious
     - The trim runs inside the leakage stage on the extracted wires,
       after the repair round, and judges hold over both corners in both
       modes (the stage loads the shift mode as two scenes of its own).
       The port-register spread is read after the stage. A layout with a
       domain unbalanced on purpose was not built.
     - Sign-off hold in both modes (F19 to F22); ``make flow-clocks`` on
       the ``leak`` variant of G6 and H4 for the spread.
   * - R17-3
     - Hold repaired to 0 ps leaves nothing for the difference between
       the flow's timer and sign-off's, which read one arc 4.6 ps apart.
     - serious
     - The repairs keep a margin of 0 ps, at which they still pad ends
       that meet hold narrowly, so the flow's final report keeps about
       10 ps at the fast corner (runs J7 to K5). The margin just under 0
       ps was tried and dropped (J5, J6, K3). Sign-off judges hold.
     - Sign-off hold at both corners in both modes (F19 to F22) against
       the flow's final report.
   * - R17-4
     - Hold cells padding the input ports sit on the pixel data paths into
       the word stores, the worst setup paths at 1.2 GHz, and could take
       the portrait layout under the +15 ps target.
     - serious
     - The repair round aims setup at 25 ps, and the leakage stage keeps
       20 ps and port paths 4 ps more (16.7). Runs K4 and K5 showed the
       round's hold repair taking 4 ps.
     - Sign-off setup at 1.2 GHz (F19, F21) and the path groups of the
       final layouts.
   * - R17-5
     - The leakage stage could move flops, time only paths through a
       cell and not through its driver, and fail on swaps that add up on
       one path.
     - moderate
     - Clock cells, tie cells, spare cells and the synchronizers' flops
       stay. Each batch is timed again, and every cell on a path that fell
       under its floor goes back, with the cells that share a net with it.
       The final skew is read after the stage.
     - The stage's report of G6 and H4 (moves by kind, slack before and
       after at both corners in both modes); its end check, seen to fail
       with ``LEAKAGE_TEST_BREAK=1``.
   * - R17-6
     - The trim is judged at the slow corner, while hold binds at the
       fast one, where a flavour swap moves a clock by less.
     - moderate
     - No change. The skew is reported at both corners.
     - The final clock reports of G6 and H4 at both corners.
   * - R17-7
     - The trim could slow the macros' taps or the cells above them and
       take away the macros' 40 ps lead.
     - moderate
     - Every cell above a macro clock pin keeps its flavour.
     - The macro lead table of the final clock reports of G6 and H4.
   * - R17-8
     - Clock wires may run on M7 beside the reserved strips, where the
       chip's bus runs, with no coupling modelled.
     - moderate
     - Open. The clock's layers are not restricted in release 1.7.
     - Not covered.
   * - R17-9
     - The margin just under 0 ps did not explain the 20 to 40 ps of
       surplus hold slack of release 1.6.
     - moderate
     - The margin stays 0 ps (R17-3). The cause of the surplus was not
       examined. The hold cells and the scan order took the count down
       (C1, C11).
     - Runs C0 to C11 (hold buffers at the tree and at global route).
   * - R17-10
     - The scan order follows position, not clock order, so about half
       of the crossings between domains still launch from the earlier one.
     - moderate
     - Open. Ordering by arrival needs the chains stitched after the tree.
     - Not covered.
   * - R17-11
     - The routed steps (trim, repair round, leakage stage) were planned
       from trials that stopped at global route.
     - moderate
     - Routed trials J1 to J8 and K1 to K5 decided these settings.
     - *Clock network trial of release 1.7*, section 3.
   * - R17-12
     - The trunk's current was given as a mean, which understates the RMS
       and peak current.
     - minor
     - 16.3 gives the mean, RMS and peak figures and says that
       electromigration is not checked, since the kit has no rating.
     - Not covered.
   * - R17-13
     - ``scan_en`` is held by case analysis in both modes, so its fall at
       the test enables is not timed.
     - minor
     - Open, unchanged from release 1.6.
     - Not covered.
   * - R17-14
     - The evening-out was credited with insertion delay and clock power.
     - minor
     - 16.9 credits it with skew alone.
     - Runs C10 and C11.
   * - R17-15
     - The hold repair now places HB1xp67, the spare delay cells' type,
       on live paths, so a search by type also finds repair cells.
     - minor
     - Open. The spare check finds spares by their tie-low inputs; the
       metal-only change's search was not run on a release 1.7 layout.
     - ``make check-spares`` on G6 and H4.
   * - R17-16
     - Section 16 left the portrait clock power open, used two meanings
       of the port-register spread and did not say that the release 1.6
       layouts no longer rebuild with the new settings.
     - minor
     - 16.1 and 16.9 say so, and 16.9 defines the spread as in section 9.
     - None needed.

12 Review of the hand-off clean-up plan
=======================================

Section 17 of the implementation plan, the hand-off clean-up of release
1.8, was reviewed against the requirements and the plan's other sections
by a reader who had no part in it and saw neither the flow scripts nor the
run records. The reader set the hold cells' removal from the setup repairs
against the placement target and the port paths, the clock layers against
M7's direction and the portrait columns, ``scan_en``'s budget against the
corners and the ring chain, the restitched chains against shift hold and
scan wire, the repair margins against the timers and the skew trim, the
straps against the worst point of the drop, and the targets against
release 1.7's figures. The findings are listed below with the fix that
followed and the run that covers it. Runs A1, A2, B1, B2, N1 to N3 and
Y1 to Y4 are the survey (*Hand-off survey of release 1.7*), runs Q1 to
Q21, Y5 and Z1 to Z12 the trials (*Hand-off trial of release 1.8*), G7 and
H5 the release layouts and F23 to F26 their sign-off runs (*Layouts of
release 1.8*).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18-1
     - The placement target of -41.7 ps has no change aimed at its cause:
       G6's 12 history address paths at -311.2 ps hold no hold cell.
     - serious
     - The trial placed the netlist again with the settings of 17.3
       rather than starting at the tree. With the hold cells barred the
       same paths no longer fail. Which net weight moved the logic back
       towards its column was not traced.
     - Runs Q1 and Q2 (+3.2 and +12.6 ps after detailed placement), G7
       and H5 (``make flow-paths`` on ``3_place``).
   * - R18-2
     - Port buffers of BUFx2 in place of HB1xp67 make input paths faster
       at the fast corner and could add port hold pads, and resizing a
       port buffer to a hold cell costs setup on the pixel paths.
     - minor
     - None. The hold pads fell in both outlines, and the resized port
       buffers are counted by role.
     - Runs Q18 and Q19 (978 and 1,159 hold pads), ``make flow-hold-cells``
       on G7 and H5.
   * - R18-3
     - The M7 clock wire to move is 2.7 to 3.2 mm, not 1.3 to 1.8 mm, and
       all of it goes to M5, the only other vertical layer of the tree.
     - moderate
     - 17.4 corrected. The tree is built on an M5 estimate already. A miss
       of the delay target keeps the layers and is listed.
     - Runs Q3 and Q4 (3.2 and 2.9 ps more at global route), G7 and H5
       (``make flow-clock-layers``: no clock wire on M7), overflow of H5.
   * - R18-4
     - ``scan_en``'s minimum input delay counts from the mean clock
       arrival, which differs by corner, and no flow step repairs shift
       hold.
     - serious
     - The arrival is read from a register near the mean at each corner,
       so the fast corner's hold is timed against the fast tree. The
       integration notes give the requirement against the ``clk`` port's
       edge at both corners.
     - Runs N1 and N2 (least ``scan_en`` hold 28.5 and 39.4 ps at the
       fast corner), F23 to F26 (shift hold at both corners). A bad
       minimum delay was not run; run N3 shows the timing failing on a
       setup budget that cannot be met.
   * - R18-5
     - ``scan_en``'s worst slew is 309.2 and 315.8 ps against 320 ps, and
       the release changes the routing around its tree.
     - moderate
     - No target of its own. The slew is reported on each layout and
       judged by sign-off's electrical check.
     - ``make flow-scan-en`` on Q18 (298.8 ps) and on G7 and H5, the
       ``electrical`` check of F23 to F26.
   * - R18-6
     - The ring chain's scan flops take ``scan_en`` across the ``clk`` to
       ``ring_clk`` crossing, so their setup is only bounded and their hold
       is not timed.
     - moderate
     - In the shift mode ``scan_en`` also has an input delay against
       ``ring_clk`` with the same budget (17.5).
     - F23 to F26, shift mode.
   * - R18-7
     - The capture cycle's period is not stated, and an at-speed capture
       pulse could not be met.
     - minor
     - 17.5 and section 6 state that capture runs at the shift period,
       and the integration notes say so.
     - None needed.
   * - R18-8
     - An order by arrival within a domain ignores position, costs scan
       wire, and pairs the earliest register of one domain with the latest
       of the next at every boundary.
     - moderate
     - The script orders by the fast corner's hold skew, net of the shared
       clock path, swaps neighbouring domain runs and caps the added wire
       at 1% (17.6).
     - Runs Z1 to Z12 (scan path pads 342 to 143 and 431 to 238 at 1.00%
       more and 3.49% less wire), G7 and H5.
   * - R18-9
     - The order uses slow-corner arrivals after the tree, while hold binds
       at the fast corner and the trim later moves arrivals.
     - minor
     - The order is judged by the fast corner's hold skew. The trim's
       swaps are judged by hold in all scenes.
     - F23 to F26, shift hold.
   * - R18-10
     - With ends padded only below a 0 ps margin in the repair round and
       the rerouting and timer differences after it, sign-off hold could
       go negative.
     - serious
     - The round's margin is 5 ps, the leakage stage and the trim keep
       2 ps, and the hold target is non-negative at sign-off, not release
       1.7's surplus (17.7).
     - Runs Q18 and Q19 (+5.1 and +4.2 ps in the flow's report), F23 to F26.
   * - R18-11
     - Ends left unpadded at global route are padded in the repair round
       on the pixel input paths, at a cost to setup.
     - moderate
     - The round mends setup again after its hold repair
       (``ECO_SETUP_AFTER_HOLD``).
     - Run Q17 (+14.4 ps without it), Q19 (+20.0 ps), F25.
   * - R18-12
     - With hold near 0 ps the trim's hold floor blocks swaps and skew
       could exceed 25 ps.
     - moderate
     - The trim's floor is 2 ps, and the trim may move cells above macro
       clock pins that also feed registers, which lets it shift a whole
       gate domain.
     - Runs Q13 (41.3 ps by the trim's timer), Q15 (23.9 ps), Q18 and Q19
       (23.8 and 21.2 ps), F23 and F25.
   * - R18-13
     - The hold buffer count has no stated basis.
     - minor
     - Counted by role: every instance inserted by a hold repair, of any
       cell (17.7).
     - ``make flow-hold-cells`` on G6, H4, G7 and H5.
   * - R18-14
     - The strap rule measured distance, and the VSS strap beside the
       worst point would have counted as within 1.5 um.
     - serious
     - The rule counts only straps inside the rows, and that strap stands
       in the keep-out beyond the row end (17.8).
     - Run Y5 (a VSS strap added at x = 58.594 um, 3.05% to 2.24%),
       ``make ir-timed`` on H5.
   * - R18-15
     - The drop is stated against 0.7 V in some places and 0.63 V in
       others, which decides whether the strengthening rule applies.
     - moderate
     - 17.8 states the two bases and keeps them apart: the maps against
       0.63 V at 1.25 times full load, sign-off against its 0.7 V supply
       at full load.
     - ``make ir-timed`` on G7 and H5.
   * - R18-16
     - Section 7.5 says spares are never found by name, and the search's
       fixed count fails on a layout after a change.
     - minor
     - 7.5 and 17.9 amended; the count is a setting.
     - ``make metal-eco-spares-bad``.
   * - R18-17
     - "Release 1.7's figures are the floor" conflicts with targets that
       allow more.
     - minor
     - 17.12 says which figures are floors.
     - None needed.
   * - R18-18
     - The new checks have no failing case.
     - minor
     - Bad inputs: ``make flow-hold-cells-bad``, ``flow-scan-en-bad``,
       ``metal-eco-spares-bad``, ``check-ir-timed-bad``, and the restitch
       stop on a chain ending on a synchronizer (FLW-0947), and
       ``flow-clock-layers-bad``, which fails release 1.7's landscape
       layout on its 2,706.8 um of clock wire on M7.
     - The runs named in the survey and the trial record.

13 Review of the decoder mend
=============================

Section 18 of the implementation plan, the decoder's row start gate, stop
and drop of release 1.9, was reviewed against the requirements and the
plan's sections 3, 4 and 18 and sections 4.3, 5.5 and 5.7 of the interface
specification, by a reader who had no part in it and saw neither the RTL
nor the testbenches. The reader worked the gate's two counts, the stop
around errors and the check of dictionary entries at D2 through concrete
streams cycle by cycle, and set the 6-word rule against the throughput
requirement. The findings are listed below with the fix that followed and
the run or case that covers it. The cases are those of the decoder rules
testbench (``tests/decrules``), and F27 to F30 are the sign-off runs of
release 1.9 (*Layouts of release 1.9*).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19-1
     - A literal that passes D1 on its opcode and waits at D2 for a tail
       word that comes late is counted as done by the finish count, so the
       next row is taken a cycle early and starts 10 cycles after its
       first link word.
     - serious
     - None needed in the RTL: a literal leaves D1 only once its last link
       word is stored, so it stays among the words still to be parsed. The
       plan now says so (section 4).
     - Case ``literal_wait``: at most 6 words owed, latency at most 8.
   * - R19-2
     - A row whose first token is one word long sits at D1 behind the
       unparsed tokens of a slow row, then waits for its second token, and
       starts 10 cycles after its first link word.
     - serious
     - None needed in the RTL: the token at D1 in the cycle of the decision
       counts among the words still to be parsed, and the row's first word
       is taken to follow the last word of earlier rows by at most 2
       cycles, so the earlier rows are held to 8 cycles. The plan now says
       so.
     - Case ``first_token``: latency 9 in all three variants.
   * - R19-3
     - Rows that open with a literal, offered back to back, are each taken
       with 6 words to send and need 8 cycles, so every row leaves a gap of
       one cycle: 32 words in 33 cycles, against the requirement's one word
       a cycle while the compressed input keeps up. Release 1.8 took such
       rows with 7 words to send and had no gap.
     - serious
     - None. The 6-word rule and the row's own 8 cycles force the gap, and
       a first literal formed from the word being transferred would put
       logic between the port and D1. Section 5.7 of the interface
       specification states the gap, and the point stays open.
     - Case ``literal_rows``: 512 words in 527 cycles (97.2%). Locked
       bench ``workload``: 64 pixels a cycle.
   * - R19-4
     - The owed count could gain rows that never send a word: the tail of
       a row before the first stripe of a start, or a dropped row whose
       input a stop closes. The gate would then stay shut.
     - serious
     - None needed in the RTL: before the first stripe no word starts a
       row, and the clear cycles of every start clear both counts. The
       plan now says so.
     - Case ``stop``: each variant starts the decoders again, without a
       reset, after the previous variant stopped them while dropping.
   * - R19-5
     - A literal at nibble 31 runs entirely into a stray stripe start, so
       D1 reads no opcode from that word and no stage sees its ``tuser``.
     - serious
     - None needed in the RTL: D1 rejects a token that runs into a word
       with ``tuser``, since it reads the ``tuser`` of the following word.
       The plan now says so.
     - Case ``literal_stray`` at nibbles 31 and 3: output equal to the
       model's.
   * - R19-6
     - The blank row of a dropped row of five link words comes 10 cycles
       after its first link word, which the interface's latency bound did
       not exempt.
     - minor
     - Section 5.7 of the interface specification: a dropped row has no
       token, so its blank row is held to the 6-word rule only.
     - Cases ``blank_row`` and ``dict_blank``.
   * - R19-7
     - The interface gave a first token that waits at the head of the
       queue 8 or 9 cycles, the plan 7.
     - minor
     - The interface's gap sentence now names a row that opens with a
       literal.
     - Case ``literal_rows``.
   * - R19-8
     - The finish count's width is not derived.
     - note
     - Section 4: at most six tokens of at most 32 words each plus 6
       cycles, so 9 bits do not wrap.
     - Random case at ``row_words`` 32.
   * - R19-9
     - "D1 is not parsing" in the stop rule can be read as a cycle without
       a token, which would close the input inside a slow row.
     - note
     - Section 18.2: D1 in its drop or stripe-wait mode.
     - Case ``stop``; stop-rule testbench.
   * - R19-10
     - The plan does not say whether the stripe's clear or the old
       stripe's last literal wins on the same edge in the decoder.
     - note
     - Section 3: the clear wins.
     - Locked bench ``errors`` and ``random``.
   * - R19-11
     - The D2 check adds a cone into D1's registers, and the parser's
       tready terms leave the proof.
     - note
     - The sign-off timing judges the new paths at both corners and both
       modes, and the port budgets judge the path from the inputs to the
       tready register.
     - F27 and F29.
