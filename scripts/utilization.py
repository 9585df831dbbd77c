#!/usr/bin/env python3
"""Core utilization and aspect ratio of a DEF"""

import argparse
import re
import sys

UTILIZATION_PCT = 56.0
# The outline is rounded up to whole sites and row pairs, which moves utilization by under half a point.
# A point either way also covers the cells that a netlist of the same RTL gains or loses between runs.
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.05
FILL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_")


class Unreadable(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", text, flags=re.DOTALL | re.MULTILINE):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(3))
            if not size:
                raise Unreadable(f"{match.group(1)} {match.group(2)} in {path} has no SIZE")
            sizes[match.group(2)] = (float(size.group(1)), float(size.group(2)))
            kind = re.search(r"\bCLASS\s+([A-Z ]+?)\s*;", match.group(3))
            classes[match.group(2)] = kind.group(1) if kind else match.group(1)
    return sizes, classes


def def_layout(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, flags=re.MULTILINE)
    if not units:
        raise Unreadable("no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))

    rows = []
    for line in re.findall(r"^ROW .*$", text, flags=re.MULTILINE):
        match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+(?:\s+DO\s+(\d+)\s+BY\s+(\d+)"
                         r"(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;", line)
        if not match:
            raise Unreadable(f"unparsed row: {line}")
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((site, int(x), int(y), int(across or 1), int(up or 1), int(step_x or 0), int(step_y or 0)))
    if not rows:
        raise Unreadable("no ROW lines")

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.DOTALL | re.MULTILINE)
    if not section:
        raise Unreadable("no COMPONENTS section")
    masters = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"^-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise Unreadable(f"unparsed component: {statement[:120]}")
        masters.append(match.group(2))
    if len(masters) != int(section.group(1)):
        raise Unreadable(f"COMPONENTS declares {section.group(1)} and lists {len(masters)}")
    return scale, rows, masters


def measure(def_file, sizes, classes):
    """Core size and the areas of cells and macros of a DEF, or None when a cell is in no LEF."""
    scale, rows, masters = def_layout(def_file)

    # take the core as the bounding box of the rows
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sizes:
            raise Unreadable(f"site {site} is in no LEF")
        width, height = sizes[site]
        left = min(left, x / scale)
        bottom = min(bottom, y / scale)
        right = max(right, x / scale + (across - 1) * step_x / scale + width)
        top = max(top, y / scale + (up - 1) * step_y / scale + height)
    core_width = right - left
    core_height = top - bottom
    core_area = core_width * core_height
    print(f"utilization: core ({left:.3f} {bottom:.3f}) to ({right:.3f} {top:.3f}), "
          f"{core_width:.3f} x {core_height:.3f} um, {core_area:.1f} um2, {len(rows)} rows")

    # add up cells and macros, fill and decap aside
    areas = {"standard cells": 0.0, "macros": 0.0, "fill and decap, not counted": 0.0}
    counts = dict.fromkeys(areas, 0)
    missing = set()
    for master in masters:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if FILL.match(master) or classes[master] == "CORE SPACER":
            kind = "fill and decap, not counted"
        elif classes[master].startswith("BLOCK"):
            kind = "macros"
        else:
            kind = "standard cells"
        areas[kind] += width * height
        counts[kind] += 1
    if missing:
        print(f"FAIL utilization: {len(missing)} cells are in no LEF, such as {sorted(missing)[:5]}")
        return None
    for kind in areas:
        print(f"utilization: {kind}: {counts[kind]} instances, {areas[kind]:.1f} um2")

    return core_width, core_height, core_area, areas


def main():
    parser = argparse.ArgumentParser(description="utilization and aspect ratio of the core of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--eco-start", help="DEF of the database that an ECO started from")
    parser.add_argument("--eco-max-change", type=float, default=0.1, help="points that an ECO may add or take")
    args = parser.parse_args()

    print(f"utilization: reading {len(args.lefs)} LEFs")
    sizes, classes = lef_sizes(args.lefs)
    print(f"utilization: reading {args.def_file}")
    measured = measure(args.def_file, sizes, classes)
    if measured is None:
        return 1
    core_width, core_height, core_area, areas = measured

    failed = False
    used = areas["standard cells"] + areas["macros"]
    utilization = 100.0 * used / core_area
    # the planned utilization holds for the placed design; an ECO's layout is judged by its change
    if args.eco_start:
        print(f"utilization: {utilization:.2f}% of the core")
    else:
        ok = abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} utilization: {utilization:.2f}% of the core against "
              f"{UTILIZATION_PCT:.0f}% +- {UTILIZATION_TOLERANCE_PCT:.1f} points")
    aspect = core_width / core_height
    ok = abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE
    failed |= not ok
    print(f"{'PASS' if ok else 'FAIL'} utilization: aspect ratio {aspect:.3f} against "
          f"{ASPECT_RATIO} +- {ASPECT_TOLERANCE}")

    # an ECO keeps the start's core and changes its utilization by little
    if args.eco_start:
        start = measure(args.eco_start, sizes, classes)
        if start is None:
            return 1
        start_width, start_height, start_area, start_areas = start
        same = abs(start_width - core_width) < 1e-6 and abs(start_height - core_height) < 1e-6
        failed |= not same
        print(f"{'PASS' if same else 'FAIL'} utilization: core {core_width:.3f} x {core_height:.3f} um against the ECO's "
              f"start {start_width:.3f} x {start_height:.3f} um")
        before = 100.0 * (start_areas["standard cells"] + start_areas["macros"]) / start_area
        change = utilization - before
        ok = abs(change) <= args.eco_max_change
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} utilization: {change:+.3f} points from the ECO's start ({before:.2f}% to "
              f"{utilization:.2f}%) against at most {args.eco_max_change} points")

    print(f"{'FAIL' if failed else 'PASS'} utilization: {args.def_file}")
    return 1 if failed else 0


try:
    sys.exit(main())
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL utilization: the check could not run: {error!r}")
    sys.exit(1)
