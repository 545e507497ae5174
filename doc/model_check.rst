..
   ==========================================================================
   model_check.rst        model check of the dictionary protocol
   ==========================================================================

=====================================
AARAU-RLC dictionary model check
=====================================

1 Models
========

The encoder and the decoder of a lane each keep a dictionary, and the
decoder rebuilds its copy only from the tokens on the link. Every insert
must therefore happen in the same token order on both sides, including
around a stripe start and after a format error. Two Murphi models check
this before the RTL is written. Both are run by Rumur.

``model/murphi/dict_messages.m`` holds the encoder and the decoder as two
processes joined by an ordered link of bounded depth. The encoder codes each
word as a copy, a dictionary token or a literal with its insert, by the
rules of the interface specification (*AARAU-RLC slice interface*, sections
5.3 and 5.4). The decoder replays the tokens into its own dictionary. A
token that the decoder's state does not expect stops the check as an error.
Faults enter in two ways: the link turns a token into a reserved opcode,
or the encoder ends a short row with its framing token (section 5.6 of the
interface specification). The decoder must then drop the rest of the stripe
and resume at the next stripe start.

``model/murphi/dict_pipeline.m`` steps the encoder stages E1 to E3 and the
decoder stages D4 and D5 one clock edge at a time. It holds both
single-port macros, both arrays of valid flags, the bypass, the stall of E1
behind a literal write, and the stripe clear of each side. Input words may
arrive with any gaps, a stripe may start at any word, and D4 may issue in
any cycle, so the clear meets the old stripe's last words at every pipeline
offset. Every word's decision in E3 is compared with a sequential
reference that codes one word at a time.

2 Sizes
=======

Each model is checked at the smallest size at which two requests meet on
one entry. The sizes are listed below.

==================== ========================== ==========================
Item                 dict_messages              dict_pipeline
==================== ========================== ==========================
Dictionary entries   2                          2
Word values          3, two of them on entry 0  3, two of them on entry 0
Words in a run       6 rows of 3 words          6 words
Stripes in a run     up to 3                    any, first word starts one
Link or token queue  3 tokens                   2 tokens
Faults in a run      up to 2                    none
==================== ========================== ==========================

A run ends when every word has been coded and every token replayed, and
the model then returns to its start state. Empty pipeline stages, link
slots and dictionary words without a valid flag are undefined, so that
they do not multiply the states.

3 Properties
============

The properties below are checked in every reachable state. Deadlock uses
Rumur's own stuttering check, which reports a state from which every rule
leads back to the same state.

=========== =================== =================================================
Kind        Model               Property
=========== =================== =================================================
ownership   dict_pipeline       the encoder's dictionary port is never read and
                                written in one cycle
ownership   dict_messages       after a format error the decoder makes no
                                dictionary access until the next stripe start
data        dict_messages       a dictionary token names a valid entry that holds
                                the encoder's word, unless its stripe had a fault
data        dict_pipeline       every decision in E3 equals the sequential
                                reference, and every D5 read returns the word the
                                reference holds
order       both                after each replayed token, the decoder's valid
                                flags and valid words equal the encoder's (or the
                                reference's) after the same token
order       dict_messages       a format error occurs only in a stripe with a
                                fault, and every row ends at its length
deadlock    both                no state stutters before the run has ended
=========== =================== =================================================

4 Decisions
===========

The plan leaves the following points open, and the models fix them as
stated. The RTL must follow them.

1. The encoder reads the valid flags in E2, at the compare, and not in E1
   with the macro read. The word behind a stripe's first word then sees the
   flags already cleared.
2. The encoder clears its valid flags on the clock edge that ends the cycle
   in which the stripe's first word is in E2. In that cycle E3 holds the old
   stripe's last word or nothing. The clear wins over that word's valid
   flag, and its macro write still takes place, which is harmless.
3. The first word of a stripe is never a dictionary hit. Its compare is
   forced to a miss, which also keeps the bypass from crossing the stripe
   boundary.
4. The bypass source is the E3 stage register, qualified by the literal
   decision made in E3 in the same cycle. When its entry equals the E2
   word's entry, E2 takes the E3 word in place of the macro data and a set
   valid flag.
5. E1 issues no read in a cycle in which E3 writes. Back-to-back literals
   therefore hold E1 one cycle each, and a stripe start costs no cycle.
6. Back-pressure from a full link output holds E1 to E3 and the dictionary
   port together. The read data waits in the E2 register, so the macro
   output need not hold its value.
7. The decoder has no bypass. A read issued in the cycle after a write of
   the same entry returns the new word through the macro's own order.
8. At D4 the clear on a stripe's first token and that token's own insert
   take effect on the same edge, and the insert wins for its entry. A
   dictionary token as a stripe's first token finds every entry invalid and
   is a format error.
9. A format error on a stripe's first token still clears the dictionary,
   and the rest of that stripe is then dropped.
