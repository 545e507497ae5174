#!/usr/bin/env python3
# ==============================================================================
# sdf_bad.py          broken copies of an SDF file for the annotation check
# ==============================================================================

import argparse
import re
import sys


def cell_blocks(text):
    """Split SDF text into its header, the CELL blocks and the closing text."""
    starts = [match.start() for match in re.finditer(r"^ \(CELL$", text, re.M)]
    if not starts:
        sys.exit("sdf_bad: no CELL blocks found")
    end = text.rstrip().rfind(")")
    blocks = [text[start:next_start] for start, next_start in zip(starts, starts[1:] + [end])]
    return text[:starts[0]], blocks, text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["missing", "other"])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        header, blocks, tail = cell_blocks(handle.read())

    # Missing cells: every 97th block and every clock gate go
    if args.mode == "missing":
        blocks = [block for index, block in enumerate(blocks)
                  if index % 97 != 50 and '(CELLTYPE "ICG' not in block]

    # Another design: a new name, and each block times the instance of the next
    if args.mode == "other":
        header = header.replace('(DESIGN "rlc_slice")', '(DESIGN "rlc_other")')
        names = [re.search(r"\(INSTANCE ?([^)]*)\)", block).group(1) for block in blocks]
        rotated = names[1:] + names[:1]
        blocks = [re.sub(r"\(INSTANCE ?[^)]*\)", lambda _, name=name: f"(INSTANCE {name})", block, count=1)
                  for block, name in zip(blocks, rotated)]

    with open(args.target, "w") as handle:
        handle.write(header + "".join(blocks) + tail)


if __name__ == "__main__":
    main()
