#!/usr/bin/env python3
# ==============================================================================
# sdf_annotation.py          annotation and timing-check messages of Poppy
# ==============================================================================

import argparse
import re
import sys
import tomllib

# ------------------------------------------------------------------------------
# Messages that Poppy prints about SDF and timing checks
# ------------------------------------------------------------------------------

SUMMARY = re.compile(r"^\[sdf\] (?P<file>\S+) \((?P<corner>Min|Typ|Max), scope (?P<scope>\S+)\): (?P<rest>.*)$")

CLAUSES = {
    "cells": r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)",
    "iopath": r"IOPATH (\d+) \((\d+) applied\)",
    "interconnect": r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)",
    "timingcheck": r"TIMINGCHECK (\d+) \((\d+) applied\)",
    "empty": r"empty selected delval components (\d+)",
    "clamped": r"negative delays clamped (\d+)",
    "skipped": r"skipped constructs (\d+)",
    "parse": r"parse errors (\d+)",
    "ntc": r"NTC \(31\.9\) (\d+) delayed nets shifted on (\d+) instances \(max (\d+) ticks\), "
           r"(\d+) check offsets \((\d+) looser than their own limit from sharing\), (\d+) infeasible",
    "coverage": r"coverage: (\d+) of (\d+) annotatable instances fully annotated "
                r"\((\d+) partial, (\d+) not, (\d+) path rows at default\)",
    "macros": r"macro shells: (\d+)/(\d+) matched \(IOPATH (\d+) applied, TIMINGCHECK (\d+), "
              r"INTERCONNECT loads (\d+)\)",
    "busorder": r"bus order: (.*)",
}

TCHK = re.compile(r"^\[tchk\] timing checks \(report-only, unit 1ps\): (\d+) violation\(s\) on (\d+) instance\(s\)$")
TCHK_HEADER = "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"

# The netlist carries no time unit. Its delays sit in the cell models and the
# SDF file, which carry their own, so the warning is expected.
KNOWN = [re.compile(r"^\S*netlist_sim\.v:\d+: warning: rlc_slice has no time unit, while other elements have one \[row \d+\]$")]

# Messages of a file that does not fit the netlist
REFUSED = [re.compile(r"^poppy: warning: \S+: \d+ entries were not applied$")]

# Lines that speak of annotation, timing or trouble must be understood.
SUSPECT = re.compile(r"sdf|annotat|tchk|timing|specify|warning|error|violation|notifier", re.I)

# Lines of the testbench, whose own verdict the make rule reads
BENCH = re.compile(r"^(test \w+, seed|case \w+:|status: |FIGURE |stalls |BENCH (PASS|FAIL)|POWER WINDOW END)")

# The first stage of a synchronizer samples another clock domain, so its
# data checks can fail in any run whose clocks drift against each other.
SYNCHRONIZER_SCHEMES = ("synchroniser", "reset")
SYNCHRONIZER_CHECKS = ("$setup", "$hold", "$setuphold")


def read_first_stages(path):
    """First stages of the synchronizers that the crossings name."""
    try:
        with open(path, "rb") as handle:
            crossings = tomllib.load(handle).get("crossing", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"sdf_annotation: cannot read the crossings: {error}")
        sys.exit(2)
    stages = {stage for crossing in crossings if crossing.get("scheme") in SYNCHRONIZER_SCHEMES
              for stage in crossing.get("to", [])}
    if not stages:
        print(f"sdf_annotation: {path} names no synchronizer")
        sys.exit(2)
    return stages


