#!/usr/bin/env python3
"""Test description of the final netlist"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "l2_pkg.sv"
TOP_RTL = ROOT / "rtl" / "ainslie_l2.sv"
WRAPPER_RTL = ROOT / "rtl" / "l2_wrapper.sv"
DESIGN = ROOT / "design.json"
GENERATOR = "scripts/test_description.py"
# macros in MBIST register order, by type and count
MACROS = (("fakeram_256x128", "tag macro", 4), ("fakeregfile_128x64", "victim macro", 2),
          ("fakeregfile_64x64", "target bank", 4))
KINDS = {"capture-update": "captures its pin or core output and drives the other side from its update stage",
         "capture-only": "captures its pin; the core does not read this bit, so the cell has no update stage"}
UNIT_PORTS = ("core_clk", "core_rst_n", "fabric_clk", "fabric_rst_n", "test_clk", "test_rst_n")
# Spare flops of the metal-fix clusters have no RTL register; their D is tied low. A spare flop that the spare
# map uses implements the RTL register the map names instead.
SPARE_PREFIX = "spare_"


class Problems(list):
    def add(self, message):
        self.append(message)
        print(f"test_description: problem: {message}")


def read_package():
    text = PACKAGE.read_text()
    wir_bits = re.search(r"\bWIR_BITS\s*=\s*(\d+)\s*;", text)
    groups = re.search(r"\bSCAN_GROUPS\s*=\s*(\d+)\s*;", text)
    chains = re.search(r"\bSCAN_CHAINS\s*=\s*(\d+)\s*;", text)
    if not wir_bits or not groups or not chains:
        raise RuntimeError(f"WIR_BITS, SCAN_GROUPS or SCAN_CHAINS not found in {PACKAGE}")
    codes = {}
    for match in re.finditer(r"parameter\s+logic\s*\[\d+:0\]\s+(W[SP]_\w+)\s*=\s*\d*'[dD](\d+)\s*;", text):
        codes[match.group(1)] = int(match.group(2))
    return int(wir_bits.group(1)), codes, int(groups.group(1)), int(chains.group(1))


def read_decode():
    """Controls that each instruction raises in the wrapper's decode."""
    text = WRAPPER_RTL.read_text()
    block = re.search(r"case\s*\(\s*wir_update\s*\)(.*?)endcase", text, flags=re.S)
    if not block:
        raise RuntimeError(f"no case on wir_update in {WRAPPER_RTL}")
    decode = {}
    for match in re.finditer(r"([\w\s,]+?):\s*begin(.*?)end\b", block.group(1), flags=re.S):
        raised = sorted(set(re.findall(r"(\w+)\s*=\s*1'b1", match.group(2))))
        for label in match.group(1).split(","):
            decode[label.strip()] = raised
    return decode


def concatenation(text, pattern):
    match = re.search(pattern, text, flags=re.S)
    if not match:
        raise RuntimeError(f"boundary order {pattern!r} not found in {TOP_RTL}")
    return [name.strip() for name in match.group(1).split(",") if name.strip()]


def read_boundary_order():
    """Port names of the input and output cells, most significant first, as the RTL concatenates them."""
    text = TOP_RTL.read_text()
    inputs = concatenation(text, r"assign\s+input_pin\s*=\s*\{([^}]*)\}\s*;")
    outputs = concatenation(text, r"assign\s*\{([^}]*)\}\s*=\s*output_pin\s*;")
    sizes = {}
    for name in ("INPUT_CELLS", "OUTPUT_CELLS"):
        found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not found:
            raise RuntimeError(f"{name} not found in {TOP_RTL}")
        sizes[name] = int(found.group(1))
    return inputs, outputs, sizes["INPUT_CELLS"], sizes["OUTPUT_CELLS"]


