..
   ==========================================================================
   verification.rst       test plan of the slice testbench
   ==========================================================================

=================================
AARAU-RLC testbench test plan
=================================

1 Testbench
===========

The self-checking testbench ``rlc_slice_tb`` (``tb/rlc_slice_tb.sv``) holds
one instance of ``rlc_slice`` and sees it only at its ports, with the
macros as black boxes. It is written from the interface specification
(*AARAU-RLC slice interface*), the plan and its design review, not from the
RTL. Each run is selected by the plusarg ``+test=NAME``, with ``+seed=N``
for the random timing and ``+period_ns`` for the ``clk`` period
(``ring_clk`` is 10 ns). A run passes when its last line is ``BENCH PASS``.
Any ``BENCH FAIL`` line, or a run that stalls for 4,000 cycles or passes
500 us, fails it.

The stimulus and the expected words come from the case files in
``tests/cases/<run>/``, which ``model/gen_cases.py`` writes from the Python
reference model. For every lane they hold the encoder and decoder inputs,
the expected link words and pixel words, and a ``meta.hex`` with the row
length, the word counts, the literal tokens and the expected error counts.
The bench adds all timing itself: source gaps, link back-pressure, resets,
stops and ring accesses. Every input stream is driven on the falling edge
of ``clk`` and every port is sampled on the rising edge. The random timing
comes from the bench's own generator, which makes the same draws on every
edge, so that a seed should give the same run in every simulator. This
does not hold in full: in the second pass of the ``hazards`` run the two
simulators count different numbers of underrun cycles (31 and 35 in the
compiled simulator against 25 and 35 in the event-driven one). Both runs
pass, since each count is checked against the lane's ring counter. The
cause lies in the bench and the compiled simulator, not in the RTL
(``runs/hazards_simulators.rst``, run T1). The compiled simulator drops
three of the 36 draws on each falling edge, those of one decoder whose
values are never read, although each draw advances the generator, and the
wait for the second pass reads
the monitor's counts on the same edge as the monitor writes them. The
bench is locked and stays as it is.

Three patterns are built in the bench from the token format, because no
case holds them. Rows of zero words code as one copy token at shift 0 for
any row length. Words with pixel 31 at 8 and a chosen low byte take every
dictionary index in turn and match no shift of their neighbours, so 16 rows
of them code as literals and 16 rows repeating them as dictionary tokens.
The late literal row, a stripe's first row of 20 zero words, one other
word and 11 zero words, codes as a copy of 20, a literal and a copy of 11,
and its literal runs from nibble 3 of the first link word into the second.
Its repeat row codes as one copy of 32.

Each direction is checked in one of two ways. In the stream runs, every
output word must equal the next word of the expected file. In the resets
and ring runs, directions stop and restart, so the bench queues each input
row at its first word while the direction is live (from a word with
``tuser`` up to a stop or core reset) and matches every output row with the
queued row's expected words. Input rows taken while a direction drops
words before a stripe start are not queued, so any output for them fails.

2 Checks
========

The checks below apply in every run, from the sixth ``clk`` edge after
the first core reset falls.

===================================== ========================================================
Check                                 Rule
===================================== ========================================================
Output words                          equal to the expected file, including ``tuser``,
                                      ``tlast`` and, for the decoders, ``underrun``
Decoder rows                          exactly ``row_words`` words, ``tlast`` on the last
Stall                                 encoder link output keeps ``tvalid`` and its word
                                      while ``tready`` is low
Idle outputs                          with ``tvalid`` low, ``tdata``, ``tlast`` and ``tuser``
                                      hold the last word sent, or 0 after a core reset
Core reset                            from the fifth edge after ``rst_n`` falls until four
                                      edges after it rises, every ``tready`` and ``tvalid``
                                      is low and the output words are 0
Direction off                         ``tready``, ``tvalid`` and ``underrun`` low, and no
                                      transfer, from the stop seen in the ring status until
                                      the next enable
Underrun                              high only inside a row, and high in every row cycle
                                      without a word
Stop                                  input closed and output ended at a row boundary, and
                                      every queued row sent, when the ring shows the
                                      direction off
Unknown values                        no control output unknown (four-state simulators)
Ring echo                             ``ring_out_shift``, ``capture`` and ``update`` repeat
                                      the inputs two ``ring_clk`` edges later
