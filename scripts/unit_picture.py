"""Layout picture with the cells coloured by unit"""

import argparse
import struct
import sys
import zlib

from openroad import Design, Tech

# Units by instance name prefix, first match wins
UNITS = [
    ("tag array", ("u_core.u_tag_array",), (230, 80, 80)),
    ("lookup and replay", ("u_core.u_lookup",), (240, 170, 60)),
    ("pending-line table", ("u_core.u_mshr",), (90, 170, 230)),
    ("QoS arbiter", ("u_core.u_qos_arbiter",), (170, 110, 230)),
    ("victim and targets", ("u_core.u_victim", "u_core.u_targets"), (110, 200, 110)),
    ("ingress and egress", ("u_core.u_ingress", "u_core.u_egress"), (240, 230, 90)),
    ("wrapper, MBIST, test clocks", ("u_wrapper", "u_mbist", "u_test_clocks"), (60, 200, 200)),
    ("registers and AHB", ("u_registers", "u_ahb"), (230, 120, 190)),
]
OTHER = (150, 150, 150)
BACKGROUND = (20, 20, 20)
MACRO = (255, 255, 255)
DIE = (110, 110, 110)


def unit_colour(name):
    name = name.replace("\\", "")
    for _, prefixes, colour in UNITS:
        if name.startswith(prefixes):
            return colour
    return OTHER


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
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=2.5, help="pixels per micron")
    parser.add_argument("--passes", type=int, default=12, help="rounds of giving gates their neighbours' unit")
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    # Read the layout
    tech = Tech()
    for lef in args.lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / dbu * args.scale) + 1
    height = int(die.dy() / dbu * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def to_pixels(box):
        left = int((box.xMin() - die.xMin()) / dbu * args.scale)
        right = max(left + 1, int((box.xMax() - die.xMin()) / dbu * args.scale))
        top = height - int((box.yMax() - die.yMin()) / dbu * args.scale)
        bottom = max(top + 1, height - int((box.yMin() - die.yMin()) / dbu * args.scale))
        return max(0, left), min(width, right), max(0, top), min(height, bottom)

    def fill(box, colour):
        left, right, top, bottom = to_pixels(box)
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    def outline(box, colour):
        left, right, top, bottom = to_pixels(box)
        for row in range(top, bottom):
            for column in (left, right - 1):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)
        for row in (top, bottom - 1):
            start = (row * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    # Name the unit of each register by its hierarchical name, leaving fill, taps and macros out
    macros = []
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
        elif not (master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")):
            cells.append(inst)
    index = {inst.getId(): position for position, inst in enumerate(cells)}
    colours = [unit_colour(inst.getName()) for inst in cells]

    # Give each flattened gate the unit that most of its neighbours hold, through nets of a few pins
    neighbours = [[] for _ in cells]
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL",) or net.getITermCount() > 24:
            continue
        members = [index[iterm.getInst().getId()] for iterm in net.getITerms() if iterm.getInst().getId() in index]
        for member in members:
            neighbours[member].extend(other for other in members if other != member)
    for _ in range(args.passes):
        changed = 0
        for position, colour in enumerate(colours):
            if colour != OTHER:
                continue
            votes = {}
            for other in neighbours[position]:
                if colours[other] != OTHER:
                    votes[colours[other]] = votes.get(colours[other], 0) + 1
            if votes:
                colours[position] = max(votes, key=votes.get)
                changed += 1
        if not changed:
            break

    # Colour the cells
    counts = {}
    for inst, colour in zip(cells, colours):
        counts[colour] = counts.get(colour, 0) + 1
        fill(inst.getBBox(), colour)

    # Draw the macros and the die as outlines
    for inst in macros:
        outline(inst.getBBox(), MACRO)
    outline(die, DIE)
    write_png(args.out, width, height, pixels)

    for name, _, colour in UNITS + [("other", (), OTHER)]:
        print(f"unit_picture: {name}: {counts.get(colour, 0)} cells, colour {colour}")
    print(f"unit_picture: wrote {args.out}, {width} x {height} pixels, {len(macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