def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(r"^\s*module\s+(\w+)", text, flags=re.M)
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, flags=re.M):
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high is not None else 1
        ports[name] = (direction, width)
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, flags=re.M):
        cell, name = match.group(1), match.group(2).lstrip("\\")
        if cell not in ("module", "input", "output", "wire"):
            instances[name] = cell
    return (module.group(1) if module else None), ports, instances


def register_bits(instances, prefix):
    """Bit index and instance of every register whose name starts with prefix followed by [i] or $."""
    pattern = re.compile(re.escape(prefix) + r"(?:\[(\d+)\])?\$")
    bits = {}
    for name in instances:
        match = pattern.match(name)
        if match:
            bits[int(match.group(1)) if match.group(1) is not None else 0] = name
    return bits


def register_name(instance):
    return instance.split("$", 1)[0]


def read_chains(path, problems, expected, groups, instances, ports):
    description = json.loads(Path(path).read_text())
    chains = description.get("chains") if isinstance(description, dict) else None
    if not isinstance(chains, list) or not chains:
        problems.add(f"{path} has no list of chains")
        return []
    per_group = expected // groups
    seen = set()
    placed = {}
    for chain in chains:
        index = chain.get("index")
        if not isinstance(index, int) or not 0 <= index < expected or index in seen:
            problems.add(f"chain index {index!r} is not a new index below {expected}")
            continue
        seen.add(index)
        if chain.get("group") != index // per_group:
            problems.add(f"chain {index} is in group {chain.get('group')!r}, but chains {per_group}g to "
                         f"{per_group}g+{per_group - 1} are group g")
        for key, port in (("scan_in", "test_si"), ("scan_out", "test_so")):
            if chain.get(key) != f"{port}[{index}]":
                problems.add(f"chain {index} has {key} {chain.get(key)!r}, expected {port}[{index}]")
            elif port not in ports or ports[port][1] <= index:
                problems.add(f"chain {index}: the netlist has no port bit {port}[{index}]")
        cells = chain.get("cells")
        if not isinstance(cells, list) or not cells:
            problems.add(f"chain {index} has no cells")
            continue
        for position, cell in enumerate(cells):
            name = cell.get("name") if isinstance(cell, dict) else None
            if not isinstance(name, str) or not isinstance(cell.get("inverting"), bool):
                problems.add(f"chain {index} cell {position} has no name or no inverting flag")
                continue
            if name not in instances:
                problems.add(f"chain {index} cell {position}: register {name} is not in the netlist")
            elif not instances[name].startswith("SDF"):
                problems.add(f"chain {index} cell {position}: {name} is a {instances[name]}, not a scan flop")
            if name in placed:
                problems.add(f"register {name} stands in chain {placed[name]} and chain {index}")
            placed[name] = index
    if len(seen) != expected:
        problems.add(f"{len(seen)} chains described, the package gives {expected}")
    for name, cell in sorted(instances.items()):
        if name.startswith(SPARE_PREFIX) and cell.startswith("SDF") and name not in placed:
            problems.add(f"spare flop {name} stands in no chain")
    return sorted((chain for chain in chains if isinstance(chain.get("cells"), list) and chain["cells"]
                   and isinstance(chain.get("index"), int)), key=lambda chain: chain["index"])


