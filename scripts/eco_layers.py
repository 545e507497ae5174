#!/usr/bin/env python3
# ==============================================================================
# eco_layers.py                 wiring by layer of two routed DEFs
# ==============================================================================

import argparse
import hashlib
import re
import sys

from design_files import FileError

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_wiring(path):
    """Per net: a digest of its routing, and per layer its length and vias."""
    nets = {}
    layers = {}
    units = None
    section = None
    statement = []
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise FileError(f"{path}: {error}")
    with handle:
        for raw in handle:
            words = raw.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "NETS":
                    section = "NETS"
                continue
            if words[0] == "END" and words[1:2] == ["NETS"]:
                break
            statement.append(raw.strip())
            if not raw.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            name = unescape(text.split()[1])
            routing = ""
            at = text.find("+ ROUTED")
            if at >= 0:
                routing = text[at:]
            nets[name] = hashlib.sha1(routing.encode()).hexdigest() if routing else ""
            for piece in re.split(r"\+ ROUTED|\bNEW\b", routing)[1:]:
                words = piece.split()
                if not words:
                    continue
                layer = words[0]
                points = POINT.findall(piece)
                length = 0
                previous = None
                for x, y in points:
                    if previous is not None:
                        x = previous[0] if x == "*" else int(x)
                        y = previous[1] if y == "*" else int(y)
                        length += abs(x - previous[0]) + abs(y - previous[1])
                    else:
                        x, y = int(x), int(y)
                    previous = (x, y)
                after = piece.split(")")[-1].split()
                via = after[0] if after and not after[0].startswith(("+", ";", "RECT", "MASK")) else None
                entry = layers.setdefault(layer, [0, 0, 0])
                entry[0] += 1 if len(points) > 1 else 0
                entry[1] += length
                if via:
                    layers.setdefault(f"via {via}", [0, 0, 0])[2] += 1
    if units is None or not nets:
        raise FileError(f"{path}: no units or no nets")
    return nets, layers, units


def main():
    parser = argparse.ArgumentParser(description="wiring of an ECO layout against its base, by layer")
    parser.add_argument("base", help="DEF of the base")
    parser.add_argument("changed", help="DEF after the change")
    parser.add_argument("--report", help="also write the table to this file")
    args = parser.parse_args()

    base_nets, base_layers, units = read_wiring(args.base)
    changed_nets, changed_layers, changed_units = read_wiring(args.changed)
    if units != changed_units:
        raise FileError("the two DEFs have different units")

    lines = [f"{'layer':<24} {'segments':>10} {'after':>10} {'length um':>12} {'after':>12} {'vias':>8} {'after':>8}"]
    for layer in sorted(set(base_layers) | set(changed_layers)):
        before = base_layers.get(layer, [0, 0, 0])
        after = changed_layers.get(layer, [0, 0, 0])
        if before == after:
            continue
        lines.append(f"{layer:<24} {before[0]:>10} {after[0]:>10} {before[1] / units:>12.2f} "
                     f"{after[1] / units:>12.2f} {before[2]:>8} {after[2]:>8}")
    unchanged = [layer for layer in sorted(set(base_layers) | set(changed_layers))
                 if base_layers.get(layer) == changed_layers.get(layer)]
    lines.append(f"unchanged: {' '.join(unchanged) if unchanged else 'none'}")

    added = sorted(set(changed_nets) - set(base_nets))
    removed = sorted(set(base_nets) - set(changed_nets))
    rerouted = sorted(name for name in set(base_nets) & set(changed_nets)
                      if base_nets[name] != changed_nets[name])
    lines.append(f"nets: {len(added)} new, {len(removed)} removed, {len(rerouted)} rerouted")
    for name in added:
        lines.append(f"  new       {name}")
    for name in removed:
        lines.append(f"  removed   {name}")
    for name in rerouted:
        lines.append(f"  rerouted  {name}")

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    try:
        main()
    except FileError as error:
        print(f"eco_layers: {error}", file=sys.stderr)
        sys.exit(2)
