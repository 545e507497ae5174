#!/usr/bin/env python3
# ==============================================================================
# power_parts.py                table of clock power by part
# ==============================================================================

import argparse
import os
import sys

RUNS = ("workload", "encode", "decode")
RUN_LABELS = {"workload": "full", "encode": "enc", "decode": "dec"}

# Rows of the table, in uW
ROWS = (
    ("Trunk nets", "part_trunk_mw"),
    ("Branch nets", "part_branch_mw"),
    ("Leaf nets", "part_leaf_mw"),
    ("Macro tap nets", "part_tap_mw"),
    ("Leaf nets, wire", "part_leaf_wire_mw"),
    ("Wire of these nets", "clock_wire_mw"),
    ("Clock buffers, internal", "part_buffers_mw"),
    ("Lower gates, internal", "part_gates_mw"),
    ("Root gates, internal", "part_root_gates_mw"),
    ("Clock cells, leakage", "part_clock_leakage_mw"),
    ("Ring clock tree", "part_ring_mw"),
    ("Clock group", "clock_group_mw"),
    ("Clock port nets, estimate", "port_nets_mw"),
    ("Flops, internal", "flop_internal_mw"),
    ("Flops, at the clock pin", "flop_clock_pin_mw"),
    ("Clock group and clock pins", "clock_and_pins_mw"),
    ("Standard cells", "std_cell_mw"),
    ("Hold buffers, internal", "hold_internal_mw"),
    ("Hold buffers, switching", "hold_switching_mw"),
    ("Hold buffers, leakage", "hold_leakage_mw"),
    ("Leakage of RVT cells", "leakage_R_mw"),
    ("Leakage of LVT cells", "leakage_L_mw"),
    ("Leakage of SLVT cells", "leakage_SL_mw"),
)

# Counts that depend on the netlist alone, so every run of an outline must
# give the same
COUNTS = (
    ("Trunk nets", "part_trunk_nets"),
    ("Branch nets", "part_branch_nets"),
    ("Leaf nets", "part_leaf_nets"),
    ("Macro tap nets", "part_tap_nets"),
    ("Clock buffers", "part_buffers_cells"),
    ("Lower gates", "part_gates_cells"),
    ("Root gates", "part_root_gates_cells"),
    ("Ring clock nets", "part_ring_nets"),
    ("Ring clock cells", "part_ring_cells"),
    ("Flops", "flops"),
    ("Hold buffers", "hold_cells"),
    ("RVT cells", "leakage_R_cells"),
    ("LVT cells", "leakage_L_cells"),
    ("SLVT cells", "leakage_SL_cells"),
)

NET_PARTS = ("trunk", "branch", "leaf", "tap")
DERIVED = ("clock_and_pins_mw", "clock_wire_mw")

# The report gives the period to 0.1 ps.
PERIOD_TOLERANCE_NS = 0.0005
CLOCK_TOLERANCE_PCT = 0.5


class PartsError(Exception):
    pass


def read_parts(path, period_ns):
    if not os.path.isfile(path):
        raise PartsError(f"{path}: no such file, run make power-parts")
    figures = {}
    passed = False
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            fields = line.split(None, 1)
            if not fields:
                continue
            if fields[0] == "PASS":
                passed = True
            elif len(fields) == 2:
                figures[fields[0]] = fields[1].strip()
    if not passed:
        raise PartsError(f"{path}: no PASS line")
    keys = [key for _, key in ROWS + COUNTS if key not in DERIVED]
    keys += [f"part_{part}_wire_mw" for part in NET_PARTS]
    keys += ["clk_period_ns", "clock_difference_pct"]
    missing = [key for key in keys if key not in figures]
    if missing:
        raise PartsError(f"{path}: no {', '.join(missing)}")
    try:
        values = {key: float(figures[key]) for key in keys}
    except ValueError as error:
        raise PartsError(f"{path}: {error}") from None
    if abs(values["clk_period_ns"] - period_ns) > PERIOD_TOLERANCE_NS:
        raise PartsError(f"{path}: clk period {values['clk_period_ns']:g} ns, not {period_ns:g} ns")
    if values["clock_difference_pct"] > CLOCK_TOLERANCE_PCT:
        raise PartsError(f"{path}: clock group {values['clock_difference_pct']:.2f}% off the power report")
    values["clock_and_pins_mw"] = values["clock_group_mw"] + values["flop_clock_pin_mw"]
    values["clock_wire_mw"] = sum(values[f"part_{part}_wire_mw"] for part in NET_PARTS)
    return values


def plain_table(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header, None] + rows:
        if row is None:
            lines.append("  ".join("-" * width for width in widths))
        else:
            lines.append("  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                                   for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    return lines


def rst_table(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Table of clock power by part")
    parser.add_argument("--period-ns", type=float, required=True, help="clk period of the grade")
    parser.add_argument("--outline", action="append", required=True, metavar="NAME=DIR",
                        help="folder with the outline's workload, encode and decode .parts files")
    parser.add_argument("--rst", action="store_true", help="reStructuredText tables")
    args = parser.parse_args()

    outlines = []
    try:
        for item in args.outline:
            name, separator, folder = item.partition("=")
            if not separator or not name or not folder:
                raise PartsError(f"--outline '{item}' is not NAME=DIR")
            runs = {run: read_parts(os.path.join(folder, f"{run}.parts"), args.period_ns) for run in RUNS}
            for label, key in COUNTS:
                if len({runs[run][key] for run in RUNS}) != 1:
                    raise PartsError(f"{folder}: the runs give different counts of {label.lower()}")
            outlines.append((name, runs))
    except PartsError as error:
        print(f"power_parts: {error}", file=sys.stderr)
        return 1

    header = ["Part, uW"] + [f"{name} {RUN_LABELS[run]}" for name, _ in outlines for run in RUNS]
    rows = [[label] + [f"{1000.0 * runs[run][key]:.1f}" for _, runs in outlines for run in RUNS]
            for label, key in ROWS]
    count_header = ["Count"] + [name for name, _ in outlines]
    count_rows = [[label] + [f"{int(runs['workload'][key]):,}" for _, runs in outlines] for label, key in COUNTS]

    if args.rst:
        lines = rst_table(header, rows) + [""] + rst_table(count_header, count_rows)
    else:
        lines = [f"Clock power by part at clk {args.period_ns:g} ns, typical corner", ""]
        lines += plain_table(header, rows) + [""] + plain_table(count_header, count_rows)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
