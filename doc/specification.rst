..
   ==========================================================================
   specification.rst      implementation plan of rlc_slice
   ==========================================================================

=====================================
AARAU-RLC slice specification
=====================================

1 Design
========

``rlc_slice`` is one flat hardened block in ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C). It carries two lanes of 1,024 pixels of 4 bits, and each lane has an
encoder direction and a decoder direction. The ASIC holds eight slices. At
the rasterizer end of the optical link the encoders run, and at the column
end the decoders, so in service one direction of every slice is off.

The behaviour at the ports and in the ring registers is given in the
interface specification (*AARAU-RLC slice interface*). This document gives
the implementation: units, memories, pipelines, clocks and resets, test,
floorplan, power grid and the budgets that the layout is held to.

2 Units
=======

The RTL has one module per file. The units are listed below with their
clock and function.

================== ========== ===========================================================
Module             Clock      Function
================== ========== ===========================================================
rlc_enc_match      enc        window of three previous-row words, SHIFTS compares, dictionary compare
rlc_dec_parser     dec        three-word view, one-cycle pointer loop, token extraction, row start gate, dictionary valid flags
rlc_dec_core       dec        token queue, copy shifter, dictionary and literal path, output
rlc_enc_packer     enc        nibble packing into 128-bit link words, row flush, output skid
rlc_enc            enc        input stage, hash, history and dictionary control, token decision
rlc_dec            dec        decoder lane top, history and dictionary control
rlc_hash           none       128-bit word to 8-bit dictionary index
rlc_hist_ram       enc, dec   two ``fakeregfile_64x64`` as one 64 x 128 1R1W array
rlc_dict_ram       enc, dec   one ``fakeram_256x128``, and in the encoder 256 valid flags
rlc_lane           enc, dec   one lane, both directions and their six macros
rlc_control        clk        direction state machines, root gate enables, counters, core side of the ring crossings
rlc_ring           ring_clk   ring segment, control and status registers
rlc_clock_gate     clk        wrapper of the ICG cell
rlc_sync           any        two-flop synchronizer
rlc_slice                     top, reset synchronizers, root clock gates
================== ========== ===========================================================

``enc`` and ``dec`` are the gated clocks of a lane's directions. The
instance names are fixed because the layout scripts find the macros, gates
and columns by them: ``u_lane0`` and ``u_lane1``, and in each lane
``u_enc``, ``u_dec``, ``u_enc_hist``, ``u_dec_hist``, ``u_enc_dict`` and
``u_dec_dict``; the root gates are ``u_gate_enc0``, ``u_gate_enc1``,
``u_gate_dec0`` and ``u_gate_dec1``.

The copy shift range ``SHIFTS`` is set from the first synthesis, as the even
value from 8 to 32 whose cell count comes nearest 48,000 (section 10).

3 Memories
==========

Each direction of each lane owns three macros, so the slice holds twelve.
Their use is given below.

============ ======================== ================= ================================================
Use          Macro                    Organization      Accesses
============ ======================== ================= ================================================
Row history  two fakeregfile_64x64    64 x 128, 1R1W    one read of the previous row and one write of the
                                                        current row every cycle
Dictionary   one fakeram_256x128      256 x 128, 1RW    encoder: a read for every word, a write for every
                                                        literal; decoder: a read for a dict token, a write
                                                        for a literal
============ ======================== ================= ================================================

Words 0 to 31 of the history hold even rows and words 32 to 63 odd rows, so
the read of the previous row and the write of the current row never meet.
The ``wmask`` pins are tied high. A history read is issued two cycles ahead
of the word that it serves, which sets the shortest row at 8 words.

Every word and token carries a first-row bit, set from ``tuser`` at E0 or
D0 and kept for the whole first row of a stripe. A word with the bit forces
its history window to zero whenever its reads were issued, because the
reads for the first words of a row are issued while the old row is still
in the pipeline.

The dictionary has no reset, so 256 valid flags in flops mark the written
entries. In the encoder they stand in 16 groups of 16 behind clock gates of
their own, so that an insert clocks only its group. The decoder's flags
stand in its parser and keep an enable each on the direction's clock,
since a saving there would lower full-load power and raise the encoders'
one-direction share. The flags are cleared at a stripe start in token order on both
sides. The encoder reads the flags in E2 and clears them on the edge that
moves the new stripe's first word from E2 to E3. On that edge E3's flag set
and macro write also take place, so a hold of the pipeline by the link
output cannot separate them, and the clear wins over the flag set of the
old stripe's last literal, and the first word
of a stripe is forced to miss, so no bypass crosses the stripe boundary. The
decoder's parser clears its flags when D1 passes the new stripe's first
token, sets the flag of a literal at D2 through the hash of the extracted
word, and checks the flag of a dict token at D2, one cycle after the
literal before it. A dict token whose entry is not valid leaves D2 as an
error token, and the parser drops the token that D1 parsed in the same
cycle and starts the drop right behind the broken token, as for an error
that D1 finds. The clear wins over the flag set of the old stripe's last
literal on the same edge. No later row is parsed into tokens after the error, so the
drop rule of section 5.5 of the interface specification holds for this
error as for the others. The macro's own clear still goes out at D4 before
the new stripe's first token issues. In the encoder, a read
of the entry that E3 writes in the same cycle is served by a bypass
register. E1 issues no read in a cycle in which E3 writes. The decoder needs
no bypass, because a read issued in the cycle after a write returns the new
word. These rules were model-checked (*AARAU-RLC dictionary model check*).

Every macro's clock pin hangs on its direction's gated clock. The chip
enables are qualified by the direction's ungated running flag and by
``scan_en``, so they are low while the direction is off and in scan shift.

The fake macros' timing views are typical only, so every timing and power
figure that rests on them is an estimate.

4 Pipelines
===========

4.1 Encoder
-----------

The encoder stages are listed below.

====== ==================================================================
Stage  Work
====== ==================================================================
E0     pixel word into a slot of the word store, input control registers
E1     hash, dictionary read, history write of word k, history read of
       word k+2 of the previous row
E2     window of words k-1, k and k+1, SHIFTS compares, dictionary data
       and compare, bypass
E3     first match in rank order, token decision and literal insert
E4     packer fill count and nibble shift
E5     merge into the output word
E6     output skid buffer of two entries
====== ==================================================================

Each lane's encoder writes every pixel word once, into one of six 128-bit
slots of a word store. The pixel data inputs go straight into the slot of a
one-hot fill pointer in every cycle in which ``tready`` is high, and the
pointer moves on only when the word sampled in the previous cycle is kept
by the row framing, so a word that is not kept is written over by the next
one. The queue entries, E1, E2, the parking register and E3 carry the
word's slot in place of the word. E1, E2 and E3 read the word through
one-hot selects of their own. E3 reads only when no copy matches, because
only a literal, its insert and the bypass compare of the word behind it use
the word there. At most five words are in flight after any edge (two in the
queue, one in E1, one in E2 or the parking register, one in E3), so the
slot written at that edge is always free. An assertion checks this at every
write. The four clear cycles of every direction start set the pointer to
slot 0, also after scan shift.

A literal takes the dictionary port for its write in E3, so E1 of the next
word waits one cycle. E2 takes exactly one cycle. While the link output
holds E3, the result of E2 waits in a parking register, and E1 advances
only when E3 is not held, the parking register is empty and E3 does not
insert. A row closes its open run and flushes the packer with
pad nibbles and ``tlast`` without stopping the input. ``lnk_encL_tready``
reaches only the load enables of the output skid buffer, whose first
register drives ``tdata`` and ``tvalid``.

4.2 Decoder
-----------

The decoder stages are listed below.

====== ==================================================================
Stage  Work
====== ==================================================================
D0     input skid register
D1     pointer loop: opcode at the pointer, token length, row word count,
       next pointer
D2     token field extraction at the registered pointer, dictionary
       entry check
D3     token queue of four entries
D4     issue: shift select, dictionary read or literal write with its hash
D5     window of three history words, copy shifter, dictionary data
D6     output select and output register, history write (one cycle with D5)
====== ==================================================================

The pointer update is one cycle because the next token's position depends
on it. On the token that completes a row, the next pointer is the start of
the next link word, so pad nibbles are never parsed. D1 reads its opcode
from the window's second word or the skid word while D2 still extracts a
literal from the first two, so a literal at nibble 31 costs no cycle.

The decoder takes the first link word of a row only when at most 7 words of
earlier rows remain to be sent after that edge, when all of them will be
out within 8 cycles, and when the parser will reach the row's first token
by the third cycle after its transfer, so that the row's first word can
follow within 9. Without this, compressible rows would queue in the decoder
and the latency of later rows would grow by nearly a row for each row (7 +
7k cycles for the k-th of a run of 8-word single-token rows). With 7 words,
a row whose first word needs 8 cycles (one that opens with a literal)
follows the rows before it without a gap.

The parser holds two 9-bit counts for the gate. The first holds the pixel
words owed to the rows taken so far. It adds ``row_words`` one cycle after
a row start, which shuts the gate for that cycle, counts down as words
enter the output register, and takes back the words of a dropped row that a
stripe start cuts off. The second holds the cycles until the last word of
the tokens produced so far is out. A token produced at D1 sends its first
word 5 cycles later at the earliest, and its words follow each other, so
each token sets the count to the larger of the count and that start, plus
its words. A row's first token of one word waits a cycle more for the row
start rule of the interface specification (section 5.7), unless it
completes the row. An error token counts the rest of its row, and a blank
row ``row_words``.

While the parser works in the last row taken and the stored link words hold
no later row, the words of that row still to be parsed, the token at D1 in
this cycle included, follow at one token a cycle and are added to the
bound. At most 2 of them may remain after this cycle, because each takes a
cycle at D1 and an error among them costs the new row's first token one
cycle more. The token at D1 counts as parsed in this cycle when the queue
has room, no invalid entry is found at D2, and its link words are stored
(two stored words, or one with ``tlast``), so the gate admits 3 words in
that case and 2 otherwise. A literal leaves D1 only once its last link
word is stored, so a literal that waits for its tail is still among them. In every other state
(dropping, waiting for a stripe start, or stored words beyond the row being
parsed) a row start waits until the parser holds no link word. A row start
taken with a transfer of the word with ``tlast`` counts one cycle more,
because that word reaches D1 a cycle later. Before the first stripe of a
start no word starts a row, so the counts gain nothing, and both are
cleared in the clear cycles of every start. The finish count never exceeds
the words of six tokens (D2, four queue entries and the token issuing),
each at most a row of 32 words, plus 6 cycles, so 9 bits do not wrap.

An error costs the next stripe's first row at most one cycle. After an
error D1 passes the broken row's stored link words in one cycle, up to the
word after its ``tlast`` or up to a word with ``tuser``, and it parses the
first token of a word with ``tuser`` in the cycle that the word reaches the
pointer, so leaving the drop costs no cycle. An invalid dictionary entry
found at D2 starts the drop in the same way. Each of the four store slots
is free again at the edge at which D1 leaves its word, and ``tready``
counts that edge, as it counts the drop step after an error found at D1. So
a row's second link word follows its first on the next cycle even when the
last row's words fill the store, which a row that opens with a literal
needs.

A token whose link word is transferred in cycle 0 reaches D1 in cycle 1, D3
in cycle 3 and D4 in cycle 4. D5 and D6 share one cycle, so its first pixel
word is registered at the output in cycle 6. The row start rule of the
interface specification (section 5.7) waits at most one cycle for a second
token, a first literal waits for the row's second link word, and a row's
first token may wait at D4 for the last words of earlier rows, which the
gate bounds, so the latency is 6 to 9 cycles against the limit of 9. The
decoder rules testbench measures 9 at most, after a format error in the row
before, and 8 at most otherwise.

The decoder needs no dictionary bypass, because every read and write
happens at D4 in token order. The stripe-start clear goes out with the old
stripe's last token, or in a cycle of its own while the new stripe's first
token waits, so that the first token's own insert is never lost to the
clear.

5 Clocks and resets
===================

5.1 Clocks and gating
---------------------

``clk`` (1.0 GHz) clocks the core and ``ring_clk`` (100 MHz) the ring; the
two are asynchronous. Four root clock gates (ICG cells with their test
enable on ``scan_en``) give the gated clocks of the four directions and
their macros. The gate enables are registers on the ungated clock placed
next to the gates, so the enable path is one flop and one wire. Only
``rlc_control``, the reset synchronizers and ``rlc_ring`` are ungated.
Synthesis adds clock gates on register enables below the root gates, and
the encoder dictionary's valid flag groups have gates of their own in the
RTL, with their test enable on ``scan_en``.

5.2 Crossings
-------------

The crossings between ``clk`` and ``ring_clk`` are listed below.

============================ ================ ===================================
Signal                       Direction        Scheme
============================ ================ ===================================
controls request             ring to core     two-flop synchronizer
enables, row_words, clear,   ring to core     held data, qualified by the request
dict_off
controls acknowledge         core to ring     two-flop synchronizer
status request               ring to core     two-flop synchronizer
status snapshot              core to ring     held data, qualified by the acknowledge
status acknowledge           core to ring     two-flop synchronizer
core reset state             core to ring     two-flop synchronizer
============================ ================ ===================================

The enables travel with ``row_words`` under the controls handshake, so a
direction never starts with an enable from one update and a row length from
another, and after a core reset no direction starts before the ring has
sent its controls again.

The held-data testbench (``make check-held``) checks in simulation that the
controls never change while the controls request is high and the snapshot
never changes while the status acknowledge is high.

5.3 Resets
----------

``rst_n`` and ``ring_rst_n`` each pass a two-flop synchronizer into their
domain, and all registers reset synchronously because the ASAP7 scan flops
have no asynchronous reset. The minimum reset length is 40 ns (4
``ring_clk`` cycles). It covers the ring synchronizer (2 cycles) and a
margin of 2 cycles, and gives the core at least 38 reset edges. While the
synchronized core reset is asserted, the four root gates are forced open,
so every gated register sees at least 37 reset edges.

6 Test
======

