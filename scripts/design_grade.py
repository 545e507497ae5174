#!/usr/bin/env python3
"""Writes the design description of a speed grade from design.json.

The grade's description is design.json with the core clock's period and
target and the functional constraints of the grade; every other entry, the
RTL list and the bench included, stays as in design.json. With --check the
file is compared with what would be written, and a difference fails.

    design_grade.py --period-ns 0.8333 --sdc constraints/rlc_slice_1g2.func.sdc \
        --out design_1g2.json [--check] [--base design.json]
"""

import argparse
import json
import sys


def grade(base, period_ns, sdc):
    design = json.loads(json.dumps(base))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit("design_grade: design.json has no single clock on port clk")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    if design.get("flow", {}).get("sdc") != ["constraints/rlc_slice.func.sdc"]:
        raise SystemExit("design_grade: design.json's flow.sdc is not the 1.0 GHz functional file")
    design["flow"]["sdc"] = [sdc]
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    with open(args.base) as handle:
        text = grade(json.load(handle), args.period_ns, args.sdc)
    if args.check:
        try:
            with open(args.out) as handle:
                present = handle.read()
        except OSError as error:
            print(f"design_grade: {args.out}: {error.strerror}")
            return 1
        if present != text:
            print(f"design_grade: {args.out} differs from {args.base} with the grade applied")
            return 1
        print(f"design_grade: {args.out} matches {args.base} with the grade applied")
        return 0
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
