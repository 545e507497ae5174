#!/usr/bin/env python3
# ==============================================================================
# power_table.py                power tables of the datasheet
# ==============================================================================

import argparse
import math
import os
import re
import sys

RUNS = (
    ("workload", "Full load", None),
    ("encode", "Encoders alone", "one_direction"),
    ("decode", "Decoders alone", "one_direction"),
    ("idle", "Idle", "idle"),
)
GROUPS = ("sequential", "combinational", "clock", "macro", "pad")
KINDS = ("internal", "switching", "leakage", "total")


class TableError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise TableError(f"{path}: no such file")
    with open(path, encoding="utf-8", errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not any(line.strip() for line in lines):
        raise TableError(f"{path}: empty file")
    return lines


def read_power(path):
    """Figures of a power report, every group figure as a number in mW."""
    figures = {}
    for line in read_lines(path):
        if not line.strip():
            continue
        words = line.split(None, 1)
        if len(words) != 2:
            raise TableError(f"{path}: line not understood: {line[:60]}")
        figures[words[0]] = words[1].strip()
    keys = [f"{group}_{kind}_mw" for group in GROUPS for kind in KINDS] + ["std_cell_mw"]
    for key in keys + ["netlist", "parasitics", "corner", "duration_ns"]:
        if key not in figures:
            raise TableError(f"{path}: no {key}")
    for key in keys + ["duration_ns"]:
        try:
            value = float(figures[key])
        except ValueError:
            value = math.nan
        if not math.isfinite(value):
            raise TableError(f"{path}: {key} '{figures[key]}' is not a number")
        figures[key] = value
    return figures


def read_log(path, name):
    """Seed and window of a testbench run, which must have passed."""
    lines = read_lines(path)
    printed = [line.strip() for line in lines if line.strip()]
    if printed[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in printed):
        raise TableError(f"{path}: the testbench run did not pass")
    seed = None
    window = {}
    for line in printed:
        match = re.match(rf"test {name}, seed (\d+),", line)
        if match:
            seed = int(match.group(1))
        match = re.fullmatch(rf"FIGURE {name}_(start|end)_ns (\d+)", line)
        if match:
            window[match.group(1)] = int(match.group(2))
    if seed is None:
        raise TableError(f"{path}: no line 'test {name}, seed N'")
    if set(window) != {"start", "end"} or window["end"] <= window["start"]:
        raise TableError(f"{path}: no window FIGURE {name}_start_ns and {name}_end_ns")
    return seed, window["start"], window["end"]


def simple_table(header, rows):
    """reStructuredText simple table; a header cell may hold two lines."""
    header_lines = [[cell.split("\n")[0] for cell in header],
                    [cell.split("\n")[1] if "\n" in cell else "" for cell in header]]
    if not any(header_lines[1]):
        header_lines.pop()
    widths = [max(len(text) for text in column) for column in zip(*header_lines, *rows)]
    border = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip()

    return "\n".join([border] + [line(cells) for cells in header_lines] + [border]
                     + [line(cells) for cells in rows] + [border])


def main():
    parser = argparse.ArgumentParser(description="Power tables of the datasheet from the four power runs")
    parser.add_argument("power_dir", help="folder with RUN.power and RUN.full.log of each run")
    parser.add_argument("--commit", required=True, help="commit of the netlist, as printed in the table")
    parser.add_argument("--netlist", required=True, help="netlist name; the reports' netlist must end with it")
    parser.add_argument("--parasitics", required=True,
                        help="parasitics name; the reports' parasitics must end with it, or 'none'")
    parser.add_argument("--target-dir", default="build/checks/power/timed", help="power folder of the make targets")
    parser.add_argument("--idle-limit", type=float, default=15.0, help="idle share of full load in percent")
    parser.add_argument("--one-direction-limit", type=float, default=65.0,
                        help="one-direction share of full load in percent")
    args = parser.parse_args()
    limits = {"idle": args.idle_limit, "one_direction": args.one_direction_limit}

    try:
        runs = {}
        for name, _, _ in RUNS:
            prefix = os.path.join(args.power_dir, name)
            figures = read_power(prefix + ".power")
            seed, start, end = read_log(prefix + ".full.log", name)
            if abs(figures["duration_ns"] - (end - start)) > 1.0:
                raise TableError(f"{prefix}.power: activity of {figures['duration_ns']:.0f} ns, "
                                 f"window of {end - start} ns")
            if not figures["netlist"].endswith(args.netlist):
                raise TableError(f"{prefix}.power: netlist {figures['netlist']} is not {args.netlist}")
            if not figures["parasitics"].endswith(args.parasitics):
                raise TableError(f"{prefix}.power: parasitics {figures['parasitics']} are not {args.parasitics}")

            # Split of the standard cells, which must add up to their total
            split = {group: figures[f"{group}_internal_mw"] + figures[f"{group}_switching_mw"]
                     for group in ("clock", "sequential", "combinational", "pad")}
            split["leakage"] = sum(figures[f"{group}_leakage_mw"]
                                   for group in ("clock", "sequential", "combinational", "pad"))
            if abs(sum(split.values()) - figures["std_cell_mw"]) > 1e-3:
                raise TableError(f"{prefix}.power: the groups add up to {sum(split.values()):.4f} mW, "
                                 f"std_cell_mw is {figures['std_cell_mw']:.4f}")
            if split["pad"] != 0.0:
                raise TableError(f"{prefix}.power: pad power {split['pad']:.4f} mW has no column")
            if figures["std_cell_mw"] <= 0.0:
                raise TableError(f"{prefix}.power: no standard-cell power")
            runs[name] = {"figures": figures, "split": split, "seed": seed, "window": (start, end)}
    except TableError as error:
        print(f"power_table: cannot run: {error}")
        return 2

    # Power
    full = runs["workload"]["figures"]["std_cell_mw"]
    header = ["Figure", "Clock tree\nmW", "Sequential\nmW", "Combinational\nmW", "Leakage\nmW",
              "Standard cells\nmW", "Macros\nmW", "Of full load", "Limit", "Result"]
    rows = []
    for name, label, limit_key in RUNS:
        run = runs[name]
        share = 100.0 * run["figures"]["std_cell_mw"] / full
        if limit_key:
            limit = limits[limit_key]
            limit_text = f"{limit:g}%"
            result = "met" if share <= limit else "missed"
        else:
            limit_text = result = ""
        rows.append([label] + [f"{run['split'][key]:.3f}" for key in
                               ("clock", "sequential", "combinational", "leakage")]
                    + [f"{run['figures']['std_cell_mw']:.3f}", f"{run['figures']['macro_total_mw']:.3f}",
                       f"{share:.1f}%", limit_text, result])
    print(simple_table(header, rows))
    print()

    # Sources
    header = ["Figure", "Testbench run", "Seed", "Window\nns", "Netlist", "Parasitics", "Corner",
              "Make target"]
    rows = []
    for name, label, _ in RUNS:
        run = runs[name]
        start, end = run["window"]
        parasitics = "none" if args.parasitics == "none" else f"``{args.parasitics}``"
        rows.append([label, f"``+test={name}``", str(run["seed"]), f"{start} to {end}",
                     f"``{args.netlist}`` at {args.commit}", parasitics, run["figures"]["corner"],
                     f"``{args.target_dir}/{name}.power``"])
    print(simple_table(header, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
