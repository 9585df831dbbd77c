"""Ainslie-L2 floorplan and scan targets on a placed design."""

import argparse
import re
import sys

import odb
from openroad import Design, Tech

UTILIZATION_TARGET = 56.0
# The outline is sized to 56% of the synthesized area times the placement growth that the outline
# records, rounded up to whole sites and row pairs.
SYNTH_UTILIZATION_TOLERANCE = 0.5
# The placed design, with scan twins, taps and port and repair buffers, is held to 56% within a point.
PLACED_UTILIZATION_TOLERANCE = 1.0
SIDE_OF_PREFIX = {"xbar_": "south", "dp_": "north", "mem_": "east"}
TAG_ORIENTATIONS = ["MY", "R0", "MY", "R0"]
CHANNEL_UM = 22.0
TARGET_EDGE_MIN_UM = 14.0
HALO_MIN_UM = 2.0
GROUP_SPREAD = 0.05

failures = []


def report(ok, text):
    print(("PASS " if ok else "FAIL ") + text)
    if not ok:
        failures.append(text)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def side_of(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    sides = []
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    return sides


def check_utilization(block, synth_area, sized_area, growth):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    placed = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        placed += microns(block, master.getWidth()) * microns(block, master.getHeight())
    synth_pct = 100.0 * synth_area / core_area
    sized_pct = 100.0 * sized_area / core_area
    placed_pct = 100.0 * placed / core_area
    print(f"core {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um, "
          f"synthesized {synth_pct:.1f}%, {sized_pct:.1f}% with a growth of {growth:.3f}, placed {placed_pct:.1f}%")
    report(abs(sized_pct - UTILIZATION_TARGET) <= SYNTH_UTILIZATION_TOLERANCE,
           f"synthesized utilization {synth_pct:.1f}%, {sized_pct:.1f}% with the placement growth, "
           f"is {UTILIZATION_TARGET}% within {SYNTH_UTILIZATION_TOLERANCE} points")
    report(abs(placed_pct - UTILIZATION_TARGET) <= PLACED_UTILIZATION_TOLERANCE,
           f"placed utilization {placed_pct:.1f}% is {UTILIZATION_TARGET}% within {PLACED_UTILIZATION_TOLERANCE} points")


def check_outline(block, settings):
    """The die and core are the fixed figures of the flow settings, to the nanometre."""
    for key, box in (("DIE_AREA", block.getDieArea()), ("CORE_AREA", block.getCoreArea())):
        if key not in settings:
            report(False, f"{key} is not set in the flow settings")
            continue
        planned = [float(word) for word in settings[key].split()]
        placed = [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        text = " ".join(f"{value:.3f}" for value in placed)
        report(len(planned) == 4 and all(abs(a - b) < 0.0005 for a, b in zip(planned, placed)),
               f"{key} is {text}, planned {settings[key]}")


def macros_of(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: [int(part) if part.isdigit() else part
                                           for part in re.split(r"(\d+)", inst.getName())])


def check_macros(block):
    core = block.getCoreArea()
    tags = macros_of(block, "fakeram_256x128")
    victims = macros_of(block, "fakeregfile_128x64")
    targets = macros_of(block, "fakeregfile_64x64")
    report(len(tags) == 4 and len(victims) == 2 and len(targets) == 4,
           f"macros: {len(tags)} tag, {len(victims)} victim, {len(targets)} target")
    if len(tags) != 4:
        return

    for tag, orientation in zip(tags, TAG_ORIENTATIONS):
        box = tag.getBBox()
        report(tag.getOrient() == orientation, f"tag macro {tag.getName()} is {tag.getOrient()}, planned {orientation}")
        gap = microns(block, core.yMax() - box.yMax())
        report(0 <= gap <= 0.1, f"tag macro {tag.getName()} is {gap:.3f} um below the north edge")
    for left, right in ((0, 1), (2, 3)):
        channel = microns(block, tags[right].getBBox().xMin() - tags[left].getBBox().xMax())
        report(abs(channel - CHANNEL_UM) <= 1.0, f"compare channel between tags {left} and {right} is {channel:.2f} um")
    tags_east = max(tag.getBBox().xMax() for tag in tags)
    for victim in victims:
        report(victim.getOrient() == "R0" and victim.getBBox().xMin() >= tags_east,
               f"victim macro {victim.getName()} is {victim.getOrient()} east of the tag pairs")
    for target in targets:
        edge = microns(block, core.xMax() - target.getBBox().xMax())
        report(target.getOrient() == "R0" and edge >= TARGET_EDGE_MIN_UM,
               f"target macro {target.getName()} is {target.getOrient()}, {edge:.2f} um from the east edge")
    column = {target.getBBox().xMin() for target in targets}
    report(len(column) == 1, "target macros stand in one column")


def check_keepouts(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = []
    for macro in macros:
        halo = macro.getHalo()
        if halo is None:
            report(False, f"macro {macro.getName()} has a halo")
            continue
        widths = [microns(block, value) for value in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())]
        report(min(widths) >= HALO_MIN_UM, f"macro {macro.getName()} has a halo of {min(widths):.2f} um")
        box = macro.getBBox()
        boxes.append((macro.getName(), box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                      box.xMax() + halo.xMax(), box.yMax() + halo.yMax()))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x1, y1, x2, y2 in boxes:
            if box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax():
                intruders += 1
                break
    report(intruders == 0, f"{intruders} standard cells inside a macro keep-out")


def check_pins(block):
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((side for prefix, side in SIDE_OF_PREFIX.items() if name.startswith(prefix)), "west")
        if side not in side_of(block, bterm):
            wrong.append(f"{name} on {side_of(block, bterm) or 'no edge'}, planned {side}")
    for line in wrong[:10]:
        print("  " + line)
    report(not wrong, f"{len(wrong)} pins off their planned side")


def check_layers(block, settings):
    tech = block.getTech()
    top = settings.get("MAX_ROUTING_LAYER")
    report(top == "M7", f"signal routing tops out at {top}, planned M7")
    top_level = tech.findLayer("M7").getRoutingLevel()
    high_pins = [bterm.getName() for bterm in block.getBTerms()
                 if bterm.getSigType() not in ("POWER", "GROUND")
                 for pin in bterm.getBPins() for box in pin.getBoxes()
                 if box.getTechLayer().getRoutingLevel() > top_level]
    report(not high_pins, f"{len(high_pins)} signal pins above M7")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            wire = net.getWire()
            if wire is not None and any(layer > top_level for layer in wire_levels(wire)):
                report(False, f"signal net {net.getName()} routed above M7")
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None:
                    supply_layers.add(layer.getName())
    report({"M8", "M9"} <= supply_layers, f"supply straps on {sorted(supply_layers)}, M8 and M9 among them")


def wire_levels(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    levels = []
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None:
            levels.append(layer.getRoutingLevel())
    return levels


def scan_groups(block):
    gates = sorted((inst.getName() for inst in block.getInsts()
                    if re.search(r"u_test_clocks.*u_icg$", inst.getName())),
                   key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    groups = {}
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDF"):
            continue
        frontier = [inst.findITerm("CLK")]
        group = -1
        for _ in range(8):
            following = []
            for iterm in frontier:
                net = iterm.getNet()
                if net is None:
                    continue
                for driver in net.getITerms():
                    if not driver.isOutputSignal():
                        continue
                    source = driver.getInst()
                    if source.getName() in gates:
                        group = gates.index(source.getName())
                        break
                    if source.getMaster().isSequential() or source.getMaster().isBlock():
                        continue
                    following += [pin for pin in source.getITerms() if pin.isInputSignal()]
                if group >= 0:
                    break
            if group >= 0 or not following:
                break
            frontier = following
        groups.setdefault(group, []).append(inst)
    return gates, groups


def check_scan(block, check_chains):
    gates, groups = scan_groups(block)
    report(len(gates) == 4, f"{len(gates)} scan group clock gates")
    sizes = [len(groups.get(group, [])) for group in range(4)]
    print(f"scan cells by group: {sizes}; outside the groups: {len(groups.get(-1, []))}")
    mean = sum(sizes) / 4.0
    spread = max(abs(size - mean) / mean for size in sizes) if mean else 1.0
    report(mean > 0 and spread <= GROUP_SPREAD,
           f"scan groups within {100 * GROUP_SPREAD:.0f}% of their mean: largest departure {100 * spread:.1f}%")

    placeholders = sum(1 for members in groups.values() for inst in members if scan_source(inst) == inst.getName())
    stitched = placeholders == 0 and sum(sizes) > 0
    if not stitched:
        print(f"chains are not stitched yet: {placeholders} scan cells take their scan input from their own output")
        if check_chains:
            report(False, "scan chains stitched, as --chains asks")
        return
    for group in range(4):
        lengths = chain_lengths(block, group)
        report(len(lengths) == 4 and max(lengths) - min(lengths) <= 1,
               f"chains of group {group} differ by at most one cell: {lengths}")


def scan_source(inst):
    """The instance that drives a scan input, looking through buffers."""
    net = inst.findITerm("SI").getNet()
    for _ in range(16):
        if net is None:
            return None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        source = drivers[0].getInst()
        if not source.getMaster().getName().startswith("BUF"):
            return source.getName()
        net = source.findITerm("A").getNet()
    return None


def next_scan_cell(net, visited):
    """The scan cell whose SI a net reaches, looking through every buffer that repair puts in."""
    frontier = [net]
    seen = {net.getName()}
    for _ in range(16):
        following = []
        for current in frontier:
            for iterm in current.getITerms():
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SI" and inst.getName() not in visited:
                    return inst
                if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
                    output = inst.findITerm("Y").getNet()
                    if output is not None and output.getName() not in seen:
                        seen.add(output.getName())
                        following.append(output)
        if not following:
            return None
        frontier = following
    return None


def chain_lengths(block, group):
    lengths = []
    for chain in range(4 * group, 4 * group + 4):
        bterm = block.findBTerm(f"test_si[{chain}]")
        net = bterm.getNet() if bterm else None
        length = 0
        visited = set()
        while net is not None:
            following = next_scan_cell(net, visited)
            if following is None:
                break
            visited.add(following.getName())
            length += 1
            net = following.findITerm("QN").getNet()
        lengths.append(length)
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--chains", action="store_true", help="fail unless the scan chains are stitched and balanced")
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    print(f"checking {args.def_file}")
    tech = Tech()
    for lef in args.lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    settings = read_settings(args.config)
    outline = read_settings(args.outline)
    synth_area = float(outline["SYNTH_CELL_AREA"]) + float(outline["SYNTH_MACRO_AREA"])
    growth = float(outline.get("PLACED_GROWTH", "1.0"))
    sized_area = float(outline["SYNTH_CELL_AREA"]) * growth + float(outline["SYNTH_MACRO_AREA"])

    print("-- outline")
    check_outline(block, settings)
    print("-- utilization")
    check_utilization(block, synth_area, sized_area, growth)
    print("-- macros")
    check_macros(block)
    print("-- keep-outs")
    check_keepouts(block)
    print("-- pins")
    check_pins(block)
    print("-- layers")
    check_layers(block, settings)
    print("-- scan")
    check_scan(block, args.chains)

    print(f"floorplan check: {len(failures)} failed")
    sys.exit(1 if failures else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL the check could not run: {error!r}")
    sys.exit(1)
