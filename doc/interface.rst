..
   ==========================================================================
   interface.rst          ports, registers and behaviour of rlc_slice
   ==========================================================================

=================================
AARAU-RLC slice interface
=================================

1 Overview
==========

The slice ``rlc_slice`` encodes and decodes one 2,048-pixel band of a mask
writer stripe as two lanes (0 and 1) of 1,024 pixels of 4 bits. Each lane
has an encoder direction (pixel input to link output) and a decoder
direction (link input to pixel output). Every stream word is 128 bits, which
is 32 pixels, and a row holds ``row_words`` words (8 to 32). This document
gives what is seen at the ports and in the ring registers, fully enough to
verify the slice from. The reference model (``model/``) implements exactly
these rules.

The parameter ``SHIFTS`` (even, 8 to 32) sets the copy shift range. Shift
values run from -SHIFTS/2 to SHIFTS/2-1 pixels.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below. ``L`` is the lane number (0 or 1). All stream
ports are AXI4-Stream on ``clk``. Directions are seen from the slice.

==================== ===== ===== ========== =========================================
Port                 Dir   Width Clock      Function
==================== ===== ===== ========== =========================================
clk                  in    1                core clock, 1.0 or 1.2 GHz
rst_n                in    1     async      core reset, active low
ring_clk             in    1                ring clock, 100 MHz, asynchronous to clk
ring_rst_n           in    1     async      ring reset, active low
pix_encL_tdata       in    128   clk        pixel words to encoder L
pix_encL_tvalid      in    1     clk
pix_encL_tlast       in    1     clk        last word of a row
pix_encL_tuser       in    1     clk        first word of a stripe
pix_encL_tready      out   1     clk
lnk_encL_tdata       out   128   clk        compressed link words from encoder L
lnk_encL_tvalid      out   1     clk
lnk_encL_tlast       out   1     clk        last link word of a row
lnk_encL_tuser       out   1     clk        first link word of a stripe
lnk_encL_tready      in    1     clk
lnk_decL_tdata       in    128   clk        compressed link words to decoder L
lnk_decL_tvalid      in    1     clk
lnk_decL_tlast       in    1     clk
lnk_decL_tuser       in    1     clk
lnk_decL_tready      out   1     clk
pix_decL_tdata       out   128   clk        pixel words from decoder L
pix_decL_tvalid      out   1     clk
pix_decL_tlast       out   1     clk
pix_decL_tuser       out   1     clk
pix_decL_underrun    out   1     clk        row word missing or blanked
ring_in_sdata        in    1     ring_clk   ring data from the previous slice
ring_in_shift        in    1     ring_clk
ring_in_capture      in    1     ring_clk
ring_in_update       in    1     ring_clk
ring_out_sdata       out   1     ring_clk   ring data to the next slice
ring_out_shift       out   1     ring_clk
ring_out_capture     out   1     ring_clk
ring_out_update      out   1     ring_clk
scan_en              in    1     static     0 in functional mode, 1 in scan shift
scan_in              in    16    clk        scan chain inputs
scan_out             out   16    clk        scan chain outputs
scan_ring_in         in    1     ring_clk   ring-domain scan chain input
scan_ring_out        out   1     ring_clk   ring-domain scan chain output
==================== ===== ===== ========== =========================================

The scan ports are connected when the chains are stitched in the layout.
In the RTL the scan inputs drive nothing and the scan outputs are tied low.

2.2 Stream rules
----------------

A transfer takes place on a rising edge of ``clk`` with ``tvalid`` and
``tready`` high. An output ``tvalid`` never falls before its transfer, and
``tdata``, ``tlast`` and ``tuser`` do not change while ``tvalid`` is high
and ``tready`` low. While ``tvalid`` is low, ``tdata``, ``tlast`` and
``tuser`` keep the values of the last word sent (0 after a core reset).
Every ``tready`` output is driven by a register.