Ring controls                         every capture reads back the enables and
                                      ``row_words`` written, ``counter_clear`` and the
                                      reserved bits as 0
Status                                after each run, states, ``controls_current``,
                                      ``core_reset`` and the six counters as expected, with
                                      the underrun counts equal to the cycles seen
===================================== ========================================================

3 Runs
======

The runs are listed below with the design-review cases that they cover.
Together they take about 3 s in Verilator on the RTL.

============ ============================================================== ============
Run          Stimulus and checks                                            Review case
============ ============================================================== ============
workload     Both directions of both lanes on dense trapezoid stripes of    DR-1, DR-9
             32-word rows, sources always valid, link always ready. The
             decoders take the encoders' expected link words back to back.
             The three throughput figures must meet their limits and no
             underrun may occur.
encode       Encoders alone. The decoder link inputs offer words the whole  
             run and must take none.
decode       Decoders alone. The encoder pixel inputs offer words the       
             whole run and must take none.
idle         Both directions off while the ring shifts and captures. All    DR-3
             inputs offer words, and every stream output must stay quiet.
random       Source gaps, link ready and bursts of back-pressure drawn
             again every 200 cycles, on mixed rows of 16 words. Underrun
             cycles are counted and compared with the ring counter. The
             run is listed twice, with seeds 1 and 2.
offsets      Every token kind at every nibble offset, one literal at each   DR-1, DR-2,
             offset among 32 single-word tokens, and rows of 1, 11, 22, 31  DR-12
             and 32 tokens, at full link rate. No underrun, 64 pixels per
             cycle, and at most 9 cycles of latency on every row whose link
             words came on consecutive cycles. Then, after a core reset
             alone, the late literal row with its second link word held
             back 11 cycles, as at an encoder's row-end flush, and its
             repeat row. Latency at most 9, the 32 words on consecutive
             cycles without underrun, and the pixel and link words of both
             rows as their tokens give. Then, after another core reset,
             three stripe-first rows that end in a copy run closed by a
             literal from nibble 29, 30 and 31, so that the row's last
             link word, with ``tlast``, is the third the pair reaches.
errors       Each format error class on both lanes, in row 5 of a stripe    DR-4
             whose row 6 names what row 5 inserted, a row too short at a
             link word end, a stray stripe start followed by an intact
             stripe, rows of one link word after the error so that the
             blanked rows fall behind the link, and every encoder framing
             error on both lanes, one ``tuser`` word with ``tlast`` among
             them, and the framing errors inside copy runs listed after
             this table. A 40-cycle link gap three words into a row must
             raise underrun. Counters must be exact. Then, after a core
             reset alone, a stripe whose first row has a reserved opcode
             after a run and nine one-word copies, followed at full link
             rate by six rows of one link word, each of which must come
             out as a blanked row.
resets       Core reset alone, ring reset alone and both, at 40 ns and at   DR-5, DR-7
             150 ns in mid-traffic, with every source offering a word
             throughout and a ring capture in the first cycle after the
             ring reset. A core reset alone restarts the directions on the
             ring's current ``row_words``. Core reset released in 2 ns
             steps from 40 ns before to 20 ns after an update that sets the
             enables and changes every bit of ``row_words``. Core resets
             at every ``clk`` cycle over 45 ns after an update, with
             underruns counted before each, read old or zero counts only.
ring         Each direction held at every word position of the last row of  DR-5
             a stripe while a disable arrives, with encoder link ``tready``
             low, the next stripe's first word following without a gap.
             ``row_words`` 7 and 33 ignored, counter clear, a disable
             while the directions still wait for a stripe start (state 1),
             and one while they drop words with neither ``tuser`` nor
             ``tlast``, which must stop them without a row end,
             shift winning over capture and capture over update. Zero
             rows at every ``row_words`` from 8 to 32, each taken from
             the ring by a core reset alone.
hazards      Dictionary hazards and the model check's counterexamples:      DR-8
             inserts read back one to four words later, two inserts at one
             entry, and stripe starts that repeat the old stripe's last
             words, then the copy run rows listed after this table. A
             full-rate pass, then a pass with 30% source gaps and 70% link
             ready. After a core reset alone, every dictionary index
             inserted and named in both directions of both lanes.
short_rows   Rows of 8 words, half of the stripes all literals, link        DR-6
             always ready. The encoders may stall only for their literals.