def boundary_cells(problems, ports, instances, input_names, output_names, input_cells, output_cells):
    cells = []
    for direction, names, size, block in (("input", input_names, input_cells, "u_boundary_in"),
                                          ("output", output_names, output_cells, "u_boundary_out")):
        shift = register_bits(instances, f"u_wrapper.{block}.shift_stage")
        update = register_bits(instances, f"u_wrapper.{block}.update_stage")

        # lay the RTL concatenation out from bit 0, the cell next to the previous one
        bits = []
        for name in reversed(names):
            if name not in ports:
                problems.add(f"boundary port {name} of the RTL is not a port of the netlist")
                continue
            port_direction, width = ports[name]
            if port_direction != direction:
                problems.add(f"boundary port {name} is an {port_direction} in the netlist and an {direction} cell in the RTL")
            bits.extend(name if width == 1 else f"{name}[{bit}]" for bit in range(width))
        if len(bits) != size:
            problems.add(f"the RTL's {direction} boundary concatenates {len(bits)} port bits, but declares {size} cells")
        if sorted(shift) != list(range(len(shift))):
            problems.add(f"the {direction} boundary cells of the netlist are not numbered 0 to {len(shift) - 1}")
        if len(shift) != size:
            problems.add(f"the netlist has {len(shift)} {direction} boundary cells, the RTL has {size}")

        for index, port_bit in enumerate(bits):
            port, _, bit = port_bit.partition("[")
            cells.append({
                "position": len(cells),
                "port_bit": port_bit,
                "port": port,
                "bit": int(bit.rstrip("]")) if bit else 0,
                "direction": direction,
                "kind": "capture-update" if index in update else "capture-only",
                "shift_register": shift.get(index, ""),
                "update_register": update.get(index, ""),
            })

    # every functional port bit has exactly one cell, and no clock, reset or test port has one
    covered = {}
    for cell in cells:
        covered[cell["port_bit"]] = covered.get(cell["port_bit"], 0) + 1
    for name, (direction, width) in sorted(ports.items()):
        functional = not name.startswith("test_") and name not in UNIT_PORTS
        for bit in range(width):
            port_bit = name if width == 1 else f"{name}[{bit}]"
            count = covered.get(port_bit, 0)
            if functional and count != 1:
                problems.add(f"functional port bit {port_bit} has {count} boundary cells")
            if not functional and count:
                problems.add(f"port bit {port_bit} is a clock, reset or test port but has a boundary cell")
    return cells


def instruction_rows(codes, decode, wir_bits, problems):
    rows = []
    if len(set(codes.values())) != len(codes):
        problems.add(f"instruction codes repeat: {codes}")
    for name, code in codes.items():
        if code >= 2 ** wir_bits:
            problems.add(f"{name} = {code} does not fit in {wir_bits} instruction bits")
    for name in decode:
        if name != "default" and name not in codes:
            problems.add(f"the wrapper decodes {name}, which the package does not define")
    named = {code: name for name, code in codes.items()}
    for code in range(2 ** wir_bits):
        name = named.get(code, "reserved")
        raised = decode.get(name, decode.get("default", []))
        if "select_wbr" in raised:
            register = "WBR"
        elif "select_mbist" in raised:
            register = "MBIST"
        else:
            register = "WBY"
        if "drive_pin" in raised and "drive_unit" in raised:
            ports = "outputs held at the WBR update stage, core inputs from the WBR update stage"
        elif "drive_pin" in raised:
            ports = "outputs driven from the WBR update stage, core inputs from the pins"
        elif "drive_unit" in raised:
            ports = "core inputs from the WBR update stage, outputs from the core"
        else:
            ports = "functional"
        if name == "WP_INTEST":
            ports += ", scan through test_si and test_so"
        rows.append({"code": code, "binary": format(code, f"0{wir_bits}b"), "name": name, "data_register": register,
                     "ports": ports})
    return rows


def connection(text, instance, pin):
    """Net on one pin of an instance of the netlist text, or None."""
    block = re.search(rf"^\s*\w+\s+\\?{re.escape(instance)}\s*\((.*?)\);", text, flags=re.M | re.S)
    found = re.search(rf"\.{pin}\(\s*([^()]*?)\s*\)", block.group(1)) if block else None
    return found.group(1).lstrip("\\") if found and found.group(1) else None