The decoder pixel output has no ``tready``. ``pix_decL_underrun`` is high in
a cycle in which a row is in progress and its next word is missing
(``tvalid`` low), and on every blanked word after a format error
(``tvalid`` high, ``tdata`` zero, section 5.5).

2.3 Pixels and words
--------------------

Pixel ``i`` (0 to 31) of a word is ``tdata[4i+3:4i]``. Word ``k`` of a row
holds the row's pixels ``32k`` to ``32k+31``. A row has ``row_words`` words
and ends with ``tlast``. A stripe is a sequence of rows whose first word has
``tuser``.

3 Resets and clocks
===================

3.1 Resets
----------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is taken
into its own domain by a two-flop synchronizer, and every register resets
synchronously. The ring takes its inputs from the third ``ring_clk`` edge
after ``ring_rst_n`` rises (the fourth if it rises in the synchronizer's
setup window). Each reset must be held low for at least 40 ns (4
``ring_clk`` cycles) with both clocks running. The resets can be applied
alone or together, in any order.

The effects of each reset alone are given below.

==================== =========================================================
Reset                Effect
==================== =========================================================
core (rst_n)         Clears every encoder and decoder, the error counters and
                     the core copies of the ring controls. Every ``tready``
                     and ``tvalid`` output, and ``pix_decL_underrun``, is low
                     from the fourth ``clk`` edge after ``rst_n`` falls (the
                     fifth if ``rst_n`` falls in the synchronizer's setup
                     window) until the direction has started again. Two edges
                     pass the synchronizer, one sets the root gate enables and
                     one passes the gate. The ring keeps its registers and its
                     status snapshot. A stream row in flight is cut short.
ring (ring_rst_n)    Returns the ring segment (all 0) and control registers
                     to their defaults (all enables 0, ``dict_off`` 0,
                     ``row_words`` 32) and the
                     status register to 0. The ring then sends these
                     controls to the core, which stops every enabled
                     direction at its next row boundary (section 4.3).
==================== =========================================================

While the synchronized core reset is asserted, the four root clock gates
are open, so that every gated register sees at least 37 reset edges. After
the core reset, a direction starts only once the ring has sent its controls
again (section 6.4), so every start uses the ring's current ``row_words``.

3.2 Clocks
----------

The clocks are listed below.

========== ============== =============== ==================================
Clock      Functional     Scan shift      Domain
========== ============== =============== ==================================
clk        1.0 ns or      10.0 ns         encoders, decoders, control
           0.8333 ns
ring_clk   10.0 ns        10.0 ns         ring segment and registers
========== ============== =============== ==================================

The slice comes in two speed grades of one layout, with ``clk`` at 1.0 GHz
or at 1.2 GHz (0.8333 ns) in functional mode. Every figure in cycles, the
latency and throughput included, holds at both, and the port budgets are
the same in picoseconds. Each direction runs on its own gated copy of
``clk``, which is stopped while the direction is off.

4 Directions
============

4.1 States
----------

Each of the four directions (encoders 0 and 1, decoders 0 and 1) has the
states below. The state is readable in the ring status (section 6.2).

===== ========= ==============================================================
Code  State     Behaviour
===== ========= ==============================================================
0     off       clock stopped, ``tready`` and ``tvalid`` low, macros disabled
1     starting  4 cycles of clear with ``tready`` low, then input words are
                accepted and dropped until one with ``tuser``
2     running   normal operation
3     stopping  input closed at a row boundary, pipeline draining
===== ========= ==============================================================

4.2 Start
---------

A direction starts when its enable is 1 in the core copy of the controls
and the core holds a ``row_words`` value received since its last reset. It
spends 4 cycles in the clear state, in which its dictionary valid flags and
history are cleared, and then raises its input ``tready``. Input words are
accepted and dropped until a word with ``tuser``, which starts the first
stripe. The encoder's first link word therefore has ``tuser``, and the
decoder's pixel output stays idle, with ``underrun`` low, until the first
stripe starts. A direction uses the ``row_words`` value that was current at
its start until it stops.