10. In the drop state the decoder makes no dictionary read or insert. It
    leaves the drop state only at a token whose link word has ``tuser``.
    ``tuser`` and ``tlast`` travel beside the token, so a corrupted token
    keeps them.

5 Omissions
===========

The models leave out the following, each of which is covered by the
testbench or outside the dictionary protocol.

* Row history and copy matching. Whether a word is a copy is a free choice
  for each word, and every copy word is its own token, because the
  dictionary does not see run lengths or shifts.
* The hash. Its 256 entries are reduced to 2 and its words to 3 values.
* Nibble packing, link words, pads and the parser. The link carries whole
  tokens in order.
* Link faults that the decoder cannot see at the token. A corrupted field
  that still decodes as a legal token, or a token lost from the link, is
  not modelled, because the stream has no check code and the decoder can
  find it only at the row end, if at all.
* A stray stripe start, and the encoder's framing error on a row that is
  already complete. Only a short row ending with a framing token is
  modelled.
* The packer stages E4 to E6 and the decoder stages D0 to D3 and D6. The
  pipeline model replaces them with a token queue of 2 and lets D4 issue
  in any cycle.
* Resets, enables and disables. Every run starts from an empty dictionary.
* Errors in the pipeline model, which checks fault-free traffic only.

6 Results
=========

The results of ``make model`` with Rumur v2025.02.02 are listed below. The
design runs used 2 threads and each ended with Rumur's success line.

============== ============ ============== ========== =========== ==========
Model          States       Rules fired    State bits Wall time   Result
============== ============ ============== ========== =========== ==========
dict_messages   1,273,130     2,970,114       112        3 s       no error
dict_pipeline  12,923,435    35,373,235       103       60 s       no error
============== ============ ============== ========== =========== ==========

Both runs end well inside the limit of five minutes, so neither model was
cut down beyond the sizes of section 2.

7 Mistake cases
===============

Each model carries switches that break one rule of the design. ``make
model`` runs each switch and passes only when the run fails on the named
property, which shows that the property can fail. The switches and their
shortest counterexamples are listed below. ``A`` and ``B`` are words on one
entry and ``Z`` is the all-zero word, which is a copy in a stripe's first
row.

================= ========================== =====================================================
Switch            Failing property           Counterexample
================= ========================== =====================================================
DROP_TO_ROW_END   dictionary access after a  One stripe, row 1 is A, A, A (literal, dictionary,
(review DR-4)     format error in the same   dictionary). The literal is corrupted to a reserved
                  stripe                     opcode. The decoder resumes at the row end and reads
                                             A's entry for row 2's first word, a dictionary token,
                                             although it never inserted A.
CLEAR_AT_E1       encoder decision differs   A with ``tuser``, then Z with ``tuser``, then A, on
(review DR-8)     from the sequential        consecutive cycles. A's valid flag is set after the
                  reference                  clear, and the second A is coded as a dictionary
                                             token instead of a literal.
NO_BYPASS         encoder decision differs   A with ``tuser``, then A on the next cycle. The
                  from the sequential        second A misses the insert being written from E3
                  reference                  and is coded as a second literal.
NO_LITERAL_STALL  dictionary port read and   A with ``tuser``, then A two cycles later. E1 reads
                  written in one cycle       in the cycle in which E3 writes A.
================= ========================== =====================================================

Each counterexample is a testbench case, as listed below. The ``hazards``
and ``errors`` runs are those of the design review (*AARAU-RLC slice
design review*).

================= ========== ================================================================
Switch            Run        Testbench case
================= ========== ================================================================
DROP_TO_ROW_END   errors     A literal token of row 5 is replaced by a reserved opcode, and
                             row 6 holds the same word as a dictionary token. Row 6 and every
                             later row of the stripe are blanked with ``underrun`` and one error
                             is counted. With an older word of the same entry in row 4, a
                             decoder that resumes at the row end would send that word.
CLEAR_AT_E1       hazards    The old stripe's last word is a literal A. The new stripe starts on
                             the next cycle with Z and has A as word 1. The link must carry A as
                             a literal and the decoder must report no error. Repeat with gaps
                             of 0 to 3 cycles before the new stripe. Note that A as word 0 alone
                             does not catch this fault, because the first word never hits.
NO_BYPASS         hazards    Two equal words back to back, the first a literal: the second must
                             be a dictionary token.
NO_LITERAL_STALL  hazards    A literal followed by an equal word after one idle cycle: the
                             second must be a dictionary token, and the encoder input must
                             stall only for the literal.
================= ========== ================================================================

8 Running
=========

``make -f model/murphi/model.mk model`` runs both models and all switches
and takes about 80 s. It fails if ``rumur`` is missing, if a verifier does
not compile, if a run lasts more than 300 s (``MODEL_LIMIT``), if a design
run ends without ``No error found.``, or if a switch is not caught by its
property. The verifiers are built with ``-O2 -mcx16`` into
``build/model``, where each run also leaves its log and any counterexample
trace. The models run outside CI.