def read_used_spares(path, netlist, problems, instances, chains):
    """Spare flops that the map uses, with their register and place, after the map's own checks."""
    from spare_cells import map_cell_problems, read_spare_map
    from test_netlist import rtl_register_problem

    entries, map_problems = read_spare_map(path)
    wrong = map_cell_problems(entries, instances, "netlist")
    map_problems += [problem for _, problem in wrong]
    entries = {name: entry for name, entry in entries.items() if name not in {entry["instance"] for entry, _ in wrong}}
    places = {cell["name"]: chain for chain in chains for cell in chain["cells"]}
    registers = {register_name(name): name for name in places if not name.startswith(SPARE_PREFIX)}
    used = {}
    text = Path(netlist).read_text()
    for name, entry in sorted(entries.items(), key=lambda item: item[1]["line"]):
        if entry["kind"] != "register":
            continue
        where = f"line {entry['line']}"
        register = register_name(entry["implements"])
        data = connection(text, name, "D")
        tie = connection(text, f"spare_{entry['cluster']}_tielo", "L")
        tied = data is None or data == tie
        if tied:
            map_problems.append(f"{where}: {name}/D is " + ("open" if data is None else f"still on the tie net {tie}")
                                + f", so it implements no {register}")
        if name not in places:
            map_problems.append(f"{where}: {name} stands in no scan chain")
        elif register in registers:
            map_problems.append(f"{where}: {register} is scan cell {registers[register]} already, in chain "
                                f"{places[registers[register]]['index']}")
        elif reason := rtl_register_problem(entry["implements"], DESIGN):
            map_problems.append(f"{where}: {entry['implements']} is no register of the RTL: {reason}")
        elif not tied:
            used[name] = register
    for problem in map_problems:
        print(f"FAIL test_description: spare map {path} {problem}")
        problems.append(f"spare map {path} {problem}")
    gates = [name for name, entry in entries.items() if entry["kind"] == "gate"]
    print(f"test_description: spare map {path}: {len(used)} used spare flops, {len(gates)} used spare gates")
    return used