4.3 Stop
--------

A disable takes effect at a row boundary. With a disable pending, the
transfer of an input word with ``tlast`` (for the encoder also the word that
completes ``row_words`` words) is the last one, and input ``tready`` is low
in the next cycle. For this, input ``tvalid``, ``tlast`` and ``tuser``
reach the ``tready`` register through logic, together with the direction's
own state, which is the one exception to
the rule of no logic between an input port and its first register. A
``tuser`` word taken while the direction drops input opens a row, so the
input then stays open until that row ends. A direction with
no row open closes its input at once. A direction has no row open while it
is starting, between rows, and while it drops input (before a stripe start
or after an error). The decoder drops input from the cycle after it finds
an error up to the next link word with ``tuser``. Where that word has been
transferred already, the drop ends at it, and the row that it opens is
open.

The pipeline then drains. The encoder stops once its last link word, with
``tlast``, has been taken. The decoder stops once the last pixel word of the
row is out. Only then are the valid flags, ``tready`` and the macro enables
cleared and the clock gate turned off. A new enable during the stop takes
effect after the direction is off. Only a core reset cuts a row short.

4.4 Macro enables
-----------------

The chip enables of a direction's three macros (``ren_in`` and ``wen_in`` of
the history register files, ``ce_in`` of the dictionary) are low in every
cycle in which the direction is off, during the core reset, and while
``scan_en`` is 1.

5 Token format and coding
=========================

5.1 Tokens
----------

Tokens are nibble-aligned, and the first nibble alone gives a token's
length. A token of ``n`` nibbles is the bit string ``t[4n-1:0]``, whose
nibble ``j`` is ``t[4j+3:4j]``. The tokens are listed below.

============ ========= ======= ===============================================
First nibble Token     Nibbles Fields
============ ========= ======= ===============================================
00xx         copy      3       ``shift = {t[6:4], t[1:0]}``, two's complement;
                               ``length - 1 = t[11:7]`` (1 to 32 words)
01xx         dict      3       ``index = {t[9:4], t[1:0]}``; ``t[11:10]`` is 0
                               and is not read
1000         literal   33      ``word = t[131:4]``, so pixel ``i`` is
                               nibble ``i+1``
1111         pad       1       fills the link word after a row's last token
1001 to 1110 reserved  1       format error; the encoder sends 1110 to mark a
                               framing error (section 5.6)
============ ========= ======= ===============================================

5.2 Link words
--------------

The tokens of a stream are laid end to end in nibbles. Nibble ``q`` (0 to
31) of a link word is ``tdata[4q+3:4q]``, and nibble 0 comes first. A
token may continue from nibble 31 of one link word into the next link word.
Each row's first token starts at nibble 0 of a new link word. After the
row's last token, the rest of its link word is filled with pad nibbles, and
that link word has ``tlast``. The first link word of a stripe has ``tuser``.

5.3 Copy, dictionary and literal words
--------------------------------------

The previous row is the row before the current one in the same stripe. For
the first row of a stripe it reads as all zeros. Pixels outside the row
(below 0 or at ``32 * row_words`` and above) read as 0.

A copy token of shift ``s`` and length ``n`` gives ``n`` words. Pixel ``x``
of the row, in those words, equals pixel ``x + s`` of the previous row.

The dictionary has 256 entries of one word, each with a valid flag. Its
index for a word ``w`` is

.. code-block:: text

   hash(w) = XOR over j = 0..15 of rotl8(w[8j+7:8j], j mod 8)

where ``rotl8(b, r)`` rotates the byte ``b`` left by ``r`` bits. A literal
token inserts its word at ``hash(word)`` and sets that entry's valid flag. A
dict token gives the word held at its index. At each stripe start, every
valid flag is cleared before the first token of the new stripe is handled,
in both the encoder and the decoder.

