#!/usr/bin/env python3
"""DEF edits of the metal-only ECO stage."""

import argparse
import re
import sys

import def_wiring


def log(text):
    print(f"metal def: {text}", flush=True)


def fail(text):
    print(f"metal def: FAIL {text}", flush=True)
    sys.exit(1)


def read_nets(path):
    names = [line.strip() for line in open(path) if line.strip()]
    if not names:
        fail(f"no changed nets in {path}")
    return names


def rect_statement(layer, x1, y1, x2, y2):
    """A rectangle as a special wire segment, whose ends are flush with its points."""
    width, height = x2 - x1, y2 - y1
    if width <= 0 or height <= 0:
        return None
    if height % 2 == 0 and (height <= width or width % 2):
        centre = (y1 + y2) // 2
        return f"{layer} {height} ( {x1} {centre} ) ( {x2} {centre} )"
    if width % 2 == 0:
        centre = (x1 + x2) // 2
        return f"{layer} {width} ( {centre} {y1} ) ( {centre} {y2} )"
    fail(f"a {width} by {height} shape on {layer} at {x1} {y1} has no centre line on the grid")


def hold(args):
    """Scratch DEF: every net but the changed ones becomes special, its shapes as fixed special wires."""
    design = def_wiring.Def(args.patched)
    changed = set(read_nets(args.nets))
    vias = def_wiring.Vias(args.tech_lef, [design.entries("VIAS")])
    rules = def_wiring.nondefault_widths(design.entries("NONDEFAULTRULES"))
    widths = def_wiring.Widths(vias, design.units, rules)
    nets = design.entries("NETS")
    missing = changed - set(nets)
    if missing:
        fail(f"changed nets not in {args.patched}: {' '.join(sorted(missing))}")

    # Turn each held net into special wiring
    special_lines = []
    kept_lines = []
    held = 0
    shapes_total = 0
    for name, text in nets.items():
        if name in changed:
            _, _, rest = def_wiring.split_net(text)
            if any(keyword in ("ROUTED", "FIXED", "COVER") for keyword, _ in def_wiring.options(rest)):
                fail(f"changed net {name} still has wires in {args.patched}")
            kept_lines.append(f"    {text} ;")
            continue
        _, connections, rest = def_wiring.split_net(text)
        option_list = def_wiring.options(rest)
        shapes = def_wiring.net_shapes(option_list, vias, widths.for_net(option_list), special=False,
                                       default=widths.for_net())
        use = next((words[0] for keyword, words in option_list if keyword == "USE"), "SIGNAL")
        statements = []
        for shape in shapes:
            if shape[0] == "wire":
                statement = rect_statement(*shape[1:])
                if statement:
                    statements.append(statement)
            else:
                _, via, x, y = shape
                statements.append(f"{vias.get(via)[0]} 0 ( {x} {y} ) {via}")
        shapes_total += len(shapes)
        entry = f"    - {name} " + " ".join(f"( {connection} )" for connection in connections) + f" + USE {use}"
        if statements:
            entry += "\n      + FIXED " + "\n      NEW ".join(statements)
        special_lines.append(entry + " ;")
        held += 1
    log(f"{held} nets held as special wiring ({shapes_total} shapes), {len(changed)} left to route")

    # Write the scratch DEF
    special_start, special_end = design.sections["SPECIALNETS"]
    nets_start, nets_end = design.sections["NETS"]
    if not special_end < nets_start:
        fail("SPECIALNETS does not come before NETS")
    special_count = int(design.lines[special_start].split()[1])
    lines = design.lines
    with open(args.out, "w") as out:
        out.write("\n".join(lines[:special_start]) + "\n")
        out.write(f"SPECIALNETS {special_count + held} ;\n")
        out.write("\n".join(lines[special_start + 1:special_end]) + "\n")
        out.write("\n".join(special_lines) + "\n")
        out.write("\n".join(lines[special_end:nets_start]) + "\n")
        out.write(f"NETS {len(kept_lines)} ;\n")
        out.write("\n".join(kept_lines) + "\n")
        out.write("\n".join(lines[nets_end:]))
    log(f"wrote {args.out}")


