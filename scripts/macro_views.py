#!/usr/bin/env python3
# ==============================================================================
# macro_views.py         macro Liberty copies without internal power
# ==============================================================================
#
# The fake macros carry placeholder internal power. Sign-off adds the
# specification's macro powers at full load on top of the Liberty figures, so
# the power and IR checks read copies with every internal_power group removed.

import argparse
import os
import re
import sys


def strip_groups(text, name):
    pattern = re.compile(r"\b" + name + r"\s*\(\s*\)\s*\{")
    out = []
    position = 0
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            break
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            sys.exit(f"macro_views: unbalanced braces after {name} at offset {match.start()}")
        line_start = text.rfind("\n", 0, match.start()) + 1
        out.append(text[position:line_start])
        position = index
        if text[position:position + 1] == "\n":
            position += 1
        removed += 1
    return "".join(out), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in args.libs:
        with open(path) as handle:
            text = handle.read()
        stripped, removed = strip_groups(text, "internal_power")
        if removed == 0:
            sys.exit(f"macro_views: no internal_power group in {path}")
        if "internal_power" in stripped:
            sys.exit(f"macro_views: internal_power left in {path}")
        if stripped.count("{") != stripped.count("}"):
            sys.exit(f"macro_views: unbalanced result for {path}")
        target = os.path.join(args.out, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(stripped)
        print(f"{target}: {removed} internal_power groups removed")


if __name__ == "__main__":
    main()