Full scan uses 16 chains on ``clk`` and one on ``ring_clk``, stitched by
location after the first global placement and ordered again by clock
arrival once the tree stands (17.6). The scan flops are swapped in after
the floorplan. A chain never ends on a synchronizer's first stage. In
scan shift (``scan_en`` = 1) the clock gates are open through their test
enable, the macro chip enables are low and ``clk`` runs at 10 ns. The
shift mode's constraints time ``scan_en`` in both transitions (17.5), and
capture runs at the shift period.

The modes are listed below.

======= ========= =============== ===============
Mode    scan_en   clk period      ring_clk period
======= ========= =============== ===============
func    0         1.0 ns          10.0 ns
shift   1         10.0 ns         10.0 ns
======= ========= =============== ===============

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle of width to height 1.6 to 1, at a starting
utilization of 48%, counted as the standard cells of the synthesized netlist
plus the macros over the core area. The macros take 8 x 234.1 um2 (history)
plus 4 x 1,404.5 um2 (dictionary), which is 7,491 um2. With the cell area
``A`` of the first synthesis, the core area is ``(A + 7,491) / 0.48`` and
the core width is ``sqrt(1.6 x core area)``. Rows and sites are rounded
in pairs, and the die adds a margin of 2.16 um on every side. Once the
outline is frozen, a later synthesis must start within 1 point of 48%, so
that the placement keeps the room it was planned with. The 1.2 GHz grade
(section 14) maps the same RTL for a shorter period, with larger and faster
cells, and may start at up to 51.0%, so the band from release 1.5 on is 47%
to 51%. ``make check-utilization`` and the floorplan check hold every layout
to that band.

The outline was fixed at RTL freeze from the netlist of the frozen RTL
(7,299 um2 of cells), as listed below.

============== ============================= ============
Item           Size                          Area
============== ============================= ============
Die            226.368 x 143.100 um          32,393 um2
Core           222.048 x 138.780 um          30,816 um2
Start          47.99% utilization            n/a
============== ============================= ============

7.2 Columns and macros
----------------------

Lane 0 takes the west half and lane 1 the east half, as mirror images. Each
half has an encoder column on the outer side and a decoder column toward the
centre, and each column runs north to south from its link port to its pixel
port. A direction's three macros stand at mid-height on the sides of its
column with their pins (M4, on one vertical edge) facing it, so that the
128-bit history buses run straight into the window and compare logic. The
macros are placed R0 or MY, never rotated. The ring logic lies in the
north-west corner beside its pins, and ``rlc_control`` and the four root
gates at the top centre below ``clk``.

7.3 Pins
--------

Link-side streams are on the north edge and pixel-side streams on the south
edge, each in column order from west to east (encoder 0, decoder 0, decoder
1, encoder 1). ``clk`` and ``rst_n`` are at the centre of the north edge. The
ring, scan, ``ring_clk`` and ``ring_rst_n`` pins are on the west edge. Each
of the north and south edges carries about 530 signal pins.

7.4 Routing layers
------------------

Signals route on M2 to M7, and M1 carries only the cells' pins. The chip top runs its beam-data bus across the
block on M7 and reserves a third of the M7 tracks. The reservation is
modelled as evenly spaced M7 routing blockages over the full height. In the
hand-off LEF the M7 areas that the block uses (its own wires and power
straps) are written as obstructions and the reserved strips are left open,
so that the chip top can route its bus on them.

7.5 Spare cells
---------------

The base layout carries spare cells for metal-only changes. They are added
after the first global placement, once the scan chains are stitched, in
clusters of 20 cells of one fixed mix that is not sized for any particular
change. The spares are RVT, the flavour of most of the netlist (29,661 of
the 47,400 synthesized cells of release 1.3). A change takes only cells
that the spare search finds by their mark (17.9), and among those it
chooses by type and by distance to a pin, never by coordinates.

Each cluster holds the cells listed below.

=========== ======================= ===== =========================================
Type        Cell                    Count Use
=========== ======================= ===== =========================================
tielo       ``TIELOx1_ASAP7_75t_R`` 1     holds every input of the cluster low
tiehi       ``TIEHIx1_ASAP7_75t_R`` 1     a constant 1, output open
inv         ``INVx1_ASAP7_75t_R``   2     inversion, a 2:1 mux with ``ao22``
nand2       ``NAND2x1_ASAP7_75t_R`` 2
nor2        ``NOR2x1_ASAP7_75t_R``  2
and2        ``AND2x2_ASAP7_75t_R``  1
or2         ``OR2x2_ASAP7_75t_R``   1
aoi21       ``AOI21x1_ASAP7_75t_R`` 1
oai21       ``OAI21x1_ASAP7_75t_R`` 1
ao22        ``AO22x1_ASAP7_75t_R``  1     and-or, or a 2:1 mux with an inverter
xor2        ``XOR2x2_ASAP7_75t_R``  1
xnor2       ``XNOR2x2_ASAP7_75t_R`` 1
buf2, buf4  ``BUFx2``, ``BUFx4``    2     splitting a long or heavy net
delay       ``HB1xp67_ASAP7_75t_R`` 1     hold padding
sdfh        ``SDFHx1_ASAP7_75t_R``  2     new registers
=========== ======================= ===== =========================================

``SDFHx1`` is the only flop of the netlist. Its registers reset
synchronously through logic in front of D, so a spare register needs no
reset flop, only a spare gate on its D. The flow bars the ``*xp*`` cells
from its repair, which does not stop the spare script from placing
``HB1xp67`` or a change from using it.

The spares are shared out over the units of the floorplan in proportion to
their cells. The units are each lane's encoder and decoder, the ring, the
control unit (with the reset synchronizers and the root gates) and the port
rows. The port rows are the registers behind the stream ports, at most one
buffer or inverter away from the port buffer, together with the port
buffers, north for the link ports and south for the pixel ports.
Registers are assigned by name and the port rows by connection. Every other
cell takes the unit of most registers in its 5.4 um square. The clusters
come to 1.5% of the placed cells, rounded to whole clusters, and each
unit gets at least one. A unit's cells are halved along the longer side of
their bounding box, in the ratio of the clusters on each side, until one
cluster is left to a part, and each cluster is placed at the median cell of
its part. Detailed placement then makes the places legal.

The figures of the layout of release 1.4 are listed below. The 40
clusters are 1.50% of the 53,233 cells placed at that point (release 1.3's
layout had 40 clusters in 52,733 cells, and release 1.2's layout of the
release 1.1 RTL 41 clusters in 54,746 cells). The layouts of release 1.9
hold 42 clusters, 840 spares, in their larger netlist.

============= ======= ======== =====
Unit          Cells   Clusters Spares
============= ======= ======== =====
lane0_enc     15,763  12       240
lane0_dec     7,880   6        120
lane1_enc     15,997  12       240
lane1_dec     7,522   5        100
ring          556     1        20
control       821     1        20
ports_north   2,104   1        20
ports_south   2,590   2        40
Total         53,233  40       800
============= ======= ======== =====

Every input of a cluster, the flops' ``CLK``, ``D``, ``SE`` and ``SI``
included, is on the net of the cluster's tie-low cell, and every output is
open. The combinational and tie cells and that net are marked
``dont_touch``, so that no repair or buffering step removes, resizes or
re-drives them. The flops are left free, because a flop under ``dont_touch``
stops the tree builder (ODB-0370). Nothing times them, so no repair reaches
them either. A metal-only change clears ``dont_touch`` on the cells and the
net that it takes before it connects them.

The spare flops stand towards the clock tree, the scan chains and the
project's figures as listed below.

======================= ==================================================
Item                    Spare flops and cells
======================= ==================================================
Clock tree              ``CLK`` held low, so the flops are no sinks. The
                        placement check sets these clock pins apart from
                        the unclocked pins that stop the flow.
Scan chains             outside every chain, ``SE`` and ``SI`` held low.
                        The chain trace and the floorplan check accept a
                        flop outside the chains only when it is a spare
                        with all four inputs on a spare tie-low cell.
Gated-flop figure       unused spares are counted apart and left out of
                        the share. Another flop on a spare tie cell counts
                        as ungated, and a spare that a change puts on a
                        clock counts as any other flop.
Cell counts             the sign-off size check reads the synthesized
                        netlist (47,400 cells), which has no spares. The
                        placed count grows by 800, and the utilization
                        check lists the spares on a row of their own.
Power runs              nothing switches, so only leakage is added.
Equivalence             extra registers without loads, which the proof of
                        the placed netlist needs no setting for.
======================= ==================================================

``scripts/check_spares.py`` compares the final netlists of the layout and
of its repair round with the netlist written at placement. Each spare must
still be there with its placed cell, each input on its own cluster's tie
cell and each output without a load.

7.6 Metal-only changes
----------------------

A metal-only change is an RTL patch that is built into the routed base on
its spare cells. The patch is given to make (``ECO_PATCH``), applied to a
copy of ``rtl/`` and synthesized with the base's script. Registers keep
their names, so the registers that the patch adds are found by name. Each
net of the patched netlist that first reads one of them is matched, by
random simulation of both netlists over the shared register outputs and
inputs, to a base net that it replaces or a base register's D input that
it drives. A match on a signature that is constant or nearly so is not
taken, since a 128-bit compare output is 0 in every random pattern. The
logic above the matched nets is mapped onto the spare cell types only.
Each mapped cell takes the nearest free spare of its type, each new
register a spare flop whose clock pin joins the clock net of a base
register on the same clock in the patched netlist, and only the touched
nets are routed again. A net that is too long for its driver is split by
spare buffers, and a hold miss is padded with spare delay cells. No cell
is added, moved or removed. Each new register is joined into a scan chain
on its own clock leaf, between two of the chain's flops, with its scan
enable on ``scan_en``.

A change gets its own sign-off configuration with the same limits. It
proves the result equal to the patched RTL and holds the cells, pins and
outline of the base unchanged. No patch is kept in the tree between
changes.

8 Power grid and IR drop
========================

The grid has M1 and M2 rails, an M5 and M6 mesh, M7 straps only where they
join M6 to M8, and an M8 and M9 mesh that carries the current from the
bumps. The bumps lie on a 50 um pitch in x and y, VDD and VSS in a
checkerboard, with the first bump 25 um in from the south-west die corner.
Each bump feeds the M9 straps of its net under the part of its 16 um square
pad that lies inside the die, and these points are the sign-off power
sources. The east bump column (x = 225 um) straddles the die edge, so one
more VDD strap on M9 runs at x = 220.0 um under its VDD pads, and every
one of the 15 bumps feeds the block.

Static IR drop is linear in current, so 3% at 1.25 times full-load power is
2.4% at full load, which is the specification's limit. Full-load power
counts each 1R1W macro at 1.5 mW and each 256x128 macro at 3 mW on top of
the standard cells of the workload run.

9 Clock tree
============

The tree is built from the four root gates at the top centre. Registers on
port paths lie within 30 ps of the mean arrival at every corner, and the
clock pin slew at the typical corner, which sign-off checks, is under 60
ps. The SDC sets no clock-path slew limit. The macro clock pins
take a tap about 40 ps ahead of the registers that drive them, because the
macros need 50 ps of hold at every corner.

10 Budgets
==========

The budgets are listed below. Each is checked by sign-off or by the
project's own scripts (``scripts/``).

=============================== ============================================ ==================
Item                            Budget                                       Checked by
=============================== ============================================ ==================
Input port to first register    no logic, except input ``tvalid``,           sign-off port budgets
                                ``tlast`` and ``tuser`` into the input's
                                handshake and row framing registers
Last register to output port    no logic
``lnk_encL_tready``             into the output skid buffer's load enables   sign-off port budget
Root gate enable                one flop next to the gate                    placement script
Setup margin at placement       within 5% of the period at SS                flow report
SLVT share                      at most 32% of cells                         own script
Gated flops                     at least 90%                                 own script
Idle standard-cell power        at most 15% of full load                     own script
One direction, standard cells   at most 65% of full load, each direction     own script
Macro chip enables              low in every cycle of the idle and           own script
                                one-direction runs
Static IR drop                  2.4% at full load                            sign-off
=============================== ============================================ ==================

10.1 Final timing report
------------------------

The flow's final report gives the worst setup and hold slack of the routed
layout at both corners, and a layout goes to sign-off only when the report
shows no negative slack. It times the committed SDC on the propagated tree
with the SDC's derates (5% on cells and nets, 10% on the macros) and with
clock reconvergence pessimism removal, as sign-off does. It also reads the
parasitics that sign-off extracts. These are written by OpenROAD's
extractor from the final DEF with the platform's rules file and via
resistances (``flow/extract.tcl``), and the ECO rounds read the same file.

In release 1.2 and before, the report read the router's own extraction. On
the same layout that extraction gives about 10% more wire capacitance
(85.0 pF against 77.4 pF over 60,388 nets, with the resistance within 2%),
so each data stage was 0.4 to 1.4 ps slower than at sign-off, and the worst
slow-corner setup slack of both release 1.2 layouts read 9 to 12 ps below
sign-off's. The factors were swapped one at a time in one OpenSTA session
for each layout, on sign-off's netlist, libraries and SDC at the slow
corner. The worst setup slack under each combination is listed below.

=========== ======== ====== ========== ============
Parasitics  Derates  CRPR   Base (ps)  Change (ps)
=========== ======== ====== ========== ============
flow        on       on     19.2       -6.8
flow        on       off    -12.8      -31.7
flow        off      on     75.8       45.3
flow        off      off    64.3       37.4
sign-off    on       on     24.2       4.9
sign-off    on       off    0.4        -20.2
sign-off    off      on     75.8       56.6
sign-off    off      off    75.8       48.5
=========== ======== ====== ========== ============

Derates and CRPR were already the same in the flow and at sign-off, and
with both on, sign-off's parasitics give exactly sign-off's figures. The
parasitics account for 4.9 ps of the base's difference and 11.8 ps of the
change's. The rest of the base's difference comes from the router's timer,
which on the same parasitics reads one arc of an OA331x1 cell 4.6 ps
slower than OpenSTA. It lies on the path from
``u_control.dir_row_words[8]`` to a read address of
``u_lane1.u_enc_hist.u_bank_hi``. The router also picks the port budgets'
reference register with both corners loaded, which put the base's worst
port path 1.2 ps below sign-off's. Both differences are pessimistic and
stay in the report.

