#!/usr/bin/env python3
"""Design description of the patched copy: every source path moved under the copy's folder."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design.json of the patched copy, rewritten in place")
parser.add_argument("--root", required=True, help="the copy's folder, relative to the project's root")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# move the sources, the bench and the model into the copy
def moved(path):
    target = os.path.join(args.root, path)
    if not os.path.exists(target):
        raise SystemExit(f"eco_design: {target} is missing from the patched copy")
    return target

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

with open(args.design, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_design: {len(design['files'])} RTL files, {len(design['bench']['files'])} bench files under {args.root}")