============ ============================================================== ============

The copy run rows test the points at which the encoder must close an open
run or must not extend it (rule 1 of section 5.4 of the interface
specification). Each row comes from a token plan that the reference model
codes exactly as planned, so a wrong run decision gives a wrong link word at
the encoder output. The decoders take the expected link words of the same
rows and must give back every pixel word. Flat words
(32 equal pixels) and zero words match every shift, so a run over them must
keep its own shift, and a new run that starts on them must open at shift 0.
The shifts are mirrored between the lanes and include both ends of the
range (-16 and +15). The full-row runs of 32 words, which reach the run
limit, are the rows of one token in the offsets run. The rows of each lane
are listed below.

======================== ================================================================ =======
Rows                     Content on each lane                                             Run
======================== ================================================================ =======
Breaks                   runs of 3 to 5 words broken by one word at another shift, a      hazards
                         literal or a dict token, then the old shift again, and runs
                         followed by runs at the neighbouring shifts
Flat words               extension words that also match shift 0, and two runs closed by  hazards
                         a literal or a dict token whose next word matches both the old
                         shift and shift 0, where the new run must open
Full rows and row ends   ten runs of 16 words, and rows that end in a run, each followed  hazards
                         by a row that starts with a run at the same shift
Row edges                runs from column 0 at a negative shift and to column 15 at a     hazards
                         positive shift, which read the zero pixels outside the row,
                         three last-column words and one first-column word that equal
                         such a copy except for the pixels outside the row (literals)
Literals next to runs    literals right before and after runs, dict tokens between runs   hazards
                         at one shift that name literals sent next to runs, and words
                         sent inside a run that come again at other columns, where they
                         must be literals because a copied word is never inserted
Stripe starts            rows that end in runs of 15 and 16 words, followed by a stripe   hazards
                         whose first row holds the words that would have continued the
                         run (literals), zero runs and a dict token
Framing inside runs      two early ``tlast`` in the middle of a run and two rows whose    errors
                         run reaches column 15 without ``tlast``, each followed by a row
                         that would extend the run and must be dropped, and two ``tuser``
                         words that would have extended a run, each in a stripe of its
                         own
======================== ================================================================ =======

4 Figures
=========

The workload prints the figures below, which sign-off reads from its
output. Other runs print their own figures under other names.