The report was run again on the release 1.2 databases with the new
parasitics. Its worst slow-corner setup slack is compared with sign-off's
below. In the report the base's worst path ends at a macro pin, whose
setup time comes from the macro's typical-only view, so the report's
figures for the base are estimates.

============================== ============ ============ ==========
Layout                         Old report   New report   Sign-off
============================== ============ ============ ==========
Base, after its repair round   15.4 ps      22.0 ps      24.2 ps
Dictionary-off change          -7.2 ps      4.6 ps       4.9 ps
============================== ============ ============ ==========

The release 1.2 RTL was then laid out again with the new report. The
power recovery of the repair round now leaves its 18 ps margin on the
parasitics that sign-off reads. Only sign-off's slack check was run on
these layouts, and its figures are listed below beside the report's.

============================== ============ ====================
Layout                         Report       Sign-off slack check
============================== ============ ====================
Base, after its repair round   17.2 ps      17.6 ps
Dictionary-off change          16.9 ps      17.3 ps
============================== ============ ====================

11 Dictionary-off control
=========================

The ring control ``dict_off`` (segment bit 11, interface specification
sections 5.4 and 6.2) turns the encoders' dict tokens off. It is part of
the RTL from release 1.3. Each word that would code as a dict token is
coded as a literal instead and inserted like one, so both dictionaries
keep the same words and the decoder is unchanged.

Release 1.2 built the same logic as a metal-only change of the routed base
of release 1.1, on 25 of its spare cells (section 7.5). That build, its
patch and its own sign-off configuration stay in the commit of release
1.2. Release 1.3 is a full-layer build of the RTL, so the registers below
are ordinary scan flops, placed and stitched like every other flop.

11.1 Registers
--------------

The control adds the five registers and the masked hit bits that are
listed below. Every register resets as the registers beside it do.

=================================== ========== ================================================
Register or net                     Clock      Function
=================================== ========== ================================================
``u_ring.dict_off``                 ring_clk   segment bit 11 on an update; 0 on a ring reset
``u_ring.cfg_dict_off``             ring_clk   ``dict_off`` at a transfer start, with the
                                               enables; 0 on a ring reset
``u_control.dict_off``              clk        ``cfg_dict_off`` on the synchronized request,
                                               with the enables; 0 on a core reset
``u_laneL.u_enc.dict_off_word``     enc clock  the core's ``dict_off``, in every cycle in which
                                               the encoder's root gate is open
``u_ring.segment[11]``              ring_clk   ``dict_off`` at a capture
``e3_dictionary_hit``,              (net)      the E3 register's hit bits AND NOT
``e3_inserted_equal``                          ``dict_off_word``, read by the token decision
=================================== ========== ================================================

The hit bits are masked where the token decision reads them, after the
E3 register and so after the parking register's select, so a parked word
and a word held in E3 by the link are both covered. The token, the insert
and the bypass of the next word all follow from the one decision in the
cycle in which the word leaves E3, so they can never disagree, and each
word is coded under exactly one value. A new value takes effect at one
word boundary in each lane, and no later word returns to the old value.
The ranking, the copy runs, the word store and the packer are untouched.
``dict_off_word`` takes no enable of its own, so it follows the core's
copy whenever the encoder is clocked, which covers every cycle from the
clear state of a start to the end of a stop.

The masked hit bits are plain nets. Release 1.2 marked them ``keep`` so
that its change came to one spare gate a bit. A full-layer build has no
such need, so synthesis may merge the mask into the token decision.

11.2 Crossing
-------------

The bit crosses to the core as held data with the enables, ``row_words``
and the counter clear, under the controls handshake of section 5.2. It
needs no synchronizer of its own, and the sign-off crossing check holds it
to the same scheme as the enables. A core reset clears the core's copy,
and the ring sends its own value again before any direction starts. The
bit written to the ring before release 1.2 was reserved and must have been
written 0, as every reserved bit must.

11.3 Timing
-----------

On the routed base of release 1.1 the E3 hit bits' D inputs have only 60
to 80 ps of setup slack at the slow corner (from the dictionary macro's
typical view), while the paths from their outputs through the token
decision have 170 to 200 ps. The mask therefore stands on the output side.
The core's copy feeds one register in each encoder, so that the wire from
the control unit to each lane, about 150 um, is a full cycle of its own
and the control unit drives two loads only. The ring side runs at 10 ns.
Synthesis keeps the five registers one to one under their own names, which
the crossing check and the scan chains rely on.

12 Encoder power
================

12.1 Where the power goes
-------------------------

With timed activity (*AARAU-RLC slice power*, section 2) the standard cells
of the layout of release 1.2 draw 17.225 mW at full load, 11.530 mW with
the encoders alone, 6.014 mW with the decoders alone and 0.297 mW idle.
The encoders alone are 66.9% of full load, against 64.9% at zero delay and
the limit of 65%. The split of lane 0's encoder in the ``encode`` run of
that layout is listed below in mW. Glitch power is the timed figure less
the zero-delay one.

=========================== ========== ======= =======
Group                       Zero delay Timed   Glitch
=========================== ========== ======= =======
Shift compares              2.248      2.860   0.612
Word registers              0.687      0.688   0.001
Window                      0.283      0.283   0.000
Packer                      0.607      0.731   0.124
Dictionary valid flags      0.059      0.077   0.018
Clock tree                  0.845      0.845   0.000
Other                       0.171      0.182   0.011
Shared by groups            0.275      0.295   0.020
Lane                        5.174      5.961   0.787
=========================== ========== ======= =======

The compare array takes 48% of the lane and 78% of its glitch power. Its
operands come through one-hot selects, the word from the word store and
the view from the window registers, so glitches at the selects were the
first suspect. A trial took both operands from registers of their own (an
E2 word register loaded from E1's select, and a window that shifts its
words instead of moving a pointer). On its routed layout the encoders
alone came to 12.51 mW of 18.50 mW, 67.6%, with 1.36 mW of glitch power
in the encode run against 1.53 mW on release 1.2. The glitches therefore
arise inside the array, from the unequal depth of its XOR and OR trees,
and not at the selects. The trial's 320 window flops loaded for every word
cost more than it saved, and it was not taken.

The array is needed in full only for a word whose pixels differ. In the
``encode`` run 73% of lane 0's words and 77% of lane 1's are flat (all 32
pixels equal), and 46% of the toggles at the array's inputs fall on flat
words. The decoders have no such array, which is why the encoders' share
lies above the decoders'.

12.2 Flat words
---------------

A flat word of pixel value c matches shift j exactly when the 32 view
pixels from j on all equal c, with the zero flags applied as in the
array. E2 gains a flat compare of that form: 63 pixel compares of the view
with c, and for each shift the AND of a suffix of the results for view
pixels 0 to 31 and a prefix of those for pixels 32 to 62. Each AND is a
tree of at most five levels, and synthesis shares the common parts. E1
marks a word flat with 31 pixel compares on its own select, and the mark
and c go to E2 in registers of their own, so that the flat compare starts
at registers and not at the store's select.

The full array reads its word, its view and its three zero flags from
registers of its own. They load only for a word that is neither flat nor
a framing slot, at the edge at which the word enters E2. The word comes
from E1's select. The view comes from the live window as it will stand
after that edge: shifted by the history read data when the window itself
shifts at that edge, and unchanged otherwise. The select of the two is the
window's own shift enable, a register output. On flat words and framing
slots the array holds its last inputs and draws no power, and a held
array is never read. The match bits are the flat compare's for a flat
word and the array's otherwise. After a reset or scan shift the array's
registers hold any value until the first word that loads them.

The dictionary compares keep reading E2's word from the store, since a
flat word can code as a dict token too.

The expected saving in each lane comes from the toggles at the array's
inputs, which fall by 26% (lane 0) and 29% (lane 1) over the encode run,
counted on the RTL. At 2.86 mW for the array that is about 0.78 mW in
lane 0 and less in lane 1. The 383 operand flops, loaded for 27% of the
words, the flat compare and the flat mark cost about 0.25 mW, so about
0.5 mW is saved in each lane.

12.3 Packer slot loads
----------------------

The packer merges every bundle into the word being filled, and that slot
loads all 128 bits, although only the nibbles from the fill offset to the
bundle's end change. Each slot is therefore split into four load groups of
8 nibbles, with the rules below.

- A merge into the word being filled loads only the groups that the
  bundle's nibbles reach. Nibbles below the offset keep their value, and
  those above the bundle's end already hold pad, because every write that
  starts a word writes pad above its tokens.
- A merge at offset 0 loads every group, since it starts a new word over
  the stale bits of an earlier one.
- The second and third parts of a bundle, which start new words, load
  every group of their slots, as before.
- Each slot's ``tlast`` and ``tuser`` bits keep their own loads, on every
  write that reaches the slot, and are recomputed on each.

The clock gates of the groups come from synthesis on the group enables, in
place of the one of the slot. Expected saving in each lane: most bundles
reach one or two groups, so about 80 of the 128 flops of the slot stay
unclocked for each bundle. The packer's flops drew 0.30 mW at their clock
pins and 0.34 mW in their clock cells, so about 0.1 mW is saved.

12.4 Decoder valid flags
------------------------

The decoders' 256 dictionary valid flags each have an enable of their own
and no clock gate. Grouped by 16 behind clock gates, as the encoders' flags
are since release 1.1, they would save about 0.4 mW in each decoder lane.
That lowers full load and not the encoders' power, so it raises the
encoders' share by about 1.6 points. The flags are grouped only if the
encoders' share, measured against full load with the grouping in place,
stays at or below 63%.

12.5 Link words and throughput
------------------------------

Both changes alter no compare result and no token choice. A flat word's
match bits are the array's by the definition of a copy, and the array is
read only for the word that loaded it. The packer writes the same bits
into every slot, since a group that does not load already holds them.
Every link word therefore stays equal to the reference model's, which the
locked testbench checks on every word. Neither change adds a stage or a
stall condition, so the encoder still takes one word a cycle, and the
decoder is untouched.

12.6 Timing and area
--------------------

The array's operand registers shorten the compare path, which started at
the store's select and now starts at a register. The view register's D
input adds a 2:1 select behind the history read data, which the window
registers already take in the same cycle. The flat compare starts at the
registered c and the window, and has about the depth of the array. The
flat mark's path runs from E1's select through the pixel compares and the
E1 advance into the clock gates of the operand registers. The packer's
group enables come from E5's offset and count registers through one
compare each. Synthesis gives 52,742 cells and 7,972 um2 against 47,909
cells and 7,392 um2 without the changes, 7.8% more area in the same
outline, with the slow-corner estimate at -0.8 ps against +2.0 ps. The
figures hold for ``SHIFTS`` of 32.

12.7 Expected figures
---------------------

With the figures of 12.1, a saving of about 1.2 mW in the encode run and
at full load puts the encoders alone at (11.53 - 1.2) / (17.225 - 1.2),
about 64.5% of full load. Meeting 65% needs at least 0.95 mW of it, so
the margin is thin, and 63% is not expected from these two changes. The
decoders alone come to about 37.5% and idle to about 1.9%. The decoders'
flags stay ungrouped unless the rule of 12.4 is met.

12.8 Outcome
------------

The plan was measured on routed trials (*Runs P11 to P18: one-direction
power ratio, timed activity*). The held array saved 0.81 mW of lane 0's
compares as expected, but its operand flops and the flat compare cost as
much again, and the change added 7.8% of cell area, which put the starting
utilization at 50.18%, outside the floorplan's 48% +/- 1 point. It was not
taken. The packer's slot groups saved 0.085 mW in lane 0 and were taken.
Grouping the decoders' flags raised the encoders' share above 69%, so the
decoders keep one enable a flag. The RTL of release 1.3 therefore differs
from release 1.2 by the dictionary-off control and the packer's slot
groups, and the encoders alone stay above 65% of full load under timed
activity. The limit is listed as a miss in ``signoff/pending`` with its
figure and cause, and the compare array remains the cause.

13 Difference-domain copy compares
==================================

13.1 Principle
--------------

A word matches shift j exactly when one of its pixels equals the view
pixel it meets and every neighbour difference of the word, pixel i XOR
pixel i-1 for i from 1 to 31, equals the view's difference at i + j,
with the zero flags applied to the view. This follows by induction from
the one pixel outwards. On the stripe pattern both difference vectors are
zero except at pattern edges, so the compare array's inputs change only
where an edge appears, moves or leaves, and no longer at every change of
pixel level. The match bits are those of release 1.3 for every input.

13.2 Where the differences are formed
-------------------------------------

Both difference vectors are formed inside the compare module from the
operands of release 1.3, as listed below. Each difference is an XOR of two
neighbouring pixels, and the nets of the differences are marked ``keep`` so
that synthesis neither folds the XOR into each compare nor rebuilds the
array on raw pixels.

======================= ======================================================
Operand                 Source
======================= ======================================================
Word differences        ``word_delta``, the E2 word from the word store's
                        select XOR the same word shifted by one pixel. Bits
                        3:0 hold pixel 0 itself.
View differences        ``view_delta``, the window's select XOR the same
                        view shifted by one pixel. Only differences within
                        one window word are read, and from release 1.5 only
                        those are formed: view pixels 0, HALF and HALF + 32
                        pass through.
Word pixels             ``word``, for the anchor compares and one zero term
View pixels             ``view``, of which the compares read four pixels
======================= ======================================================

Both neighbours of a difference reach it through the same select lines,
from the same slot of the store or the same window register, so a change
of pixel level at the select moves both inputs of the XOR nearly together.
What remains is a pulse as wide as the skew between the two, which the
buffer trees of the select lines and the window register's own load at
the pointer's edge set. The timed simulation rejects a pulse shorter than
a cell's delay (*AARAU-RLC slice power*, section 2), so the glitch power of
the array is a simulation estimate at the typical corner under that rule,
and silicon still swings partly on shorter pulses. Registers for the differences, an E2
register of 128 flops loaded from E1's select and XOR gates behind each of
the three window registers, were synthesized first. They put the starting
utilization at 49.15%, outside the floorplan's 48% +/- 1 point, and were
not taken.

The compare module keeps its ports and its ``word``, ``view``, zero flag
and ``match`` signals, with the meaning they had. The window keeps the raw
pixels and the one-hot pointer of release 1.3, so the module's registers
are those of release 1.3.