def read_coverage(path):
    values = {}
    try:
        lines = open(path).readlines()
    except OSError as error:
        print(f"sdf_annotation: cannot read the coverage report: {error}")
        sys.exit(2)
    for line in lines:
        parts = line.split(None, 1)
        if len(parts) == 2 and re.fullmatch(r"[a-z_]+", parts[0]):
            values[parts[0]] = parts[1].strip()
    if "instances_annotated" not in values:
        print(f"sdf_annotation: {path} is not a coverage report")
        sys.exit(2)
    return {name: int(value) for name, value in values.items() if value.isdigit()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--coverage", required=True)
    parser.add_argument("--tchk", required=True)
    parser.add_argument("--macros", type=int, required=True)
    parser.add_argument("--from-ps", type=int, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--crossings", help="TOML file whose [[crossing]] tables name the synchronizers")
    args = parser.parse_args()

    coverage = read_coverage(args.coverage)
    first_stages = read_first_stages(args.crossings) if args.crossings else set()
    scope = None
    faults = []
    unreadable = []
    notes = []
    summaries = []
    tchk_lines = []

    # Log lines
    try:
        log_lines = open(args.log, errors="replace").readlines()
    except OSError as error:
        print(f"sdf_annotation: cannot read the log: {error}")
        return 2
    for number, line in enumerate(log_lines, 1):
        line = line.rstrip("\n")
        if SUMMARY.match(line):
            summaries.append(line)
        elif TCHK.match(line):
            tchk_lines.append(line)
        elif any(pattern.match(line) for pattern in REFUSED):
            faults.append(f"file refused, line {number}: {line[:200]}")
        elif any(pattern.match(line) for pattern in KNOWN):
            notes.append(f"known message, line {number}: {line}")
        elif SUSPECT.search(line) and not BENCH.match(line):
            unreadable.append(f"message not understood, line {number}: {line[:200]}")

    # Annotation summary
    if len(summaries) != 1:
        unreadable.append(f"{len(summaries)} annotation summaries in {args.log}, not 1")
    else:
        scope = SUMMARY.match(summaries[0]).group("scope")
        rest = SUMMARY.match(summaries[0]).group("rest")
        found = {}
        for clause in rest.split("; "):
            for name, pattern in CLAUSES.items():
                match = re.fullmatch(pattern, clause)
                if match:
                    found[name] = match.groups()
                    break
            else:
                unreadable.append(f"annotation clause not understood: {clause[:200]}")
        for name in ("cells", "iopath", "interconnect", "timingcheck", "empty", "clamped", "skipped",
                     "parse", "macros", "busorder"):
            if name not in found:
                faults.append(f"annotation summary has no '{name}' clause")
        number = lambda name, index: int(found[name][index]) if name in found else -1
        checks = coverage.get("sdf_setup", 0) + coverage.get("sdf_hold", 0) + coverage.get("sdf_setuphold", 0) \
            + coverage.get("sdf_recovery", 0) + coverage.get("sdf_removal", 0) + coverage.get("sdf_recrem", 0) \
            + coverage.get("sdf_width", 0) + coverage.get("sdf_period", 0) + coverage.get("sdf_skew", 0) \
            + coverage.get("sdf_nochange", 0)
        expected = [
            ("cells matched", number("cells", 0), coverage["sdf_cells"] + 1),
            ("cells in the file", number("cells", 1), coverage["sdf_cells"] + 1),
            ("cells not found", number("cells", 2), 0),
            ("CELLTYPE mismatches", number("cells", 3), 0),
            ("IOPATH rows", number("iopath", 0), coverage["sdf_iopath"]),
            ("IOPATH rows applied", number("iopath", 1), coverage["sdf_iopath"]),
            ("wire rows", number("interconnect", 0), coverage["sdf_interconnect"] + coverage.get("sdf_port", 0)),
            ("wire rows applied", number("interconnect", 1),
             coverage["sdf_interconnect"] + coverage.get("sdf_port", 0)),
            ("wire rows unresolved", number("interconnect", 2), 0),
            ("timing checks", number("timingcheck", 0), checks),
            ("timing checks applied", number("timingcheck", 1), checks),
            ("empty values", number("empty", 0), coverage["sdf_empty_values"]),
            ("negative delays clamped", number("clamped", 0), 0),
            ("constructs skipped", number("skipped", 0), 0),
            ("parse errors", number("parse", 0), 0),
            ("macros matched", number("macros", 0), args.macros),
            ("macros in the file", number("macros", 1), args.macros),
        ]
        for name, seen, wanted in expected:
            if seen != wanted:
                faults.append(f"{name}: {seen}, expected {wanted}")
        if "macros" in found and int(found["macros"][2]) == 0:
            faults.append("no macro output delay applied")
        if "coverage" in found:
            fully, total, partial, absent, defaults = map(int, found["coverage"])
            if fully != total or partial or absent or defaults:
                faults.append(f"{total - fully} of {total} instances not fully annotated "
                              f"({partial} partial, {absent} not, {defaults} path rows at default)")
        if "busorder" in found:
            for part in found["busorder"][0].split(" | "):
                if not re.fullmatch(r"\w+: .* as declared \(INTERCONNECT evidence\)", part):
                    faults.append(f"macro bus order not confirmed: {part[:200]}")
        if "ntc" in found:
            notes.append("negative timing checks: {} delayed nets on {} instances (max {} ticks), "
                         "{} check offsets, {} infeasible".format(*[found["ntc"][i] for i in (0, 1, 2, 3, 5)]))

    # Timing checks
    if len(tchk_lines) != 1:
        unreadable.append(f"{len(tchk_lines)} timing check summaries in {args.log}, not 1")
    try:
        rows = [line.rstrip("\n") for line in open(args.tchk)]
    except OSError as error:
        rows = []
        unreadable.append(f"no timing check report: {error}")
    if rows and rows[0] != TCHK_HEADER:
        unreadable.append(f"timing check report header not understood: {rows[0][:200]}")
    early = 0
    late = []
    crossing = {}
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != 8 or not fields[0].isdigit():
            unreadable.append(f"timing check row not understood: {row[:200]}")
        elif int(fields[0]) < args.from_ps:
            early += 1
        elif scope and fields[3] in SYNCHRONIZER_CHECKS \
                and fields[1].startswith(scope + ".") \
                and fields[1][len(scope) + 1:].split("$")[0] in first_stages:
            stage = fields[1][len(scope) + 1:].split("$")[0]
            crossing[stage] = crossing.get(stage, 0) + 1
        else:
            late.append(row)
    if tchk_lines:
        count = int(TCHK.match(tchk_lines[0]).group(1))
        if count != len(rows) - 1:
            faults.append(f"{count} violations in the log, {len(rows) - 1} rows in {args.tchk}")
    if early:
        notes.append(f"{early} timing check violations before {args.from_ps} ps, while the core reset acts "
                     f"on the start state")
    if crossing:
        notes.append(f"{sum(crossing.values())} data check violations at synchronizer first stages, which "
                     "sample another clock domain: " + ", ".join(f"{stage} {count}" for stage, count
                                                                 in sorted(crossing.items())))
    for row in late[:20]:
        faults.append(f"timing check violation: {row}")
    if late:
        faults.append(f"{len(late)} timing check violations from {args.from_ps} ps on")

    faults = unreadable + faults
    with open(args.report, "w") as report:
        report.write(f"log {args.log}\n")
        for line in summaries + tchk_lines:
            report.write(line + "\n")
        for note in notes:
            report.write(f"NOTE {note}\n")
        for fault in faults:
            report.write(f"FAULT {fault}\n")
        report.write("ANNOTATION FAIL\n" if faults else "ANNOTATION PASS\n")
    for fault in faults[:30]:
        print(f"sdf_annotation: {fault}")
    print(f"sdf_annotation: {'FAIL' if faults else 'PASS'}, {len(late)} timing check violations "
          f"from {args.from_ps} ps on, {early} before, {sum(crossing.values())} at synchronizer first stages")
    return 2 if unreadable else 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
