#!/usr/bin/env python3
"""Metal-only revision against its base release: abstract view, pin file and spare clusters"""

import argparse
import csv
import difflib
import json
import re
import sys
from collections import defaultdict


def fail(text):
    print(f"FAIL handoff_eco: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="the delivered abstract view")
parser.add_argument("--base-lef", required=True, help="the base release's abstract view, written the same way")
parser.add_argument("--pins", required=True, help="the delivered pin file")
parser.add_argument("--base-pins", required=True, help="the base release's pin file")
parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
parser.add_argument("--chains", required=True, help="scan chains of the final DEF")
parser.add_argument("--spare-map", required=True, help="the used spare cells")
parser.add_argument("--base", required=True, help="the base release, for the summary")
parser.add_argument("--out", required=True, help="folder for the summary and the cluster table")
args = parser.parse_args()


def content(path):
    """A view's lines without comments, which name the script, the time and the database"""
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle if not line.lstrip().startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error}")


summary = []


# Abstract view and pin file
def compare(kind, path, base_path):
    new, old = content(path), content(base_path)
    if not new or not old:
        fail(f"the {kind} {path if not new else base_path} is empty")
    if new == old:
        summary.append(f"{kind}: equal to release {args.base}'s ({len(new)} lines, comments aside)")
        return
    changes = [line for line in difflib.unified_diff(old, new, lineterm="", n=0)
               if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    summary.append(f"{kind}: differs from release {args.base}'s in {len(changes)} lines")
    summary.extend(f"  {line}" for line in changes)


compare("abstract view", args.lef, args.base_lef)
compare("pin file", args.pins, args.base_pins)

# Spare clusters by scan group, with the cells used
used = {}
with open(args.spare_map) as handle:
    for number, line in enumerate(handle, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            fail(f"{args.spare_map} line {number}: expected instance, kind and function")
        used[fields[0]] = fields[2]
with open(args.def_file) as handle:
    text = handle.read()
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
places = defaultdict(list)
for match in re.finditer(r"-\s+(spare_(\d+)_\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
    places[int(match.group(2))].append((match.group(1), int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0))
if not places:
    fail(f"{args.def_file} holds no spare cells")
missing = sorted(set(used) - {name for cells in places.values() for name, _, _ in cells})
if missing:
    fail(f"used spare cells not in the DEF: {', '.join(missing)}")
with open(args.chains) as handle:
    chains = json.load(handle)["chains"]
group_of = {cell["name"]: chain["group"] for chain in chains for cell in chain["cells"]}
rows = []
by_group = defaultdict(lambda: [0, 0])
for cluster in sorted(places):
    cells = places[cluster]
    groups = {group_of.get(name) for name, _, _ in cells if "_flop_" in name}
    if len(groups) != 1 or None in groups:
        fail(f"the spare flops of cluster {cluster} are not in one scan group: {groups}")
    group = groups.pop()
    x = sum(cell[1] for cell in cells) / len(cells)
    y = sum(cell[2] for cell in cells) / len(cells)
    cluster_used = sorted(name for name, _, _ in cells if name in used)
    by_group[group][0 if not cluster_used else 1] += 1
    rows.append({"cluster": cluster, "scan_group": group, "x_um": f"{x:.1f}", "y_um": f"{y:.1f}",
                 "state": "partly used" if cluster_used else "whole",
                 "used_cells": " ".join(f"{name} ({used[name]})" for name in cluster_used)})
with open(f"{args.out}/spare_clusters.csv", "w", newline="") as handle:
    handle.write(f"# Spare clusters of the final layout by scan group region\n"
                 f"# Written by scripts/handoff_eco.py from {args.def_file} and {args.spare_map}\n")
    writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)
summary.append(f"spare clusters: {sum(whole for whole, _ in by_group.values())} whole and "
               f"{sum(part for _, part in by_group.values())} partly used, {len(used)} cells used")
for group in sorted(by_group):
    whole, part = by_group[group]
    summary.append(f"  scan group {group}: {whole} whole, {part} partly used")
with open(f"{args.out}/compare_release_{args.base.replace('.', '_')}.txt", "w") as handle:
    handle.write(f"Release against release {args.base}\n\nWritten by scripts/handoff_eco.py from {args.def_file}\n\n")
    handle.write("\n".join(summary) + "\n")
for line in summary:
    print(f"handoff_eco: {line}")
print(f"PASS handoff_eco: compared with release {args.base}")