def write_csv(path, rows, fields, source):
    with open(path, "w", newline="") as output:
        output.write(f"# Written by scripts/test_description.py from {source}\n")
        writer = csv.DictWriter(output, fieldnames=fields, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def main():
    global DESIGN
    parser = argparse.ArgumentParser(description="write the wrapper, boundary, scan and shift timing description")
    parser.add_argument("netlist")
    parser.add_argument("--design", default=str(DESIGN), help="design description whose RTL the netlist implements")
    parser.add_argument("--chains", required=True, help="chain description (JSON)")
    parser.add_argument("--out", required=True, help="folder for the description")
    parser.add_argument("--spare-map", help="used spare cells: INSTANCE, KIND and IMPLEMENTS a line, tab separated")
    args = parser.parse_args()
    DESIGN = Path(args.design)

    print(f"test_description: netlist {args.netlist}")
    print(f"test_description: chains {args.chains}")
    problems = Problems()

    # read the RTL facts
    wir_bits, codes, groups, chain_count = read_package()
    decode = read_decode()
    input_names, output_names, input_cells, output_cells = read_boundary_order()
    design = json.loads(DESIGN.read_text())
    test_period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "test_clk")
    print(f"test_description: {len(codes)} instructions in {wir_bits} bits, boundary {input_cells} + {output_cells} "
          f"cells, {chain_count} chains in {groups} groups, test_clk {test_period} ns")

    # read the netlist
    top, ports, instances = read_netlist(args.netlist)
    print(f"test_description: module {top}, {len(ports)} ports, {len(instances)} instances")
    if top != design["top"]:
        problems.add(f"the netlist's first module is {top}, expected {design['top']}")

    # wrapper registers
    wir = register_bits(instances, "u_wrapper.wir_shift")
    wir_update = register_bits(instances, "u_wrapper.wir_update")
    bypass = register_bits(instances, "u_wrapper.bypass_stage")
    mbist = register_bits(instances, "u_wrapper.mbist_shift")
    macros = []
    for cell_type, label, count in MACROS:
        found = sum(cell == cell_type for cell in instances.values())
        if found != count:
            problems.add(f"the netlist has {found} {cell_type} macros, expected {count}")
        macros += [f"{label} {index}" for index in range(count)]
    if len(wir) != wir_bits or len(wir_update) != wir_bits:
        problems.add(f"the netlist's WIR has {len(wir)} shift and {len(wir_update)} update cells, the package "
                     f"gives {wir_bits}")
    if len(bypass) != 1:
        problems.add(f"the netlist has {len(bypass)} WBY cells, expected 1")
    if len(mbist) != 1 + 2 * len(macros):
        problems.add(f"the MBIST register has {len(mbist)} cells for {len(macros)} macros, expected "
                     f"{1 + 2 * len(macros)}")
    for group in range(groups):
        if f"u_test_clocks.u_gate_{group}.u_icg" not in instances:
            problems.add(f"the clock gate of scan group {group} is not in the netlist")

    instructions = instruction_rows(codes, decode, wir_bits, problems)
    cells = boundary_cells(problems, ports, instances, input_names, output_names, input_cells, output_cells)
    chains = read_chains(args.chains, problems, chain_count, groups, instances, ports)
    used = read_used_spares(args.spare_map, args.netlist, problems, instances, chains) if args.spare_map else {}

    if problems:
        print(f"FAIL test_description: {len(problems)} inconsistencies between the netlist, the chains and the RTL")
        return 1

    # assemble the description
    per_group = chain_count // groups
    chain_rows = []
    spare_groups = {}
    used_flops = []
    for chain in chains:
        cells_of_chain = chain["cells"]
        inverting = sum(cell["inverting"] for cell in cells_of_chain) % 2 == 1
        spares = [{"name": cell["name"], "position": position} for position, cell in enumerate(cells_of_chain)
                  if cell["name"].startswith(SPARE_PREFIX) and cell["name"] not in used]
        if spares:
            spare_groups.setdefault(chain["group"], []).append({"chain": chain["index"], "cells": spares})
        used_here = [{"name": cell["name"], "chain": chain["index"], "group": chain["group"], "position": position,
                      "implements": used[cell["name"]],
                      "d_input": f"the next state of {used[cell['name']]}, no longer tied low; the flop captures "
                                 "and shifts as that register"}
                     for position, cell in enumerate(cells_of_chain) if cell["name"] in used]
        used_flops += used_here
        chain_rows.append({
            "chain": chain["index"],
            "group": chain["group"],
            "length": len(cells_of_chain),
            "scan_in": chain["scan_in"],
            "scan_out": chain["scan_out"],
            "inverting": "yes" if inverting else "no",
            "first_register": used.get(cells_of_chain[0]["name"], register_name(cells_of_chain[0]["name"])),
            "last_register": used.get(cells_of_chain[-1]["name"], register_name(cells_of_chain[-1]["name"])),
            "first_cell": cells_of_chain[0]["name"],
            "last_cell": cells_of_chain[-1]["name"],
            "spare_flops": len(spares),
            "spare_flop_cells": " ".join(spare["name"] for spare in spares),
        })
        if args.spare_map:
            chain_rows[-1]["used_spare_flops"] = " ".join(f"{flop['name']}={flop['implements']}" for flop in used_here)
    timing_rows = []
    for group in range(groups):
        timing_rows.append({
            "group": group,
            "chains": f"{per_group * group} to {per_group * group + per_group - 1}",
            "test_phase": group,
            "first_shift_edge": group + 1,
            "edges_between_shifts": groups,
            "shift_period_ns": round(test_period * groups, 3),
            "offset_ns": round(test_period * group, 3),
            "shift_edges": f"{groups}k+{group + 1} after test_se rises",
        })
    mbist_fields = [{"bit": 0, "field": "start"}]
    mbist_fields += [{"bit": 1 + index, "field": f"done, {name}"} for index, name in enumerate(macros)]
    mbist_fields += [{"bit": 1 + len(macros) + index, "field": f"fail, {name}"} for index, name in enumerate(macros)]
    description = {
        "generator": GENERATOR,
        "design": top,
        "netlist": str(args.netlist),
        "chains_file": str(args.chains),
        "bit_order": "position 0 is the cell next to test_wsi; the last position drives test_wso",
        "wir": {"length": wir_bits, "after_test_rst_n": "WS_BYPASS",
                "shift_cells": [wir[bit] for bit in sorted(wir)], "instructions": instructions},
        "wby": {"length": len(bypass), "cell": bypass.get(0, "")},
        "mbist_register": {"length": len(mbist), "fields": mbist_fields},
        "boundary": {"length": len(cells), "input_cells": input_cells, "output_cells": output_cells,
                     "capture_only_cells": sum(cell["kind"] == "capture-only" for cell in cells), "kinds": KINDS,
                     "cells": cells},
        "chains": chain_rows,
        "spare_flops": {
            "count": sum(row["spare_flops"] for row in chain_rows),
            "d_input": "tied low by the tie-low cell of its cluster, so a spare flop captures 0; no RTL register "
                       "corresponds to it",
            "groups": [{"group": group, "count": sum(len(chain["cells"]) for chain in spare_groups[group]),
                        "chains": spare_groups[group]} for group in sorted(spare_groups)],
        },
        **({"used_spare_flops": used_flops} if args.spare_map else {}),
        "shift_timing": {"test_clk_period_ns": test_period, "groups": timing_rows,
                         "capture": "every group clock passes each test_clk edge while test_se is low"},
    }

    # write the files
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "test_description.json").write_text(json.dumps(description, indent=2) + "\n")
    source = f"{args.netlist} and {args.chains}"
    write_csv(out / "instructions.csv", instructions, ["code", "binary", "name", "data_register", "ports"], source)
    write_csv(out / "boundary.csv", cells, ["position", "port_bit", "direction", "kind", "shift_register",
                                            "update_register"], source)
    chain_fields = ["chain", "group", "length", "scan_in", "scan_out", "inverting", "first_register", "last_register",
                    "first_cell", "last_cell", "spare_flops", "spare_flop_cells"]
    if args.spare_map:
        chain_fields.append("used_spare_flops")
    write_csv(out / "chains.csv", chain_rows, chain_fields, source)
    write_csv(out / "shift_timing.csv", timing_rows, ["group", "chains", "test_phase", "first_shift_edge",
                                                      "edges_between_shifts", "shift_period_ns", "offset_ns"], source)
    print(f"test_description: WIR {wir_bits} bits, WBY {len(bypass)}, WBR {len(cells)} cells "
          f"({description['boundary']['capture_only_cells']} capture-only), MBIST register {len(mbist)}, "
          f"{len(chain_rows)} chains of {min(row['length'] for row in chain_rows)} to "
          f"{max(row['length'] for row in chain_rows)} cells")
    spare_count = description["spare_flops"]["count"]
    print(f"test_description: {spare_count} spare flops with D tied low, no RTL register: "
          + (", ".join(f"group {entry['group']} {entry['count']}" for entry in description["spare_flops"]["groups"])
             or "none"))
    for entry in description["spare_flops"]["groups"]:
        for chain in entry["chains"]:
            print(f"test_description: group {entry['group']} chain {chain['chain']}: "
                  + ", ".join(f"{cell['name']} at {cell['position']}" for cell in chain["cells"]))
    if args.spare_map:
        print(f"test_description: {len(used_flops)} used spare flops, D no longer tied low"
              + "".join(f"; {flop['name']} in chain {flop['chain']} at {flop['position']} implements "
                        f"{flop['implements']}" for flop in used_flops))
    print(f"PASS test_description: wrote test_description.json, instructions.csv, boundary.csv, chains.csv and "
          f"shift_timing.csv into {out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL test_description: the description could not be written: {error!r}")
        sys.exit(1)
