#!/usr/bin/env python3
# Design description of the patched copy

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the copy's own description
with open(os.path.join(args.source, "design.json")) as handle:
    design = json.load(handle)

# Point every source into the copy, relative to the project's root
prefix = os.path.relpath(args.source)
moved = lambda path: os.path.join(prefix, path)
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]

# Write it beside the copy
with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"metal: {args.out} names {len(design['files'])} design files in {prefix}")
