# ==============================================================================
# test_model.py         self-checks of the reference model
# ==============================================================================

import contextlib
import os
import random
import tempfile
import unittest

import rlc_model as model
from rlc_model import StreamWord


# ==============================================================================
# Helpers
# ==============================================================================

def random_word(generator):
    return generator.getrandbits(model.WORD_BITS)


def structured_stripe(generator, row_words, rows, shifts):
    """Rows that mix copies at every shift, repeats and new words."""
    stripe = []
    previous = 0
    seen = []
    for _ in range(rows):
        words = []
        for k in range(row_words):
            choice = generator.random()
            if choice < 0.5 and previous:
                shift = generator.randrange(-(shifts // 2), shifts // 2)
                words.append(model.shifted_word(previous, k, shift))
            elif choice < 0.7 and seen:
                words.append(generator.choice(seen))
            elif choice < 0.8:
                words.append(0)
            else:
                words.append(random_word(generator))
                seen.append(words[-1])
        stripe.append(words)
        previous = model.words_to_row(words)
    return stripe


def flat(stripes):
    return [word for stripe in stripes for row in stripe for word in row]


def pixel_data(decoder):
    return [word.data for word in decoder.output]


def link_of_rows(rows, row_words, shifts=model.SHIFTS_DEFAULT):
    """Link stream of one stripe given as token lists, one list a row."""
    stream = []
    for row_index, tokens in enumerate(rows):
        link = model.pack_row(tokens)
        for position, data in enumerate(link):
            stream.append(StreamWord(data, position == len(link) - 1,
                                     row_index == 0 and position == 0))
    return stream


def copy_row(row_words):
    return [model.copy_token(0, row_words)]


# ==============================================================================
# Hash and token coding
# ==============================================================================

class TokenCoding(unittest.TestCase):

    def test_hash_examples(self):
        self.assertEqual(model.word_hash(0), 0x00)
        self.assertEqual(model.word_hash(0x01), 0x01)
        self.assertEqual(model.word_hash(0x01 << 8), 0x02)
        self.assertEqual(model.word_hash(0x03 << 56), 0x81)
        self.assertEqual(model.word_hash(0x01 << 64), 0x01)
        self.assertEqual(model.word_hash(0x0F8080), 0xBD)
        self.assertEqual(model.word_hash(model.WORD_MASK), 0x00)

    def test_copy_examples(self):
        self.assertEqual(model.token_nibbles(model.copy_token(0, 1)), [0x0, 0x0, 0x0])
        self.assertEqual(model.token_nibbles(model.copy_token(-1, 5)), [0x3, 0x7, 0x2])
        self.assertEqual(model.token_nibbles(model.copy_token(7, 32)), [0x3, 0x9, 0xF])
        self.assertEqual(model.token_nibbles(model.copy_token(-8, 2)), [0x0, 0xE, 0x0])

    def test_dict_examples(self):
        self.assertEqual(model.token_nibbles(model.dict_token(0xA5)), [0x5, 0x9, 0x2])
        self.assertEqual(model.token_nibbles(model.dict_token(0xFF)), [0x7, 0xF, 0x3])
        self.assertEqual(model.token_nibbles(model.dict_token(0x00)), [0x4, 0x0, 0x0])

    def test_literal_example(self):
        word = model.pixels_to_word([i % 16 for i in range(32)])
        self.assertEqual(model.token_nibbles(model.literal_token(word)),
                         [0x8] + [i % 16 for i in range(32)])

    def test_parse_inverts_coding(self):
        generator = random.Random(3)
        tokens = [model.copy_token(shift, length)
                  for shift in range(-16, 16) for length in (1, 2, 17, 32)]
        tokens += [model.dict_token(index) for index in range(256)]
        tokens += [model.literal_token(random_word(generator)) for _ in range(20)]
        for token in tokens:
            self.assertEqual(model.parse_token(model.token_nibbles(token)), token)

    def test_dict_ignores_top_bits(self):
        self.assertEqual(model.parse_token([0x5, 0x9, 0xE]), model.dict_token(0xA5))

    def test_pack_single_copy_row(self):
        link = model.pack_row([model.copy_token(0, 8)])
        self.assertEqual(link, [int("F" * 29 + "380", 16)])

    def test_pack_crossing_token(self):
        tokens = [model.dict_token(1)] * 10 + [model.literal_token(model.WORD_MASK)]
        link = model.pack_row(tokens)
        self.assertEqual(len(link), 2)
        self.assertEqual((link[0] >> 120) & 0xFF, 0xF8)
        self.assertEqual(link[1], model.WORD_MASK)

    def test_pack_full_word_has_no_pad(self):
        tokens = [model.dict_token(0)] * 10 + [model.FRAMING_TOKEN] * 2
        self.assertEqual(len(model.pack_row(tokens)), 1)
        self.assertEqual(len(model.pack_row(tokens + [model.FRAMING_TOKEN])), 2)


# ==============================================================================
# Encoder decisions
# ==============================================================================

class EncoderDecisions(unittest.TestCase):

    def setUp(self):
        self.generator = random.Random(11)

    def encode(self, stripes, row_words=8, shifts=16):
        return model.encode_stream(model.stripes_to_stream(stripes), row_words, shifts)

    def test_first_row_against_zeros(self):
        encoder = self.encode([[[0] * 8]])
        self.assertEqual(encoder.rows, [[model.copy_token(0, 8)]])

    def test_shift_order_prefers_minus(self):
        pixels = [1 if x % 2 else 0 for x in range(256)]
        previous = [model.pixels_to_word(pixels[32 * k:32 * k + 32]) for k in range(8)]
        current = [model.shifted_word(model.words_to_row(previous), k, 1) for k in range(8)]
        current[0] = random_word(self.generator)
        encoder = self.encode([[previous, current]])
        self.assertEqual(encoder.rows[1][1], model.copy_token(-1, 7))

    def test_open_run_extends_before_new_shift(self):
        row = [random_word(self.generator) for _ in range(8)]
        previous = model.words_to_row(row)
        current = [model.shifted_word(previous, 0, 3), 0, 0] + row[3:]
        encoder = self.encode([[row, current]])
        self.assertEqual(encoder.rows[1][0], model.copy_token(3, 1))
        self.assertEqual(encoder.rows[1][-1], model.copy_token(0, 5))

    def test_copy_shift_direction(self):
        pixels = [0] * 256
        pixels[10] = 7
        previous = [model.pixels_to_word(pixels[32 * k:32 * k + 32]) for k in range(8)]
        rows = [[model.literal_token(previous[0])] + [model.copy_token(0, 7)],
                [model.copy_token(2, 8)]]
        decoder = model.decode_stream(link_of_rows(rows, 8), 8)
        self.assertEqual(decoder.output[8].data, 7 << (4 * 8))
        self.assertEqual(model.shifted_word(model.words_to_row(previous), 0, 2), 7 << (4 * 8))

    def test_copy_reads_zero_outside_row(self):
        row = [random_word(self.generator) for _ in range(8)]
        previous = model.words_to_row(row)
        current = [model.shifted_word(previous, k, -5) for k in range(8)]
        self.assertEqual(current[0] & 0xFFFFF, 0)
        encoder = self.encode([[row, current]])
        self.assertEqual(encoder.rows[1], [model.copy_token(-5, 8)])

    def test_literal_then_dict_in_next_word(self):
        word = random_word(self.generator)
        encoder = self.encode([[[word, word] + [0] * 6]])
        self.assertEqual(encoder.rows[0][:2],
                         [model.literal_token(word), model.dict_token(model.word_hash(word))])

    def test_collision_overwrites_entry(self):
        first = random_word(self.generator)
        second = first ^ 0x01 ^ (0x01 << 64)
        self.assertEqual(model.word_hash(first), model.word_hash(second))
        encoder = self.encode([[[first, second, first, first] + [0] * 4]])
        kinds = [token.kind for token in encoder.rows[0][:4]]
        self.assertEqual(kinds, ["literal", "literal", "literal", "dict"])

    def test_copy_word_is_not_inserted(self):
        row = [random_word(self.generator) for _ in range(8)]
        second = list(row)
        third = [row[5]] + [0] * 7
        encoder = self.encode([[row, second, third]])
        self.assertEqual(encoder.rows[1], [model.copy_token(0, 8)])
        self.assertEqual(encoder.rows[2][0], model.dict_token(model.word_hash(row[5])))
        fresh = [random_word(self.generator) for _ in range(8)]
        encoder = self.encode([[[0] * 8, fresh, [fresh[2]] * 8]])
        self.assertEqual(encoder.rows[2][0].kind, "dict")
        encoder = self.encode([[fresh, fresh, [model.shifted_word(model.words_to_row(fresh), 0, 8)] * 8]])
        self.assertEqual(encoder.rows[2][0].kind, "literal")

    def test_stripe_start_clears_dictionary(self):
        word = random_word(self.generator)
        encoder = self.encode([[[word] + [0] * 7], [[0] + [word] + [0] * 6]])
        self.assertEqual(encoder.rows[1][1], model.literal_token(word))

    def test_literal_counts(self):
        stripe = structured_stripe(self.generator, 16, 12, 16)
        encoder = self.encode([stripe], 16)
        literals = sum(token.kind == "literal" for row in encoder.rows for token in row)
        self.assertEqual(encoder.counts["literal"], literals)
        self.assertEqual(len(encoder.dictionary.inserts), literals)


# ==============================================================================
# Encoder framing
# ==============================================================================

FRAMING_WORD = int("F" * 31 + "E", 16)


class EncoderFraming(unittest.TestCase):

    def setUp(self):
        generator = random.Random(5)
        self.rows = [[random_word(generator) for _ in range(8)] for _ in range(3)]

    def check_framing_row(self, encoder, row_index):
        tokens = encoder.rows[row_index]
        self.assertNotIn(model.FRAMING_TOKEN, tokens)
        self.assertEqual(encoder.counts["framing_errors"], 1)
        marker = [word for word in encoder.output if word.data == FRAMING_WORD]
        self.assertEqual(len(marker), 1)
        position = encoder.output.index(marker[0])
        self.assertTrue(marker[0].last)
        self.assertFalse(encoder.output[position - 1].last)

    def test_tlast_early(self):
        stream = model.stripes_to_stream([self.rows])
        stream[11] = stream[11]._replace(last=True)
        encoder = model.encode_stream(stream, 8)
        self.assertEqual(len(encoder.rows), 2)
        self.assertEqual(len(encoder.rows[1]), 4)
        self.check_framing_row(encoder, 1)
        self.assertTrue(encoder.output[-1].last)

    def test_tlast_missing(self):
        stream = model.stripes_to_stream([self.rows])
        stream[15] = stream[15]._replace(last=False)
        encoder = model.encode_stream(stream, 8)
        self.assertEqual(len(encoder.rows), 2)
        self.assertEqual(len(encoder.rows[1]), 8)
        self.check_framing_row(encoder, 1)
        decoder = model.decode_stream(encoder.output, 8)
        self.assertEqual(decoder.errors[0][0], "row too long")
        self.assertEqual(pixel_data(decoder)[:16], flat([self.rows])[:16])
        self.assertEqual(len(decoder.output), 16)

    def test_tuser_in_row(self):
        stream = model.stripes_to_stream([self.rows])
        stream[12] = stream[12]._replace(user=True)
        encoder = model.encode_stream(stream, 8)
        self.assertNotIn(model.FRAMING_TOKEN, encoder.rows[1])
        self.assertEqual(len(encoder.rows[1]), 4)
        self.assertEqual(encoder.counts["framing_tuser"], 1)
        self.assertEqual(encoder.counts["framing_tlast_early"], 1)
        self.assertEqual(encoder.counts["framing_errors"], 2)
        self.assertEqual(encoder.counts["stripes"], 2)
        starts = [word for word in encoder.output if word.user]
        self.assertEqual(len(starts), 2)

    def test_words_before_stripe_dropped(self):
        stream = model.stripes_to_stream([self.rows])
        encoder = model.encode_stream(stream[3:] + stream, 8)
        self.assertEqual(encoder.counts["framing_errors"], 0)
        self.assertEqual(encoder.counts["dropped_words"], 21)
        self.assertEqual(len(encoder.rows), 3)

    def test_framing_row_blanks_far_decoder(self):
        stream = model.stripes_to_stream([self.rows])
        stream[11] = stream[11]._replace(last=True)
        encoder = model.encode_stream(stream, 8)
        decoder = model.decode_stream(encoder.output, 8)
        self.assertEqual(decoder.errors[0][0], "reserved opcode")
        self.assertEqual(pixel_data(decoder)[:12], flat([self.rows])[:12])
        self.assertTrue(all(word.underrun for word in decoder.output[12:]))
        self.assertEqual(len(decoder.output), 16)


# ==============================================================================
# Round trips
# ==============================================================================

class RoundTrips(unittest.TestCase):

    def test_structured_round_trips(self):
        generator = random.Random(7)
        for shifts in (8, 16, 32):
            for row_words in (8, 13, 16, 32):
                stripes = [structured_stripe(generator, row_words, 6, shifts) for _ in range(3)]
                encoder = model.encode_stream(model.stripes_to_stream(stripes), row_words, shifts)
                decoder = model.decode_stream(encoder.output, row_words, shifts)
                self.assertEqual(pixel_data(decoder), flat(stripes))
                self.assertEqual(decoder.counts["format_errors"], 0)
                self.assertEqual(encoder.dictionary.inserts, decoder.dictionary.inserts)
                self.assertFalse(any(word.underrun for word in decoder.output))
                lasts = [k for k, word in enumerate(decoder.output) if word.last]
                self.assertEqual(lasts, list(range(row_words - 1, len(decoder.output), row_words)))
                users = [k for k, word in enumerate(decoder.output) if word.user]
                self.assertEqual(users, [0, 6 * row_words, 12 * row_words])

    def test_link_framing(self):
        generator = random.Random(9)
        stripes = [structured_stripe(generator, 16, 5, 16) for _ in range(2)]
        encoder = model.encode_stream(model.stripes_to_stream(stripes), 16)
        self.assertEqual(sum(word.last for word in encoder.output), 10)
        self.assertEqual(sum(word.user for word in encoder.output), 2)
        self.assertTrue(encoder.output[0].user)

    def test_command_line(self):
        generator = random.Random(2)
        stripe = structured_stripe(generator, 8, 4, 16)
        stream = model.stripes_to_stream([stripe])
        with tempfile.TemporaryDirectory() as folder:
            pixels = os.path.join(folder, "pixels.hex")
            link = os.path.join(folder, "link.hex")
            decoded = os.path.join(folder, "decoded.hex")
            with open(pixels, "w") as handle:
                handle.write("// test input\n")
                handle.write("".join(model.stream_line(word) + "\n" for word in stream))
            with open(os.devnull, "w") as quiet:
                with contextlib.redirect_stdout(quiet):
                    model.main(["encode", pixels, link, "--row-words", "8"])
                    model.main(["decode", link, decoded, "--row-words", "8"])
            values = model.read_hex(decoded)
        self.assertEqual([value & model.WORD_MASK for value in values], flat([stripe]))


# ==============================================================================
# Dictionary off
# ==============================================================================

def link_tokens(link, row_words):
    """Tokens of each row of a link stream, read as the decoder reads them."""
    rows = []
    tokens = []
    nibbles = []
    words = 0
    for word in link:
        nibbles += [(word.data >> (4 * q)) & 0xF for q in range(model.LINK_NIBBLES)]
        while words < row_words:
            size = model.token_size(nibbles[0]) if nibbles else 0
            if not nibbles or size > len(nibbles):
                break
            token = model.parse_token(nibbles[:size])
            nibbles = nibbles[size:]
            tokens.append(token)
            words += token.length if token.kind == "copy" else 1
        if word.last:
            rows.append(tokens)
            tokens, nibbles, words = [], [], 0
    return rows


class DictOff(unittest.TestCase):

    def setUp(self):
        generator = random.Random(19)
        self.cases = []
        for shifts in (8, 16, 32):
            for row_words in (8, 16, 32):
                stripes = [structured_stripe(generator, row_words, 6, shifts) for _ in range(3)]
                self.cases.append((model.stripes_to_stream(stripes), row_words, shifts))

    def test_decoder_rebuilds_every_word(self):
        for stream, row_words, shifts in self.cases:
            encoder = model.encode_stream(stream, row_words, shifts, dict_off=True)
            decoder = model.decode_stream(encoder.output, row_words, shifts)
            self.assertEqual(pixel_data(decoder), [word.data for word in stream])
            self.assertEqual(decoder.counts["format_errors"], 0)
            self.assertFalse(any(word.underrun for word in decoder.output))

    def test_no_dict_token_on_the_link(self):
        for stream, row_words, shifts in self.cases:
            encoder = model.encode_stream(stream, row_words, shifts, dict_off=True)
            rows = link_tokens(encoder.output, row_words)
            self.assertEqual(rows, encoder.rows)
            self.assertFalse(any(token.kind == "dict" for tokens in rows for token in tokens))

    def test_dict_tokens_become_literals(self):
        total = 0
        for stream, row_words, shifts in self.cases:
            plain = model.encode_stream(stream, row_words, shifts)
            masked = model.encode_stream(stream, row_words, shifts, dict_off=True)
            total += plain.counts["dict"]
            self.assertEqual(masked.counts["dict"], 0)
            self.assertEqual(masked.counts["literal"],
                             plain.counts["literal"] + plain.counts["dict"])
            self.assertEqual(masked.counts["copy"], plain.counts["copy"])
            for before, after in zip(plain.rows, masked.rows):
                self.assertEqual([token.kind if token.kind != "dict" else "literal"
                                  for token in before], [token.kind for token in after])
                self.assertEqual([token for token in before if token.kind == "copy"],
                                 [token for token in after if token.kind == "copy"])
        self.assertGreater(total, 100)

    def test_inserts_equal(self):
        for stream, row_words, shifts in self.cases:
            plain = model.encode_stream(stream, row_words, shifts)
            masked = model.encode_stream(stream, row_words, shifts, dict_off=True)
            decoder = model.decode_stream(masked.output, row_words, shifts)
            self.assertEqual(masked.dictionary.inserts, decoder.dictionary.inserts)
            self.assertEqual(masked.dictionary.valid, plain.dictionary.valid)
            self.assertEqual(masked.dictionary.entries, plain.dictionary.entries)
            extra = [entry for entry in masked.dictionary.inserts
                     if entry not in plain.dictionary.inserts]
            self.assertEqual(extra, [])

    def test_bit_changed_between_words(self):
        generator = random.Random(23)
        for stream, row_words, shifts in self.cases:
            plain = model.encode_stream(stream, row_words, shifts)
            encoder = model.Encoder(row_words, shifts)
            settings = []
            for word in stream:
                if generator.random() < 0.05:
                    encoder.dict_off = not encoder.dict_off
                settings.append(encoder.dict_off)
                encoder.push(word.data, word.last, word.user)
            decoder = model.decode_stream(encoder.output, row_words, shifts)
            self.assertEqual(pixel_data(decoder), [word.data for word in stream])
            self.assertEqual(encoder.dictionary.inserts, decoder.dictionary.inserts)
            self.assertEqual(encoder.counts["literal"] + encoder.counts["dict"],
                             plain.counts["literal"] + plain.counts["dict"])

            # A dict token only for a word coded with the bit clear
            coded = [token for tokens in encoder.rows for token in tokens]
            position = 0
            for token in coded:
                if token.kind == "dict":
                    self.assertFalse(settings[position])
                position += token.length if token.kind == "copy" else 1

    def test_command_line(self):
        stream, row_words, _ = self.cases[4]
        with tempfile.TemporaryDirectory() as folder:
            pixels = os.path.join(folder, "pixels.hex")
            link = os.path.join(folder, "link.hex")
            with open(pixels, "w") as handle:
                handle.write("".join(model.stream_line(word) + "\n" for word in stream))
            with open(os.devnull, "w") as quiet:
                with contextlib.redirect_stdout(quiet):
                    model.main(["encode", pixels, link, "--row-words", str(row_words),
                                "--dict-off"])
            values = model.read_hex(link)
        link_words = model.stream_from_values(values)
        rows = link_tokens(link_words, row_words)
        self.assertFalse(any(token.kind == "dict" for tokens in rows for token in tokens))
        decoder = model.decode_stream(link_words, row_words)
        self.assertEqual(pixel_data(decoder), [word.data for word in stream])


# ==============================================================================
# Decoder format errors
# ==============================================================================

class DecoderErrors(unittest.TestCase):
    """Row 1 of a three-row stripe is broken, then a good stripe follows."""

    def setUp(self):
        generator = random.Random(13)
        self.row_words = 8
        self.first = [random_word(generator) for _ in range(8)]
        self.good = [[random_word(generator) for _ in range(8)] for _ in range(2)]

    def run_case(self, broken_tokens, expect_words, cut_after=None, patch=None):
        rows = [[model.literal_token(word) for word in self.first], broken_tokens,
                copy_row(8)]
        stream = link_of_rows(rows, self.row_words)
        first_link = len(model.pack_row(rows[0]))
        broken_link = len(model.pack_row(broken_tokens))
        if patch is not None:
            nibble, value = patch
            data = stream[first_link].data & ~(0xF << (4 * nibble)) | (value << (4 * nibble))
            stream[first_link] = stream[first_link]._replace(data=data)
        if cut_after is not None:
            end = first_link + cut_after
            stream[end] = stream[end]._replace(last=True)
            del stream[end + 1:first_link + broken_link]
        good_stripe = [[model.literal_token(word) for word in row] for row in self.good]
        stream += link_of_rows(good_stripe, self.row_words)
        decoder = model.decode_stream(stream, self.row_words)

        self.assertEqual(decoder.counts["format_errors"], 1)
        output = decoder.output
        self.assertEqual(pixel_data(decoder)[:8], self.first)
        self.assertEqual(pixel_data(decoder)[8:8 + len(expect_words)], expect_words)
        self.assertTrue(all(word.underrun and word.data == 0
                            for word in output[8 + len(expect_words):24]))
        self.assertFalse(any(word.underrun for word in output[:8 + len(expect_words)]))
        self.assertEqual(pixel_data(decoder)[24:], flat([self.good]))
        self.assertEqual(len(output), 40)
        self.assertEqual([k for k, word in enumerate(output) if word.last],
                         list(range(7, 40, 8)))
        return decoder

    def test_reserved_opcode(self):
        for opcode in range(0x9, 0x10):
            with self.subTest(opcode=opcode):
                tokens = [model.dict_token(model.word_hash(self.first[2])), model.copy_token(0, 2)]
                patch = (6, opcode)
                decoder = self.run_case(tokens, [self.first[2], self.first[1], self.first[2]],
                                        patch=patch)
                self.assertEqual(decoder.errors[0][0], "reserved opcode")

    def test_shift_out_of_range(self):
        self.run_case([model.copy_token(1, 2), model.copy_token(8, 6)],
                      [model.shifted_word(model.words_to_row(self.first), k, 1) for k in range(2)])

    def test_shift_in_range_at_32(self):
        rows = [[model.literal_token(word) for word in self.first], [model.copy_token(15, 8)]]
        decoder = model.decode_stream(link_of_rows(rows, 8), 8, shifts=32)
        self.assertEqual(decoder.counts["format_errors"], 0)
        decoder = model.decode_stream(link_of_rows(rows, 8), 8, shifts=16)
        self.assertEqual(decoder.counts["format_errors"], 1)

    def test_run_past_row_end(self):
        self.run_case([model.copy_token(0, 3), model.copy_token(-2, 6)], self.first[:3])

    def test_invalid_entry(self):
        unused = next(index for index in range(256)
                      if index not in {model.word_hash(word) for word in self.first})
        self.run_case([model.dict_token(model.word_hash(self.first[4])), model.dict_token(unused)],
                      [self.first[4]])

    def test_row_too_short(self):
        tokens = [model.literal_token(word) for word in self.first]
        self.run_case(tokens, self.first[:0], cut_after=0)
        decoder = self.run_case(tokens, self.first[:5], cut_after=5)
        self.assertEqual(decoder.errors[0][0], "row too short")

    def test_row_too_short_at_word_end(self):
        words = [model.WORD_MASK] * 16
        first = [model.literal_token(model.WORD_MASK)] + \
                [model.dict_token(model.word_hash(model.WORD_MASK))] * 15
        second = [model.dict_token(model.word_hash(model.WORD_MASK))] * 10 + \
                 [model.literal_token(word) for word in (1, 2)] + [model.copy_token(0, 4)]
        stream = link_of_rows([first, second], 16)
        self.assertEqual(len(model.pack_row(second)), 4)
        decoder = model.decode_stream(stream, 16)
        self.assertEqual(pixel_data(decoder), words + words[:10] + [1, 2] + words[12:])
        end = len(model.pack_row(first)) + 2
        stream[end] = stream[end]._replace(last=True)
        decoder = model.decode_stream(stream[:end + 1], 16)
        self.assertEqual(decoder.errors, [("row too short", 28)])
        self.assertEqual(pixel_data(decoder)[16:28], words[:10] + [1, 2])
        self.assertEqual(sum(word.underrun for word in decoder.output), 4)

    def test_row_too_long(self):
        tokens = [model.copy_token(0, 8)]
        rows = [[model.literal_token(word) for word in self.first], tokens, copy_row(8), copy_row(8)]
        stream = link_of_rows(rows, 8)
        end = len(model.pack_row(rows[0]))
        stream[end] = stream[end]._replace(last=False)
        stream += link_of_rows([[model.literal_token(word) for word in row] for row in self.good], 8)
        decoder = model.decode_stream(stream, 8)
        self.assertEqual(decoder.errors[0][0], "row too long")
        self.assertEqual(pixel_data(decoder)[:16], self.first + self.first)
        self.assertTrue(all(word.underrun for word in decoder.output[16:24]))
        self.assertEqual(len(decoder.output), 40)
        self.assertEqual(pixel_data(decoder)[24:], flat([self.good]))

    def test_stray_stripe_start(self):
        rows = [[model.literal_token(word) for word in self.first],
                [model.literal_token(word) for word in self.first]]
        stream = link_of_rows(rows, 8)
        cut = len(model.pack_row(rows[0])) + 3
        good = link_of_rows([[model.literal_token(word) for word in row] for row in self.good], 8)
        decoder = model.decode_stream(stream[:cut] + good, 8)
        self.assertEqual(decoder.errors[0][0], "stray stripe start")
        self.assertEqual(pixel_data(decoder)[:8], self.first)
        self.assertEqual(pixel_data(decoder)[8:10], self.first[:2])
        self.assertTrue(all(word.underrun for word in decoder.output[10:16]))
        self.assertEqual(pixel_data(decoder)[16:], flat([self.good]))
        self.assertTrue(decoder.output[16].user)

    def test_blank_rows_follow_link_tlast(self):
        rows = [[model.literal_token(word) for word in self.first],
                [model.Token("framing")]] + [copy_row(8)] * 3
        decoder = model.decode_stream(link_of_rows(rows, 8), 8)
        self.assertEqual(len(decoder.output), 40)
        self.assertEqual(sum(word.underrun for word in decoder.output), 32)
        self.assertEqual(decoder.counts["format_errors"], 1)

    def test_error_in_word_without_tlast(self):
        tokens = [model.literal_token(word) for word in self.first]
        tokens[2] = model.Token("framing")
        rows = [[model.literal_token(word) for word in self.first], tokens, copy_row(8)]
        decoder = model.decode_stream(link_of_rows(rows, 8), 8)
        self.assertEqual(len(decoder.output), 24)
        self.assertEqual(pixel_data(decoder)[8:10], self.first[:2])

    def test_dr4_row_six_names_row_five(self):
        generator = random.Random(17)
        stripe = [[random_word(generator) for _ in range(8)] for _ in range(5)]
        inserted = [random_word(generator) for _ in range(8)]
        stripe.append(inserted)
        stripe.append([inserted[3]] * 4 + inserted[4:])
        encoder = model.encode_stream(model.stripes_to_stream([stripe]), 8)
        row_six = encoder.rows[6]
        self.assertIn(model.dict_token(model.word_hash(inserted[3])), row_six)
        self.assertEqual(row_six[-1].kind, "copy")
        row_five = list(encoder.rows[5])
        row_five[5] = model.Token("framing")
        rows = encoder.rows[:5] + [row_five, row_six]
        decoder = model.decode_stream(link_of_rows(rows, 8), 8)
        self.assertEqual(pixel_data(decoder)[:45], flat([stripe])[:45])
        self.assertTrue(all(word.underrun for word in decoder.output[45:]))
        self.assertEqual(len(decoder.output), 56)

    def test_no_second_count_in_broken_stripe(self):
        rows = [[model.Token("framing")], [model.Token("framing")], [model.dict_token(9)]]
        decoder = model.decode_stream(link_of_rows(rows, 8), 8)
        self.assertEqual(decoder.counts["format_errors"], 1)
        self.assertEqual(len(decoder.output), 24)

    def test_link_before_stripe_dropped(self):
        rows = [[model.literal_token(word) for word in self.first]]
        stream = link_of_rows(rows, 8)
        decoder = model.decode_stream(stream[1:] + stream, 8)
        self.assertEqual(pixel_data(decoder), self.first)
        self.assertEqual(decoder.counts["format_errors"], 0)


if __name__ == "__main__":
    unittest.main()
