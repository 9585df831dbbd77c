#!/usr/bin/env python3
"""Pin order of the block, from the final DEF: one row a pin with its edge, layer and position."""

import argparse
import csv
import re
import sys


def read_pins(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        raise SystemExit("pin order: no PINS section in " + def_path)
    pins = []
    for entry in section.group(1).split(";"):
        name = re.search(r"- (\S+)", entry)
        if not name or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            raise SystemExit("pin order: pin %s has no layer or place" % name.group(1))
        x, y = int(place.group(1)), int(place.group(2))
        edge = min(("west", x - x0), ("east", x1 - x), ("south", y - y0), ("north", y1 - y), key=lambda item: item[1])[0]
        pins.append((name.group(1).replace("\\", ""), edge, layer.group(1), x / units, y / units))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Order each edge along its length
    pins = read_pins(args.def_path)
    if not pins:
        raise SystemExit("pin order: no signal pin found")
    along = {"north": 3, "south": 3, "east": 4, "west": 4}
    pins.sort(key=lambda pin: (pin[1], pin[along[pin[1]]]))

    # Write the table
    with open(args.out, "w", newline="") as handle:
        handle.write("# Ainslie-L2 pin order, each edge along its length, positions in um from the die origin\n")
        handle.write("# Written by scripts/pin_order.py from the final layout %s\n" % args.def_path)
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["pin", "edge", "layer", "x_um", "y_um"])
        for pin in pins:
            writer.writerow([pin[0], pin[1], pin[2], "%.3f" % pin[3], "%.3f" % pin[4]])
    print("pin order: %d pins written to %s" % (len(pins), args.out))


if __name__ == "__main__":
    sys.exit(main())
