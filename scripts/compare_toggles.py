#!/usr/bin/env python3
# ==============================================================================
# compare_toggles.py        copy-compare input toggles, raw against differences
# ==============================================================================

import argparse
import os
import re
import sys

WORD_PIXELS = 32

WORD_LINE = re.compile(r"^(\S+) ([0-9a-fA-FxXzZ]{32}) ([0-9a-fA-FxXzZ]+) ([01]) ([01]) ([01])$")
END_LINE = re.compile(r"^end (\S+) words (\d+)$")

KNOWN_DIGITS = str.maketrans("0123456789abcdefABCDEFxXzZ", "ffffffffffffffffffffff0000")
VALUE_DIGITS = str.maketrans("xXzZ", "0000")


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Compare weights
# ------------------------------------------------------------------------------

def raw_weights(shifts):
    """Compares that read each word pixel and each view pixel."""
    word = [shifts] * WORD_PIXELS
    view = [0] * (shifts + WORD_PIXELS - 1)
    for shift in range(shifts):
        for pixel in range(WORD_PIXELS):
            view[pixel + shift] += 1
    return word, view


def anchor(shift, half):
    """Word pixel whose view pixel is the first of the middle or high word."""
    return half - shift if shift <= half else half + WORD_PIXELS - shift


def difference_weights(shifts):
    """Compares that read each difference and each raw pixel of the planned form.

    A difference of view pixels exists only inside one window word: low
    (pixels 0 to half-1), middle (half to half+31) and high (the rest).
    """
    half = shifts // 2
    view_pixels = shifts + WORD_PIXELS - 1
    word_difference = [0] * WORD_PIXELS
    view_difference = [0] * view_pixels
    word_raw = [0] * WORD_PIXELS
    view_raw = [0] * view_pixels
    for shift in range(shifts):
        first = anchor(shift, half)
        for pixel in range(1, WORD_PIXELS):
            if pixel == first:
                continue
            word_difference[pixel] += 1
            view_difference[pixel + shift] += 1
        word_raw[first] += 1
        view_raw[first + shift] += 1
        if first > 0:
            word_raw[first - 1] += 1
            view_raw[first + shift - 1] += 1

    # Every compare is either in differences or on a raw anchor pair
    boundaries = {half, half + WORD_PIXELS}
    if any(view_difference[pixel] for pixel in boundaries | {0}):
        raise AssertionError("a difference crosses a window word")
    if sum(word_difference) + sum(word_raw) != shifts * WORD_PIXELS:
        raise AssertionError("difference and anchor compares do not add up to every compare")
    if sum(view_difference) != sum(word_difference) or sum(view_raw) != sum(word_raw):
        raise AssertionError("word and view sides count different compares")
    return word_difference, view_difference, word_raw, view_raw


def weight_masks(weights):
    """Bit masks of the pixels of each weight, zero weights left out."""
    masks = {}
    for pixel, weight in enumerate(weights):
        if weight:
            masks[weight] = masks.get(weight, 0) | (0xF << (4 * pixel))
    return list(masks.items())


def unit_masks(weights):
    return [(1, sum(mask for _, mask in weight_masks(weights)))]


def weighted_toggles(changed, masks):
    return sum(weight * (changed & mask).bit_count() for weight, mask in masks)


# ------------------------------------------------------------------------------
# Operand files
# ------------------------------------------------------------------------------

def pixels(digits):
    """Value and known-bit mask of a hex field, one digit a pixel."""
    return int(digits.translate(VALUE_DIGITS), 16), int(digits.translate(KNOWN_DIGITS), 16)


def lane_name(scope):
    match = re.search(r"u_lane(\d+)", scope)
    return f"lane{match.group(1)}" if match else scope