13.3 Anchor compares
--------------------

At shift j one word pixel, the anchor, meets the first pixel of the mid or
high window word. The difference there would span two window words, so
the anchor and the pixel below it are compared as pixels instead:

- For j up to HALF the anchor is pixel HALF - j. It is compared with view
  pixel HALF (pixel 0 of the mid word), and pixel HALF - j - 1 with view
  pixel HALF - 1 (pixel 31 of the low word). At j = HALF the anchor is
  pixel 0 and has no pixel below it.
- For j above HALF the anchor is pixel HALF + 32 - j. It is compared with
  view pixel HALF + 32 (pixel 0 of the high word), and the pixel below
  with view pixel HALF + 31 (pixel 31 of the mid word).

Every other word pixel from 1 to 31 takes a difference compare. The match
at shift j is the AND of the two pixel compares and 30 difference compares
(31 at j = HALF). Each word pixel reaches at most three pixel compares or
zero tests, and the four view pixels reach at most 17 each.

13.4 Zero flags
---------------

The flags select between reduced terms at the end of each shift, as in
release 1.3, and never load a difference compare.

- ``zero_low`` (row start) replaces the compares below the anchor, for j
  below HALF, with a test that word pixels 0 to HALF - j - 1 are zero.
  That is the NOR of the low 4 (HALF - j) bits of ``word_delta``, since
  pixel 0 stands there as it is.
- ``zero_high`` (row end) replaces the compares from the anchor up, for j
  above HALF, with a test that the anchor pixel, read from ``word``, and
  the differences above it are zero.
- ``zero_mid`` (first row of a stripe) selects a zero word for every shift,
  which is the NOR of ``word_delta``.

13.5 Timing and area
--------------------

Both sides of the array gain one XOR behind their selects. The anchor
compares start at the store's select and the window's select as before,
with a 4-bit compare where release 1.3 had one, so their depth is
unchanged. On the routed layout of release 1.3 the paths into the E3 match
bits had about 60 ps of setup slack at the slow corner, and the path
through ``any_match`` 42 ps, which leaves room for the XOR. Synthesis gives
48,281 cells and 7,519 um2 of standard cells against 47,400 cells and
7,366 um2 for release 1.3, a starting utilization of 48.71% against
48.21% in the frozen outline, within the floorplan's 48% +/- 1 point.
Without the ``keep`` marks synthesis gave 49,834 cells and 48.92%. The
slow-corner estimate of synthesis is -5.5 ps, on the path from
``input_ready`` to ``pix_enc0_tready`` that the change does not touch
(-2.6 ps on release 1.3's RTL). The flow's repair meets that path, as on
release 1.3.

13.6 Expected power
-------------------

The toggles at the array's inputs were counted on the RTL in the
``workload``, ``encode`` and ``random`` runs of the testbench (``make
compare-toggles``), each input bit weighted by the compares that read it.
The ``encode`` run has the same encoder input as ``workload``.

========== ====== ================ ================ =====
Run        Lane   Pixel compares   Difference form  Ratio
========== ====== ================ ================ =====
workload   0      4,768,448        622,840          0.131
workload   1      3,682,112        486,500          0.132
random     0      3,688,502        3,563,525        0.966
random     1      3,650,482        3,482,134        0.954
========== ====== ================ ================ =====

The anchor compares take about half of what remains on the workload. On
the routed layout of release 1.3 the array drew 2.879 mW of lane 0's
encoder under timed activity (run P15). If its power follows its input
toggles, as the estimate of 12.2 did for the saving (0.78 mW expected,
0.81 mW measured), it falls to about 0.4 mW. The costs are the 372 XOR
gates of a lane that form the differences (124 of the word and 248 of the
view), which switch with the raw pixels but drive one net each, glitches that the selects pass into the array where a
difference is not zero, and the anchor compares, whose operands come from
two selects with different arrival times. 12.2 underestimated its costs by
a factor of three, so the change is judged only on a routed trial with
timed activity. Against run P15 (11.456 mW with the encoders alone, 17.295
mW at full load), a net saving of 0.31 mW a lane meets 65% and 0.76 mW a
lane meets the aim of 63%.

On incompressible data the differences change about as often as the
pixels (ratio 0.95 to 0.97), so the array draws about what it did, and the
XOR gates come on top. No power target is set on such data.

13.7 Tokens, throughput and latency
-----------------------------------

The match bits and the dictionary compares equal release 1.3's for every
two-state input and every content of the module's registers, the window's
pointer included. That is proved by ``make check-compare-proof`` against a
kept copy of the release 1.3 module at ``SHIFTS`` of 8, 16 and 32. The
proof is combinational: a SAT solver takes the outputs of the window and
pointer registers as free values, equal in both modules, and proves each
match bit and then the dictionary flags. A time-out fails it, and ``make
check-compare-proof-bad``, which CI runs, sees it fail on six broken copies
of the compares. In four-state simulation an unknown view pixel can make
more match bits unknown than before, because a difference reads two
pixels. The zero flags mask the unwritten history of a stripe's first
row, so this does not arise in operation. The token
decision, the packer and the decoder are unchanged, so every link word is
unchanged. The change adds no register, no stage and no stall condition,
so the encoder still takes one word a cycle, and the latency figures of
section 4 hold.

13.8 Outcome
------------

The change was measured on a routed trial of its RTL with the flow of
release 1.3 (*Runs P11 to P18: one-direction power ratio, timed activity*,
run P17). Under timed activity the encoders alone draw 8.408 mW of 13.974
mW at full load, 60.2%, against 66.2% on release 1.3 (run P15), and 58.9%
at zero delay. The compare array of lane 0's encoder fell from 2.879 to
1.257 mW, of which 0.319 mW is glitch power, and the lane from 6.034 to
4.343 mW. The decoders alone draw 42.3% of full load and idle 2.3%. With
the decoders' flags grouped as in 12.4 (run P18) the encoders' share rose
to 64.2%, above 63%, so the flags stay ungrouped by the rule of 12.4. The
change was taken without the grouping. The release layout of the same
RTL gave +33.6 ps of setup slack at the slow corner and +10.1 ps of hold
in sign-off (run F12), against +18.8 ps and +8.5 ps on release 1.3, so
the added XOR gates cost no slack that the flow could not recover.

14 The 1.2 GHz grade
====================

14.1 Grade
----------

The 1.2 GHz grade is the same level with the core clock at 833.3 ps in
functional mode. One RTL and one layout are signed off at both grades, so
a part is binned at two speeds. Everything else stays as in the 1.0 GHz
grade: die, outline, pins, regions, macros, modes, scan shift and the ring
at 10 ns, interfaces and testbench. The grade's constraints are
``constraints/rlc_slice_1g2.func.sdc``, which sets the period and reads
the common file, and its sign-off configuration is
``signoff/rlc_slice_1g2.toml``. The layout is built with the grade's
constraints.

The port budgets stay in picoseconds, so a port path loses the same 166.7
ps as an internal one. The budgets that remain at the slow corner are
listed below, before OCV, counted from the mean clock arrival at the
registers.

================= ============ ============== ==============
Path              Budget       1.0 GHz room   1.2 GHz room
================= ============ ============== ==============
Link side         450 ps       520 ps         353 ps
Pixel side        500 ps       470 ps         303 ps
Ring              4 ns         5,970 ps       5,970 ps
Register to       n/a          970 ps         803 ps
register
================= ============ ============== ==============

The decoders' 64 pixels a cycle give 76.8 Gpixel/s a slice at 1.2 GHz.
For IR analysis the macros count at 1.2 times their 1.0 GHz power.

14.2 Trial
----------

Release 1.4's RTL was laid out at 833.3 ps before any change (*Runs G1 to
G3: trial of the 1.2 GHz grade*). Its netlist as built for 1000 ps misses
by 215.4 ps at placement, with 610 failing endpoints and a total of
-61,357 ps, most of them in the encoders. Synthesized for 833.3 ps the same
RTL misses by 20.7 ps at placement, in two endpoints of the encoders' E3
loop, and the flow's repair meets it: sign-off read +14.9 ps of setup
slack and +9.1 ps of hold. What limits the grade then are the port paths,
whose budgets did not move: the input handshakes into ``input_ready`` and
``lnk_tready``, the pixel data into the word store and decoder 0's output
register.

14.3 Path groups
----------------

Each path group of the trial is listed below with its cause and the
change that answers it, cheapest first. Figures are the worst setup slack
at the slow corner in the trial: release 1.4's netlist at placement (G1),
and the RTL synthesized for the grade at placement and after routing (G2).

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - Group
     - G1
     - G2 placed
     - G2 final
     - Cause and change
   * - Encoder E3 loop: ``any_match`` to the word store's select, the bypass compare and E3
     - -215.4 ps
     - -20.7 ps
     - +16.3 ps
     - Depth mapped for area at 1000 ps, and a select of 42 loads. Synthesis for the grade (14.4.1)
   * - Word store to the dictionary's valid flags, through the hash of E1's word
     - -210.3 ps
     - +51.1 ps
     - +17.9 ps
     - As above (14.4.1)
   * - E3 to the packer's fields
     - -138.0 ps
     - >60 ps
     - +45.6 ps
     - As above (14.4.1)
   * - Into the macros: history read address, dictionary
     - -101.9 ps
     - >60 ps
     - +24.5 ps
     - As above, with the pins on the macros' west edge as before (14.4.1)
   * - E2 match bits and ``any_match`` to E3
     - -66.1 ps
     - +45.1 ps
     - +17.1 ps
     - As above (14.4.1)
   * - Parser pointer loop (``slot_select``)
     - -55.0 ps
     - +31.4 ps
     - +18.9 ps
     - As above (14.4.1)
   * - Decoder core queue, control and counters
     - -60.9 ps
     - +38.4 ps
     - +21.1 ps
     - As above (14.4.1)
   * - Packer
     - -27.1 ps
     - +55.6 ps
     - +29.0 ps
     - As above (14.4.1)
   * - Input handshakes: ``tvalid``, ``tuser`` and ``tlast`` to ``input_ready`` and ``lnk_tready``
     - -68.9 ps
     - +16.2 ps
     - +18.2 ps
     - The port inputs enter the middle of tready's next-state logic. Terms from registers, which the inputs only select (14.4.2)
   * - Pixel data into the word store (no logic)
     - >60 ps
     - >60 ps
     - +16.7 ps
     - Wire from the south edge to 768 slot registers a lane (6 slots of 128 bits). Repair margin (14.4.3)
   * - Decoder 0's output register to ``pix_dec0_tdata`` (no logic)
     - >60 ps
     - >60 ps
     - +5.0 ps
     - The register's clock arrives about 20 ps after the mean, behind the root gate and one inferred gate, and the 5% OCV on some 340 ps of insertion takes the launch late and the budget's reference early, 64 ps apart in the path report. Repair margin (14.4.3)
   * - ``lnk_encL_tready`` into the packer's skid buffer
     - -0.3 ps
     - >60 ps
     - +43.5 ps
     - As above (14.4.1)
   * - From the macros (218 ps clock to output with 10% derate)
     - >60 ps
     - >60 ps
     - >60 ps
     - None
   * - Ring crossings and resets
     - >400 ps
     - >400 ps
     - >400 ps
     - None. Their bounds are one core period

14.4 Changes
------------

14.4.1 Synthesis for the grade
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Synthesis reads the grade's constraints, so it maps every logic group for
833.3 ps. At placement the worst slack goes from -215.4 to -20.7 ps and
the failing endpoints from 610 to 2 (G1 against G2). The registers are
kept as they are, so there is no new flop, and this change alone leaves
the RTL, and with it latency, throughput and tokens, as they are. The cell
area grows from 7,519 to 7,634 um2 (1.5%), and synthesis uses four times
the SLVT cells (14.4.4). The flow and sign-off read the same constraints,
5% OCV on cells and nets and 10% on the macros included (section 10.1).

14.4.2 Tready terms from registers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The port inputs ``tvalid``, ``tuser`` and ``tlast`` enter the next-state
logic of the encoder's ``input_ready`` and ``closed`` and the parser's
``lnk_tready`` through the stop and room terms, six to seven gates before
the register in the trial. These next values are now formed twice from
registers, for a cycle with a transfer and one without, and the port
inputs only select between the terms. A transfer is ``tvalid`` with the
``tready`` register high, so the select is tied to that register, and a
clear or reset sets both registers to 0 as before. The terms are those of
release 1.4, written out:

- Encoder ``input_ready``. Both terms need the direction running, input
  not closed and room in the word queue for the word on its way and the
  next one. Without a transfer the input stays ready unless a stop is
  pending and no row is open after the cycle. With one it stays ready
  unless a stop is pending and the word ends its row. A word ends its row
  when it has ``tlast``, when it has ``tuser`` and ``row_words`` is 1, and
  without ``tuser`` when the input is dropping words (before a stripe
  start or after an error) or when the word completes ``row_words`` words.
- Encoder ``closed``. It is set by the same stop terms: a stop pending
  with no row open after a cycle without a transfer, or with a transfer of
  a word that ends its row.
- Parser ``lnk_tready``. Both terms need the direction running and input
  not closed. Without a transfer they need fewer than four stored link
  words, and either a row open or no stop pending with a row start
  allowed. With a transfer they need fewer than four stored words with the
  new one, and either a word with ``tuser`` and without ``tlast``, or a
  word without ``tuser`` or ``tlast`` in a stripe already seen, or no stop
  pending with a row start allowed and no row started by the word itself.
  A row start is allowed when none was taken in the cycle before and at
  most 7 words of earlier rows are owed, as in section 5.7 of the
  interface specification, and the time bounds of section 4.2 hold. The parser's ``input_closed`` keeps its logic.

The terms are marked ``keep``, so that synthesis does not fold the inputs
back into them. The path from the port is then a buffer, an inverter and
two or three gates, which should gain 60 to 100 ps on it. There is no new
flop and a few gates more. The next values are those of release 1.4 for
every input and register state: ``make check-ready-proof`` proves every
output and register input of the encoder and the parser equal to kept
copies of release 1.4's modules, with the port inputs, the ``tready``
registers and every other register free. Handshakes, latency, throughput
and tokens therefore do not change, and the power changes by a few gates.
The RTL of release 1.5 differs from release 1.4's only in these two
modules and in the compare module (14.4.5), whose outputs the compare
proof holds to release 1.3's.