========================== ==================================================================== =======
Figure                     Definition                                                           Limit
========================== ==================================================================== =======
``dec_pixels_per_cycle``   sum over both decoders of 32 times the pixel words sent, divided     >= 64
                           by the cycles in which that decoder has a row in progress (from
                           the row's first word to its ``tlast`` word)
``enc_excess_cycles``      encoder input cycles with ``tvalid`` high and ``tready`` low after   <= 0
                           the first transfer, less the literal tokens, bounded at 0
``dec_latency_cycles``     largest over rows of the cycles from the transfer of the link word   <= 9
                           with the row's first token to the row's first pixel word
``workload_start_ns``      first input transfer, and ``workload_end_ns`` the last output word
========================== ==================================================================== =======

The encode, decode and idle runs print ``encode_start_ns``,
``decode_start_ns`` and ``idle_start_ns`` with their ``_end_ns`` partners
for the power windows. short_rows prints ``short_rows_enc_excess_cycles``.

5 Limits
========

The bench does not see the macro chip enables, the clock gates, the scan
chains or the ring-domain scan port. It does not reach the 16-bit counter
saturation, a counter clear in the same cycle as a count, or an enable
written while a direction is still stopping. The encoder's end of row at
the ``row_words``-th word without ``tlast`` is checked only in the errors
run, not at a stop. The framing errors inside copy runs run at full link
rate only, because the errors run has no back-pressure. The row length that
a direction uses is seen only through the traffic that follows a start.

6 Surviving mutants
===================

The first three mutants below survive the runs of release 1.1 (sign-off runs
F5 and F6, where 28 of 30 mutants and 17 of 20 control mutants were caught,
the same five as in release 1.0 under new numbers) and every release since,
and the fourth the draws of releases 1.9 to 1.11 (F27 to F38). None of them
lies in the word store, the E3 ranking or the grouped valid flags. The first
changes no port or ring register value that this specification fixes, no run
reaches the second, and the third shows only at the macro pins. The mutant
that writes the status snapshot while the acknowledge is high also survives
these runs, and the held-data testbench of section 11 catches it. The
sign-off configurations plant that mutant as a fault of their own and see
the held-data testbench fail on it (check ``faults``), since the bench holds
no slice and cannot join the draw.

============================ ==================================================
Mutant                       Reason
============================ ==================================================
Ring status acknowledge      the second synchronizer stage loses its reset. The
synchronizer without reset   first stage resets in the same cycle, so the stage
                             is 0 from the second cycle of a ring reset, and
                             every register that reads it is held in reset. A
                             ring reset of 40 ns spans at least three cycles.
Decoder drop waits for room  a broken stream's link word is dropped only with
in the token queue           room in the token queue, and a blanked row due
                             with the queue full is skipped. No run reaches a
                             blanked row due with a full queue, which the row
                             start gate keeps short (a dropped row is taken
                             only with the parser empty and the words before
                             it out within 8 cycles), and section 5.5 does not
                             time the dropped words.
History read and write       the history macros' enables held high while the
enables held high            direction runs; the accesses change no port, and
                             the bench does not see the macro pins.
Row start gate without the   the gate's bound ignores the finish count while
finish count                 the parser works in the last row taken. The draw's
                             benches run only the first eight decoder rules
                             cases, and none of them starts a row behind a
                             stalled copy; the case ``idle_start`` catches it
                             (``make check-decrules-mutant20``, section 12).
============================ ==================================================

7 Unit testbench of the word store
==================================

``tests/store/rlc_enc_store_tb.sv`` checks the encoder's word store alone
with six slots (``make check-store``, run by ``make ci``). It was written
from the store's port description and section 4.1 of the specification,
not from the RTL. A cycle model of the encoder pipeline owns the slots that
its stages hold: a word sampled in one cycle is the port word in the next,
and a kept word passes through the queue of two entries or straight into
E1, then E2, the parking register while the link holds E3, and E3. In every
cycle the bench checks that the fill pointer is one-hot and where the model
expects it, and that each read port returns the word of its stage's slot,
or zero with no select. The words that leave E3 are compared with the kept
words in order. The model stops on a keep without room, on more than five
words in flight and on any write into a slot in use, so that a fault of the
model fails the run too. The cases are listed below.

==================== =======================================================
Case                 Situation
==================== =======================================================
pointer_wrap         20 words kept back to back, three wraps to slot 0
full_backpressure    E3 held until five words are in flight and the sixth
                     is written, then samples with ``write`` low and with
                     ``keep`` low, then release
write_while_read     each write goes into the slot that E3 reads in that
                     cycle
literal_second_cycle E3 reads a literal for two cycles while E2 holds the
                     next word, once equal to the literal and once not
not_kept             samples that are not kept are written over
clear_mid_row        clear with five words in flight, the next word kept in
                     slot 0
disable_mid_row      ``write`` and ``keep`` low for 30 cycles, then resumed
random               4,000 cycles of random writes, keeps, link holds,
                     literals, pauses and clears from a fixed seed
==================== =======================================================

``make check-store-bad`` runs the bench on eleven broken copies of the store
in ``tests/store/bad/`` (pointer that does not wrap or wraps to the wrong
slot, write into the wrong slot or without ``write``, clear ignored or
losing to a keep, read ports on the wrong select, late or written through)
and on a copy of the bench whose model keeps a word without room. Each must
fail, and each directed case fails on at least one copy
(``tests/store/README.rst`` gives the table). The model's literal keeps E1
and E2 in place for the insert cycle, so case ``literal_second_cycle``
tests the store's ports under that pattern, not the encoder's own stall.
In the slice bench an assertion checks at every store write that no word in
flight holds the written slot.

8 Testbench of the dictionary-off control
=========================================

``tests/dictoff/rlc_dictoff_tb.sv`` tests segment bit 11 (``dict_off``) on
the RTL. It was written for release 1.2 from sections 3.1, 5.1, 5.4, 6.2,
6.4 and 7 of the interface specification, not from the RTL, and sees the
slice only at its ports. Each encoder's link output is looped into its own lane's
decoder, every link word is read as tokens, and every token is matched to
the input words that it codes, with the cycle in which each was accepted.
The expected kind of each word comes from the reference model with the
bit clear, and where the bit holds for a whole run the link words are
compared one by one with the model's files (``tests/cases/dictoff_*``,
which ``model/gen_cases.py`` writes). With the bit 0 every earlier case
file regenerates byte-identical (``gen_cases.py --shifts 32``, then
``diff -r``). The runs are listed below.