def splice(args):
    """The patched DEF with the changed nets' entries taken from the routed scratch DEF."""
    patched = def_wiring.Def(args.patched)
    routed = def_wiring.Def(args.routed)
    changed = read_nets(args.nets)
    routed_nets = routed.entries("NETS")
    if set(routed_nets) != set(changed):
        fail(f"the routed scratch DEF holds nets {sorted(set(routed_nets) ^ set(changed))[:10]} that differ from the list")
    patched_nets = patched.entries("NETS")

    # Take the routed entries whose connections and options match the patched ones
    for name in changed:
        old_name, old_connections, old_rest = def_wiring.split_net(patched_nets[name])
        new_name, new_connections, new_rest = def_wiring.split_net(routed_nets[name])
        if sorted(old_connections) != sorted(new_connections):
            fail(f"net {name} has other pins in the routed scratch DEF")
        old_options = [option for option in def_wiring.options(old_rest) if option[0] not in ("ROUTED", "FIXED", "COVER")]
        new_options = [option for option in def_wiring.options(new_rest) if option[0] not in ("ROUTED", "FIXED", "COVER")]
        if old_options != new_options:
            fail(f"net {name} has other options in the routed scratch DEF: {old_options} against {new_options}")
        if not any(option[0] == "ROUTED" for option in def_wiring.options(new_rest)):
            log(f"net {name} has no wires; the wiring check judges whether it needs any")

    # Every via that the new wires use must be defined in the patched DEF or the technology
    vias = def_wiring.Vias(args.tech_lef, [patched.entries("VIAS")])
    for name in changed:
        for _, words in def_wiring.options(def_wiring.split_net(routed_nets[name])[2]):
            for statement in def_wiring.wiring_statements(words):
                for element in def_wiring.statement_elements(statement, special=False)[2]:
                    if element[0] == "via":
                        vias.get(element[1])

    # Copy the routed lines over the patched entries
    routed_lines = {name: routed.lines[first:last + 1] for name, first, last in routed.entry_lines("NETS")}
    replaced = {name: (first, last) for name, first, last in patched.entry_lines("NETS") if name in routed_lines}
    lines = []
    number = 0
    for name, (first, last) in sorted(replaced.items(), key=lambda item: item[1][0]):
        lines.extend(patched.lines[number:first])
        lines.extend(routed_lines[name])
        number = last + 1
    lines.extend(patched.lines[number:])
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    log(f"{len(replaced)} routed nets spliced into {args.out}")


def wires(args):
    """The changed nets' wiring from a DEF, as one step a line for the database writer."""
    design = def_wiring.Def(args.routed)
    changed = read_nets(args.nets)
    nets = design.entries("NETS")
    vias = def_wiring.Vias(args.tech_lef, [design.entries("VIAS")])
    block_vias = set(design.entries("VIAS"))
    count = 0
    with open(args.out, "w") as out:
        for name in changed:
            _, _, rest = def_wiring.split_net(nets[name])
            option_list = def_wiring.options(rest)
            rule = next((words[0] for keyword, words in option_list if keyword == "NONDEFAULTRULE"), "-")
            if not any(keyword == "ROUTED" for keyword, _ in option_list):
                continue
            out.write(f"net {name} {rule}\n")
            for keyword, words in option_list:
                if keyword in ("FIXED", "COVER"):
                    fail(f"net {name} has {keyword} wiring")
                if keyword != "ROUTED":
                    continue
                for statement in def_wiring.wiring_statements(words):
                    layer, _, elements, taper = def_wiring.statement_elements(statement, special=False)
                    out.write(f"path {layer}" + (" taper" if taper else "") + "\n")
                    for element in elements:
                        if element[0] == "point":
                            _, x, y, ext = element
                            out.write(f"point {x} {y}" + (f" {ext}" if ext is not None else "") + "\n")
                        elif element[0] == "via":
                            vias.get(element[1])
                            kind = "block_via" if element[1] in block_vias else "tech_via"
                            out.write(f"{kind} {element[1]}\n")
                        else:
                            out.write("rect " + " ".join(str(value) for value in element[1:]) + "\n")
                        count += 1
    log(f"{len(changed)} nets, {count} wiring steps written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="scratch DEF with every unchanged net held as special wiring")
    command.add_argument("patched")
    command.add_argument("--nets", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice", help="patched DEF with the routed changed nets")
    command.add_argument("patched")
    command.add_argument("routed")
    command.add_argument("--nets", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("wires", help="wiring steps of the changed nets")
    command.add_argument("routed")
    command.add_argument("--nets", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        {"hold": hold, "splice": splice, "wires": wires}[args.command](args)
    except (def_wiring.DefError, OSError, ValueError, IndexError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
