#!/usr/bin/env python3
"""Layout picture with the spare clusters marked"""

import argparse
import math
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_cells import footprint, read_def, read_lefs  # noqa: E402

BACKGROUND = (20, 20, 20)
CELL = (70, 70, 80)
MACRO = (255, 255, 255)
SPARE = (90, 240, 90)
FLOP = (250, 90, 200)
CLUSTER = (250, 220, 60)
REACH = (60, 110, 170)
USED = (255, 40, 40)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    parser.add_argument("--reach-um", type=float, default=15.0, help="radius drawn round each cluster")
    parser.add_argument("--spare-map", help="used spare cells, drawn in red, their clusters boxed in red")
    args = parser.parse_args()
    used = set()
    if args.spare_map:
        with open(args.spare_map) as handle:
            used = {line.split("\t")[0] for line in handle if line.strip() and not line.startswith("#")}

    # Read the layout
    print(f"spare picture: reading {len(args.lefs)} LEFs and {args.def_file}")
    sizes, classes, _ = read_lefs(args.lefs)
    components, _, _ = read_def(args.def_file)
    text = open(args.def_file).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_width = int(die.group(3)) / units
    die_height = int(die.group(4)) / units
    width = int(die_width * args.scale) + 1
    height = int(die_height * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def put(x, y, colour):
        column = int(x * args.scale)
        row = height - 1 - int(y * args.scale)
        if 0 <= column < width and 0 <= row < height:
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    def fill(box, colour):
        left, bottom, right, top = (int(value * args.scale) for value in box)
        for row in range(max(0, height - top), min(height, height - bottom)):
            start = (row * width + max(0, left)) * 3
            count = max(1, min(width, right) - max(0, left))
            pixels[start:start + count * 3] = bytes(colour) * count

    def outline(box, colour):
        left, bottom, right, top = box
        steps = int(max(right - left, top - bottom) * args.scale * 2) + 2
        for step in range(steps + 1):
            fraction = step / steps
            for x, y in ((left + fraction * (right - left), bottom), (left + fraction * (right - left), top),
                         (left, bottom + fraction * (top - bottom)), (right, bottom + fraction * (top - bottom))):
                put(x, y, colour)

    # Draw the cells, then the spares and their clusters on top
    clusters = {}
    for name, component in components.items():
        if component["origin"] is None or component["master"] not in sizes:
            continue
        box = footprint(component, sizes)
        master_class = classes.get(component["master"], "CORE")
        if master_class.startswith("BLOCK"):
            outline(box, MACRO)
            continue
        if not master_class.startswith("CORE") or master_class in ("CORE SPACER", "CORE WELLTAP") or re.match(r"(FILLER|DECAP|TAPCELL)", component["master"]):
            continue
        match = re.match(r"spare_(\d+)_(\w+)$", name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append((match.group(2), box, name in used))
        else:
            fill(box, CELL)
    for cluster, members in sorted(clusters.items()):
        left = min(box[0] for _, box, _ in members)
        bottom = min(box[1] for _, box, _ in members)
        right = max(box[2] for _, box, _ in members)
        top = max(box[3] for _, box, _ in members)
        partly_used = any(taken for _, _, taken in members)
        centre_x, centre_y = (left + right) / 2, (bottom + top) / 2
        for angle in range(720):
            put(centre_x + args.reach_um * math.cos(math.pi * angle / 360),
                centre_y + args.reach_um * math.sin(math.pi * angle / 360), REACH)
        for role, box, taken in members:
            fill(box, USED if taken else FLOP if role.startswith("flop") else SPARE)
        outline((left - 1.0, bottom - 1.0, right + 1.0, top + 1.0), USED if partly_used else CLUSTER)
    write_png(args.out, width, height, pixels)
    if used:
        print(f"spare picture: {len(used)} used spare cells in red, "
              f"{sum(any(taken for _, _, taken in members) for members in clusters.values())} clusters boxed in red")
    print(f"spare picture: {len(clusters)} clusters of {sum(len(members) for members in clusters.values())} cells "
          f"marked, {width} x {height} pixels, written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