============= ===================================================================
Run           Situation and check
============= ===================================================================
workload      the workload's streams with the bit set: link words equal to the
              model's, every word rebuilt, no dict token
heavy         a dictionary-heavy stream without copies, the bit set
clear         the same stream with the bit clear: dict tokens as the model
switch        the bit set and cleared mid-stripe with words in flight: one
              switch per lane and change, never back, every word accepted
              after ``controls_current`` reads 1 under the new value
readback      bit 11 reads back set and clear, bits 15:12 read 0, the enables
              and ``row_words`` unchanged
reset_ring    ring reset alone with the bit set: the bit reads 0 and dict
              tokens return
reset_core    core reset alone with the bit set: the ring keeps the bit, no
              dict token after the restart
throughput    words per cycle with the bit set (``FIGURE dictoff_cycles``)
idle_set      the bit set while the encoders run but get no input for over
              1,000 cycles, then one stripe: no dict token
backpressure  the bit held with the link back-pressured, so that words park
              behind a held E3, with the bypass case: no dict token
============= ===================================================================

With the bit set the encoders took 1,024 cycles for 512 dictionary-heavy
words (0.500 words a cycle, as section 5.4 states) and 2,441 and 2,456
cycles for the workload's 2,304 words. ``make check-dictoff`` runs the ten
cases in about 5 s and ``make check-dictoff-bad`` runs them on 17 broken
copies of the RTL (``tests/dictoff/bad/``, written by
``tests/dictoff/make_bad.py`` and each applied to a copy of ``rtl/``).
Every copy is caught by at least one case and every case catches at least
one copy (``tests/dictoff/README.rst``). The sign-off configuration of the
slice takes this bench as an extra bench, so its ten runs count for
coverage and mutants beside the locked bench's twelve. ``make ci`` runs
both, through ``make ci-function`` and ``make check-dictoff-bad``.

The locked bench's twelve runs pass on the RTL with the control. With
both benches the mutant draw caught 93.3% of all mutants (28 of 30) and 90% of the control mutants (18 of 20,
one more proved equivalent). The four survivors are mutants 7, 15, 90 and
92, which are four of the five of section 6 and the same four as on the
patched RTL of release 1.2, none in the control's logic. The mutants drawn
in the new logic, ``!dict_off_word`` stuck at 0 (mutant 17) and the value
that the core copy takes stuck at 1 (mutant 91), were caught by the locked
bench's ``encode`` run. Coverage reached 100% of lines (885) and 99.5% of
branches (410 of 412).

9 Checkers of the copy compares and the packer
==============================================

``tests/flat/`` holds two checkers bound into the encoder and a testbench
of its own, written for release 1.3 from section 12 of the implementation
plan (``tests/flat/README.rst``). The match checker recomputes every copy
match of every E2 word from the live word, the live view and the zero
flags, and the packer checker holds the pad nibbles above the fill offset
of the word being filled and keeps a shadow of every slot loaded whole, as
release 1.2 loads it, against which every word that leaves is compared in
all 130 bits. The testbench ``rlc_flat_tb`` drives five new case folders
(``tests/cases/flat_*``, written by ``tests/flat/gen_flat.py --shifts 32``
through the reference model) into both encoders, with and without input
gaps and link back-pressure, and compares every link word with the
model's. One run starts every register of the slice from random values.

