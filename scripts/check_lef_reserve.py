#!/usr/bin/env python3
# ==============================================================================
# check_lef_reserve.py          hand-off LEF against the M7 reservation
# ==============================================================================

import argparse
import re
import sys

EPSILON = 1e-6


class ViewError(Exception):
    pass


def read(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def layer_width(tech_path, layer):
    """Default wire width of a routing layer in the technology LEF."""
    text = read(tech_path)
    match = re.search(r"^\s*LAYER\s+" + re.escape(layer) + r"\s*$(.*?)^\s*END\s+" + re.escape(layer),
                      text, re.MULTILINE | re.DOTALL)
    width = match and re.search(r"^\s*WIDTH\s+([\d.]+)", match.group(1), re.MULTILINE)
    if not width:
        raise ViewError(f"{tech_path}: no WIDTH for layer {layer}")
    return float(width.group(1))


def read_abstract(path, cell, layer):
    """Size of the block and its obstructions on one layer, in um."""
    text = read(path)
    macro = re.search(r"^\s*MACRO\s+" + re.escape(cell) + r"\s*$(.*?)^\s*END\s+" + re.escape(cell) + r"\s*$",
                      text, re.MULTILINE | re.DOTALL)
    if not macro:
        raise ViewError(f"{path}: no MACRO {cell}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.MULTILINE)
    if not size:
        raise ViewError(f"{path}: MACRO {cell} has no SIZE")
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.MULTILINE | re.DOTALL)

    rects = []
    current = None
    for line in (obstructions.group(1) if obstructions else "").splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            current = words[1]
        elif words[0] == "RECT" and current == layer:
            numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
            x0, y0, x1, y1 = numbers[-4:]
            rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[0] in ("POLYGON",) and current == layer:
            raise ViewError(f"{path}: a {layer} obstruction is a polygon, which this check does not read")
    return (float(size.group(1)), float(size.group(2))), rects


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def path_rects(points, width):
    """Rectangles of a DEF path with its default half-width extension."""
    half = width / 2
    rects = []
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        rects.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    if len(points) == 1:
        x, y = points[0]
        rects.append((x - half, y - half, x + half, y + half))
    return rects


def routed_rects(statement, layer, scale, default_width):
    """Wires of one net statement on a layer, special or regular."""
    rects = []
    for segment in re.split(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD\s+\S+|NEW)\b", statement)[1:]:
        words = segment.split()
        if not words or words[0] != layer:
            continue
        width = default_width
        if len(words) > 1 and re.fullmatch(r"\d+", words[1]):
            width = int(words[1]) / scale
        rect = re.search(r"\bRECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", segment)
        points = []
        last = (None, None)
        for x, y in POINT.findall(segment.split(" RECT ")[0]):
            px = last[0] if x == "*" else int(x) / scale
            py = last[1] if y == "*" else int(y) / scale
            points.append((px, py))
            last = (px, py)
        if rect and points:
            dx0, dy0, dx1, dy1 = (int(value) / scale for value in rect.groups())
            x, y = points[0]
            rects.append((x + dx0, y + dy0, x + dx1, y + dy1))
        elif points:
            rects += path_rects(points, width)
    return rects


def read_layout(path, reserve_path, layer, default_width):
    """Die, reserved strips and the block's own wires on one layer, in um."""
    text = read(path)
    reserve_text = text if reserve_path in (None, path) else read(reserve_path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.MULTILINE)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.MULTILINE)
    if not units or not die:
        raise ViewError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())

    strips = []
    blockages = re.search(r"^BLOCKAGES\b(.*?)^END BLOCKAGES", reserve_text, re.MULTILINE | re.DOTALL)
    for statement in (blockages.group(1) if blockages else "").split(";"):
        match = re.search(r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement, re.DOTALL)
        if match and match.group(1) == layer:
            x0, y0, x1, y1 = (int(value) / scale for value in match.groups()[1:])
            strips.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    wires = []
    for section in ("SPECIALNETS", "NETS"):
        found = re.search(rf"^{section}\b.*?$(.*?)^END {section}", text, re.MULTILINE | re.DOTALL)
        if not found:
            continue
        for statement in found.group(1).split(";"):
            net = re.match(r"\s*-\s+(\S+)", statement)
            if net:
                # Via placements come as wires of no width, and their landing
                # shapes lie on the wires they join.
                wires += [(net.group(1), rect) for rect in routed_rects(statement, layer, scale, default_width)
                          if rect[2] - rect[0] > EPSILON and rect[3] - rect[1] > EPSILON]
    return die_box, strips, wires


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width > EPSILON and height > EPSILON


