#!/usr/bin/env python3
"""Spare cell layout with used cells"""

import argparse
import re
from pathlib import Path

# Cells of cluster 0 that take functional logic, as tests/cases/spare_map_used.txt lists them: the flop takes a
# functional D and its QN also drives a gate, the NOR2 keeps B on its tie net and works as an inverter.
INPUTS = [("spare_0_flop_0", "D", "n_50"), ("spare_0_nand2_0", "A", "n_60"), ("spare_0_nand2_0", "B", "n_61"),
          ("spare_0_nor2_0", "A", "n_70")]
OUTPUTS = [("spare_0_flop_0", "QN", "spare_0_flop_0_qn"), ("spare_0_nand2_0", "Y", "eco_nand_0"),
           ("spare_0_nor2_0", "Y", "eco_nor_0"), ("spare_0_tiehi", "H", "eco_high_0")]
FIRST_LOAD = 300


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description="write spare_cells_used.def from spare_cells_good.def")
    parser.add_argument("folder", help="folder with spare_cells_good.def, from tests/cases/spare_cells_case.py")
    args = parser.parse_args()
    folder = Path(args.folder)
    text = (folder / "spare_cells_good.def").read_text()

    # read the components and the nets
    masters = {unescape(name): master for name, master in re.findall(r"^\s+- (\S+) (\S+) \+", text, flags=re.M)}
    nets_start = text.index("\nNETS ")
    nets_end = text.index("\nEND NETS")
    nets = {}
    for line in text[nets_start:nets_end].splitlines()[2:]:
        match = re.match(r"^\s+- (\S+) (.*) \+ USE SIGNAL ;$", line)
        if not match:
            raise RuntimeError(f"unparsed net line: {line}")
        nets[unescape(match.group(1))] = [tuple(unescape(part) for part in pair.split())
                                          for pair in re.findall(r"\( (\S+ \S+) \)", match.group(2))]

    def move(owner, pin, net):
        for terminals in nets.values():
            if (owner, pin) in terminals:
                terminals.remove((owner, pin))
        nets.setdefault(net, []).append((owner, pin))

    # take the used inputs off the tie net, and give every used output a functional load
    for owner, pin, net in INPUTS:
        move(owner, pin, net)
    loads = [name for name in sorted(masters, key=lambda name: int(name[2:]) if name[2:].isdigit() else -1)
             if name.startswith("g_") and name[2:].isdigit() and int(name[2:]) >= FIRST_LOAD
             and masters[name].startswith("NAND2x1")]
    for (owner, pin, net), load in zip(OUTPUTS, loads):
        if not any(terminal == (owner, pin) for terminal in nets.get(net, [])):
            move(owner, pin, net)
        move(load, "B", net)
        print(f"spare_used_case: {owner}/{pin} drives {load}/B on net {net}")

    # write the used layout
    lines = [f"NETS {len(nets)} ;"]
    for net, terminals in nets.items():
        connections = " ".join(f"( {owner} {escape(pin)} )" if owner == "PIN" else f"( {escape(owner)} {pin} )"
                               for owner, pin in terminals)
        lines.append(f"    - {escape(net)} {connections} + USE SIGNAL ;")
    used = text[:nets_start + 1] + "\n".join(lines) + text[nets_end:]
    used = used.replace("the good spare cell layout", "the good spare cell layout with cluster 0 partly used", 1)
    used = used.replace("# Written by tests/cases/spare_cells_case.py",
                        "# Written by tests/cases/spare_used_case.py from tests/cases/spare_cells_case.py", 1)
    (folder / "spare_cells_used.def").write_text(used)
    print(f"spare_used_case: wrote {folder / 'spare_cells_used.def'}, {len(nets)} nets")


main()