14.4.3 Repair margin
^^^^^^^^^^^^^^^^^^^^

The flow repairs setup to 20 ps after the tree, and the repair round on
the routed layout first mends setup to 5 ps on the extracted wires and
then recovers power down to 18 ps as before. The trial repaired to 0 ps
ended at +4.3 ps in the flow's final report. The output register of the
decoder and the store's data inputs have no logic to restructure, and the
pins, regions and outline are frozen, so sizing and buffering are what
serves them. The cost is a few hundred cells of upsizing.

14.4.4 Threshold voltages
^^^^^^^^^^^^^^^^^^^^^^^^^

Synthesis and repair may use LVT, RVT and SLVT cells anywhere but in the
flops, which stay LVT. The trial's final layout had 4.1% SLVT cells
against the limit of 32%, so no swap rule is needed. LVT and SLVT cells
add leakage, which counts in the idle and one-direction ratios. At 1.2 GHz
the dynamic power is 1.2 times that at 1.0 GHz for the same activity a
cycle, so the idle share falls. The fast corner's hold repair sees faster
cells on short paths, and the trial kept +9.1 ps of hold.

14.4.5 Removed gates
^^^^^^^^^^^^^^^^^^^^

The two view differences that span window words, 8 XOR gates a lane that
drive nothing (design review R14-14), are no longer formed: those nibbles
of ``view_delta`` pass the view through. The match bits are unchanged,
which ``make check-compare-proof`` proves.

14.4.6 Not taken
^^^^^^^^^^^^^^^^

The changes below were weighed and not taken, since synthesis for the
grade left their groups with positive slack:

- The parser's token lengths decoded for every offset ahead of the pointer
  loop, which would make the loop a select. The loop keeps +18.9 ps.
- A registered store select for E3, which would start the E3 loop at a
  flop. The loop keeps +16.3 ps, and the select would add 6 flops a lane.
- A register stage between the pixel inputs and the word store. It would
  add 128 flops a lane and a cycle to the encoder's pipeline, against a
  group that keeps +16.7 ps.
- Useful skew on the port registers. Their arrivals must stay within 30 ps
  of the mean, and the trial's spread was 18.0 ps.

14.5 Area
---------

The grade's netlist must fit the frozen outline with a starting
utilization of at most 51.0% (section 7.1), route clean with the M7
reservation and keep the 800 spare cells of section 7.5. Synthesis for the
grade gave 7,575 to 7,634 um2 of cells in the trials, 48.89% to 49.08%.

14.6 The 1.0 GHz grade on the same layout
-----------------------------------------

The 1.0 GHz constraints differ only in the period, so every internal path
gains 166.7 ps of setup slack on the same layout and every port path
gains the same. Hold, the clock tree, the port-register spread and the
electrical checks do not depend on the period.

14.7 Synchronizers
------------------

The crossings between ``clk`` and ``ring_clk`` end in two-flop
synchronizers (section 5). At 833.3 ps the first stage has 166.7 ps less
time to resolve than at 1.0 GHz, about 690 ps after its clock to output
and the second stage's setup, and samples 1.2 times as often. With a
resolution time constant of 15 ps and a window of 10 ps, both assumed for
the kit's flops at the slow corner, and a request that changes at most
once in 100 ns, the mean time between failures of one synchronizer is
about 10^15 s at 1.2 GHz, some 10^5 times less than at 1.0 GHz and far
beyond the part's life. The figures are an estimate: the kit gives no
resolution data, and none was simulated.

14.8 Power and IR drop at both grades
-------------------------------------

Leakage does not scale with the clock, and the clock tree and the
always-clocked logic scale with it, so the ratios of section 10 can be
worse at either grade. Both are measured on the final layout, with timed
and zero-delay activity at each grade's period, and the static IR drop is
analysed by each grade's sign-off run, with the macros at 1.5 and 3.0 mW
for the 1.0 GHz grade and at 1.8 and 3.6 mW for the 1.2 GHz grade.

14.9 Outcome
------------

The release layout is run G5, the RTL of ``e1809a4`` built at 833.3 ps
(*Runs G4, G5 and F13 to F15: layout of the release 1.5 RTL*). The
figures against the plan are listed below.

=================================== ================= =================
Figure                              1.2 GHz grade     1.0 GHz grade
=================================== ================= =================
Setup, sign-off, slow corner        +27.7 ps          +194.4 ps
Setup, flow's final report          +29.1 ps          n/a
Hold, sign-off, fast corner         +9.1 ps           +9.1 ps
Port-register spread                13.0 ps           13.0 ps
Decoder throughput                  76.8 Gpixel/s     64 Gpixel/s
Decoder latency                     8 cycles          8 cycles
Starting utilization                48.99%            48.99%
SLVT cells                          11.34%            11.34%
Encoders alone, timed               59.3%             59.4%
Decoders alone, timed               43.8%             43.9%
Idle, timed                         2.9%              3.1%
Full load, standard cells, timed    17.62 mW          14.72 mW
Leakage of full load                0.60%             0.72%
Static IR drop VDD, full load       1.71%             1.43%
=================================== ================= =================

Synthesis for the grade (14.4.1) took the trial from -215.4 ps at
placement to a layout that met 833.3 ps. The tready terms (14.4.2) moved
the input handshakes from the worst sign-off paths of run G3 (+15.2 and
+16.7 ps) to +29.6 and +41.7 ps, and with ``closed`` sharing them the
worst path of the final layout is the pixel data into the word store. The
repair margin (14.4.3) raised the flow's final report from +4.3 to +14.7
ps on the trial RTL. The leakage rose fivefold against release 1.4, with
11.34% SLVT cells and no power recovery in the repair round, and the idle
share stays at 3.1% at most. No change of 14.4.6 was needed.

15 The portrait outline
=======================

15.1 Derivative
---------------

A chip that tiles the slices side by side along its link edge needs the
slice narrower. The portrait outline is a derivative of release 1.5 with
the same RTL (``e1809a4``), netlist, macros, modes, clocks, port prefixes,
port budgets, testbench and both speed grades, in a die of width to height
about 1 to 1.6 whose area is at most the landscape die's 32,393.3 um2. Its
levels are ``rlc_slice_tall`` (1.0 GHz) and ``rlc_slice_tall_1g2`` (1.2
GHz), and one portrait layout, built at 833.3 ps, is signed off at both
grades. The top module stays ``rlc_slice``. The landscape layout of release
1.5 stays as released and rebuilds byte for byte.

The derivative is a variant of the one flow. ``make layout OUTLINE=tall``
reads ``flow/config.mk`` and then ``flow/outline_tall.mk``, which sets the
outline and the macro plan, and keeps its layout, own checks, hand-off
views and sign-off runs under ``build/tall``. Every other setting and
script is the landscape outline's.

15.2 Outline
------------

The core is sized as in section 7.1 from release 1.5's netlist (7,605.4
um2 of cells) and the macros (7,490.6 um2), rows and sites rounded in
pairs, with the die margin of 2.16 um on every side. At the 48% of section
7.1 the die would be about 33,000 um2, over the landscape die's area, so
the core starts at 49.02%, inside the band of 47% to 51% that section 7.1
allows the 1.2 GHz grade's netlist. The die is 83 times 1.728 um wide, as
the landscape die is 131 times, so that slices abutted east to west keep
the sites (0.054 um) and the M3, M5 and M7 tracks (0.036, 0.048 and 0.064
um) on one grid.

================= ============================= =====================
Item              Size                          Target
================= ============================= =====================
Die               143.424 x 225.720 um          n/a
Die area          32,373.7 um2                  at most 32,393.3 um2
Die, width to     1 to 1.574                    1 to 1.55 to 1 to 1.65
height
Core              139.104 x 221.400 um          n/a
Rows              820 of 0.27 um                even
Start             49.02% utilization            47% to 51%
================= ============================= =====================

15.3 Columns and macros
-----------------------

The four columns run north to south from link port to pixel port, lane 0
in the west half and lane 1 in the east half as mirror images, encoder 0,
decoder 0, decoder 1 and encoder 1 from west to east. At 139.1 um the core
cannot hold the landscape plan's eight macro slots side by side, which
take 100.3 um and would leave channels of 8 um. Each direction's three
macros therefore form one stack on the outer side of its column: the
dictionary (16.72 x 84.00 um) above the two history banks (8.36 x 28.00 um
each), all three with their back edge on one line. The encoders' stacks
stand on the west and east core edges and the decoders' back to back at
the centre. Pins stay on the west edge in R0, so the lane 0 encoder and
the lane 1 decoder are placed MY and the other two R0, and each stack's
pins face its column. The history banks are narrower than the
dictionary, so a column widens beside them.

The stacks are centred in height: the history banks from 41.04 to 97.12
um and the dictionaries from 99.36 to 183.36 um, which leaves 38.9 um on
the pixel side and 40.2 um on the link side at full width. The history
banks lie toward the pixel ports, beside the encoders' input stages and
compare logic and the decoders' output stages. The keep-outs are those of
the landscape outline, 3.0 um beside a macro and 1.08 um above and below.
The channel widths are listed below, between the macros and without the
keep-outs.

=================================== ============== ================
Channel                             Between        Without
                                    macros         keep-outs
=================================== ============== ================
Encoder and decoder of a lane,      35.03 um       29.03 um
beside the dictionaries
Beside the history banks            51.75 um       45.75 um
Landscape outline, one column       28.81 um       22.81 um
=================================== ============== ================

A lane's two columns share one channel between its encoder and decoder
stacks, so the placer divides it between them, and each column gets about
15 um beside the dictionaries. The long paths of the columns, the pixel
data into the word store and the decoders' output and link input
registers, therefore run further than in the landscape outline, and the
dictionary's pins lie on average about 70 um north of the word store and
compare logic. The netlist is that of release 1.5, so sizing and
buffering serve these paths. Run H1 measured them at global route before
the plan was kept (15.9).

15.4 Pins
---------

The pins follow section 7.3 on the narrower edges. The north edge carries
530 signal pins (four streams of 132, ``clk`` and ``rst_n``) and the south
edge 528, on M5, which is vertical, over spans that split the shared
channels at their centre line. The narrowest span, decoder 0's 31.3 um for
132 pins, leaves 0.237 um a pin against the M5 pitch of 0.048 um, so every
pin takes its own track with at least three free tracks between. The
landscape outline's edges give 0.42 um a pin. The M7 reservation holds no
pins. The ring, scan, ``ring_clk`` and ``ring_rst_n`` pins are on the west
edge on M4: the ring at the north-west corner and the scan pins above and
below the lane 0 encoder's stack, none beside it.

The ring control region (24.8 x 12.4 um) and ``rlc_control``'s region
(45.3 x 22.6 um) lie under parts of the encoder 0 and decoder link spans.
Both regions let other cells in, so the link port registers are not
pushed away, and runs H1 and H3 found the link-side port paths 25 ps or
more from their budget.

15.5 Clock
----------

``clk`` and ``rst_n`` enter at the centre of the north edge, as in the
landscape outline, and the four root gates stand below them. The tree
spans the core's 221.4 um from north to south, and its farthest sink lies
about 290 um from the pin, against 250 um in the landscape outline. The
west edge at mid-height, the other choice, is taken by the lane 0
encoder's stack from 41 to 183 um, so the clock would cross the stack on
M5 and M6 and the root gates would move to the west side. The root would
be about 40 um closer to the core's centre, worth about 10 ps of
insertion delay and 1 ps of OCV on a port path, which does not pay for a
clock route over a macro.

A shorter tree is not worth building either. The 5% OCV on some 340 ps of
insertion costs about 64 ps on a port path at 1.2 GHz, and a tree 10%
shorter would give back about 6 ps, against a custom trunk whose branches
the tree builder no longer balances. The targets are the landscape
outline's: port registers within 30 ps of the mean arrival at every
corner, on the north and the south edge alike, and macro clock pins about
40 ps ahead of their drivers. The longer reach was estimated to add about
10 ps to the landscape tree's 349 ps of mean insertion delay at the slow
corner.

15.6 Layers and power
---------------------

Signals route on M2 to M7 with a third of the M7 tracks reserved as in
section 7.4, in 47 strips of 16 tracks every 48 tracks over the full
height (752 of 2,241 tracks, 33.6%), open in the hand-off LEF. M7 runs
north to south, so the chip's bus crosses the slice along its long side.
The grid is that of section 8. The bumps stand on the 50 um grid from 25
um in at the south-west die corner, 3 columns by 5 rows, 8 VDD and 7 VSS
in a checkerboard. The north row at y = 225 um lies 0.72 um inside the
die edge, so only the part of its pads inside the die (4 source points
on each M9 strap of its net, against 9 elsewhere) feeds the block. Every
bump column stands inside the core, so the extra VDD strap that the
landscape outline's east column needs is not drawn.

Slices abutted at the die pitch would each see the chip's bump array at
another offset. The chip must therefore place the portrait slices at a
pitch of 150 um, three bump columns, which keeps the bumps 25 um in from
every slice's south-west corner and leaves 6.58 um between slices. The
checkerboard is then turned over in every other slice, with a VSS bump at
the south-west corner, and that polarity is analysed too (``make
ir-flipped``).

The landscape outline's worst drop was 1.71% (VDD, 1.2 GHz) and 1.43%
(VDD, 1.0 GHz) at full load, which is 2.14% and 1.79% at 1.25 times full
load, with the macros at the specification's powers. The portrait die
has the same current, bump count and area, so the estimate is the same
within a few tenths of a percent. The hot spots are the clock taps of the
history banks, whose macros carry their full power over a small area, and
these now stand on the core's west and east edges and at the centre, 25
um or more from the nearest bump of each net. Both rails are analysed at
both grades by the sign-off runs and drawn by ``make ir-maps``.

15.7 Regions and spares
-----------------------

The ring region stays in the north-west corner and the control region at
the top centre, sized from their cells as in the landscape outline. The
800 spare cells follow the rule of section 7.5, which shares 40 clusters
among the units by their placed cells. Run H3 gave 12 and 11 clusters to
the encoders, 5 and 6 to the decoders, one each to the ring and the north
port rows, and two each to the control and the south port rows.