Requests meeting on one entry are handled in token order: a word or dict
token always sees every insert of the tokens before it, including the one
just before it. A dict token whose entry is invalid is a format error, so a
dict token as the first token of a stripe is always one. The first word of
a stripe is never coded as a dict token.

5.4 Encoder
-----------

The encoder codes each word ``k`` of a row, in order, as follows. A word
matches at shift ``s`` when all 32 pixels equal the copy of the previous row
at shift ``s`` (section 5.3).

1. If a copy run is open at shift ``r``, the word matches at ``r`` and the
   run holds fewer than 32 words, the run is extended.
2. Otherwise an open run is closed and its copy token sent. Then, if the
   word matches at any shift, a new run of one word is opened at the
   smallest shift in the order 0, -1, +1, -2, +2 and so on, ending at
   -SHIFTS/2.
3. Otherwise, if the dictionary entry ``hash(w)`` is valid and holds ``w``,
   a dict token with that index is sent.
4. Otherwise a literal token is sent and ``w`` is inserted.

After the row's last word, an open run is closed and sent. A word coded as
copy is never inserted. The encoder accepts one word per cycle, except that
each literal costs one more cycle. It also stalls while the link output is
full.

While the core's copy of ``dict_off`` (section 6.2) is 1, step 3 is left
out: a word that would code as a dict token is sent as a literal and
inserted like any literal, so both dictionaries still hold the same words.
Copy runs and the decoder are unchanged, and the entry ``hash(w)`` simply
takes the same word again. The encoder applies the value to each word as
the word leaves its token decision, so the bit takes effect at a word
boundary, exactly once in each lane for each change, and no later word
returns to the old value. Every word accepted at the encoder's input after
the core has taken the controls (section 6.4), and so every word accepted
after a capture that reads ``controls_current`` as 1 following the update,
is coded under the new value. A word accepted earlier, still in flight, is
coded under one of the two values. Any mix of the two in a row or stripe
decodes correctly. With the bit set,
each word that is not coded as a copy is a literal and takes two cycles, so
the encoder accepts one word every two cycles on rows without copies and
may fall behind a source that offers a word in every cycle. Its link output
then carries 33 nibbles for each such word, against 3 for a dict token.

5.5 Decoder
-----------

The decoder reads the tokens of a row from nibble 0 of the row's first link
word and rebuilds ``row_words`` words. On the token that completes the row,
the row's remaining nibbles are not read, and the next row starts at the
next link word. A copy token gives its words from the decoder's own previous
row, a dict token reads the dictionary, and a literal gives its word and
inserts it.

The format errors are listed below.

======================== =====================================================
Error                    Condition
======================== =====================================================
reserved opcode          a first nibble of 1001 to 1111 where a token starts
shift out of range       a copy shift outside -SHIFTS/2 to SHIFTS/2-1
run past the row end     a copy token longer than the words left in the row
invalid entry            a dict token whose entry is not valid
row too short            the row is not complete at the end of a link word
                         with ``tlast``
row too long             the link word in which the row's last token ends has
                         no ``tlast``; the row's words are all sent as
                         decoded
stray stripe start       ``tuser`` on a link word that does not start a row
======================== =====================================================

On a format error, the error counter of the lane counts once. The words of
the row decoded before the error are sent as usual. The rest of the row is
sent as zero words with ``underrun`` high, up to ``row_words`` words, with
``tlast`` on the last. The broken row's link words are dropped up to and
including the first link word with ``tlast`` at or after the word in which
the error was found. Link words are then dropped up to the next link word
with ``tuser``, and for each dropped link word with ``tlast`` one row of
zero words with ``underrun`` high is sent. A dropped row that a word with
``tuser`` cuts off before its ``tlast`` gives no row. This holds for every
error, whichever stage finds it. The word with ``tuser`` starts a
new stripe, where the dictionary and history are cleared. A link word with
``tuser`` always ends the drop and starts a stripe, also while the broken
row's own link words are being dropped. A stray stripe start is itself such
a word: the decoder completes the broken row, and a token that ran into the
word is lost with it. No decoded word leaves the
block after an error without ``underrun`` until the next stripe starts. A
blanked first word of a stripe keeps ``tuser``. Only the first error of a
stripe is counted, and the errors of one row are taken in nibble order.