def uncovered_area(rect, covers):
    """Area of rect that the union of covers leaves open."""
    clipped = []
    for cover in covers:
        box = (max(rect[0], cover[0]), max(rect[1], cover[1]), min(rect[2], cover[2]), min(rect[3], cover[3]))
        if box[2] - box[0] > EPSILON and box[3] - box[1] > EPSILON:
            clipped.append(box)
    area = (rect[2] - rect[0]) * (rect[3] - rect[1])
    edges = sorted({rect[0], rect[2]} | {box[0] for box in clipped} | {box[2] for box in clipped})
    covered = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left + EPSILON and box[2] >= right - EPSILON)
        length = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                length += high - low
                top = high
            elif high > top:
                length += high - top
                top = high
        covered += length * (right - left)
    return area - covered


class Bins:
    """Rectangles sorted into columns, for quick lookup by x."""

    def __init__(self, rects, width=5.0):
        self.width = width
        self.columns = {}
        for rect in rects:
            for column in range(int(rect[0] // width), int(rect[2] // width) + 1):
                self.columns.setdefault(column, []).append(rect)

    def near(self, rect):
        found = []
        for column in range(int(rect[0] // self.width), int(rect[2] // self.width) + 1):
            found += self.columns.get(column, [])
        return list(set(found))


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hand-off LEF against the reserved M7 strips")
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--reserve-def", help="DEF that still holds the routing blockages (default: --def)")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layer's wire width")
    parser.add_argument("--cell", default="rlc_slice", help="macro name in the LEF")
    parser.add_argument("--layer", default="M7", help="layer of the reservation")
    parser.add_argument("--report", type=int, default=10, help="faults printed of each kind")
    args = parser.parse_args()

    try:
        width = layer_width(args.tech_lef, args.layer)
        size, obstructions = read_abstract(args.lef, args.cell, args.layer)
        die, strips, wires = read_layout(args.def_file, args.reserve_def, args.layer, width)
    except ViewError as error:
        print(f"check_lef_reserve: {error}", file=sys.stderr)
        return 2
    if not strips:
        print(f"check_lef_reserve: {args.reserve_def or args.def_file} has no {args.layer} routing blockages",
              file=sys.stderr)
        return 2

    faults = []
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    if abs(size[0] - die_width) > 0.001 or abs(size[1] - die_height) > 0.001:
        faults.append(f"LEF size {size[0]} by {size[1]} differs from the die, {die_width} by {die_height}")

    # Strips in the block's own coordinates, as the LEF gives them
    strips = [(x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1]) for x0, y0, x1, y1 in strips]
    wires = [(net, (x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1])) for net, (x0, y0, x1, y1) in wires]

    short = [strip for strip in strips if strip[1] > EPSILON or strip[3] < die_height - EPSILON]
    for strip in short[:args.report]:
        faults.append(f"reserved strip x {strip[0]:.3f} to {strip[2]:.3f} spans y {strip[1]:.3f} to "
                      f"{strip[3]:.3f}, not the full height")

    closed = [(strip, rect) for strip in strips for rect in obstructions if overlap(strip, rect)]
    for strip, rect in closed[:args.report]:
        faults.append(f"reserved strip x {strip[0]:.3f} to {strip[2]:.3f} is obstructed by "
                      f"RECT {rect[0]:.3f} {rect[1]:.3f} {rect[2]:.3f} {rect[3]:.3f}")
    if len(closed) > args.report:
        faults.append(f"... {len(closed)} obstructions over reserved strips in all")

    bins = Bins(obstructions)
    open_wires = [(net, rect) for net, rect in wires if uncovered_area(rect, bins.near(rect)) > EPSILON]
    for net, rect in open_wires[:args.report]:
        faults.append(f"{args.layer} wire of {net} at {rect[0]:.3f} {rect[1]:.3f} {rect[2]:.3f} {rect[3]:.3f} "
                      f"is not obstructed")
    if len(open_wires) > args.report:
        faults.append(f"... {len(open_wires)} of {len(wires)} {args.layer} wires not obstructed in all")

    print(f"{len(strips)} reserved {args.layer} strips, {len(obstructions)} {args.layer} obstructions, "
          f"{len(wires)} {args.layer} wires of the block")
    if faults:
        for fault in faults:
            print(f"FAULT {fault}")
        print("LEF RESERVE FAIL")
        return 1
    print("LEF RESERVE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
