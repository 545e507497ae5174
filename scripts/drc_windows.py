#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py                DRC windows and markers of sign-off draws
# ==============================================================================

import argparse
import collections
import glob
import json
import os
import re
import sys

import klayout.db as db


class DrawError(Exception):
    pass


# ------------------------------------------------------------------------------
# One draw
# ------------------------------------------------------------------------------

def window_cell(path, columns, rows):
    """Grid cell of a window clip: the cell that most of its clipped layers fall in."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DrawError(f"{path}: {error}")
    top = layout.top_cell()
    if top is None:
        raise DrawError(f"{path}: no top cell")
    die = top.dbbox()
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows

    # Wires and straps that cross the window are kept whole, so only layers
    # whose shapes stay within about a window and a half count. Cells at the
    # window's edge pull a layer's centre aside, so each layer votes for the
    # window of its centre with the area of its shapes' extent, and a sliver
    # of a cell next to a macro weighs little.
    votes = collections.Counter()
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() >= 1.5 * pitch_x or box.height() >= 1.5 * pitch_y:
            continue
        centre = box.center()
        cell = (int((centre.x - die.left) // pitch_x), int((centre.y - die.bottom) // pitch_y))
        votes[cell] += box.area()
    if not votes:
        raise DrawError(f"{path}: no layer is clipped to a window")
    cell, weight = votes.most_common(1)[0]
    if 2 * weight <= sum(votes.values()):
        raise DrawError(f"{path}: no window holds most of its layers' extent ({dict(votes)})")
    return cell


def read_draw(folder, columns, rows):
    """Windows, judged violations and markers by rule of one drc run."""
    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path, encoding="utf-8") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise DrawError(f"{report_path}: {error}")
    check = report.get("checks", {}).get("drc")
    if not check or check.get("status") in (None, "not run"):
        raise DrawError(f"{report_path}: no drc check in the run")
    figures = check.get("figures", {})
    if "drc_violations" not in figures or "drc_stock_markers" not in figures:
        raise DrawError(f"{report_path}: the drc check gives no marker counts")

    clips = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not clips:
        raise DrawError(f"{folder}/drc: no window clips")
    cells = {window_cell(path, columns, rows) for path in clips}
    if len(cells) != len(clips):
        raise DrawError(f"{folder}/drc: {len(clips)} clips fall in {len(cells)} windows")

    markers = collections.Counter()
    violations = os.path.join(folder, "drc", "violations.txt")
    try:
        with open(violations, encoding="utf-8") as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 5 or not all(re.fullmatch(r"-?[\d.]+", value) for value in fields[1:]):
                    raise DrawError(f"{violations} line {number} not understood: {line.strip()}")
                markers[fields[0]] += 1
    except OSError as error:
        raise DrawError(f"{violations}: {error.strerror}")

    stock = figures["drc_stock_markers"]["value"]
    judged = figures["drc_violations"]["value"]
    if sum(markers.values()) != stock + judged:
        raise DrawError(f"{violations}: {sum(markers.values())} markers, the report counts {stock + judged}")
    return {"status": check["status"], "cells": cells, "judged": judged, "stock": stock, "markers": markers}


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="DRC windows and markers of sign-off draws")
    parser.add_argument("draws", nargs="+", help="NAME=FOLDER of a sign-off run that ran drc")
    parser.add_argument("--columns", type=int, default=23)
    parser.add_argument("--rows", type=int, default=15)
    parser.add_argument("--csv", help="table of each draw's windows")
    parser.add_argument("--need", help="column,row lines of windows that the draws must cover")
    args = parser.parse_args()

    need = set()
    if args.need:
        try:
            with open(args.need, encoding="utf-8") as handle:
                for line in handle:
                    if re.fullmatch(r"\d+,\d+", line.strip()):
                        column, row = line.strip().split(",")
                        need.add((int(column), int(row)))
        except OSError as error:
            print(f"drc_windows: {args.need}: {error.strerror}")
            return 2
        if not need:
            print(f"drc_windows: {args.need} lists no window")
            return 2

    draws = {}
    try:
        for entry in args.draws:
            name, _, folder = entry.partition("=")
            if not folder:
                raise DrawError(f"'{entry}' is not NAME=FOLDER")
            draws[name] = read_draw(folder, args.columns, args.rows)
    except DrawError as error:
        print(f"drc_windows: {error}")
        return 2

    total = args.columns * args.rows
    covered = set()
    rules = collections.Counter()
    print(f"{'draw':<10}{'windows':>8}{'new':>6}{'covered':>9}{'judged':>8}{'stock':>8}  status")
    for name, draw in draws.items():
        new = draw["cells"] - covered
        covered |= draw["cells"]
        rules.update(draw["markers"])
        print(f"{name:<10}{len(draw['cells']):>8}{len(new):>6}{len(covered):>9}"
              f"{draw['judged']:>8}{draw['stock']:>8}  {draw['status']}")
    print(f"\n{len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f}%) covered together")

    print("\nMarkers by rule, all draws")
    for rule, count in sorted(rules.items()):
        print(f"  {rule:<24}{count:>8}")

    print("\nWindows never drawn (column, row from the south-west corner)")
    missing = sorted(set((x, y) for x in range(args.columns) for y in range(args.rows)) - covered,
                     key=lambda cell: (cell[1], cell[0]))
    print("  " + " ".join(f"{x},{y}" for x, y in missing) if missing else "  none")

    if args.csv:
        with open(args.csv, "w", encoding="utf-8") as handle:
            handle.write("# Generated by scripts/drc_windows.py from the sign-off drc draws. Do not edit.\n")
            handle.write("draw,column,row\n")
            for name, draw in draws.items():
                for x, y in sorted(draw["cells"]):
                    handle.write(f"{name},{x},{y}\n")

    judged = sum(draw["judged"] for draw in draws.values())
    failed = [name for name, draw in draws.items() if draw["status"] != "pass"]
    uncovered = sorted(need - covered, key=lambda cell: (cell[1], cell[0]))
    if need:
        print(f"\n{len(need) - len(uncovered)} of the {len(need)} windows of {args.need} covered")
        if uncovered:
            print("  not covered: " + " ".join(f"{x},{y}" for x, y in uncovered))
    if judged or failed or uncovered:
        print(f"\nFAIL  {judged} judged markers; draws not passed: {' '.join(failed) or 'none'};"
              f" {len(uncovered)} needed windows not covered")
        return 1
    print("\nPASS  no judged marker in any draw")
    return 0


if __name__ == "__main__":
    sys.exit(main())
