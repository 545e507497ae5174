#!/usr/bin/env python3
# ==============================================================================
# check_macro_enables.py        macro enables of stopped directions stay low
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

from design_files import FileError, Netlist, Saif, bit_name

ENABLE_PINS = {"fakeregfile_64x64": ("ren_in", "wen_in"), "fakeram_256x128": ("ce_in",)}

# Directions that are off in each run of the testbench
OFF_DIRECTIONS = {"idle": ("enc", "dec"), "encode": ("dec",), "decode": ("enc",), "workload": ()}

DIRECTION = re.compile(r"(?:^|[./])u_(enc|dec)_(?:hist|dict)(?:[./]|$)")
LANE = re.compile(r"(?:^|[./])u_lane(\d+)(?:[./]|$)")


def main():
    parser = argparse.ArgumentParser(description="Macro enables of the directions that are off in a run")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist that was simulated")
    parser.add_argument("--scope", required=True, help="instance path of the slice in the activity files, '/' between levels")
    parser.add_argument("--run", action="append", default=[], metavar="NAME=SAIF", required=True,
                        help="activity of a run: idle, encode or decode")
    args = parser.parse_args()

    try:
        runs = []
        for item in args.run:
            name, _, path = item.partition("=")
            if name not in OFF_DIRECTIONS or not path:
                raise FileError(f"run '{item}' is not NAME=SAIF with NAME one of {', '.join(OFF_DIRECTIONS)}")
            runs.append((name, path))
        netlist = Netlist(args.netlist)

        # Macros by master, with their lane and direction
        enables = []
        found = Counter()
        for instance in netlist.instances:
            if instance.master not in ENABLE_PINS:
                continue
            direction = DIRECTION.search(instance.name)
            lane = LANE.search(instance.name)
            if not direction or not lane:
                raise FileError(f"macro {instance.name} names no lane and direction")
            found[(lane.group(1), direction.group(1))] += 1
            for pin in ENABLE_PINS[instance.master]:
                bits = instance.pins.get(pin)
                if not bits or len(bits) != 1:
                    raise FileError(f"macro {instance.name} pin {pin} is not connected to one net")
                enables.append((instance.name, pin, direction.group(1), bits[0]))
        if not enables:
            raise FileError(f"{args.netlist}: no instance of {', '.join(ENABLE_PINS)}")
    except FileError as error:
        print(f"check_macro_enables: cannot run: {error}")
        return 2

    print(f"Macros in {args.netlist}, by lane and direction: " + ", ".join(
        f"{lane} {direction} {count}" for (lane, direction), count in sorted(found.items())))
    print("An enable passes when it is 0 and never changes over the whole recorded run.")
    print()

    failures = 0
    for name, path in runs:
        try:
            activity = Saif(path, args.scope)
        except FileError as error:
            print(f"check_macro_enables: cannot run: {error}")
            return 2
        seconds = activity.duration * activity.unit
        checked = 0
        high = []
        for instance, pin, direction, bit in enables:
            if direction not in OFF_DIRECTIONS[name]:
                continue
            checked += 1
            if isinstance(bit, str):
                if bit != "0":
                    high.append(f"{instance}.{pin} tied to {bit}")
                continue
            states = activity.nets.get(bit_name(bit))
            if states is None:
                print(f"check_macro_enables: cannot run: net {bit_name(bit)} of {instance}.{pin} is not in {path}")
                return 2
            if states["T1"] or states["TX"] or states["TC"]:
                high.append(f"{instance}.{pin} (net {bit_name(bit)}: high {states['T1']}, "
                            f"unknown {states['TX']}, changes {states['TC']})")
        off = " and ".join(OFF_DIRECTIONS[name]) or "no direction"
        verdict = "FAIL" if high else "PASS"
        print(f"{verdict}  {name}: enables of the {off} macros, {checked} checked over {seconds * 1e9:.0f} ns"
              f" in {path}")
        for line in high[:20]:
            print(f"      {line}")
        if high:
            failures += 1
        if checked == 0 and OFF_DIRECTIONS[name]:
            print(f"check_macro_enables: cannot run: no enable of {off} macros to check in {name}")
            return 2
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
