#!/usr/bin/env python3
"""Spare cell layouts for the spare cell check"""

import argparse
import json
from pathlib import Path

SCALE = 1000
SITE_UM = 0.054
ROW_UM = 0.27
CORE = (2.0, 2.0, 42.0, 22.0)
ROWS = 74
SITES = 740
FUNCTIONAL_CELLS = 2560
SCAN_FLOPS = 40
GROUPS = 4

PINS = {
    "INVx1": (["A"], ["Y"]),
    "NAND2x1": (["A", "B"], ["Y"]),
    "NOR2x1": (["A", "B"], ["Y"]),
    "AND2x2": (["A", "B"], ["Y"]),
    "OR2x2": (["A", "B"], ["Y"]),
    "XOR2x1": (["A", "B"], ["Y"]),
    "AO22x1": (["A1", "A2", "B1", "B2"], ["Y"]),
    "OAI21x1": (["A1", "A2", "B"], ["Y"]),
    "BUFx2": (["A"], ["Y"]),
    "BUFx4": (["A"], ["Y"]),
    "BUFx4f": (["A"], ["Y"]),
    "BUFx8": (["A"], ["Y"]),
    "TIEHIx1": ([], ["H"]),
    "TIELOx1": ([], ["L"]),
    "SDFHx1": (["CLK", "D", "SE", "SI"], ["QN"]),
    "ICGx1": (["CLK", "ENA", "SE"], ["GCLK"]),
    "TAPCELL": ([], []),
    "FILLER": ([], []),
}
WIDTH_SITES = {"INVx1": 3, "NAND2x1": 6, "NOR2x1": 6, "AND2x2": 6, "OR2x2": 6, "XOR2x1": 12, "AO22x1": 9,
               "OAI21x1": 8, "BUFx2": 5, "BUFx4": 7, "BUFx4f": 8, "BUFx8": 12, "TIEHIx1": 3, "TIELOx1": 3,
               "SDFHx1": 25, "ICGx1": 18, "TAPCELL": 2, "FILLER": 2}
ROLES = [("flop_0", "SDFHx1"), ("flop_1", "SDFHx1"), ("inv_0", "INVx1"), ("inv_1", "INVx1"), ("inv_2", "INVx1"),
         ("nand2_0", "NAND2x1"), ("nand2_1", "NAND2x1"), ("nor2_0", "NOR2x1"), ("nor2_1", "NOR2x1"),
         ("and2", "AND2x2"), ("or2", "OR2x2"), ("ao22", "AO22x1"), ("oai21", "OAI21x1"), ("xor2", "XOR2x1"),
         ("buf", "BUFx4"), ("tiehi", "TIEHIx1"), ("tielo", "TIELOx1")]
FUNCTIONAL_MIX = ["INVx1", "NAND2x1", "BUFx2", "NAND2x1", "NOR2x1", "INVx1", "AND2x2"]


class Layout:
    def __init__(self):
        self.cells = {}
        self.order = []
        self.occupied = [[] for _ in range(ROWS)]
        self.nets = {}

    def free(self, row, site, width):
        if site < 0 or site + width > SITES:
            return False
        return all(site + width <= start or end <= site for start, end in self.occupied[row])

    def place(self, name, master, row, site):
        width = WIDTH_SITES[master]
        if not self.free(row, site, width):
            raise RuntimeError(f"{name} overlaps another cell in row {row}")
        self.occupied[row].append((site, site + width))
        self.cells[name] = (master, row, site)
        self.order.append(name)

    def connect(self, net, owner, pin):
        self.nets.setdefault(net, []).append((owner, pin))

    def disconnect(self, owner, pin):
        for terminals in self.nets.values():
            if (owner, pin) in terminals:
                terminals.remove((owner, pin))


def row_of(y_um):
    return min(ROWS - 1, max(0, int((y_um - CORE[1]) / ROW_UM)))


def site_of(x_um):
    return min(SITES - 1, max(0, round((x_um - CORE[0]) / SITE_UM)))


def add_cluster(layout, index, centre, skip=()):
    """One cluster in one row, centred on its site, its inputs on its own tie-low net."""
    roles = [(role, master) for role, master in ROLES if role not in skip]
    width = sum(WIDTH_SITES[master] for _, master in roles)
    row = row_of(centre[1])
    site = site_of(centre[0]) - width // 2
    tie = f"spare_{index}_low"
    flops = []
    for role, master in roles:
        name = f"spare_{index}_{role}"
        layout.place(name, master, row, site)
        site += WIDTH_SITES[master]
        inputs, outputs = PINS[master]
        if role == "tielo":
            layout.connect(tie, name, "L")
        elif master == "SDFHx1":
            layout.connect(tie, name, "D")
            flops.append(name)
        else:
            for pin in inputs:
                layout.connect(tie, name, pin)
    return flops


