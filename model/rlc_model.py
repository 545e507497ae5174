#!/usr/bin/env python3
# ==============================================================================
# rlc_model.py          reference model of the slice coding
# ==============================================================================

import argparse
import sys
from collections import Counter, namedtuple
from dataclasses import dataclass

# ==============================================================================
# Sizes and opcodes
# ==============================================================================

WORD_PIXELS     = 32
WORD_BITS       = 128
WORD_MASK       = (1 << WORD_BITS) - 1
LINK_NIBBLES    = 32
DICT_ENTRIES    = 256
RUN_WORDS_MAX   = 32
ROW_WORDS_MIN   = 8
ROW_WORDS_MAX   = 32
SHIFTS_MIN      = 8
SHIFTS_MAX      = 32
SHIFTS_DEFAULT  = 16
COUNTER_MAX     = 0xFFFF

OPCODE_LITERAL  = 0x8
OPCODE_FRAMING  = 0xE
OPCODE_PAD      = 0xF

COPY_NIBBLES    = 3
DICT_NIBBLES    = 3
LITERAL_NIBBLES = 33

StreamWord = namedtuple("StreamWord", "data last user")
PixelWord  = namedtuple("PixelWord", "data last user underrun")


# ==============================================================================
# Words, pixels and hash
# ==============================================================================

def pixels_to_word(pixels):
    word = 0
    for i, pixel in enumerate(pixels):
        word |= (pixel & 0xF) << (4 * i)
    return word


def word_to_pixels(word):
    return [(word >> (4 * i)) & 0xF for i in range(WORD_PIXELS)]


def words_to_row(words):
    row = 0
    for k, word in enumerate(words):
        row |= word << (WORD_BITS * k)
    return row


def row_to_words(row, row_words):
    return [(row >> (WORD_BITS * k)) & WORD_MASK for k in range(row_words)]


def shifted_word(previous, k, shift):
    """Word k of the copy of row `previous` at `shift` pixels."""
    base = WORD_PIXELS * k + shift
    if base >= 0:
        return (previous >> (4 * base)) & WORD_MASK
    return (previous << (-4 * base)) & WORD_MASK


def word_hash(word):
    index = 0
    for j in range(16):
        byte = (word >> (8 * j)) & 0xFF
        turn = j % 8
        index ^= ((byte << turn) | (byte >> (8 - turn))) & 0xFF
    return index