15.8 Scripts and checks
-----------------------

The variant changes the files below. With the default settings every
script gives the landscape layout of release 1.5 byte for byte, which a
rebuild of it shows (15.10).

=============================== ==============================================
File                            Change
=============================== ==============================================
``flow/outline_tall.mk``        The outline, the aspect, the macro plan and
                                the die bounds that the floorplan check holds
``flow/config.mk``              Reads an outline's settings after its own
``flow/macros.tcl``             The stacked plan beside the landscape one
``flow/pins.tcl``               Column spans and the west stack from the plan
``flow/pdn.tcl``                The extra east strap only where a pair
                                crosses the core edge
``Makefile`` and includes       ``OUTLINE`` selects the build folder, the
                                sign-off configurations and the power sources
``scripts/check_floorplan.tcl`` The stacked plan's rules, the die's ratio and
                                area, with bad inputs of the portrait kind
``signoff/rlc_slice_tall*``     Configurations of both grades and the power
                                sources of the portrait layout
=============================== ==============================================

The own checks, the hand-off, the power ratios at both grades, the IR
maps and the polarity run all take ``OUTLINE=tall``. The portrait's limits
are the landscape levels' with the die area, and they stand in the locked
limits files of both levels.

15.9 Trial
----------

Run H1 placed release 1.5's netlist in the first portrait floorplan and
routed it globally at 833.3 ps (*Run H1: trial of the portrait outline*).
Against the landscape layout G5 it kept +33.6 ps of setup at global route
(G5 +35.4 ps), with no overflow, 5.7% more wire and a port-register spread
of 18.2 ps. The encoders' loops were no worse, and the groups that run the
length of a column lost up to 14 ps: the pixel data into the word store
and the decoders' output and link input registers. The floorplan was kept
for routing.

15.10 Outcome
-------------

The release layout is run H3, the netlist of ``e1809a4`` in the corrected
die, built at 833.3 ps (*Runs H2, H3 and F16 to F18: layout of the
portrait outline*). The figures against the plan are listed below with
the landscape layout's.

=================================== ================= ================= =================
Figure                              Portrait, 1.2 GHz Portrait, 1.0 GHz Landscape, 1.2 GHz
=================================== ================= ================= =================
Setup, sign-off, slow corner        +14.3 ps          +181.0 ps         +27.7 ps
Setup, flow's final report          +13.2 ps          n/a               +29.1 ps
Hold, sign-off, fast corner         +8.4 ps           +8.4 ps           +9.1 ps
Mean insertion delay, sign-off      344.7 ps          344.7 ps          349.0 ps
Port-register spread                13.2 ps           13.2 ps           13.0 ps
Starting utilization                49.02%            49.02%            48.99%
SLVT cells                          12.66%            12.66%            11.34%
Encoders alone, timed               58.8%             58.9%             59.3%
Decoders alone, timed               44.2%             44.4%             43.8%
Idle, timed                         2.8%              3.1%              2.9%
Full load, standard cells, timed    17.44 mW          14.57 mW          17.62 mW
Static IR drop, worst rail, full    2.03% (VSS)       1.70% (VSS)       1.71% (VDD)
load, of 0.7 V
=================================== ================= ================= =================

The portrait layout meets every target at both grades. Its worst paths are
the pixel data into the word stores, which run further in the narrower
columns and keep +14.3 ps at 1.2 GHz. The clock tree is 4 ps shorter than
the landscape one, since the root gates are no farther from the centre of
the taller core, against the estimate of 10 ps longer. The static drop is
about a fifth higher, with the worst point between the decoders' stacks
at the centre, and stays within the limit in both bump polarities. Run L9
rebuilt the landscape layout with the variant's scripts and their default
settings, byte for byte equal to run G5 in every final file.

16 Clock network and power recovery
===================================

16.1 Derivative
---------------

Release 1.7 plans the clock network of both outlines at both grades. The
levels (``rlc_slice``, ``rlc_slice_1g2``, ``rlc_slice_tall``,
``rlc_slice_tall_1g2``), the locked limits, the RTL of ``e1809a4``, the
netlist, macros, modes, clocks, pins, outlines and testbench are those of
release 1.6. Only flow settings and flow scripts change, and both outlines
read the same scripts. The tree of releases 1.0 to 1.6 was the tree
builder's stock tree on RVT buffers with a skew bound of 35 ps and the
macros on early taps. Its survey on layouts G5 and H3 is the *Clock
network baseline of release 1.6* record, and its figures are those of the
table in 16.9. With the settings of release 1.7 the scripts no longer
rebuild G5 and H3, which rebuild from release 1.6's own commit.

16.2 Where the baseline loses
-----------------------------

The survey points at four causes, each with its own fix below.

* About two thirds of the 345 to 349 ps of insertion delay lie between a
  root gate and the lower gates of its branch, on three to six RVT buffer
  levels. Faster buffers shorten exactly that part.
* The skew is set by the offsets of whole gate domains from the mean, up
  to 15 ps either way, and not by the spread inside a domain. Each gate
  domain ends on a leaf stage of its own, which the builder does not
  balance against the other domains to better than that.
* Of about 3,850 hold buffers, about half pad the input ports' first
  registers by three to four BUFx2 or BUFx4 cells each, and about two
  fifths pad scan shift paths between registers of different gate
  domains, which the stitching by location joins. The worst hold slack
  through most buffers lies 20 to 40 ps above the repair's margin, because
  the repair also pads ends that meet their margin narrowly.
* The leakage is that of the SLVT cells (85% of it), and almost all of them
  lie on paths with 40 ps or more of setup slack at the slow corner.

16.3 Tree cells and balance
---------------------------

The tree is built from the twelve LVT buffers of the kit (BUFx2 to BUFx24,
``CLOCK_BUFFERS``) and is balanced on the clock alone, with no skew spent
on data paths (``CLOCK_TIMING_DRIVEN`` 0). The builder's bound stays at
the release target of 25 ps (``CLOCK_SKEW_LIMIT``), and its leaves keep
their own sizing: up to 64 register pins and a slew aim of 37.5 ps at the
slow corner. In the trial an LVT tree came out about 50 ps shorter than an
RVT tree built with the same options, with fewer buffers and less internal
power. LVT buffers leak more than RVT ones, and the clock cells' leakage
is part of the leakage figure of 16.9.

After the tree the builder's own evening-out runs once with a skew aim of
20 ps (``CLOCK_EVEN_SKEW``), for skew alone. The offsets of whole gate
domains are trimmed on the routed layout by threshold voltage
(``flow/skew_trim.tcl``), with the extracted parasitics at which the
figure is judged. The earliest or the latest registers, alternately, get
the lowest clock cell on their path whose registers all lie clear of the
other end moved to a slower or a faster flavour. A swap keeps the cell's
size, footprint and pins, so it needs no new placement or routing. It is
kept only if the skew falls, the worst setup slack at the slow corner in
the functional mode stays at or above the lower of 16 ps
(``CLOCK_TRIM_SETUP_FLOOR``) and its value before the trim, and the worst
hold slack over both corners and both modes stays at or above the lower
of 0 ps and its value before the trim. Cells above a macro clock pin keep
their flavour, so that the taps' lead stays. The trim was also tried right
after the tree (``CLOCK_TRIM_AT_TREE``), where routing then undid most of
its gain (16.8).

The tree's root nets and the upper half of its levels take the builder's
non-default rule of double spacing (``CLOCK_NDR`` half). Leaf nets keep
the default rule. The rule costs one track beside each of some 300 clock
nets on M4 to M6, against the M7 reservation and the portrait columns'
15 um beside the dictionaries, and it lowers the coupling of the nets that
switch at every cycle. The kit's LEF gives no current rating, so
electromigration on the clock nets is not checked. A trunk net of some
50 fF draws about 40 uA on average at 1.2 GHz, about 0.3 mA RMS and about
1.4 mA during an edge of 25 ps, and no net is widened. A rule on every
level was tried (16.8).

16.4 Gates
----------

The four root gates stay one row group under the clock pin at the centre
of the north edge (``flow/root_gates.tcl``). Moving each one towards the
centre of its column would lengthen the ungated trunk, which switches at
every cycle, by more than it shortens the gated branch, and at full load
all four branches switch. The lower gates stay where placement puts them,
beside their registers. Two further steps were tried and are not adopted
(16.8): placement that prices the registers' clock pins and lines them up
along their clock (``CLOCK_PLACEMENT_POWER``), and lower gates that drive
their registers directly as leaves of the tree
(``CLOCK_GATES_AS_LEAVES``).

16.5 Macro taps
---------------

The macros' clock pins stay on early taps of their own gated tree, 40 ps
ahead of their drivers at the slow corner (``MACRO_CLOCK_LEAD``), each
through one tap buffer beside its pins. The worst static drop of release
1.6 lies at a tap buffer of the lane 0 decoder's history bank, a cell that
switches at every cycle next to a macro that draws its own current. The
tap cells keep their sizes (BUFx2 to BUFx12f, chosen by the script for
the lead), and the drop at the taps is read in the IR maps of both rails.

16.6 Scan chains
----------------

The chains stay 16 on ``clk`` and one on ``ring_clk``, cut into slices of
equal length from north to south and walked as a snake of two lanes from
and back to the west edge. Within a lane the registers of one gate domain
now follow each other, the domains in the order of their mean position
along the lane (``SCAN_GROUP_DOMAINS``), so that few shift paths cross
from one branch of the tree to another. The move of a synchroniser's
first stage off a chain's end stays as it was.

16.7 Hold repair and leakage recovery
-------------------------------------

Hold repair may use the kit's hold buffers HB1xp67 to HB4xp67, which the
platform's list of cells not to use had barred together with every other
``xp`` cell. At the fast corner, where hold binds, and a light load,
HB2xp67 to HB4xp67 give 1.3 to 2.3 times the delay of a BUFx2 in one cell,
and HB1xp67 about the same delay in 20% less area. The repair after the tree and at global route aims at 0 ps
(``HOLD_SLACK_MARGIN``), the repair round on the extracted wires at 0 ps
again (``ECO_HOLD_MARGIN``), and sign-off judges the result. At both steps
the repair also pads ends that meet hold narrowly, which keeps 8 to 10 ps
of hold at the fast corner. A margin just under 0, at which it pads none,
halved the hold buffers at the tree but moved 550 to 650 of them into the
repair round, onto the pixel input paths among others, and cost up to
12 ps of setup after routing (16.8). The repair round's setup repair aims
at 25 ps (``ECO_SETUP_MARGIN``), since its own hold repair and the
rerouting of the nets that it changes take 4 to 5 ps, and its power
recovery by resizing is left out (``ECO_RECOVER_POWER`` 0), since every
resized cell is routed again.

A stage on the routed layout (``flow/leakage.tcl``, variant ``leak``)
follows the repair round. It first trims the skew (16.3) and then
recovers leakage. It moves cells from SLVT to LVT and from LVT to RVT,
same cell and size, only where every path through the cell keeps 20 ps of
setup slack at the slow corner in the functional mode
(``LEAKAGE_SETUP_MARGIN``), and port paths 4 ps more
(``LEAKAGE_PORT_GUARD``), and hold of 0 ps at both corners in both modes,
on the extracted parasitics. The 20 ps are the 15 ps target with room for
the difference between the flow's timer and sign-off's. A path already
under the margin keeps its slack. Clock cells, spare cells, tie cells and
the synchronizers' flops stay, the synchronizers because a slower flop
resolves more slowly. A flavour swap changes no geometry, so the stage
needs no routing, and its end check fails the run if any slack fell
under its floor. The thread count is pinned, so that the stage repeats
exactly.

16.8 Trial
----------

Each change was tried at the tree and at global route in both outlines,
from the placement of G5 and H3 (*Clock network trial of release 1.7*).
The table there lists insertion delay, skew, clock and hold buffers,
setup and hold by path group, overflow, wire and an estimate of clock
power from the workload's activity. The changes that the trial justified
are those of 16.3 to 16.7.

16.9 Targets
------------

The figures to reach are listed below, for each outline against its
release 1.6 layout. Every figure is taken at sign-off or from the final
layout's own checks, at the slow corner unless stated.

===================================== =============== =============== =====================
Figure                                G5 (landscape)  H3 (portrait)   Target, each outline
===================================== =============== =============== =====================
Clock power, full load, 1.2 GHz,      4.96 mW         4.41 mW         at least 15% lower
timed
Skew over all registers               21.7 ps         29.7 ps         at most 25 ps
Hold buffers                          3,874           3,814           at least 40% fewer
Leakage, standard cells, TT           0.106 mW        0.119 mW        at least 30% lower
Mean insertion delay                  349.0 ps        344.7 ps        no longer
Port-register spread, every corner    13.0 ps         13.2 ps         within 30 ps
Setup at 1.2 GHz, sign-off            +27.7 ps        +14.3 ps        at least +15 ps
Setup, flow's final report            +29.1 ps        +13.2 ps        non-negative
Hold, both corners, both modes        +9.1 ps         +8.4 ps         non-negative
Power ratios, SLVT share, gated       release 1.6     release 1.6     within their limits
flops, utilization band
===================================== =============== =============== =====================

Each item of 16.3 to 16.7 serves the figures as follows. The LVT tree
serves insertion delay and clock power, and the evening-out skew alone,
at some cost in both. The trim serves skew and, through it, the hold
buffers between gate domains. The scan order serves the shift hold
buffers, the hold cells the port hold buffers, and the leakage stage the
leakage. The port-register spread is the largest distance of a port
register's clock arrival from the mean of all registers (section 9). A
figure that three different attempts miss stays open with its best value
and its cause.

16.10 Outcome
-------------

The release layouts are runs G6 (landscape) and H4 (portrait), built at
833.3 ps with the settings of 16.3 to 16.7 (*Runs G6, H4 and F19 to F22:
layouts of release 1.7*). Both give SIGNOFF PASS at both grades with the
committed views judged by ``rebuilt``, and every own check passes. The
figures against the targets of 16.9 are listed below.

