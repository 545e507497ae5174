#!/usr/bin/env python3
# ==============================================================================
# design.py         design description of the patched RTL
# ==============================================================================

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--prefix", required=True)
parser.add_argument("design")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

design["files"] = [f"{args.prefix}/{name}" for name in design["files"]]
print(json.dumps(design, indent=2))