def shift_order(shifts):
    order = [0]
    for distance in range(1, shifts // 2):
        order += [-distance, distance]
    order.append(-(shifts // 2))
    return order


def check_sizes(row_words, shifts):
    if not ROW_WORDS_MIN <= row_words <= ROW_WORDS_MAX:
        raise ValueError(f"row_words {row_words} outside 8 to 32")
    if shifts % 2 or not SHIFTS_MIN <= shifts <= SHIFTS_MAX:
        raise ValueError(f"SHIFTS {shifts} is not even in 8 to 32")


# ==============================================================================
# Tokens
# ==============================================================================

@dataclass(frozen=True)
class Token:
    kind: str
    shift: int = 0
    length: int = 1
    index: int = 0
    word: int = 0


def copy_token(shift, length):
    return Token("copy", shift=shift, length=length)


def dict_token(index):
    return Token("dict", index=index)


def literal_token(word):
    return Token("literal", word=word)


FRAMING_TOKEN = Token("framing")


def token_value(token):
    """Token bits t[4n-1:0] and the nibble count n."""
    if token.kind == "copy":
        field = token.shift & 0x1F
        value = ((token.length - 1) << 7) | ((field >> 2) << 4) | (field & 0x3)
        return value, COPY_NIBBLES
    if token.kind == "dict":
        value = 0x4 | (token.index & 0x3) | ((token.index >> 2) << 4)
        return value, DICT_NIBBLES
    if token.kind == "literal":
        return OPCODE_LITERAL | (token.word << 4), LITERAL_NIBBLES
    if token.kind == "framing":
        return OPCODE_FRAMING, 1
    raise ValueError(f"unknown token kind {token.kind}")


def token_nibbles(token):
    value, count = token_value(token)
    return [(value >> (4 * j)) & 0xF for j in range(count)]


def token_size(opcode):
    """Nibble count from the first nibble, or 0 for a reserved opcode."""
    if opcode < 0x4:
        return COPY_NIBBLES
    if opcode < 0x8:
        return DICT_NIBBLES
    if opcode == OPCODE_LITERAL:
        return LITERAL_NIBBLES
    return 0


def parse_token(nibbles):
    """Token from its nibbles, nibble 0 first. Field ranges are not checked."""
    value = 0
    for j, nibble in enumerate(nibbles):
        value |= nibble << (4 * j)
    opcode = nibbles[0]
    if opcode < 0x4:
        field = ((value >> 4) & 0x7) << 2 | (value & 0x3)
        shift = field - 32 if field & 0x10 else field
        return copy_token(shift, ((value >> 7) & 0x1F) + 1)
    if opcode < 0x8:
        return dict_token(((value >> 4) & 0x3F) << 2 | (value & 0x3))
    if opcode == OPCODE_LITERAL:
        return literal_token((value >> 4) & WORD_MASK)
    raise ValueError(f"reserved opcode {opcode:x}")


def row_nibbles(tokens):
    nibbles = []
    for token in tokens:
        nibbles += token_nibbles(token)
    return nibbles


def pack_row(tokens):
    """Link words of one row: tokens from nibble 0, pad nibbles after."""
    return pack_nibbles(row_nibbles(tokens))


def pack_nibbles(nibbles):
    nibbles = nibbles + [OPCODE_PAD] * (-len(nibbles) % LINK_NIBBLES)
    words = []
    for start in range(0, len(nibbles), LINK_NIBBLES):
        word = 0
        for q, nibble in enumerate(nibbles[start:start + LINK_NIBBLES]):
            word |= nibble << (4 * q)
        words.append(word)
    return words


# ==============================================================================
# Dictionary
# ==============================================================================

class Dictionary:
    def __init__(self):
        self.entries = [0] * DICT_ENTRIES
        self.valid = [False] * DICT_ENTRIES
        self.inserts = []

    def clear(self):
        self.valid = [False] * DICT_ENTRIES

    def insert(self, word):
        index = word_hash(word)
        self.entries[index] = word
        self.valid[index] = True
        self.inserts.append((index, word))
        return index

    def holds(self, word):
        index = word_hash(word)
        return self.valid[index] and self.entries[index] == word


# ==============================================================================
# Encoder
# ==============================================================================

class Encoder:
    """One encoder direction, fed pixel words in transfer order.

    Words before the first stripe start are dropped, as they are after a
    framing error, until the next word with tuser. dict_off may change
    between words, as the ring control does at a word boundary.
    """

    def __init__(self, row_words, shifts=SHIFTS_DEFAULT, dict_off=False):
        check_sizes(row_words, shifts)
        self.row_words = row_words
        self.shifts = shifts
        self.dict_off = dict_off
        self.order = shift_order(shifts)
        self.dictionary = Dictionary()
        self.previous = 0
        self.words = []
        self.tokens = []
        self.run = None
        self.in_stripe = False
        self.stripe_first = False
        self.output = []
        self.rows = []
        self.counts = Counter()

    def push(self, data, last=False, user=False):
        if user:
            if self.words:
                self.counts["framing_tuser"] += 1
                self._end_row(framing=True)
            self._start_stripe()
        elif not self.in_stripe:
            self.counts["dropped_words"] += 1
            return

        self._code_word(data)

        # Row end by count or by tlast
        if len(self.words) == self.row_words:
            if not last:
                self.counts["framing_no_tlast"] += 1
            self._end_row(framing=not last)
        elif last:
            self.counts["framing_tlast_early"] += 1
            self._end_row(framing=True)

    def _start_stripe(self):
        self.dictionary.clear()
        self.previous = 0
        self.in_stripe = True
        self.stripe_first = True
        self.counts["stripes"] += 1

    def _matches(self, k, shift, word):
        return shifted_word(self.previous, k, shift) == word

    def _code_word(self, word):
        k = len(self.words)
        self.words.append(word)
        self.counts["words"] += 1

        # Extend the open run
        if self.run is not None:
            shift, length = self.run
            if length < RUN_WORDS_MAX and self._matches(k, shift, word):
                self.run = (shift, length + 1)
                return
            self._close_run()

        # New run at the first matching shift
        for shift in self.order:
            if self._matches(k, shift, word):
                self.run = (shift, 1)
                return

        # Dictionary, else literal with insert. With dict_off a word that
        # the dictionary holds is a literal too and takes its entry again.
        if self.dictionary.holds(word) and not self.dict_off:
            self._send(dict_token(word_hash(word)))
        else:
            self.dictionary.insert(word)
            self._send(literal_token(word))

    def _close_run(self):
        if self.run is not None:
            self._send(copy_token(*self.run))
            self.run = None

    def _send(self, token):
        self.tokens.append(token)
        self.counts[token.kind] += 1

    def _end_row(self, framing):
        self._close_run()
        if framing:
            self.counts["framing_errors"] += 1
            self.in_stripe = False
        else:
            self.previous = words_to_row(self.words)
        self.rows.append(list(self.tokens))

        # A framing error leaves the row's link words without tlast and adds
        # one word of the reserved token, so that the far decoder always
        # meets an error: a pad where a token is due, or a row too long.
        link = pack_row(self.tokens)
        if framing:
            link += pack_row([FRAMING_TOKEN])
        for position, data in enumerate(link):
            user = self.stripe_first and position == 0
            self.output.append(StreamWord(data, position == len(link) - 1, user))
        self.counts["link_words"] += len(link)
        self.stripe_first = False
        self.words = []
        self.tokens = []


# ==============================================================================
# Decoder
# ==============================================================================

class Decoder:
    """One decoder direction, fed link words in transfer order.

    After a format error the broken row runs to the first link word with
    tlast at or after the word where the error was found. Each later link
    word with tlast, up to the next tuser, gives one blanked row. This keeps
    the blanked rows in step with the rows that the link framing shows.
    """

    def __init__(self, row_words, shifts=SHIFTS_DEFAULT):
        check_sizes(row_words, shifts)
        self.row_words = row_words
        self.shifts = shifts
        self.dictionary = Dictionary()
        self.previous = 0
        self.words = []
        self.carry = []
        self.row_open = False
        self.state = "wait"
        self.absorbing = False
        self.stripe_first = False
        self.output = []
        self.errors = []
        self.counts = Counter()

    def push(self, data, last=False, user=False):
        if user:
            if self.state == "row" and self.row_open:
                self._fail("stray stripe start")
            self._start_stripe()
        elif self.state == "wait":
            return
        elif self.state == "drop":
            if last and self.absorbing:
                self.absorbing = False
            elif last:
                self._emit_blank(self.row_words)
            return

        self._parse(data, last)

    def _start_stripe(self):
        self.dictionary.clear()
        self.previous = 0
        self.words = []
        self.carry = []
        self.row_open = False
        self.state = "row"
        self.absorbing = False
        self.stripe_first = True
        self.counts["stripes"] += 1

    # --------------------------------------------------------------------------
    # Parser
    # --------------------------------------------------------------------------

    def _parse(self, data, last):
        nibbles = self.carry + [(data >> (4 * q)) & 0xF for q in range(LINK_NIBBLES)]
        self.carry = []
        self.row_open = True
        position = 0

        while True:
            if position == len(nibbles):
                if last:
                    self._fail("row too short")
                return

            size = token_size(nibbles[position])
            if size == 0:
                self._fail("reserved opcode", last)
                return
            # A token that runs past a tlast word is lost with its row
            if position + size > len(nibbles):
                if last:
                    self._fail("row too short")
                else:
                    self.carry = nibbles[position:]
                return

            token = parse_token(nibbles[position:position + size])
            position += size
            if not self._apply(token, last):
                return

            # Row complete, rest of the link word unread. A row that is too
            # long has all its words, so it goes out as decoded and only the
            # rows after it are blanked.
            if len(self.words) == self.row_words:
                self._end_row()
                if not last:
                    self._fail("row too long", last)
                return

    def _apply(self, token, last):
        left = self.row_words - len(self.words)
        if token.kind == "copy":
            if not -(self.shifts // 2) <= token.shift < self.shifts // 2:
                self._fail("shift out of range", last)
                return False
            if token.length > left:
                self._fail("run past the row end", last)
                return False
            for _ in range(token.length):
                self._emit_word(shifted_word(self.previous, len(self.words), token.shift))
        elif token.kind == "dict":
            if not self.dictionary.valid[token.index]:
                self._fail("invalid entry", last)
                return False
            self._emit_word(self.dictionary.entries[token.index])
        else:
            self.dictionary.insert(token.word)
            self._emit_word(token.word)
        self.counts[token.kind] += 1
        return True

    # --------------------------------------------------------------------------
    # Output
    # --------------------------------------------------------------------------

    def _emit_word(self, data):
        user = self.stripe_first and not self.words
        self.words.append(data)
        last = len(self.words) == self.row_words
        self.output.append(PixelWord(data, last, user, False))
        self.counts["words"] += 1

    def _end_row(self):
        self.previous = words_to_row(self.words)
        self.words = []
        self.row_open = False
        self.stripe_first = False
        self.counts["rows"] += 1

    def _emit_blank(self, count):
        # A blanked first word of a stripe keeps its tuser
        for _ in range(count):
            user = self.stripe_first and not self.words
            self.words.append(0)
            last = len(self.words) == self.row_words
            self.output.append(PixelWord(0, last, user, True))
        self.counts["blank_words"] += count
        self.words = []
        self.stripe_first = False

    def _fail(self, reason, last=True):
        self.counts["format_errors"] += 1
        self.errors.append((reason, len(self.output)))
        if self.row_open:
            self._emit_blank(self.row_words - len(self.words))
        self.words = []
        self.carry = []
        self.row_open = False
        self.state = "drop"
        self.absorbing = not last


# ==============================================================================
# Streams and counters
# ==============================================================================

def encode_stream(words, row_words, shifts=SHIFTS_DEFAULT, dict_off=False):
    encoder = Encoder(row_words, shifts, dict_off)
    for word in words:
        encoder.push(word.data, word.last, word.user)
    return encoder


def decode_stream(words, row_words, shifts=SHIFTS_DEFAULT):
    decoder = Decoder(row_words, shifts)
    for word in words:
        decoder.push(word.data, word.last, word.user)
    return decoder


def stripes_to_stream(stripes):
    """Pixel stream of stripes given as lists of rows of words."""
    stream = []
    for stripe in stripes:
        for row_index, row in enumerate(stripe):
            for k, data in enumerate(row):
                stream.append(StreamWord(data, k == len(row) - 1, row_index == 0 and k == 0))
    return stream


def ring_count(value):
    return min(value, COUNTER_MAX)


# ==============================================================================
# Case file format
# ==============================================================================

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def stream_line(word):
    return f"{(word.user << 1) | word.last:01x}{word.data:032x}"


def pixel_line(word):
    flags = (word.underrun << 2) | (word.user << 1) | word.last
    return f"{flags:01x}{word.data:032x}"


def stream_from_values(values):
    return [StreamWord(value & WORD_MASK, (value >> 128) & 1, (value >> 129) & 1)
            for value in values]


# ==============================================================================
# Command line
# ==============================================================================

def print_counts(counts, handle):
    for key in sorted(counts):
        print(f"{key:20s} {counts[key]}", file=handle)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Slice coding reference model")
    parser.add_argument("command", choices=["encode", "decode"])
    parser.add_argument("input", help="stream words, 33 hex digits a line")
    parser.add_argument("output", help="expected output words")
    parser.add_argument("--row-words", type=int, default=32)
    parser.add_argument("--shifts", type=int, default=SHIFTS_DEFAULT)
    parser.add_argument("--dict-off", action="store_true", help="encoder sends no dict token")
    arguments = parser.parse_args(argv)

    stream = stream_from_values(read_hex(arguments.input))
    if arguments.command == "encode":
        model = encode_stream(stream, arguments.row_words, arguments.shifts, arguments.dict_off)
        lines = [stream_line(word) for word in model.output]
    else:
        model = decode_stream(stream, arguments.row_words, arguments.shifts)
        lines = [pixel_line(word) for word in model.output]

    with open(arguments.output, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    print_counts(model.counts, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