def build(kind):
    layout = Layout()
    bad = kind == "bad"

    # taps and a filler at the start of every row
    for row in range(ROWS):
        layout.place(f"TAP_{row}", "TAPCELL", row, 0)
        layout.place(f"FILLER_{row}", "FILLER", row, 2)

    # spare clusters, the second one off its grid point and a third one short of its XOR in the bad case
    spare_flops = {0: add_cluster(layout, 0, (12.0, 12.0))}
    spare_flops[1] = add_cluster(layout, 1, (26.0 if bad else 32.0, 12.0))
    if bad:
        spare_flops[2] = add_cluster(layout, 2, (12.0, 5.0), skip=("xor2",))

    # group clock gates and their buffers, the scan enable tree, the scan output buffers and the flow's tie cells
    for group in range(GROUPS):
        gate = f"u_test_clocks.u_gate_{group}.u_icg"
        layout.place(gate, "ICGx1", 36 + group, 20)
        layout.connect("test_clk", gate, "CLK")
        layout.connect("test_enable", gate, "ENA")
        layout.connect("test_enable", gate, "SE")
        layout.connect(f"group_clock_{group}", gate, "GCLK")
        layout.place(f"clkbuf_{group}", "BUFx4f", 36 + group, 40)
        layout.connect(f"group_clock_{group}", f"clkbuf_{group}", "A")
        layout.connect(f"group_clock_leaf_{group}", f"clkbuf_{group}", "Y")
        layout.place(f"scan_enable_leaf_{group}", "BUFx4f", 36 + group, 50)
        layout.connect("scan_enable_branch_0_out", f"scan_enable_leaf_{group}", "A")
        layout.connect(f"scan_enable_leaf_{group}_out", f"scan_enable_leaf_{group}", "Y")
        layout.place(f"scan_out_buffer_{4 * group}", "BUFx4f", 36 + group, 700)
        layout.connect(f"scan_out_buffer_{4 * group}_out", f"scan_out_buffer_{4 * group}", "Y")
        layout.connect(f"scan_out_buffer_{4 * group}_out", "PIN", f"test_so[{4 * group}]")
    layout.place("scan_enable_branch_0", "BUFx8", 40, 50)
    layout.connect("test_se", "PIN", "test_se")
    layout.connect("test_se", "scan_enable_branch_0", "A")
    layout.connect("scan_enable_branch_0_out", "scan_enable_branch_0", "Y")
    layout.connect("test_clk", "PIN", "test_clk")
    layout.place("tie_0", "TIELOx1", 41, 20)
    layout.connect("tie_net_0", "tie_0", "L")
    layout.place("tie_1", "TIEHIx1", 41, 24)
    layout.connect("test_enable", "tie_1", "H")

    # functional cells row by row in the free sites: a string of gates with scan flops among them
    names = []
    pitch = SITES * ROWS // FUNCTIONAL_CELLS
    slot = 0
    flop_every = FUNCTIONAL_CELLS // SCAN_FLOPS
    for index in range(FUNCTIONAL_CELLS):
        if index % flop_every == flop_every // 2:
            master = "SDFHx1"
            name = f"u_regs.state[{index // flop_every}]$_DFF_P_"
        else:
            master = FUNCTIONAL_MIX[index % len(FUNCTIONAL_MIX)]
            name = f"g_{index}"
        while True:
            row, site = divmod(slot, SITES)
            if row >= ROWS:
                raise RuntimeError("the core is full")
            if layout.free(row, site, WIDTH_SITES[master]):
                break
            slot += 1
        layout.place(name, master, row, site)
        slot += max(pitch, WIDTH_SITES[master])
        names.append(name)

    chains = {group: [] for group in range(GROUPS)}
    previous = "tie_net_0"
    for index, name in enumerate(names):
        master = layout.cells[name][0]
        inputs, outputs = PINS[master]
        if master == "SDFHx1":
            group = len([cell for cells in chains.values() for cell in cells]) % GROUPS
            layout.connect(previous, name, "D")
            layout.connect(f"group_clock_leaf_{group}", name, "CLK")
            layout.connect(f"scan_enable_leaf_{group}_out", name, "SE")
            chains[group].append(name)
        else:
            for pin in inputs:
                side = f"n_{index - 5}" if index >= 5 else "tie_net_0"
                layout.connect(previous if pin in ("A", "A1") else side, name, pin)
        output = f"n_{index}"
        layout.connect(output, name, outputs[0])
        previous = output

    # spare flops join the chain of their group: cluster 0 in the middle, 1 at the end, 2 at the start
    for cluster, flops in spare_flops.items():
        for flop in flops:
            layout.connect(f"group_clock_leaf_{cluster}", flop, "CLK")
            layout.connect(f"scan_enable_leaf_{cluster}_out", flop, "SE")
        cells = chains[cluster]
        position = {0: len(cells) // 2, 1: len(cells), 2: 0}[cluster]
        chains[cluster] = cells[:position] + flops + cells[position:]

    # stitch: test_si into the first cell, each QN into the next SI, the last QN into the scan output buffer
    for group, cells in chains.items():
        chain = 4 * group
        source = f"test_si[{chain}]"
        layout.connect(source, "PIN", source)
        for name in cells:
            layout.connect(source, name, "SI")
            if name.startswith("spare_"):
                source = f"{name}_qn"
                layout.connect(source, name, "QN")
            else:
                source = next(net for net, terminals in layout.nets.items() if (name, "QN") in terminals)
        layout.connect(source, f"scan_out_buffer_{chain}", "A")

    # the bad case ties a spare input to a functional net and lets a spare output drive a functional gate
    if bad:
        layout.disconnect("spare_0_nand2_0", "B")
        layout.connect("n_100", "spare_0_nand2_0", "B")
        target = next(name for name in names[200:] if layout.cells[name][0] == "NAND2x1")
        layout.disconnect(target, "A")
        layout.connect("eco_net_0", "spare_0_inv_1", "Y")
        layout.connect("eco_net_0", target, "A")

    description = {"chains": [{"index": 4 * group, "group": group, "scan_in": f"test_si[{4 * group}]",
                               "scan_out": f"test_so[{4 * group}]",
                               "cells": [{"name": name, "inverting": True} for name in cells]}
                              for group, cells in chains.items()]}
    return layout, description


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_def(layout, path, kind):
    lines = [f"# Written by tests/cases/spare_cells_case.py: the {kind} spare cell layout", "VERSION 5.8 ;",
             'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN spare_cells_{kind} ;",
             f"UNITS DISTANCE MICRONS {SCALE} ;", f"DIEAREA ( 0 0 ) ( {44 * SCALE} {24 * SCALE} ) ;"]
    left = round(CORE[0] * SCALE)
    for row in range(ROWS):
        y = round((CORE[1] + row * ROW_UM) * SCALE)
        lines.append(f"ROW ROW_{row} asap7sc7p5t {left} {y} {'FS' if row % 2 == 0 else 'N'} DO {SITES} BY 1 "
                     f"STEP {round(SITE_UM * SCALE)} 0 ;")
    lines.append(f"COMPONENTS {len(layout.order)} ;")
    for name in layout.order:
        master, row, site = layout.cells[name]
        x = left + site * round(SITE_UM * SCALE)
        y = round((CORE[1] + row * ROW_UM) * SCALE)
        status = "FIXED" if master == "TAPCELL" else "PLACED"
        orient = "FS" if row % 2 == 0 else "N"
        lines.append(f"    - {escape(name)} {master}_ASAP7_75t_R + {status} ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    ports = sorted({pin for terminals in layout.nets.values() for owner, pin in terminals if owner == "PIN"})
    lines.append(f"PINS {len(ports)} ;")
    for port in ports:
        direction = "OUTPUT" if port.startswith("test_so") else "INPUT"
        lines.append(f"    - {escape(port)} + NET {escape(port)} + DIRECTION {direction} + USE SIGNAL ;")
    lines.append("END PINS")
    nets = {net: terminals for net, terminals in layout.nets.items() if terminals}
    lines.append(f"NETS {len(nets)} ;")
    for net, terminals in nets.items():
        connections = " ".join(f"( {owner} {escape(pin)} )" if owner == "PIN" else f"( {escape(owner)} {pin} )"
                               for owner, pin in terminals)
        lines.append(f"    - {escape(net)} {connections} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="write the good and the bad spare cell layout with their chains")
    parser.add_argument("out", help="folder for spare_cells_good.def, spare_cells_bad.def and their chain files")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for kind in ("good", "bad"):
        layout, description = build(kind)
        write_def(layout, out / f"spare_cells_{kind}.def", kind)
        (out / f"spare_cells_{kind}.json").write_text(json.dumps(description, indent=1) + "\n")
        spares = sum(name.startswith("spare_") for name in layout.order)
        print(f"spare_cells_case: {kind}: {len(layout.order)} components, {spares} spare cells, "
              f"{len(layout.nets)} nets in {out}")


main()