=================================== ================= =================
Figure                              G6 (landscape)    H4 (portrait)
=================================== ================= =================
Clock power, full load, 1.2 GHz     4.068 mW (-17.9%) 4.297 mW (-2.6%)
Skew over all registers, slow       23.2 ps           21.1 ps
Hold buffers                        2,196 (-43.3%)    1,922 (-49.6%)
Leakage, standard cells, TT         0.034 mW (-68%)   0.028 mW (-76%)
Mean insertion delay, slow          289.3 ps          285.7 ps
Port-register spread, slow and fast 10.9, 10.6 ps     12.4, 10.7 ps
Setup at 1.2 GHz, sign-off          +18.9 ps          +20.6 ps
Setup, flow's final report          +20.0 ps          +19.8 ps
Hold, sign-off, fast                +10.1 ps          +10.7 ps
SLVT cells                          1.93%             1.40%
=================================== ================= =================

Every target is met but the portrait outline's clock power. Its stock tree
of release 1.6 already had 226 fewer buffers than the landscape one's, and
the balanced LVT tree took its clock buffers' internal power down by 7%
only, while the leaf nets, the macro taps and the lower gates, which carry
the registers' own load, stayed as they were. The two changes that saved
more in the trial, placement that prices the clock pins and lower gates
as leaves of the tree, broke the skew target, so the figure stays open at
-2.6%.

17 Hand-off clean-up
====================

17.1 Derivative
---------------

Release 1.8 takes up the points of release 1.7 that a receiving physical
design team reads first. The levels, the locked limits, the RTL of
``e1809a4``, the netlist, macros, modes (``func``, ``shift``), clocks,
pins and outlines are those of release 1.7. Flow settings, flow scripts,
the shift mode's constraints and the power grid at the macro clock taps
change, and both outlines read the same scripts. Release 1.7's layouts G6
and H4 were measured first (*Hand-off survey of release 1.7*), and the
items below give each change with the figure that it must reach.

17.2 Findings
-------------

The survey of G6 and H4 found the following.

* The kit's hold cells HB1xp67 to HB4xp67 were free for every repair.
  Port buffering took HB1xp67 as its smallest buffer (597 and 433 port
  buffers), and the setup repairs took it as a repeater (201 in G6 and 295
  in H4). G6's placement missed by 311.2 ps on the lane 0 encoder's
  history addresses, whose logic placement pulled 70 um towards the
  row-length registers of the control unit and drove over x1 cells. No
  hold cell lies on those 12 paths.
* Clock wire ran on M4 to M7, the platform's default for clock nets. M7
  carried 2,707 um of G6's 23,532 um of clock wire and 3,211 um of H4's,
  of which 731 and 614 um ran in the second track beside a reserved strip.
  No clock wire used the first track.
* ``scan_en`` reaches 11,003 scan flops, 366 clock gate test enables and
  9 gates of the macro enable logic through 620 (G6) and 597 (H4) buffers
  and inverters on 11 levels. Its worst slew is 309.2 and 315.8 ps against
  the 320 ps of Liberty. It was held by case analysis in both modes and
  was never timed.
* Padded ends finish with a median hold slack of 33 ps at the fast corner.
  The repairs pad ends that meet hold already: the repair round found no
  violation and still padded 1,388 ends of G6, and the global route repair
  padded 915 ends beyond its 276 violations. Each pad is at least one
  HB1xp67 of about 16 ps.
* The worst static drop with timed activity is 3.05% of 0.63 V on H4's
  VSS at 1.25 times full load at 1.2 GHz, at the clock tap of the lane 0
  decoder's low history bank. The rows there end at the bank's keep-out.
  The nearest M5 strap of VSS stands just outside the rows, in the
  keep-out, where it meets no rail, so the tap is fed from one side over
  4 um of M2 rail from the next strap inside the rows.
* A search for spares by type finds 25,473 cells of the 16 spare types in
  G6, of which 800 are spares. The change's own assignment already takes
  spares by name and open outputs, and nothing checked their count.

17.3 Hold cells
---------------

The hold cells join the cells that no repair may use
(``DONT_USE_CELLS``) and are freed only while hold is repaired
(``HOLD_CELLS``, ``flow/hold_pads.tcl``): after the tree, at global route
and in the repair round. The flow's repair step, which mends setup and hold in
one call, is split into a setup call and a hold call for that. Port
buffering, placement repair and the setup repairs then take BUFx2 and
larger buffers. Hold repair may still resize a port buffer to a hold cell,
which serves hold. The setup call keeps its own hold check, whose pads are
BUF cells.

The figures to reach: no hold cell in a role other than a hold pad or a
cell resized by hold repair, placement's worst setup at 1.2 GHz at least
-41.7 ps (5% of the period) in both outlines, and cells and cell area no
more than G6's and H4's.

17.4 Clock layers
-----------------

The tree is routed on M4 to M6 (``CLOCK_ROUTING_LAYERS``, set before
global route in ``flow/grt_pre.tcl``). M7 then carries no clock wire, so
the bound on clock wire beside a reserved strip is 0 um and no coupling to
the chip's bus needs to be modelled. The cost is the M7 share of the clock
wire, 2.7 mm in G6 and 3.2 mm in H4. M7 runs north to south, so its wire
moves to M5, the only other vertical layer of the tree, of about the same
resistance per um on the tree's wide nets. The tree is built on an M5
estimate (``flow/parasitics.tcl``) and is not built again for the change.
The figures to reach: no clock wire on M7, skew at most 25 ps, and mean
insertion delay no more than 5 ps above release 1.7's (289.3 ps in G6,
285.7 ps in H4). A layout that misses the delay keeps the layers and
lists the miss with its cause.

17.5 Scan enable
----------------

The shift mode's constraints no longer hold ``scan_en`` by case analysis.
It keeps the input budget of the scan ports, 40% of the shift period
(4 ns) at most and 0 ns at least after the clock's mean arrival at the
registers. The arrival is read at each corner from a register near the
mean, so the fast corner's hold is timed against the fast corner's tree.
The ring chain shifts on ``ring_clk``, so in the shift mode the port is
timed against ``ring_clk`` too, with the same budget. Sign-off then times
both transitions at the slow and fast corners to every scan flop's
``SE``, every clock gate's test enable and the macro enable logic, setup
and hold, at 10 ns. Capture runs at the shift period too, with no
at-speed capture. The functional mode keeps ``scan_en`` at 0. The net
stays a buffered tree built by the design repair, with its slews within
Liberty's, and its worst slew is reported by ``make flow-scan-en``. The
integration notes give the required setup and hold at the block's port
against the clock edge at ``clk``. The timing run is shown to fail on a
budget that cannot be met.

17.6 Scan order
---------------

The chains are stitched again after the tree
(``SCAN_ORDER_BY_ARRIVAL``, ``flow/scan_restitch.tcl``). Most shift hold
buffers of release 1.7 pad links from one gate domain into the next, with
a hold skew at the fast corner of 10 ps or more net of the clock path that
the two registers share. Each chain keeps its registers and its ends, and
each run of one gate domain stays in one piece. A run is reversed or
ordered again (its leaf clock nets by falling arrival, each band of leaves
within 5 ps walked from the nearest register), and neighbouring blocks of
one to three runs are swapped, so that a link crosses from the later
domain into the earlier one. The changes are taken by the hold skew above
8 ps that they remove per um of scan wire that they add, while the net
added wire stays within 1%. The change is taken if a trial shows fewer
hold buffers on scan paths at no more than 2% more scan wire, and no chain
may end on a synchronizer's first stage.

17.7 Hold surplus
-----------------

Hold repair at global route and in the repair round pads only the ends
that miss their margin (``HOLD_MISSED_ONLY``). The repair after the tree
keeps its padding of ends that meet hold narrowly, since its wires are
estimates from placement. The repair round's margin is 5 ps
(``ECO_HOLD_MARGIN``), and it mends setup once more after its hold repair
(``ECO_SETUP_AFTER_HOLD``), since pads on the pixel input paths can take
their setup. The leakage stage and the skew trim keep 2 ps of hold
(``LEAKAGE_HOLD_MARGIN``). Hold buffers are counted by role: every
instance that a hold repair inserted, of any cell, which gives release
1.7's 2,196 and 1,922. The figures to reach: hold buffers no more than
those, padded ends' median hold slack at the fast corner at most 20 ps,
and hold non-negative at both corners in both modes at sign-off. Release
1.7's hold of +10.1 and +10.7 ps is not a floor, since it was the
surplus that this item removes.

17.8 IR drop with timed activity
--------------------------------

The static drop is mapped on both rails at 1.25 times each grade's full
load with the activity of the timed workload (``make ir-timed``), beside
sign-off's figure on zero-delay activity. The map runs the router's grid
analysis with sign-off's macro powers and feed points. Where a rail comes
within 0.2 points of 3%, the grid is strengthened at its worst point. In
the portrait outline an M5 strap of each net is added at the row ends
beside each history bank's clock pins wherever no strap of that net lies
inside the rows within 1.5 um of their end (``PDN_TAP_STRAPS``). A strap
in the keep-out beyond the row end meets no rail and does not count. The
straps stay on M5 and change nothing on M7, M8 or M9.

The percentages of these maps are taken of 0.63 V, the supply of the slow
corner at which the block is specified, at 1.25 times full load, against
the requirements' 3%. Sign-off's own figure is a share of its 0.7 V
supply at full load, against the locked 2.4%, and the two are not
compared as percentages. The router's solver reads 1% to 11% more drop
than sign-off's on the same inputs (*Hand-off survey of release 1.7*,
section 8), so the maps are the more pessimistic figure. The figure to
reach: every rail under 2.8% of 0.63 V at 1.25 times full load with timed
activity.

17.9 Spare search
-----------------

The metal-only change finds its spares by their mark: the spare script's
instance names, every input on its cluster's tie-low net and every output
open (``make spare-search``, ``ECO_STEP=spares``). The search must find
exactly the 800 spares on each release layout and none of the repair's
cells, and it stops on a wrong count, on a marked cell with a live output
and on a renamed live cell (``make metal-eco-spares-bad``). The change's
later steps take spares only from its list. On a layout after a change,
whose used spares drive live nets, the count to expect is the base
layout's less the spares used (``ECO_SPARE_COUNT``).

17.10 Portrait clock power
--------------------------

The portrait outline's clock power target of release 1.7 stays open
unless a fourth attempt of a different kind meets it with the skew held.
No such attempt is planned for this release.

17.11 Trial
-----------

Each change is tried at the tree and at global route in both outlines and
set beside G6 and H4 (*Hand-off trial of release 1.8*): insertion delay,
skew, clock and hold buffers, setup and hold by path group, overflow,
wire and the clock power estimate.

17.12 Targets
-------------

The figures to reach are listed below. Where the target says "no more",
release 1.7's figure is the floor in each outline, with no tolerance. The
other figures have the targets given.

===================================== =============== =============== =====================
Figure                                G6 (landscape)  H4 (portrait)   Target, each outline
===================================== =============== =============== =====================
Hold cells outside hold repair        798             728             none
Placement setup at 1.2 GHz            -311.2 ps       -5.9 ps         at least -41.7 ps
Cells, cell area                      57,945,         57,579,         no more
                                      9,134 um2       9,101 um2
Clock wire on M7                      2,707 um        3,211 um        none
Skew over all registers               23.2 ps         21.1 ps         at most 25 ps
Mean insertion delay                  289.3 ps        285.7 ps        at most 5 ps longer
``scan_en`` slack, both transitions,  not timed       not timed       non-negative
both corners, setup and hold
Shift hold buffers, scan wire         353             437             fewer, at most 2%
                                                                      more wire
Hold buffers                          2,196           1,922           no more
Padded ends, median hold, fast        33.2 ps         32.6 ps         at most 20 ps
IR, 1.25 x full load, timed           2.45% VDD       3.05% VSS       under 2.8%
Spares found                          by type only    by type only    800 exactly
Clock group power, 1.2 GHz            4.068 mW        4.297 mW        no more
Leakage, standard cells, TT           0.034 mW        0.028 mW        no more
Port-register spread, every corner    10.9 ps         12.4 ps         within 30 ps
Setup at 1.2 GHz, sign-off            +18.9 ps        +20.6 ps        at least +15 ps
Setup, flow's final report            +20.0 ps        +19.8 ps        non-negative
Hold, both corners, both modes        +10.1 ps        +10.7 ps        non-negative at
                                                                      sign-off
===================================== =============== =============== =====================

The power ratios, the SLVT share, the gated flops and the utilization band
stay within their limits. A figure that three different attempts miss
stays open with its best value and its cause.

17.13 Outcome
-------------

The release layouts are runs G7 (landscape) and H5 (portrait), built at
833.3 ps with the settings of 17.3 to 17.9 (*Runs G7, H5 and F23 to F26:
layouts of release 1.8*). Both give SIGNOFF PASS at both grades with the
committed views judged by ``rebuilt``, and every own check passes. The
figures against the targets of 17.12 are listed below.

===================================== ================ ================
Figure                                G7 (landscape)   H5 (portrait)
===================================== ================ ================
Hold cells outside hold repair        none             none
Placement setup at 1.2 GHz            +3.2 ps          +12.9 ps
Cells, cell area                      57,009,          57,075,
                                      9,092.1 um2      9,101.2 um2
Clock wire on M7                      none             none
Skew over all registers, slow         23.3 ps          20.3 ps
Mean insertion delay, slow            282.2 ps         288.1 ps
``scan_en`` least hold, fast          27.0 ps          17.6 ps
Shift hold buffers, scan wire         36, +1.0%        84, -4.6%
Hold buffers                          912              1,149
Padded ends, median hold, fast        25 to 30 ps      25 to 30 ps
IR, 1.25 x full load, timed           2.43% VDD        2.26% VSS
Spares found                          800              800
Clock group power, 1.2 GHz            4.050 mW         4.215 mW
Leakage, standard cells, TT           0.030 mW         0.027 mW
Port-register spread, slow and fast   12.4, 10.5 ps    9.9, 8.3 ps
Setup at 1.2 GHz, sign-off            +20.3 ps         +20.3 ps
Setup, flow's final report            +20.0 ps         +20.0 ps
Hold, sign-off, fast                  +4.9 ps          +6.1 ps
===================================== ================ ================

