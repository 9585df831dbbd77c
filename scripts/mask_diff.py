#!/usr/bin/env python3
"""Changed masks between two releases' routed DEFs."""

import argparse
import re
import sys
from collections import Counter, defaultdict

import def_wiring


def log(text):
    print(f"mask diff: {text}", flush=True)


def layer_key(layer):
    match = re.fullmatch(r"([MV])(\d+)", layer)
    return (int(match.group(2)), match.group(1) == "V") if match else (100, False)


def above(layer, top):
    """Whether a metal or via layer lies above the top metal that the change may use."""
    match = re.fullmatch(r"([MV])(\d+)", layer)
    limit = int(top[1:])
    if not match:
        return True
    return int(match.group(2)) > limit or (match.group(1) == "V" and int(match.group(2)) >= limit)


def layer_names(lyt):
    """GDS layer and datatype to name, from the layer map of a KLayout technology file."""
    text = open(lyt).read()
    names = {}
    for name, layer, datatype in re.findall(r"'([^':]+?) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name.strip()
    if not names:
        raise def_wiring.DefError(f"no layer map in {lyt}")
    return names


def gds_changes(old_path, new_path, names, threads):
    """Area of the XOR of each GDS layer between two layouts, flattened from their top cells."""
    import klayout.db as kdb

    layouts = []
    for path in (old_path, new_path):
        layout = kdb.Layout()
        layout.read(path)
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        raise def_wiring.DefError(f"GDS units differ: {layouts[0].dbu} against {layouts[1].dbu}")
    tops = [layout.top_cell() for layout in layouts]
    if tops[0].name != tops[1].name:
        raise def_wiring.DefError(f"GDS top cells differ: {tops[0].name} against {tops[1].name}")
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    store = kdb.DeepShapeStore()
    store.threads = threads
    result = []
    for layer, datatype in keys:
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(layer, datatype)
            regions.append(kdb.Region(top.begin_shapes_rec(index), store) if index is not None else kdb.Region())
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu ** 2
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        log(f"GDS {name} ({layer}/{datatype}): {difference.count()} polygons, {area:.4f} um2 differ")
        result.append((name, layer, datatype, difference.count(), area))
    return result


def component_places(design):
    places = {}
    for name, text in design.entries("COMPONENTS").items():
        tokens = text.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", text)
        places[name] = (tokens[2],) + (place.groups() if place else ("none", None, None, None))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old_def", help="DEF of the released layout")
    parser.add_argument("new_def", help="DEF of the metal-only change")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top-layer", default="M5", help="highest metal that the change may touch")
    parser.add_argument("--nets", help="list of the nets that the change may touch; any other net's change fails")
    parser.add_argument("--gds", nargs=2, metavar=("OLD", "NEW"), help="also compare the two GDS files layer by layer")
    parser.add_argument("--lyt", help="KLayout technology file whose layer map names the GDS layers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="file for the report")
    args = parser.parse_args()

    failures = []
    lines = []

    def say(text):
        lines.append(text)
        print(text, flush=True)

    try:
        log(f"reading {args.old_def}")
        old = def_wiring.Def(args.old_def)
        log(f"reading {args.new_def}")
        new = def_wiring.Def(args.new_def)
        old_vias = old.entries("VIAS")
        new_vias = new.entries("VIAS")
        vias = def_wiring.Vias(args.tech_lef, [old_vias, new_vias])
        rules_old = def_wiring.nondefault_widths(old.entries("NONDEFAULTRULES"))
        rules_new = def_wiring.nondefault_widths(new.entries("NONDEFAULTRULES"))
        if old.units != new.units:
            failures.append(f"database units differ: {old.units} against {new.units}")

        # Outline, rows, tracks and the other statements outside the sections
        old_header = [line for line in old.header() if not line.startswith(("VERSION", "#"))]
        new_header = [line for line in new.header() if not line.startswith(("VERSION", "#"))]
        if old_header != new_header:
            changed = sorted(set(old_header) ^ set(new_header))
            failures.append(f"{len(changed)} lines of the outline, rows or tracks differ, the first: {changed[0].strip()}")

        # Via definitions may grow, never change
        for name in sorted(set(old_vias) | set(new_vias)):
            if name not in new_vias:
                say(f"via definition {name} removed")
            elif name not in old_vias:
                say(f"via definition {name} added")
            elif old_vias[name] != new_vias[name]:
                failures.append(f"via definition {name} changed")
        for section in ("NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "PINS"):
            if old.entries(section) != new.entries(section):
                failures.append(f"section {section} differs")

        # Cells: master, place and orientation
        log("comparing cells")
        old_cells = component_places(old)
        new_cells = component_places(new)
        cell_changes = []
        for name in sorted(set(old_cells) | set(new_cells)):
            before, after = old_cells.get(name), new_cells.get(name)
            if before != after:
                describe = lambda cell: "absent" if cell is None else " ".join(str(item) for item in cell if item is not None)
                cell_changes.append(f"{name}: {describe(before)} -> {describe(after)}")
        say(f"cells: {len(old_cells)} in the old DEF, {len(new_cells)} in the new, {len(cell_changes)} differ")
        for change in cell_changes[:20]:
            say(f"  cell {change}")
        if cell_changes:
            failures.append(f"{len(cell_changes)} cells differ in master, place or orientation, so base layers change")

        # Nets, special nets and fill, shape by shape for the entries whose text differs
        log("comparing nets, special nets and fill")
        added = Counter()
        removed = Counter()
        layer_nets = defaultdict(set)
        net_rows = []
        for section, special in (("NETS", False), ("SPECIALNETS", True), ("FILLS", None)):
            old_entries = old.entries(section)
            new_entries = new.entries(section)
            if special is None:
                old_entries = {"fill": " ".join(old_entries.values())} if old_entries else {}
                new_entries = {"fill": " ".join(new_entries.values())} if new_entries else {}
            for name in sorted(set(old_entries) | set(new_entries)):
                before, after = old_entries.get(name), new_entries.get(name)
                if before == after:
                    continue
                shapes = []
                pins = []
                for text, rules in ((before, rules_old), (after, rules_new)):
                    if text is None:
                        shapes.append(Counter())
                        pins.append(set())
                    elif special is None:
                        shapes.append(Counter(("wire", layer, *map(int, corners)) for layer, *corners in re.findall(
                            r"- LAYER (\S+)(?: \+ \S+(?: \S+)?)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)))
                        pins.append(set())
                    else:
                        _, connections, rest = def_wiring.split_net(text)
                        option_list = def_wiring.options(rest)
                        widths = def_wiring.Widths(vias, old.units, rules)
                        shapes.append(Counter(def_wiring.net_shapes(option_list, vias, widths.for_net(option_list), special,
                                                                    default=widths.for_net())))
                        pins.append(set(connections))
                gone = shapes[0] - shapes[1]
                came = shapes[1] - shapes[0]
                for shape, count in gone.items():
                    for layer in def_wiring.shape_layers(shape, vias):
                        removed[layer] += count
                        layer_nets[layer].add(name)
                for shape, count in came.items():
                    for layer in def_wiring.shape_layers(shape, vias):
                        added[layer] += count
                        layer_nets[layer].add(name)
                kind = {"NETS": "net", "SPECIALNETS": "special net", "FILLS": "fill"}[section]
                state = "new" if before is None else "removed" if after is None else "changed"
                net_rows.append((kind, name, state, sum(came.values()), sum(gone.values()),
                                 sorted(pins[1] - pins[0]), sorted(pins[0] - pins[1])))

        say("")
        say(f"{'layer':<6} {'added':>7} {'removed':>8}  nets")
        for layer in sorted(set(added) | set(removed), key=layer_key):
            names = sorted(layer_nets[layer])
            shown = " ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")
            say(f"{layer:<6} {added[layer]:>7} {removed[layer]:>8}  {shown}")
            if above(layer, args.top_layer):
                listed = " ".join(names[:20]) + (f" and {len(names) - 20} more" if len(names) > 20 else "")
                failures.append(f"layer {layer} above {args.top_layer} changed, needed by {listed}")
        if not added and not removed:
            say("no shape differs")
        say("A via counts on its cut layer and on both of its metal layers.")

        say("")
        say(f"{len(net_rows)} nets changed:")
        for kind, name, state, came, gone, new_pins, old_pins in net_rows:
            text = f"  {kind} {name}: {state}, shapes {came} added and {gone} removed"
            if new_pins:
                text += f", pins added {' '.join('(' + pin + ')' for pin in new_pins)}"
            if old_pins:
                text += f", pins removed {' '.join('(' + pin + ')' for pin in old_pins)}"
            say(text)
            if kind == "special net":
                failures.append(f"special net {name} changed")
            if kind == "fill":
                failures.append("metal fill changed")

        # Nets that the change list does not name
        if args.nets:
            allowed = {line.strip() for line in open(args.nets) if line.strip()}
            others = sorted(name for kind, name, *_ in net_rows if kind == "net" and name not in allowed)
            if others:
                failures.append(f"{len(others)} nets outside the change list differ: {' '.join(others[:10])}")
            untouched = sorted(allowed - {name for _, name, *_ in net_rows})
            if untouched:
                say(f"nets of the change list that did not change: {' '.join(untouched)}")
            if not others:
                say(f"every changed net is in {args.nets}")

        # The drawn masks: a via inside a pin shape changes no metal, which the DEF count above still shows
        if args.gds:
            if not args.lyt:
                raise def_wiring.DefError("--gds needs --lyt")
            say("")
            say(f"GDS {args.gds[0]} against {args.gds[1]}:")
            changed_layers = [row for row in gds_changes(*args.gds, layer_names(args.lyt), args.threads) if row[3]]
            say(f"{'layer':<12} {'GDS':>7} {'polygons':>9} {'area um2':>10}")
            for name, layer, datatype, count, area in changed_layers:
                say(f"{name:<12} {f'{layer}/{datatype}':>7} {count:>9} {area:>10.4f}")
                metal = re.fullmatch(r"[MV]\d+", name)
                if not metal:
                    failures.append(f"GDS layer {name} ({layer}/{datatype}) changed")
                elif above(name, args.top_layer):
                    failures.append(f"GDS layer {name} above {args.top_layer} changed")
            if not changed_layers:
                say("no GDS layer differs")
    except (def_wiring.DefError, OSError, ValueError, IndexError, KeyError) as error:
        failures.append(f"cannot compare: {error}")

    say("")
    for failure in failures:
        say(f"mask diff: FAIL {failure}")
    if not failures:
        say(f"mask diff: PASS, only layers up to {args.top_layer} changed and every cell kept its master, place and orientation")
    if args.report:
        with open(args.report, "w") as out:
            out.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