Link words before the first ``tuser`` word after a start are dropped
without a count.

5.6 Encoder framing errors
--------------------------

The encoder counts a framing error in the cases below. It closes the row's
open run, sends the row's link words without ``tlast``, and then sends one
more link word that holds the reserved token 1110 at nibble 0, pads and
``tlast``. The far decoder therefore always meets an error: a pad or the
reserved token where a token is due (reserved opcode), or a complete row
without ``tlast`` (row too long). It then blanks the rest of the stripe.

======================== =====================================================
Case                     Encoder action
======================== =====================================================
``tlast`` early          the ``tlast`` word ends the row; input words are then
                         dropped up to the next word with ``tuser``
no ``tlast`` on word     the word that completes ``row_words`` words ends the
``row_words - 1``        row; input words are dropped up to the next ``tuser``
``tuser`` in a row       the row ends before that word, which starts a new
                         stripe; if that word also has ``tlast``, a second
                         framing error is counted
======================== =====================================================

5.7 Decoder output timing
-------------------------

The decoder issues one token per cycle from a queue of four entries and
sends one word per cycle. A row's output starts when its first token is
queued and one of these holds: the token is a copy run of two or more
words, the row's second token is queued, the token completes the row, or
the token has waited one cycle at the head of the queue. Once a row has
started, its words follow on consecutive cycles, and a cycle without its
word raises ``underrun`` with ``tvalid`` low.

The decoder takes the first link word of a row only when at most 7 words of
earlier rows remain to be sent after the clock edge of that transfer, and
holds ``lnk_decL_tready`` low before it until then. The blank rows of
dropped link words count among them. The latency of a row is counted from
the cycle in which the link word with its first token is transferred to the
cycle in which its first pixel word is sent. It is at most 9 cycles when the
link words of the row are offered on consecutive cycles, whatever the pacing
and the format errors of the rows before.

Rows follow each other without a gap when the link words of a row and of
the row before are offered on consecutive cycles, the row's first link word
is offered by the cycle in which the row start rule admits it, the row
before was sent without a gap, and neither row has a format error or needs
more link words than pixel words. The rule admits a row from the first
cycle, counted from the transfer of the row before's word with ``tlast``,
whose edge would leave at most 7 words of earlier rows to send. Where that
is the cycle of the ``tlast`` word itself, the row's first link word cannot
be offered by then, and a gap of one cycle can follow.

A dropped row has no token, so its blank row is held to the 7-word rule and
not to the latency bound. A link word with ``tuser`` that comes before the
``tlast`` of the row in progress is taken at once, and the row that it
starts is exempt from the 7-word rule and from the latency bound. Such a
word is a stray stripe start, also one that ends the drop of a broken row's
link words; it cannot be held back, because the row start rule does not
apply to the words of a row in progress.
No other row is exempt. ``tuser`` is set on the first word of the first row
of a stripe, and ``tlast`` on the last word of every row.

6 Register ring
===============

6.1 Ring operation
------------------

The ring runs through the eight slices of the ASIC on ``ring_clk``. Every
ring input is registered once on entry and every ring output is a register.
The slice holds a 128-bit segment ``S``. In a cycle in which the registered
``shift`` is high, ``S`` takes ``{S[126:0], sdata}`` and ``ring_out_sdata``
takes the old ``S[127]``. In other cycles ``ring_out_sdata`` holds. ``ring_out_shift``, ``ring_out_capture`` and
``ring_out_update`` repeat the registered inputs one cycle later. On a
registered ``capture``, ``S`` loads the status image. On a registered
``update``, the controls load from ``S``. If more than one is high, shift
wins over capture and capture over update.