Every target is met but two. The padded ends finish a median of 25 to
30 ps above their margin, against 20 ps: the tree's repair pads on
placement estimates, routing then adds delay to the padded paths, and
padding only misses at the tree as well left the portrait layout short of
setup and shift hold. The portrait cell area is 0.3 um2 over H4's, since
its port buffers are BUFx2 where H4's were HB1xp67. Both stay open with
these figures, and so does the portrait clock power target of release
1.7 (4.215 mW, 4.5% below release 1.6's).

18 Decoder row start, stop and drop
===================================

18.1 Derivative
---------------

Release 1.9 mends the decoder's parser and core so that four rules of the
interface specification hold for every input: the stop at once while a
direction drops input (section 4.3), the drop of section 5.5 for every
error whichever stage finds it, and the 6-word rule and the latency bound
of section 5.7 for every row that a link word with ``tuser`` does not start
inside the row in progress. The levels, locked limits, macros, modes,
clocks, pins, outlines and flow settings are those of release 1.8. The RTL
changes in ``rlc_dec_parser``, ``rlc_dec_core``, ``rlc_dec``, ``rlc_lane``
and ``rlc_dict_ram``, and both outlines are laid out again from a new
synthesis.

18.2 Design
-----------

The changes are listed below, each with the rule that it serves.

* Stop (4.3). The parser's input side treats the direction as dropping
  while D1 is in its drop or stripe-wait mode and no stored link word with
  ``tuser`` ends the drop. A stop pending then closes the input at once, and a link word
  taken meanwhile opens no row unless it has ``tuser``. D1 enters the drop
  in the cycle after it finds an error, so ``tready`` is low from the
  second cycle after the error. Without a stop pending the input stays open
  within a row as before, so a dropped row's words keep flowing.
* Row start gate (5.7). The count of owed words of section 4 counts words
  entering the output register, not issues at D4, so the rule is judged
  at the port. It is 9 bits wide, enough for the rows that stray stripe
  starts can queue (at most eleven rows of 32 words), and it is never
  cleared while the direction runs, so a dropped row's blank row stays
  owed until its ``tlast`` word comes. The finish count of section 4
  bounds the time to the last word of earlier rows, so a row is taken only
  when its first word can follow within 9 cycles.
* Drop (5.5). The decoder's dictionary valid flags move into the parser
  and the dict token is checked at D2 (section 3). An invalid entry then
  ends its row at D2 as a reserved opcode does at D1: the rest of the row
  is blanked, D1's token of the same cycle is dropped, and the link words
  are dropped from right behind the broken token. The core no longer reads
  the macro wrapper's flag. A dropped row that a link word with ``tuser``
  cuts off gives no row, and its words leave the owed count. A token that
  runs into a word with ``tuser``, a literal at nibble 31 included, is
  rejected at D1 as before, since D1 reads the ``tuser`` of the word that
  follows.

Words sent at the port and the order of the output do not change for a
stream without errors. In this release the gate took a row one or two
cycles later than before, where the old count at D4 had let it in with 7
words to send, so a row whose first word needed 8 or 9 cycles followed the
rows before it after a gap. Section 19 removes that gap.

18.3 Checks
-----------

The decoder rules testbench (``tests/decrules``, ``make check-decrules``)
was written from the interface specification for these rules. It runs
eight cases at ``SHIFTS`` 32 and 8 and at 1.0 and 0.8333 ns, and judges
every row start, every row whose link words come back to back, every stop
and every pixel word against the reference model. It fails in every run on
the RTL of release 1.8 (``make check-decrules-before``). The sign-off
configurations take it as an extra bench. The proof of the tready terms
against release 1.4 (section 14.4.2) now covers the encoder alone, since
the parser's terms change by design.

18.4 Outcome
------------

(*Runs G8, H6 and F27 to F30: decoder mend and layouts of release 1.9*.)
The decoder rules testbench passes all 52 runs on the mended RTL, with at
most 6 words of earlier rows to send at a row start and at most 9 cycles of
latency. The new synthesis has 50,893 cells and 11,037 flops, and both
outlines were laid out with the flow of release 1.8 and give SIGNOFF PASS
at both grades with the committed views judged by ``rebuilt``. Every own
check passes. The figures are listed below.

===================================== ================ ================
Figure                                G8 (landscape)   H6 (portrait)
===================================== ================ ================
Setup at 1.2 GHz, sign-off            +20.0 ps         +20.5 ps
Setup at 1.0 GHz, sign-off            +186.7 ps        +187.2 ps
Hold, sign-off, fast                  +5.6 ps          +5.1 ps
Clock skew, sign-off                  27.3 ps          32.9 ps
Port-register skew, sign-off          15.0 ps          20.2 ps
Placed cells, cell area               59,517,          59,252,
                                      9,310.4 um2      9,291.8 um2
SLVT share                            6.54%            6.64%
Full load at 1.2 GHz, standard cells  17.16 mW         17.35 mW
Encoders, decoders alone, idle        57.2, 45.5,      58.5, 44.0,
                                      2.6%             2.3%
IR, worst rail, 1.2 GHz sign-off      1.62% VDD        1.44% VSS
===================================== ================ ================

In this release the gate cost a cycle between rows where a row taken with 6
words to send needed 8 cycles for its first word (a row that opens with a
literal), so such rows offered back to back reached 97.2% of one word a
cycle. The workload kept 64 pixels a cycle.

19 Decoder row start without a gap
==================================

19.1 Derivative
---------------

Release 1.10 changes the decoder's row start gate so that the latency
bound, the rate of one word a cycle and the row start rule of the interface
specification (section 5.7) hold together. In release 1.9 the next stripe's
first row took 10 or 11 cycles behind a row broken at one of its last
tokens, a row that opens with a literal took 10 cycles behind a row whose
link words filled the store, and every row that opens with a literal
followed the row before after a gap of one cycle. The levels, locked
limits, macros, modes, clocks, pins, outlines and flow settings are those
of release 1.9, except that hold repair leaves the cells that drive output
ports alone. The RTL changes in ``rlc_dec_parser`` only, and both outlines
are laid out again from a new synthesis.

19.2 Design
-----------

The changes are listed below, each with the rule that it serves.

* Row start limit (5.7). The gate takes a row start with at most 7 words of
  earlier rows to send after its edge, so a row whose first word needs 8
  cycles follows the 7 words without a gap.
* Finish count (5.7). A row's first token adds the cycle of the row start
  rule only when it is a single word that does not complete its row.
  Release 1.9 added it to every row start and so held back rows behind a
  first copy run by a cycle.
* Parse bound (5.7). With the parser in the last row taken, a row start
  also needs few enough of that row's words left to parse that the new
  row's first token reaches D1 by the third cycle after its transfer, one
  cycle of it for an error among those tokens. Release 1.11 counts them
  as section 4.2 gives (section 20).
* Drop (5.5, 5.7). After an error D1 passes every stored link word of the
  broken row in one cycle, up to the word after its ``tlast`` or up to a
  word with ``tuser``. A word with ``tuser`` that the drop reaches has its
  first token parsed in that cycle, where release 1.9 spent a cycle leaving
  the drop. The blank rows of dropped rows still leave one link word a
  cycle.
* Store (5.7). ``tready`` counts a store slot as free at the edge at which
  D1 leaves its word or a drop step passes it. An error found at D1 counts
  the drop step after it, once. A row's second link word then follows its
  first on the next cycle although the last row's words fill the store,
  which a first literal needs. One flop a lane holds the count of that
  step.
* Output ports. Hold repair runs with the cells that drive output ports and
  the port nets marked ``dont_touch``, so hold is padded ahead of the port
  cell, and the swap of setup pads to hold cells skips a pad that drives a
  port. Every output then allows the 92.16 fF of a ``BUFx2`` port cell,
  which ``make check-output-drive`` checks in the timing views.

19.3 Checks
-----------

The decoder rules testbench (section 12 of the test plan) holds a row start
to 7 words and fails on a gap between two rows that keep up in the terms of
section 5.7 of the interface specification. Four cases are added:
``error_tail``, ``late_store`` and ``literal_gap`` for the three faults of
release 1.9, and ``random_errors``, stripes with a format error of every
kind in about one row in six. Each fails on release 1.9's RTL in all four
runs, as ``make check-decrules-before`` shows. ``make
check-output-drive-bad`` sees the output check fail on release 1.9's
landscape views.

19.4 Outcome
------------

(*Runs G9, H7, F31 to F34 and I5: row start gate and layouts of release
1.10*.) The decoder rules testbench passes all 72 runs of its 18 cases on
the new RTL, with at most 7 words of earlier rows to send at a row start,
a latency of at most 9 cycles behind a format error and 8 otherwise, and
no gap between rows that keep up. The new synthesis has 50,099 cells and
11,039 flops. Both outlines were laid out again, give SIGNOFF PASS at both
grades with the committed views judged by ``rebuilt``, and pass every own
check. The figures are listed below.

===================================== ================ ================
Figure                                G9 (landscape)   H7 (portrait)
===================================== ================ ================
Setup at 1.2 GHz, sign-off            +20.2 ps         +20.1 ps
Setup at 1.0 GHz, sign-off            +186.9 ps        +186.8 ps
Hold, sign-off, fast                  +5.4 ps          +5.2 ps
Clock skew, sign-off                  29.1 ps          27.5 ps
Port-register skew, sign-off          14.9 ps          14.6 ps
Placed cells, cell area               57,941,          57,705,
                                      9,232.0 um2      9,198.8 um2
Smallest output load limit            92.16 fF         92.16 fF
SLVT share                            5.53%            4.22%
Full load at 1.2 GHz, standard cells  17.28 mW         17.57 mW
Encoders, decoders alone, idle        56.8, 45.8,      57.6, 44.8,
                                      2.3%             2.2%
IR, worst rail, 1.2 GHz sign-off      1.70% VDD        1.42% VSS
===================================== ================ ================

Rows that open with a literal now follow the rows before them without a
gap (``literal_gap`` sends 192 words in 192 cycles at ``row_words`` 8),
and the workload keeps 64 pixels a cycle.

20 Decoder stop after a row too long, and the parse bound
=========================================================

20.1 Derivative
---------------

Release 1.11 mends two faults of release 1.10's decoder parser. A disable
that became pending while the decoder dropped the rest of a row too long
could close the input inside the next stripe's first row, so that the
decoder never stopped (interface specification, section 4.3). A row that
opens with a literal, offered in the cycle in which the row start rule
admitted it behind a row of as many link words as pixel words, was taken a
cycle late and followed the row before after a gap (section 5.7). The
levels, locked limits, macros, modes, clocks, pins and outlines are those
of release 1.10. The RTL changes in ``rlc_dec_parser`` only, and the flow
keeps output port cells out of every repair after placement. Both outlines
are laid out again from a new synthesis.

20.2 Design
-----------

The changes are listed below, each with the rule that it serves.

* Stored slots (4.3, 5.5, 5.7). Each store slot's offset from the parse
  slot is formed in 2 bits, so a slot numbered below the parse slot counts
  as stored when the store wraps. The stop, ``tready`` and the row start
  gate read these flags. With a 3-bit offset the drop missed a stored word
  with ``tuser`` after a row too long, and the stop took the input as
  dropping while the next stripe's row was open.
* Parse bound (5.7). At most 2 words of the last row may be left to parse
  after the current cycle, and the token at D1 counts as parsed in this
  cycle when its words are stored, the queue has room and D2 finds no
  invalid entry (section 4.2). The held and the taken cases then share one
  bound, and the reserve of one cycle for an error stays.
* Output ports. The cells that drive output ports and the port nets are
  ``dont_touch`` through every setup repair, the repair round's design
  repair and its power recovery, as they were through hold repair. A
  setup repair at global route had sized a port inverter down to ``INVx1``,
  which allows 46.08 fF.

20.3 Checks
-----------

The stop testbench (section 10 of the test plan) gains the case
``too_long``, which sweeps the disable over 48 cycles around a row too long
and the next stripe. The decoder rules testbench (section 12 of the test
plan) judges the gap rule of section 5.7 as now worded and gains
``literal_admit`` and ``late_error``. ``too_long`` and ``literal_admit``
fail on release 1.10's RTL in every run (``make check-stop-before``, ``make
check-decrules-before``), and ``late_error`` fails with the parse bound one
word higher (``make check-decrules-late-bound``).


20.4 Outcome
------------

(*Runs G10, H8, F35 to F38 and I6: parser mend and layouts of release
1.11*.) The decoder rules testbench passes all 80 runs of its 20 cases and
the stop testbenches all twelve runs of their six cases on the new RTL.
At most 7 words of earlier rows are owed at a row start, the latency is at
most 9 cycles behind a format error and 8 otherwise, no pair of rows that
section 5.7 of the interface specification covers has a gap, and a stop
in any of 48 cycles around a row too long ends in state 0. The new
synthesis has 49,939 cells and 11,039 flops. Both outlines were laid out
again, give SIGNOFF PASS at both grades with the committed views judged by
``rebuilt``, and pass every own check. The figures are listed below.

===================================== ================ ================
Figure                                G10 (landscape)  H8 (portrait)
===================================== ================ ================
Setup at 1.2 GHz, sign-off            +20.1 ps         +12.6 ps
Setup at 1.0 GHz, sign-off            +186.8 ps        +179.3 ps
Hold, sign-off, fast                  +5.3 ps          +5.7 ps
Clock skew, sign-off                  32.3 ps          39.6 ps
Port-register skew, sign-off          17.6 ps          23.1 ps
Placed cells, cell area               57,925,          58,531     ,
                                      9,244.7 um2      9,253.4 um2
Smallest output load limit            92.16 fF         92.16 fF
SLVT share                            5.21%            5.96%
Full load at 1.2 GHz, standard cells  16.88 mW         17.37 mW
Encoders, decoders alone, idle        56.7, 45.9,      56.9, 45.7,
                                      2.3%             2.3%
IR, worst rail, 1.2 GHz sign-off      1.64% VDD        1.44% VSS
===================================== ================ ================

A row behind one whose link words the decoder held back with its store
full, which section 5.7 does not cover, can still follow after a gap of
one cycle (``orders32`` of ``literal_admit``: 768 words in 774 cycles).
The workload keeps 64 pixels a cycle.
