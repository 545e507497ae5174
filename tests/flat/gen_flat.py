#!/usr/bin/env python3
# ==============================================================================
# gen_flat.py           case folders of the flat-word and packer tests
# ==============================================================================

# Run from the project's root as
#   python3 tests/flat/gen_flat.py --shifts 32
# The folders are written by the case writer of model/gen_cases.py, which
# codes every input with the reference model and checks the round trip.

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir, "model"))

import gen_cases
import rlc_model as model
from gen_cases import Case, PlanError, StripeBuilder

PIXELS = model.WORD_PIXELS


def flat_word(value):
    return model.pixels_to_word([value] * PIXELS)


def mixed_word(generator):
    """Word of two or more gray levels, never flat."""
    while True:
        pixels = [generator.choice([0, 3, 9, 15, generator.randrange(16)]) for _ in range(PIXELS)]
        if len(set(pixels)) > 1:
            return model.pixels_to_word(pixels)


def shift_row(pixels, shift):
    """Row above moved by shift pixels, zero outside the row."""
    width = len(pixels)
    return [pixels[x - shift] if 0 <= x - shift < width else 0 for x in range(width)]


def pixels_to_words(pixels):
    return [model.pixels_to_word(pixels[PIXELS * k:PIXELS * k + PIXELS]) for k in range(len(pixels) // PIXELS)]


# ==============================================================================
# Alternating runs of flat and mixed words
# ==============================================================================

def alternating_row(generator, row_words):
    """Runs of flat words of one level between runs of mixed words."""
    words = []
    while len(words) < row_words:
        if generator.random() < 0.6:
            value = generator.choice([0, 15, generator.randrange(16)])
            words += [flat_word(value)] * generator.randrange(1, 6)
        else:
            words += [mixed_word(generator) for _ in range(generator.randrange(1, 4))]
    return words[:row_words]


def alternating_stripe(generator, row_words, rows):
    """Each row is the row above at a new shift with a few words redrawn.

    Flat words then copy at many shifts, and mixed words between them
    give the array work after flat words.
    """
    stripe = [alternating_row(generator, row_words)]
    for _ in range(rows - 1):
        pixels = []
        for word in stripe[-1]:
            pixels += model.word_to_pixels(word)
        moved = pixels_to_words(shift_row(pixels, generator.randrange(-16, 16)))
        for _ in range(generator.randrange(0, 4)):
            k = generator.randrange(row_words)
            moved[k] = generator.choice([flat_word(generator.randrange(16)), mixed_word(generator)])
        stripe.append(moved)
    return stripe


def long_flat_stripe(generator, row_words, rows):
    """Many flat words, then one mixed word that copies the row above."""
    stripe = []
    previous = [flat_word(generator.randrange(16)) for _ in range(row_words)]
    previous[-2] = mixed_word(generator)
    stripe.append(previous)
    value = generator.randrange(16)
    for _ in range(rows - 1):
        if generator.random() < 0.5:
            value = generator.randrange(16)
        row = [flat_word(value)] * row_words
        position = generator.randrange(row_words // 2, row_words)
        row[position] = model.shifted_word(model.words_to_row(previous), position, generator.randrange(-8, 8))
        if generator.random() < 0.5:
            row[position] = previous[position]
        stripe.append(row)
        previous = row
    return stripe


def lone_pixel_word(generator, position):
    """Zero word but for one pixel, which only the zero flags tell apart."""
    pixels = [0] * PIXELS
    pixels[position] = generator.randrange(1, 16)
    return model.pixels_to_word(pixels)


def edge_stripe(generator, row_words, rows):
    """Flat words of level 0 and others at both row edges.

    The first row reads a zero row above, and the pixels outside the row
    read 0, so a flat word of level 0 there matches shifts that one of
    another level does not. A word that is zero but for its outer pixel
    sits at either edge in half of the rows.
    """
    stripe = []
    for _ in range(rows):
        row = [mixed_word(generator) if generator.random() < 0.4 else flat_word(generator.randrange(16))
               for _ in range(row_words)]
        for k in (0, 1, row_words - 2, row_words - 1):
            row[k] = flat_word(generator.choice([0, 0, 15, generator.randrange(16)]))
        if generator.random() < 0.5:
            row[0] = lone_pixel_word(generator, 0)
        if generator.random() < 0.5:
            row[-1] = lone_pixel_word(generator, PIXELS - 1)
        stripe.append(row)
    return stripe


# ==============================================================================
# Rows that end at a chosen nibble
# ==============================================================================

def ending_plan(builder, residue):
    """Plan whose tokens fill the row to residue nibbles past a link word.

    t tokens of which k are literals take 3 t + 30 k nibbles. The rest are
    copy runs and dict tokens, single words where the token count needs it.
    """
    generator = builder.generator
    row_words = builder.row_words
    choices = [(t, k) for t in range(1, row_words + 1) for k in range(0, t + 1)
               if (3 * t + 30 * k) % 32 == residue % 32 and k < 6 and 3 * t + 30 * k > 32]
    if not choices:
        raise PlanError("no token count for the residue")
    tokens, literals = generator.choice(choices)
    cuts = sorted(generator.sample(range(1, row_words), tokens - 1))
    lengths = [end - start for start, end in zip([0] + cuts, cuts + [row_words])]
    single = [index for index, length in enumerate(lengths) if length == 1]
    if len(single) < literals:
        raise PlanError("too few single words for the literals")
    literal_at = set(generator.sample(single, literals))
    plan = []
    last_shift = None
    for index, length in enumerate(lengths):
        if index in literal_at:
            plan.append(("literal", None))
            last_shift = None
        elif length == 1 and not builder.new_stripe and generator.random() < 0.3 \
                and any(builder.encoder.dictionary.valid):
            plan.append(("dict", None))
            last_shift = None
        else:
            shift = 0 if builder.new_stripe else builder.other_shift(last_shift)
            plan.append(("copy", shift, length))
            last_shift = shift
    return plan


def ending_streams(seed, shifts):
    """Stripes of rows ending at every residue that the tests name.

    Residues 1 to 3 spill a short token into a new link word, 8, 16, 24
    and 0 end a row at the top nibble of each group, and the others fall
    inside the groups. Five or more link words go by before each, so the
    slot ring has wrapped over data.
    """
    residues = [1, 2, 3, 5, 8, 12, 16, 20, 24, 28, 31, 0]
    streams = []
    for lane in gen_cases.LANES:
        builder = StripeBuilder(random.Random(seed + lane), 16, shifts)
        for stripe in range(4):
            builder.start_stripe()
            builder.literal_row()
            order = residues[:]
            builder.generator.shuffle(order)
            for residue in order:
                gen_cases.retry_row(builder, lambda: ending_plan(builder, residue), attempts=400)
        streams.append(model.stripes_to_stream(builder.stripes))
    return streams


def check_endings(case, shifts):
    """Every residue is reached in every lane."""
    for lane in gen_cases.LANES:
        encoder = model.encode_stream(case.encoder_inputs[lane], case.row_words, shifts)
        ends = set()
        for tokens in encoder.rows:
            ends.add(len(model.row_nibbles(tokens)) % 32)
        missing = {1, 2, 3, 5, 8, 12, 16, 20, 24, 28, 31, 0} - ends
        if missing:
            raise SystemExit(f"{case.name} lane {lane}: no row ends at residues {sorted(missing)}")


# ==============================================================================
# Cases
# ==============================================================================

def stream_case(name, row_words, seed, make_stripe, stripe_rows):
    case = Case(name, row_words)
    for lane in gen_cases.LANES:
        generator = random.Random(seed + lane)
        stripes = [make_stripe(generator, row_words, rows) for rows in stripe_rows]
        case.encoder_inputs[lane] = model.stripes_to_stream(stripes)
    return case


def flat_cases(shifts):
    cases = [
        stream_case("flat_alternating", 32, 2100, alternating_stripe, [12, 10, 9]),
        stream_case("flat_after_flat", 32, 2200, long_flat_stripe, [10, 12, 8]),
        stream_case("flat_edges", 16, 2300, edge_stripe, [1, 4, 1, 6, 2, 5, 3, 8]),
        stream_case("flat_short_rows", 8, 2400, alternating_stripe, [9, 1, 7, 12, 5]),
    ]
    endings = Case("flat_endings", 16)
    endings.encoder_inputs = ending_streams(2500, shifts)
    check_endings(endings, shifts)
    cases.append(endings)
    return cases


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the flat-word case folders")
    parser.add_argument("--shifts", type=int, default=model.SHIFTS_DEFAULT)
    parser.add_argument("--out", default="tests/cases")
    arguments = parser.parse_args(argv)
    model.check_sizes(model.ROW_WORDS_MIN, arguments.shifts)

    print("case                lane  rows  enc_in enc_out  dec_in dec_out   copy   dict"
          "    lit  lit/wd  ratio  frm  fmt  blank")
    for case in flat_cases(arguments.shifts):
        report = gen_cases.build_case(case, arguments.shifts, os.path.join(arguments.out, case.name))
        gen_cases.print_report(case, report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
