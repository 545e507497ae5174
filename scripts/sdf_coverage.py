#!/usr/bin/env python3
# ==============================================================================
# sdf_coverage.py          SDF cells against the instances of a netlist
# ==============================================================================

import argparse
import collections
import re
import sys

# Cells without timing arcs, which an SDF file never names. Tie cells drive
# a constant, so they have no arc and no timing check.
NO_ARCS = {
    "TIEHIx1_ASAP7_75t_R": "constant output, no arcs",
    "TIELOx1_ASAP7_75t_R": "constant output, no arcs",
    "TAPCELL_ASAP7_75t_R": "no pins",
    "FILLER_ASAP7_75t_R": "no pins",
    "FILLERxp5_ASAP7_75t_R": "no pins",
    "DECAPx1_ASAP7_75t_R": "no pins",
    "DECAPx2_ASAP7_75t_R": "no pins",
    "DECAPx4_ASAP7_75t_R": "no pins",
    "DECAPx6_ASAP7_75t_R": "no pins",
    "DECAPx10_ASAP7_75t_R": "no pins",
}

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def plain(name):
    """Instance name without Verilog or SDF escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path, top):
    instances = {}
    module = None
    for line in open(path):
        match = re.match(r"^\s*module\s+(\S+?)\s*[(;]", line)
        if match:
            module = match.group(1)
            continue
        if module != top:
            continue
        match = re.match(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", line)
        if match and match.group(1) not in KEYWORDS:
            instances[plain(match.group(2))] = match.group(1)
    return instances


def read_sdf(path):
    text = open(path).read()
    design = re.search(r'\(DESIGN\s+"([^"]*)"\)', text)
    cells = {}
    duplicates = []
    for match in re.finditer(r'\(CELLTYPE\s+"([^"]*)"\)\s*\(INSTANCE\s*([^)]*)\)', text):
        name = plain(match.group(2))
        if name in cells:
            duplicates.append(name)
        cells[name] = match.group(1)
    counts = collections.Counter(re.findall(r"\((IOPATH|INTERCONNECT|PORT|SETUP|HOLD|SETUPHOLD|"
                                            r"RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW|NOCHANGE)\s", text))
    counts["empty values"] = text.count("()")
    return (design.group(1) if design else None), cells, duplicates, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--top", default="rlc_slice")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        instances = read_netlist(args.netlist, args.top)
        design, cells, duplicates, counts = read_sdf(args.sdf)
    except (OSError, UnicodeDecodeError) as error:
        print(f"sdf_coverage: cannot read the inputs: {error}")
        return 2
    faults = []

    # Design and instances
    if not instances:
        faults.append(f"no instances of module {args.top} in {args.netlist}")
    if design != args.top:
        faults.append(f"SDF design is {design!r}, not {args.top!r}")
    if cells.pop("", None) != args.top:
        faults.append(f"SDF has no top-level cell of {args.top}")
    for name in duplicates:
        faults.append(f"SDF times instance {name} twice")

    missing = collections.Counter()
    excepted = collections.Counter()
    mismatched = []
    for name, cell in sorted(instances.items()):
        if name not in cells:
            if cell in NO_ARCS:
                excepted[cell] += 1
            else:
                missing[cell] += 1
                if sum(missing.values()) <= 20:
                    faults.append(f"instance {name} ({cell}) has no SDF cell")
        elif cells[name] != cell:
            mismatched.append(name)
            if len(mismatched) <= 20:
                faults.append(f"instance {name} is {cell} in the netlist and {cells[name]} in the SDF")
    unknown = sorted(name for name in cells if name not in instances)
    for name in unknown[:20]:
        faults.append(f"SDF cell {name} is not an instance of the netlist")
    if sum(missing.values()):
        faults.append(f"{sum(missing.values())} instances without an SDF cell in all")
    if len(mismatched) > 20:
        faults.append(f"{len(mismatched)} cell type mismatches in all")
    if len(unknown) > 20:
        faults.append(f"{len(unknown)} SDF cells not in the netlist in all")

    # Report
    annotated = sum(1 for name in instances if name in cells)
    with open(args.report, "w") as report:
        rows = [("netlist", args.netlist), ("sdf", args.sdf), ("design", design),
                ("netlist_instances", len(instances)), ("sdf_cells", len(cells)),
                ("instances_annotated", annotated),
                ("instances_without_arcs", sum(excepted.values())),
                ("instances_missing", sum(missing.values())),
                ("celltype_mismatches", len(mismatched)), ("sdf_cells_unknown", len(unknown))]
        rows += [(f"sdf_{kind.lower().replace(' ', '_')}", counts[kind]) for kind in sorted(counts)]
        rows += [(f"no_arcs {cell}", f"{count} ({NO_ARCS[cell]})") for cell, count in sorted(excepted.items())]
        for name, value in rows:
            report.write(f"{name:<34} {value}\n")
        for fault in faults:
            report.write(f"FAULT {fault}\n")
        report.write("SDF COVERAGE FAIL\n" if faults else "SDF COVERAGE PASS\n")

    for fault in faults[:30]:
        print(f"sdf_coverage: {fault}")
    print(f"sdf_coverage: {annotated} of {len(instances)} instances timed, "
          f"{sum(excepted.values())} without arcs, {sum(missing.values())} missing, "
          f"{len(mismatched)} mismatched, {len(unknown)} unknown")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
