#!/usr/bin/env python3
# ==============================================================================
# compare_words.py          output words of two runs of one test
# ==============================================================================

import argparse
import collections
import os
import sys


def fail(message):
    """A file that is missing or not understood means the check cannot run."""
    print(f"compare_words: {message}")
    sys.exit(2)


def read_words(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    lines = [line.rstrip("\n") for line in open(path)]
    if not lines[-1].startswith("end "):
        fail(f"{path} has no end line, so its run did not finish")
    counts = collections.Counter()
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        if len(fields) != 6 or fields[1] != str(counts[fields[0]]):
            fail(f"{path} line {number} not understood: {line[:120]}")
        counts[fields[0]] += 1
    ending = lines[-1].split()[1:]
    if dict(zip(ending[0::2], map(int, ending[1::2]))) != {stream: counts[stream] for stream in ending[0::2]}:
        fail(f"{path} end line does not count its words: {lines[-1]}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    reference = read_words(args.reference)
    candidate = read_words(args.candidate)

    # Words per stream
    ending = reference[-1].split()[1:]
    summary = ", ".join(f"{stream} {count}" for stream, count in zip(ending[0::2], ending[1::2]))

    for number, (old, new) in enumerate(zip(reference, candidate), 1):
        if old != new:
            print(f"compare_words: line {number} differs\n  {args.reference}: {old}\n  {args.candidate}: {new}")
            return 1
    if len(reference) != len(candidate):
        print(f"compare_words: {len(reference)} words in {args.reference}, {len(candidate)} in {args.candidate}")
        return 1
    print(f"compare_words: {len(reference) - 1} words equal ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
