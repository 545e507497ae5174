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
BENCH_START = re.compile(r"test (\w+), seed \d+, clk period (\d+\.\d+) ns")
LEAKAGE = ("design_total_mw", "design_leakage_mw", "macro_leakage_mw", "pad_leakage_mw")

# The testbench prints its period to the picosecond and the report to 0.1 ps.
PERIOD_TOLERANCE_NS = 0.0005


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


def bench_period(path, lines, name, period_ns):
    """Check the period that the testbench printed at its start."""
    for line in lines:
        match = BENCH_START.fullmatch(line.strip())
        if match and match.group(1) == name:
            if abs(float(match.group(2)) - period_ns) > PERIOD_TOLERANCE_NS:
                raise RunError(f"{path}: the testbench ran at {match.group(2)} ns, not at {period_ns:g} ns")
            return
    raise RunError(f"{path}: no line 'test {name}, seed N, clk period P ns'")


def read_run(name, prefix, period_ns):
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
    bench_period(prefix + ".full.log", full_log, name, period_ns)
    bench_period(prefix + ".window.log", window_log, name, period_ns)

    figures = {}
    for line in read_lines(prefix + ".power"):
        words = line.split(None, 1)
        if len(words) != 2:
            raise RunError(f"{prefix}.power: line not understood: {line[:60]}")
        figures[words[0]] = words[1].strip()
    keys = ["std_cell_mw", "macro_total_mw", "duration_ns", "pins_annotated_pct", "netlist", "activity",
            "constraints", "clk_period_ns"]
    if name == "workload":
        keys += LEAKAGE
    for key in keys:
        if key not in figures:
            raise RunError(f"{prefix}.power: no {key}")
    try:
        std_cell = float(figures["std_cell_mw"])
        macro = float(figures["macro_total_mw"])
        duration = float(figures["duration_ns"])
        clock = float(figures["clk_period_ns"])
        leakage = {key: float(figures[key]) for key in LEAKAGE if key in figures}
    except ValueError:
        raise RunError(f"{prefix}.power: figures are not numbers")
    if abs(clock - period_ns) > PERIOD_TOLERANCE_NS:
        raise RunError(f"{prefix}.power: the constraints {figures['constraints']} give clk {clock:g} ns, "
                       f"not {period_ns:g} ns")
    expected = window["end"] - window["start"]
    if abs(duration - expected) > 1.0:
        raise RunError(f"{prefix}.power: activity of {duration:.0f} ns, window of {expected} ns")
    if std_cell <= 0.0:
        raise RunError(f"{prefix}.power: no standard-cell power")
    return {"std_cell": std_cell, "macro": macro, "window": window, "figures": figures,
            "leakage": leakage, "log": prefix + ".full.log"}


def main():
    parser = argparse.ArgumentParser(description="Power ratios of the idle and one-direction runs")
    parser.add_argument("--run", action="append", default=[], metavar="NAME=PREFIX", required=True,
                        help="run NAME (workload, encode, decode, idle) with its files PREFIX.power, "
                             "PREFIX.full.log and PREFIX.window.log")
    parser.add_argument("--idle-limit", type=float, default=15.0, help="idle share of full load in percent")
    parser.add_argument("--one-direction-limit", type=float, default=65.0,
                        help="one-direction share of full load in percent")
    parser.add_argument("--period-ns", type=float, required=True,
                        help="core clock period of the speed grade, which every run must have used")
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
        runs = {name: read_run(name, prefixes[name], args.period_ns) for name in RUNS}
        netlists = {run["figures"]["netlist"] for run in runs.values()}
        if len(netlists) != 1:
            raise RunError(f"the runs used different netlists: {', '.join(sorted(netlists))}")
    except RunError as error:
        print(f"power_ratios: cannot run: {error}")
        return 2

    # Report
    full = runs["workload"]["std_cell"]
    workload = runs["workload"]["figures"]
    leakage = runs["workload"]["leakage"]
    print(f"Standard-cell power at the typical corner, netlist {workload['netlist']}")
    print(f"Parasitics: {workload.get('parasitics', 'none')}")
    print(f"Core clock {args.period_ns:g} ns in the testbench and in {workload['constraints']}")
    print("Macro figures rest on the typical-only fake SRAM views and are estimates.")
    print("Each window is the one that the testbench prints for its run.")
    print()

    # Leakage share of full load
    total = leakage["design_total_mw"]
    total_leakage = leakage["design_leakage_mw"]
    std_leakage = total_leakage - leakage["macro_leakage_mw"] - leakage["pad_leakage_mw"]
    if total <= 0.0:
        print(f"power_ratios: cannot run: {prefixes['workload']}.power: no design power")
        return 2
    print(f"{'Full load':<22}{'power mW':>10}{'leakage mW':>12}{'leakage':>9}")
    print(f"{'standard cells':<22}{full:>10.4f}{std_leakage:>12.4f}{100.0 * std_leakage / full:>8.2f}%")
    print(f"{'with the macros':<22}{total:>10.4f}{total_leakage:>12.4f}{100.0 * total_leakage / total:>8.2f}%")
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
