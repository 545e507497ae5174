#!/usr/bin/env python3
# ==============================================================================
# check_slvt.py                 share of SLVT cells in a netlist or DEF
# ==============================================================================

import argparse
import fnmatch
import re
import sys

from design_files import Def, FileError, Netlist

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|SRAM|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = {"fill": ("FILLER*",), "tap": ("TAPCELL*",), "decap": ("DECAP*",)}


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of rlc_slice")
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--macro", action="append", default=[], metavar="GLOB",
                        help="macro masters, left out of the count (default fakeram*, fakeregfile*)")
    args = parser.parse_args()
    macros = args.macro or ["fakeram*", "fakeregfile*"]

    try:
        if args.design.endswith(".def"):
            masters = [master for name, master, status in Def(args.design).components]
            kind = "DEF"
        else:
            masters = [instance.master for instance in Netlist(args.design).instances]
            kind = "Verilog netlist"
    except FileError as error:
        print(f"check_slvt: cannot run: {error}")
        return 2

    # Count
    counts = {name: 0 for name in ("SLVT", "LVT", "RVT", "SRAM")}
    left_out = {"macro": 0, "fill": 0, "tap": 0, "decap": 0}
    unknown = set()
    for master in masters:
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in macros):
            left_out["macro"] += 1
            continue
        group = next((group for group, patterns in PHYSICAL.items()
                      if any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)), None)
        if group:
            left_out[group] += 1
            continue
        match = VT_SUFFIX.search(master)
        if not match:
            unknown.add(master)
            continue
        counts[VT_NAMES[match.group(1)]] += 1

    if unknown:
        print(f"check_slvt: cannot run: masters of no known threshold voltage: {', '.join(sorted(unknown)[:10])}")
        return 2
    total = sum(counts.values())
    if total == 0:
        print(f"check_slvt: cannot run: no standard cells in {args.design}")
        return 2

    # Report
    share = 100.0 * counts["SLVT"] / total
    print(f"SLVT share of {args.design} ({kind})")
    print("Every standard cell counts, ties, clock gates and buffers included. Fill, tap and decap")
    print("cells and macros are left out.")
    print()
    print(f"{'Vt':<8}{'cells':>9}{'share':>9}")
    for name, count in counts.items():
        print(f"{name:<8}{count:>9}{100.0 * count / total:>8.2f}%")
    print(f"{'total':<8}{total:>9}")
    print("left out: " + ", ".join(f"{count} {name}{'s' if name == 'macro' else ' cells'}"
                                   for name, count in left_out.items()))
    print()
    if share > args.limit:
        print(f"FAIL  SLVT share {share:.2f}% is over {args.limit:g}%")
        return 1
    print(f"PASS  SLVT share {share:.2f}% is within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