def read_operands(path):
    """Words of each lane in their order, and the view size that gives SHIFTS."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    if os.path.getsize(path) == 0:
        raise InputError(f"{path}: empty file")

    lanes = {}
    ended = {}
    view_digits = None
    with open(path, encoding="ascii", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            ending = END_LINE.match(line)
            if ending:
                scope = ending.group(1)
                if scope in ended:
                    raise InputError(f"{path} line {number}: second end line of {scope}")
                ended[scope] = int(ending.group(2))
                continue
            fields = WORD_LINE.match(line)
            if not fields:
                raise InputError(f"{path} line {number} not understood: {line[:120]}")
            scope, word, view = fields.group(1), fields.group(2), fields.group(3)
            if scope in ended:
                raise InputError(f"{path} line {number}: word of {scope} after its end line")
            if view_digits is None:
                view_digits = len(view)
            if len(view) != view_digits:
                raise InputError(f"{path} line {number}: view of {len(view)} pixels, earlier {view_digits}")
            lanes.setdefault(scope, []).append((pixels(word), pixels(view)))

    # Each lane's end line must count its words, so a cut-off run is caught
    for scope, words in lanes.items():
        if scope not in ended:
            raise InputError(f"{path}: no end line for {scope}, so the run did not finish")
        if ended[scope] != len(words):
            raise InputError(f"{path}: {len(words)} words of {scope}, its end line says {ended[scope]}")
    if not lanes:
        raise InputError(f"{path}: no words recorded")

    shifts = view_digits - WORD_PIXELS + 1
    if shifts < 8 or shifts > 32 or shifts % 2:
        raise InputError(f"{path}: view of {view_digits} pixels gives {shifts} shifts, not even from 8 to 32")
    return lanes, shifts


# ------------------------------------------------------------------------------
# Toggle counts
# ------------------------------------------------------------------------------

def operands(word, view, word_bits, view_bits):
    """Value and known-bit mask of each input group of both forms."""
    (word_value, word_known), (view_value, view_known) = word, view
    return {
        "word": (word_value, word_known),
        "view": (view_value, view_known),
        "word_difference": (word_value ^ ((word_value << 4) & word_bits),
                            word_known & ((word_known << 4) | 0xF) & word_bits),
        "view_difference": (view_value ^ ((view_value << 4) & view_bits),
                            view_known & ((view_known << 4) | 0xF) & view_bits),
    }


def count_lane(words, masks, view_pixels):
    """Weighted and unweighted toggles of each part between successive words.

    A bit that is unknown in either word of a pair is not counted, and the
    pairs that hold one are counted instead.
    """
    word_bits = (1 << (4 * WORD_PIXELS)) - 1
    view_bits = (1 << (4 * view_pixels)) - 1
    totals = {part: [0, 0] for part in ("word", "view", "word_difference", "view_difference", "anchors")}
    unknown = 0
    previous = None
    for word, view in words:
        current = operands(word, view, word_bits, view_bits)
        if previous is not None:
            if (current["word"][1] & previous["word"][1]) != word_bits \
                    or (current["view"][1] & previous["view"][1]) != view_bits:
                unknown += 1
            changed = {}
            for group, (value, known) in current.items():
                changed[group] = (value ^ previous[group][0]) & known & previous[group][1]
                totals[group][0] += weighted_toggles(changed[group], masks[group])
                totals[group][1] += weighted_toggles(changed[group], masks[group + "_unit"])

            # Raw pixels that the anchor compares read
            for side in ("word", "view"):
                totals["anchors"][0] += weighted_toggles(changed[side], masks[side + "_anchor"])
                totals["anchors"][1] += weighted_toggles(changed[side], masks[side + "_anchor_unit"])
        previous = current
    return totals, unknown


def all_weights(shifts):
    """Weight lists of every part, and the bit masks of each weight."""
    word, view = raw_weights(shifts)
    word_difference, view_difference, word_anchor, view_anchor = difference_weights(shifts)
    lists = {"word": word, "view": view, "word_difference": word_difference,
             "view_difference": view_difference, "word_anchor": word_anchor, "view_anchor": view_anchor}
    masks = {}
    for name, values in lists.items():
        masks[name] = weight_masks(values)
        masks[name + "_unit"] = unit_masks(values)
    return lists, masks


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def ratio(difference, raw):
    return f"{difference / raw:.3f}" if raw else "-"


def table(title, rows, column):
    print(title)
    print(f"  {'test':<10} {'lane':<6} {'words':>6} {'unknown':>7} {'raw word':>11} {'raw view':>11} "
          f"{'raw total':>11} {'diff dw':>11} {'diff dv':>11} {'anchors':>11} {'diff total':>11} {'ratio':>6}")
    for test, lane, words, unknown, totals in rows:
        raw = [totals["word"][column], totals["view"][column]]
        difference = [totals["word_difference"][column], totals["view_difference"][column],
                      totals["anchors"][column]]
        print(f"  {test:<10} {lane:<6} {words:>6} {unknown:>7} {raw[0]:>11} {raw[1]:>11} {sum(raw):>11} "
              f"{difference[0]:>11} {difference[1]:>11} {difference[2]:>11} {sum(difference):>11} "
              f"{ratio(sum(difference), sum(raw)):>6}")


def main():
    parser = argparse.ArgumentParser(description="Toggles at the copy-compare inputs, raw and in differences.")
    parser.add_argument("files", nargs="+", help="operand files, each named TEST.operands")
    args = parser.parse_args()

    rows = []
    shifts_seen = set()
    try:
        for path in args.files:
            lanes, shifts = read_operands(path)
            shifts_seen.add(shifts)
            lists, masks = all_weights(shifts)
            test = os.path.basename(path).split(".")[0]
            for scope in sorted(lanes):
                totals, unknown = count_lane(lanes[scope], masks, len(lists["view"]))
                rows.append((test, lane_name(scope), len(lanes[scope]), unknown, totals))
    except InputError as error:
        print(f"compare_toggles: {error}", file=sys.stderr)
        return 1

    for shifts in sorted(shifts_seen):
        lists, _ = all_weights(shifts)
        print(f"SHIFTS {shifts}: {sum(lists['word'])} pixel compares, {sum(lists['word_difference'])} "
              f"in differences and {sum(lists['word_anchor'])} on raw anchor pixels")
    print()
    table("Toggles weighted by the compares that read each bit", rows, 0)
    print()
    table("Toggles of the input nets, unweighted", rows, 1)
    print()
    print("Toggles are counted between successive words of a lane. A bit that is unknown in either word")
    print("of a pair is not counted, and 'unknown' gives the number of such pairs.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