6.2 Segment fields
------------------

The fields of the segment are listed below. Control fields read back their
current values at a capture. Reserved bits must be 0 in the image of an
update. Bit 11 was reserved up to release 1.1 and is ``dict_off`` from
release 1.2.

=========== ================== ====== ===========================================
Bits        Field              Access Meaning
=========== ================== ====== ===========================================
1:0         enc_enable         rw     encoder enables, bit L for lane L
3:2         dec_enable         rw     decoder enables, bit 2+L for lane L
9:4         row_words          rw     row length in words; an update with a value
                                      outside 8 to 32 leaves it unchanged
10          counter_clear      w      1 in an update clears the six counters
                                      once, when the core takes those controls;
                                      reads 0
11          dict_off           rw     1 sends no dict token (section 5.4), both
                                      lanes
15:12       reserved           r      reads 0
17:16       state_enc0         r      direction state (section 4.1)
19:18       state_enc1         r
21:20       state_dec0         r
23:22       state_dec1         r
24          controls_current   r      1 when the core holds the current controls
25          core_reset         r      1 while the core is in reset
31:26       reserved           r      reads 0
47:32       underrun_0         r      lane 0 underrun cycles
63:48       format_errors_0    r      lane 0 decoder format errors
79:64       framing_errors_0   r      lane 0 encoder framing errors
95:80       underrun_1         r      lane 1 underrun cycles
111:96      format_errors_1    r      lane 1 decoder format errors
127:112     framing_errors_1   r      lane 1 encoder framing errors
=========== ================== ====== ===========================================

The counters are 16 bits and stop at 65,535. The underrun counter counts
each cycle with ``pix_decL_underrun`` high. The counters live in the core
and are cleared by a core reset and by ``counter_clear``. A ring reset sets
the enables and ``dict_off`` to 0, ``row_words`` to 32 and the status
register to 0, and the next snapshot brings the core's counts back. ``controls_current`` is cleared
by an update and while the core is in reset, and set when the core has
acknowledged the latest controls.

6.3 Status
----------

The ring asks the core for a status snapshot continuously, by a request and
acknowledge handshake. The core copies its counters and direction states
into a snapshot register on each request, and the ring copies the snapshot
into its status register on the acknowledge. A capture loads the status
register, so a captured figure is at most 100 ns old. A core reset
alone clears the counters but not the snapshot. A counter clear in the same
cycle as a count wins over the count.

6.4 Controls
------------

After each update, and after each ring reset, the ring sends the enables,
``dict_off``, ``row_words`` and ``counter_clear`` to the core together under
a request and acknowledge handshake. The core takes the new values only when the
handshake completes, so it never sees a mix of old and new bits. After every
core reset the ring sends the controls again; the core holds no controls
until then (``controls_current`` reads 0), and no direction starts.

7 Requests on one resource
==========================

The outcome wherever two requests meet on one address or resource is given
below.

============================ =================================================
Requests                     Outcome
============================ =================================================
dictionary insert, then a    the later word or dict token sees the inserted
read of the same entry       word, in the encoder and in the decoder, even
in the next cycle            in neighbouring cycles
two inserts at one entry     the later one holds the entry
history read and write       the read of the previous row and the write of the
                             current row use different halves of the history,
                             so they never meet
stripe start and inserts of  the inserts of the old stripe are cleared; the
the old stripe               new stripe sees an empty dictionary
ring update and a direction  a start uses the controls of the last completed
start                        transfer; a new ``row_words`` applies at the
                             next start, and a disable at the next row
                             boundary
enable and core reset        after the reset a direction starts only once the
                             controls are sent again
``dict_off`` update and      a word accepted after the core has taken the
words in flight              controls is coded under the new value, a word
                             in flight under either; a core reset clears the
                             core's copy, and the ring sends its own value
                             again before any direction starts
counter clear and a count    the clear wins
shift, capture, update       shift wins over capture, capture over update
============================ =================================================
