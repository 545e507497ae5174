#!/usr/bin/env python3
# ==============================================================================
# power_ratios.py               idle and one-direction power against full load
# ==============================================================================

import argparse
import os
import re
import sys

RUNS = ("workload", "encode", "decode", "idle")
LIMITS = {"idle": "idle", "encode": "one_direction", "decode": "one_direction"}


class RunError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise RunError(f"{path}: no such file")
    with open(path, encoding="utf-8", errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not any(line.strip() for line in lines):
        raise RunError(f"{path}: empty file")
    return lines


def read_run(name, prefix):
    """Figures of one run: its power report and the logs of both simulations."""
    full_log = read_lines(prefix + ".full.log")
    printed = [line for line in full_log if line.strip()]
    if printed[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in full_log):
        raise RunError(f"{prefix}.full.log: the testbench run did not pass (last line '{printed[-1][:60]}')")
    window = {}
    for line in full_log:
        match = re.fullmatch(rf"FIGURE {name}_(start|end)_ns (\d+)", line.strip())
        if match:
            window[match.group(1)] = int(match.group(2))
    if set(window) != {"start", "end"} or window["end"] <= window["start"]:
        raise RunError(f"{prefix}.full.log: no window FIGURE {name}_start_ns and {name}_end_ns")

    window_log = read_lines(prefix + ".window.log")
    if not any(line.startswith("POWER WINDOW END") for line in window_log):
        raise RunError(f"{prefix}.window.log: the windowed run did not reach its end")
    if any("BENCH FAIL" in line for line in window_log):
        raise RunError(f"{prefix}.window.log: the testbench failed inside the window")

    figures = {}
    for line in read_lines(prefix + ".power"):
        words = line.split(None, 1)
        if len(words) != 2:
            raise RunError(f"{prefix}.power: line not understood: {line[:60]}")
        figures[words[0]] = words[1].strip()
    for key in ("std_cell_mw", "macro_total_mw", "duration_ns", "pins_annotated_pct", "netlist", "activity"):
        if key not in figures:
            raise RunError(f"{prefix}.power: no {key}")
    try:
        std_cell = float(figures["std_cell_mw"])
        macro = float(figures["macro_total_mw"])
        duration = float(figures["duration_ns"])
    except ValueError:
        raise RunError(f"{prefix}.power: figures are not numbers")
    expected = window["end"] - window["start"]
    if abs(duration - expected) > 1.0:
        raise RunError(f"{prefix}.power: activity of {duration:.0f} ns, window of {expected} ns")
    if std_cell <= 0.0:
        raise RunError(f"{prefix}.power: no standard-cell power")
    return {"std_cell": std_cell, "macro": macro, "window": window, "figures": figures,
            "log": prefix + ".full.log"}


def main():
    parser = argparse.ArgumentParser(description="Power ratios of the idle and one-direction runs")
    parser.add_argument("--run", action="append", default=[], metavar="NAME=PREFIX", required=True,
                        help="run NAME (workload, encode, decode, idle) with its files PREFIX.power, "
                             "PREFIX.full.log and PREFIX.window.log")
    parser.add_argument("--idle-limit", type=float, default=15.0, help="idle share of full load in percent")
    parser.add_argument("--one-direction-limit", type=float, default=65.0,
                        help="one-direction share of full load in percent")
    args = parser.parse_args()
    limits = {"idle": args.idle_limit, "one_direction": args.one_direction_limit}

    try:
        prefixes = {}
        for item in args.run:
            name, _, prefix = item.partition("=")
            if name not in RUNS or not prefix:
                raise RunError(f"run '{item}' is not NAME=PREFIX with NAME one of {', '.join(RUNS)}")
            prefixes[name] = prefix
        missing = [name for name in RUNS if name not in prefixes]
        if missing:
            raise RunError(f"no files given for run {', '.join(missing)}")
        runs = {name: read_run(name, prefixes[name]) for name in RUNS}
        netlists = {run["figures"]["netlist"] for run in runs.values()}
        if len(netlists) != 1:
            raise RunError(f"the runs used different netlists: {', '.join(sorted(netlists))}")
    except RunError as error:
        print(f"power_ratios: cannot run: {error}")
        return 2

    # Report
    full = runs["workload"]["std_cell"]
    workload = runs["workload"]["figures"]
    print(f"Standard-cell power at the typical corner, netlist {workload['netlist']}")
    print(f"Parasitics: {workload.get('parasitics', 'none')}")
    print("Macro figures rest on the typical-only fake SRAM views and are estimates.")
    print("Each window is the one that the testbench prints for its run.")
    print()
    print(f"{'Run':<10}{'window ns':>18}{'std cells mW':>14}{'macros mW':>11}{'of full load':>14}{'limit':>8}  result")
    failures = 0
    for name in RUNS:
        run = runs[name]
        window = f"{run['window']['start']}-{run['window']['end']}"
        share = 100.0 * run["std_cell"] / full
        if name in LIMITS:
            limit = limits[LIMITS[name]]
            result = "PASS" if share <= limit else "FAIL"
            failures += result == "FAIL"
            limit_text = f"{limit:g}%"
        else:
            result = "full load"
            limit_text = ""
        print(f"{name:<10}{window:>18}{run['std_cell']:>14.4f}{run['macro']:>11.4f}{share:>13.1f}%{limit_text:>8}  {result}")
    print()
    print("Activity of each figure:")
    for name in RUNS:
        figures = runs[name]["figures"]
        print(f"  {name:<9} +test={name}, log {runs[name]['log']}, activity {figures['activity']}"
              f" ({figures['pins_annotated_pct']}% of pins)")
    print()
    if failures:
        print(f"FAIL  {failures} power ratio{'s' if failures > 1 else ''} over the limit")
        return 1
    print("PASS  idle and one-direction standard-cell power within their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