``make check-flat`` makes 13 runs with both checkers bound, the locked
bench's workload and encode runs among them, and all pass on the RTL of
release 1.4. ``make check-flat-bad`` runs them on eleven broken copies of
the RTL (six of the copy compares, five of the packer's groups), and each
copy fails at least one run. The six copies of the compares must also
fail the proof of ``make check-compare-proof``, which holds every match
bit of the difference-domain compares equal to release 1.3's. The locked runs alone do not notice an
array that ignores ``zero_low`` or ``zero_high``, which only the match
checker and the new cases see. The sign-off configuration takes
``rlc_flat_tb`` as an extra bench with five runs, so they count for
coverage and mutants. On the trial RTL with the flat-word compare, the
mutant that read pixel 0 of the array's word as zero survived the locked
bench and was caught by ``flat_edges``.

10 The 1.2 GHz grade
====================

The locked testbench takes ``+period_ns``, and sign-off runs it at each
grade's period: the twelve runs pass at 1.0 ns and at 0.8333 ns on the RTL
of release 1.5 (``make ci-function``), and the gate-level runs pass in both
whole sign-off runs (F14 and F15), with 64 pixels a cycle, no excess
encoder cycle and a latency of 8 cycles at both periods.

The RTL of release 1.5 differs from release 1.4's in three modules. The
compare module keeps its outputs, which ``make check-compare-proof`` holds
to release 1.3's. The encoder and the decoder's parser form their tready
next values from registers (section 14.4.2 of the implementation plan).
``make check-ready-proof`` proves both modules equal to kept copies of
release 1.4's (``tests/formal``), every output and register input for every
input and register state, with the submodules flattened, 9,891 points of
the encoder and 1,155 of the parser, in about 40 s. ``make
check-ready-proof-bad`` sees it fail on ten broken copies
(``tests/formal/bad``, written by ``tests/formal/make_bad.py``), among them
the three mutants below.
Since release 1.9 the proof covers the encoder alone, with its seven
broken copies, because the parser's terms change with the decoder's row
start gate and stop rule (section 18 of the implementation plan), which the
decoder rules testbench of section 12 checks.

The sign-off mutant draw on this RTL caught 86.7% of all mutants (26 of 30)
and 85.0% of the control mutants (17 of 20) with the locked bench alone.
Four survivors are those of section 6 under new numbers (7, 15, 91 and
94). Three lie in the new tready terms of the encoder and change only the
timing of ``tready`` around a stop, which the locked bench does not check
cycle by cycle:

============ ==================================================== ================================
Mutant       Change                                               Caught by
============ ==================================================== ================================
22 (all)     ``tlast`` read as 1 where a transfer keeps tready    ``rows_32``, ``rows_16``,
             with a disable pending, so tready falls for a cycle  ``framing``, ``drop``; the proof
             after every word of the last row
29 (all)     a word that starts a row without ``tuser`` taken as  ``rows_32``, ``rows_16``,
             the last word of its row with a disable pending      ``framing``; the proof
90 (control) ``ready_taken`` held at 0, so lane 1 takes a word    every case; the proof
             every two cycles
============ ==================================================== ================================

The testbench of the stop rule (``tests/stop``, ``tests/stop/README.rst``)
was written from section 4.3 of the interface specification for them. It
sets a disable so that it becomes pending in each cycle of a row of 32 and
of 16 words, around framing errors and around dropped words, in all four
directions, and checks the last transfer, tready in every cycle after it,
the encoders' rate of one word a cycle and every output word. ``make
check-stop`` runs its six cases at 1.0 and 0.8333 ns, and ``make
check-stop-bad`` sees each of seven broken copies fail, the three mutants
above among them. The case ``too_long`` sets the decoders' disable pending
in each of 48 cycles around a row too long and the next stripe's first
row, after 0 to 3 one-word rows that move the words across the link word
store, and requires the next stripe's row to be taken whole or not at all
and the decoder to stop. It fails on release 1.10's RTL, where the decoder
closes its input inside that row and never stops (``make
check-stop-before``). The sign-off configurations take it as an extra
bench, so its runs count for coverage and mutants. With it, a sign-off
run of the design, bench, coverage and mutant checks on the same RTL
listed only survivors 7, 15, 91 and 94: the stop-rule bench catches 22, 29
and 90. The figures that bind at a release stay those of the locked bench
alone, 86.7% and 85.0%. The sources never
withdraw ``tvalid`` in a row and the encoders' links are always ready, so
a pending stop in a cycle without a transfer is reached only through the
encoders' literal stalls and the decoders' own holds.

11 Testbench of the held data
=============================

The controls and the status snapshot cross between ``clk`` and
``ring_clk`` as held data (section 5.2 of the implementation plan), which
must not change while the other side may take it. ``tests/held/rlc_held_tb.sv``
checks this rule, which no zero-delay run can see at the slice ports. It
holds ``rlc_ring`` and ``rlc_control`` with the reset synchronizers,
connected as in the slice, and a lane model in which both decoders
underrun in every cycle, errors come at random and the directions start
and stop under random ring updates, captures and counter clears
(``tests/held/README.rst``). At every ``ring_clk`` edge the bench checks
that no control field (``cfg_enables``, ``cfg_row_words``,
``cfg_counter_clear``, ``cfg_dict_off``) was changed by an edge before
which ``cfg_request`` was high, outside a ring reset. At every ``clk``
edge it checks that ``status_snapshot`` was not changed by an edge before
which ``status_acknowledge`` was high.

Its two cases run for 20 us each at 1.0 and 0.8333 ns, the second with
core and ring resets at random points. The runs on the RTL are listed
below, with the changes made under the handshake in parentheses.

======== ====== ================ =========== ================ ===========
Case     Period Snapshot changes Ring takes  Control changes  Core takes
         (ns)
======== ====== ================ =========== ================ ===========
traffic  1.0    336 (0)          337         93 (0)           136
resets   1.0    320 (0)          318         90 (0)           137
traffic  0.8333 336 (0)          337         93 (0)           136
resets   0.8333 320 (0)          318         90 (0)           137
======== ====== ================ =========== ================ ===========

On the RTL the ring took each snapshot at least 27.5 ns after the core had
written it, and the core took the controls at least 11.6 ns after the
ring had loaded them. ``make check-held`` runs the four runs in about
0.7 s. ``make check-held-bad`` applies two broken copies
(``tests/held/bad/``) to copies of ``rtl/`` and fails unless each ends in
``BENCH FAIL`` with a change under a handshake. Both fail every run. The
copy without ``&& !status_acknowledge`` in ``status_take`` changed the
snapshot 9,762 times under the acknowledge in the traffic run at 1.0 ns,
with the ring taking it 0.8 ns after a change. The copy in which the ring
loads the controls on ``transfer_start || cfg_request`` changed them 32
times under the request in the same run. The broken copies take about
1.4 s more. The bench does not hold ``rlc_slice``, so the sign-off
configuration cannot take it as an extra bench, and its runs do not count
in the sign-off mutant draw.

12 Testbench of the decoder rules
=================================

``tests/decrules/rlc_decrules_tb.sv`` checks the decoder's row start,
latency, gap, stop and drop rules (sections 4.3, 5.5 and 5.7 of the
interface specification) at the slice ports (``tests/decrules/README.rst``).
It was written from the interface specification and not from the RTL. The
directed streams are written with the reference model by
``tests/decrules/gen_decrules.py`` into ``tests/cases/decrules``, and the
random case builds legal stripes of copy, dict and literal tokens with rows
that come back to back, late, after an idle stretch or with gaps between
their link words. The ``random_errors`` case adds format errors of every
kind of section 5.5 to such stripes, in about one row in six, many of them
at a row's last tokens. Every row start that a ``tuser`` word does not make
inside the row in progress is held to 7 words of earlier rows still to send
after its edge, every such row whose link words were offered back to back to
9 cycles of latency, every pair of rows that keeps up in the terms of
section 5.7 to no gap between them, every stop to a closed input and state 0
within 1 us, and every pixel word to the model's.

``make check-decrules`` runs its 20 cases at ``SHIFTS`` 32 and 8 and at 1.0
and 0.8333 ns, 80 runs, and ``make ci`` runs it. The sign-off configurations
take its first eight cases as an extra bench at ``SHIFTS`` 32 and 1.0 ns, so
those runs count for coverage and mutants. The other cases run in ``make
check-decrules`` only. ``make check-decrules-before`` runs each case on the
RTL that it was written against, release 1.8's for twelve cases, release
1.9's for ``literal_rows``, ``error_tail``, ``late_store``, ``literal_gap``
and ``random_errors`` and release 1.10's for ``literal_admit``, and each
fails there in every run (``tests/decrules/README.rst``, section 3).
``copy_rows`` fails on none of them, since all take its rows with at most 7
words to send, and it is kept as a case of its own. ``late_error`` passes
on release 1.10 and holds the gate's reserve of one cycle for an error
among the last row's remaining tokens: ``make check-decrules-late-bound``
builds a copy of ``rtl/`` whose bound admits one word more and sees the
case fail on it in all four runs, with 10 cycles of latency.
``idle_start`` catches mutant 20 of the sign-off draw,
which drops the finish count from the gate's bound and survives the draw's
benches: ``make check-decrules-mutant20`` builds the mutant from ``rtl/``
and sees the case fail on it in all four runs. The locked bench's workload
run keeps 64 pixels a cycle.
