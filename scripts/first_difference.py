#!/usr/bin/env python3
# ============================================================================
# first_difference.py                  first cycle where two traces differ
# ============================================================================

import argparse
import re
import sys

FIELD = re.compile(r"(\w+)=(\S+)")


def read_trace(path):
    rows = {"T": {}, "R": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"first_difference: {error}")
    for number, line in enumerate(lines, 1):
        if not line.startswith(("T ", "R ")):
            continue
        fields = dict(FIELD.findall(line))
        key = "cycle" if line[0] == "T" else "time"
        if key not in fields:
            sys.exit(f"first_difference: {path}:{number}: no {key} in '{line}'")
        rows[line[0]][int(fields.pop(key))] = fields
    if not rows["T"]:
        sys.exit(f"first_difference: {path} holds no trace lines")
    return rows


def unknown(value):
    return any(character in "xXzZ" for character in value)


def compare(kind, first, second, names):
    uncompared = 0
    common = sorted(set(first) & set(second))
    for index in common:
        for name in names:
            if name not in first[index] or name not in second[index]:
                sys.exit(f"first_difference: {kind} line {index} has no field {name}")
            left, right = first[index][name], second[index][name]
            if unknown(left) or unknown(right):
                uncompared += 1
                continue
            if left != right:
                return index, name, left, right, uncompared
    return None, None, None, None, uncompared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--fields", default="", help="comma-separated names, default every field")
    parser.add_argument("--ring", action="store_true", help="compare the ring lines too")
    arguments = parser.parse_args()

    first, second = read_trace(arguments.first), read_trace(arguments.second)
    kinds = ["T", "R"] if arguments.ring else ["T"]
    differs = False
    for kind in kinds:
        sample = next(iter(first[kind].values()), {})
        names = arguments.fields.split(",") if arguments.fields and kind == "T" else sorted(sample)
        index, name, left, right, uncompared = compare(kind, first[kind], second[kind], names)
        label = "cycle" if kind == "T" else "time"
        if index is None:
            print(f"{kind}: no difference in {','.join(names)} over {len(set(first[kind]) & set(second[kind]))} "
                  f"lines, {uncompared} unknown values not compared")
        else:
            differs = True
            print(f"{kind}: first difference at {label} {index}, {name} {left} against {right}")
        if set(first[kind]) != set(second[kind]):
            differs = True
            print(f"{kind}: {len(first[kind])} lines against {len(second[kind])}")
    sys.exit(1 if differs else 0)


if __name__ == "__main__":
    main()
