#!/usr/bin/env python3
"""Spare cell clusters of a placed design"""

import argparse
import json
import math
import re
import sys
from collections import Counter

# Cells of one cluster: role and master
CLUSTER = {
    "flop_0": "SDFHx1_ASAP7_75t_R",
    "flop_1": "SDFHx1_ASAP7_75t_R",
    "inv_0": "INVx1_ASAP7_75t_R",
    "inv_1": "INVx1_ASAP7_75t_R",
    "inv_2": "INVx1_ASAP7_75t_R",
    "nand2_0": "NAND2x1_ASAP7_75t_R",
    "nand2_1": "NAND2x1_ASAP7_75t_R",
    "nor2_0": "NOR2x1_ASAP7_75t_R",
    "nor2_1": "NOR2x1_ASAP7_75t_R",
    "and2": "AND2x2_ASAP7_75t_R",
    "or2": "OR2x2_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "buf": "BUFx4_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
}
TIE_LOW = "tielo"
FLOP = re.compile(r"^flop_\d+$")
# A spare flop that repair has given another drive is still a scan flop of the design's register type
FLOP_DRIVES = re.compile(r"^SDFHx[1-4]_ASAP7_75t_R$")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
MAP_KINDS = ("register", "gate")
REGISTER_NAME = re.compile(r"^[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*(\$\w+)?$")

REACH_UM = 15.0
SHARE_MIN_PCT = 1.0
SHARE_MAX_PCT = 2.0

# LEF classes of cells that take row space but are no logic of the design
FILL_CLASSES = ("CORE SPACER",)
TAP_CLASSES = ("CORE WELLTAP",)
TIE_CLASSES = ("CORE TIEHIGH", "CORE TIELOW")
ENDCAP_CLASS = "ENDCAP"

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
SCAN_FLOP = re.compile(r"^SDF")
GROUP_GATE = re.compile(r"^u_test_clocks\..*u_icg$")
# The final clock tree is deeper than the placed one that the stitcher traces, so look further back.
CLOCK_DEPTH = 16
TRACE_DEPTH = 32

failures = []


class Unreadable(Exception):
    pass


def report(ok, text):
    print(f"{'PASS' if ok else 'FAIL'} spare_cells: {text}")
    if not ok:
        failures.append(text)


def fail(text):
    report(False, text)


def read_spare_map(path):
    """Used spare cells of a map file by instance, and the lines that are wrong."""
    entries = {}
    problems = []
    registers = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        where = f"line {number}"
        if len(fields) != 3 or not all(fields):
            problems.append(f"{where}: expected INSTANCE, KIND and IMPLEMENTS separated by tabs, not {line.strip()!r}")
            continue
        instance, kind, implements = fields
        match = SPARE.match(instance)
        role = match.group(2) if match else None
        if kind not in MAP_KINDS:
            problems.append(f"{where}: kind {kind!r} of {instance} is neither register nor gate")
        elif role not in CLUSTER:
            problems.append(f"{where}: {instance} is not a spare cell (spare_<cluster>_<role>)")
        elif instance in entries:
            problems.append(f"{where}: {instance} is mapped again, first on line {entries[instance]['line']}")
        elif kind == "register" and not FLOP.match(role):
            problems.append(f"{where}: {instance} is a {role}, so it can implement no register")
        elif kind == "gate" and FLOP.match(role):
            problems.append(f"{where}: {instance} is a spare flop, so it can only implement a register")
        elif kind == "register" and not REGISTER_NAME.match(implements):
            problems.append(f"{where}: {implements!r} is not a register name")
        elif kind == "register" and implements.split("$")[0] in registers:
            first = registers[implements.split("$")[0]]
            problems.append(f"{where}: {implements} is implemented by {first['instance']} already (line {first['line']})")
        else:
            entries[instance] = {"line": number, "instance": instance, "kind": kind, "implements": implements,
                                 "cluster": int(match.group(1)), "role": role}
            if kind == "register":
                registers[implements.split("$")[0]] = entries[instance]
    return entries, problems


def map_cell_problems(entries, masters, source):
    """Map entries whose instance is missing or whose master is not that of its role."""
    problems = []
    for instance, entry in sorted(entries.items(), key=lambda item: item[1]["line"]):
        master = masters.get(instance)
        if master is None:
            problems.append((entry, f"line {entry['line']}: {instance} is not in the {source}"))
        elif not (master == CLUSTER[entry["role"]] or FLOP.match(entry["role"]) and FLOP_DRIVES.match(master)):
            problems.append((entry, f"line {entry['line']}: {instance} is a {master}, not the "
                                    f"{CLUSTER[entry['role']]} of role {entry['role']}"))
    return problems


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lefs(paths):
    """Size, class and signal pin directions of every macro and the size of every site."""
    sizes = {}
    classes = {}
    pins = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", text,
                                 flags=re.DOTALL | re.MULTILINE):
            kind, name, body = match.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            if not size:
                raise Unreadable(f"{kind} {name} in {path} has no SIZE")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            if kind == "SITE":
                continue
            found = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, flags=re.MULTILINE)
            classes[name] = found.group(1) if found else "CORE"
            pins[name] = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, flags=re.DOTALL | re.MULTILINE):
                use = re.search(r"\bUSE\s+(\w+)\s*;", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                pins[name][pin.group(1)] = direction.group(1) if direction else "INOUT"
    return sizes, classes, pins


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\s*$", text, flags=re.DOTALL | re.MULTILINE)
    if not match:
        return None, []
    statements = [statement.strip() for statement in match.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(match.group(1)):
        raise Unreadable(f"{name} declares {match.group(1)} and lists {len(statements)}")
    return int(match.group(1)), statements


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, flags=re.MULTILINE)
    if not units:
        raise Unreadable("no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))

    # components: master and placement
    count, statements = section(text, "COMPONENTS")
    if count is None:
        raise Unreadable("no COMPONENTS section")
    components = {}
    for statement in statements:
        match = re.match(r"^-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise Unreadable(f"unparsed component: {statement[:120]}")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not place and not re.search(r"\+\s*UNPLACED\b", statement):
            raise Unreadable(f"component without a placement or UNPLACED: {statement[:120]}")
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }

    # ports and their directions
    count, statements = section(text, "PINS")
    ports = {}
    for statement in statements:
        match = re.match(r"^-\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        if not match:
            raise Unreadable(f"unparsed pin: {statement[:120]}")
        ports[unescape(match.group(1))] = direction.group(1) if direction else "INOUT"

    # nets: the connections ahead of the first option
    count, statements = section(text, "NETS")
    if count is None:
        raise Unreadable("no NETS section")
    nets = {}
    connection = re.compile(r"\s*\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")
    for statement in statements:
        match = re.match(r"^-\s+(\S+)", statement)
        if not match:
            raise Unreadable(f"unparsed net: {statement[:120]}")
        position = match.end()
        terminals = []
        while True:
            found = connection.match(statement, position)
            if not found:
                break
            owner, pin = found.groups()
            terminals.append(("PIN", unescape(pin)) if owner == "PIN" else (unescape(owner), unescape(pin)))
            position = found.end()
        rest = statement[position:].strip()
        if rest and not rest.startswith("+"):
            raise Unreadable(f"unparsed connection in net {match.group(1)}: {rest[:120]}")
        nets[unescape(match.group(1))] = terminals
    return components, ports, nets


def read_chains(path):
    description = json.load(open(path))
    chains = description.get("chains") if isinstance(description, dict) else None
    if not isinstance(chains, list) or not chains:
        raise Unreadable(f"{path} has no list of chains")
    places = {}
    for chain in chains:
        index, group, cells = chain.get("index"), chain.get("group"), chain.get("cells")
        if not isinstance(index, int) or not isinstance(group, int) or not isinstance(cells, list) or not cells:
            raise Unreadable(f"{path}: a chain without an index, a group or cells")
        names = [cell.get("name") if isinstance(cell, dict) else None for cell in cells]
        if not all(isinstance(name, str) for name in names):
            raise Unreadable(f"{path}: chain {index} has a cell without a name")
        for position, name in enumerate(names):
            if name in places:
                raise Unreadable(f"{path}: {name} stands in chains {places[name]['chain']} and {index}")
            places[name] = {
                "chain": index,
                "group": group,
                "before": names[position - 1] if position else None,
                "after": names[position + 1] if position + 1 < len(names) else None,
                "scan_in": chain.get("scan_in"),
                "scan_out": chain.get("scan_out"),
            }
    return chains, places


class Netlist:
    """Connectivity of the DEF with pin directions from the LEFs."""

    def __init__(self, components, ports, nets, pins):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.pins = pins
        self.net_of = {}
        for net, terminals in nets.items():
            for owner, pin in terminals:
                if owner != "PIN":
                    self.net_of[(owner, pin)] = net

    def master(self, instance):
        return self.components[instance]["master"]

    def direction(self, owner, pin):
        if owner == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin), "INOUT")
        return self.pins.get(self.master(owner), {}).get(pin, "INOUT")

    def drivers(self, net):
        return [(owner, pin) for owner, pin in self.nets.get(net, []) if self.direction(owner, pin) == "OUTPUT"]

    def loads(self, net):
        return [(owner, pin) for owner, pin in self.nets.get(net, []) if self.direction(owner, pin) != "OUTPUT"]

    def inputs(self, instance):
        return [pin for pin, direction in self.pins.get(self.master(instance), {}).items() if direction == "INPUT"]

    def outputs(self, instance):
        return [pin for pin, direction in self.pins.get(self.master(instance), {}).items() if direction == "OUTPUT"]


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(first) if first == last else f"{first} to {last}" for first, last in spans)


def terminal(owner, pin):
    return pin if owner == "PIN" else f"{owner}/{pin}"


def listing(terminals, limit=3):
    names = [terminal(owner, pin) for owner, pin in terminals]
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def trace_back(netlist, net):
    """Follow a net back through buffers and inverters to its source: (terminal, inversions, reason)."""
    inversions = 0
    for _ in range(TRACE_DEPTH):
        drivers = netlist.drivers(net)
        if len(drivers) != 1:
            return None, inversions, f"{len(drivers)} drivers on net {net}"
        owner, pin = drivers[0]
        if owner == "PIN":
            return drivers[0], inversions, ""
        master = netlist.master(owner)
        inputs = netlist.inputs(owner)
        if not (BUFFER.match(master) or INVERTER.match(master)) or len(inputs) != 1:
            return drivers[0], inversions, ""
        inversions += bool(INVERTER.match(master))
        net = netlist.net_of.get((owner, inputs[0]))
        if net is None:
            return None, inversions, f"{owner}/{inputs[0]} is open"
    return None, inversions, f"deeper than {TRACE_DEPTH} buffers"


def trace_forward(netlist, net):
    """Follow a net forward through buffers and inverters: the pins and ports it ends on."""
    ends = []
    frontier = [net]
    seen = {net}
    for _ in range(TRACE_DEPTH):
        following = []
        for current in frontier:
            for owner, pin in netlist.loads(current):
                master = "" if owner == "PIN" else netlist.master(owner)
                if owner != "PIN" and not SPARE.match(owner) and (BUFFER.match(master) or INVERTER.match(master)):
                    for output in netlist.outputs(owner):
                        onward = netlist.net_of.get((owner, output))
                        if onward is not None and onward not in seen:
                            seen.add(onward)
                            following.append(onward)
                else:
                    ends.append((owner, pin))
        if not following:
            break
        frontier = following
    return ends


def clock_group(netlist, net, gates):
    """The scan group whose clock gate drives a net, through buffers, clock selects and other clock gates, or -1."""
    frontier = [net]
    seen = {net}
    for _ in range(CLOCK_DEPTH):
        following = []
        for current in frontier:
            for owner, pin in netlist.drivers(current):
                if owner == "PIN":
                    continue
                if owner in gates:
                    return gates.index(owner)
                master = netlist.master(owner)
                if SEQUENTIAL.match(master) and not master.startswith("ICG"):
                    continue
                inputs = ["CLK"] if master.startswith("ICG") else netlist.inputs(owner)
                for pin_name in inputs:
                    onward = netlist.net_of.get((owner, pin_name))
                    if onward is not None and onward not in seen:
                        seen.add(onward)
                        following.append(onward)
        if not following:
            break
        frontier = following
    return -1


def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return x, y, x + width, y + height


def centre(component, sizes):
    left, bottom, right, top = footprint(component, sizes)
    return (left + right) / 2.0, (bottom + top) / 2.0


def check_masters(pins):
    missing = sorted({master for master in CLUSTER.values() if master not in pins})
    report(not missing, f"the {len(set(CLUSTER.values()))} masters of a cluster are in the LEFs"
           + (f", except {', '.join(missing)}" if missing else ""))


def check_map(path, components):
    """Cells of the map that the layout has with the master of their role; every other entry fails."""
    entries, problems = read_spare_map(path)
    for problem in problems:
        fail(f"spare map {path} {problem}")
    masters = {name: components[name]["master"] for name in entries if name in components}
    wrong = map_cell_problems(entries, masters, "DEF")
    for _, problem in wrong:
        fail(f"spare map {path} {problem}")
    used = {name: entry for name, entry in entries.items() if name not in {entry["instance"] for entry, _ in wrong}}
    if not used:
        print(f"spare_cells: spare map {path}: no spare cell is used")
        return used
    flops = sum(entry["kind"] == "register" for entry in used.values())
    print(f"spare_cells: spare map {path}: {len(used)} spare cells used, {flops} flops and {len(used) - flops} gates, "
          f"in clusters {ranges({entry['cluster'] for entry in used.values()})}")
    for name, entry in sorted(used.items(), key=lambda item: natural(item[0])):
        print(f"spare_cells: used: {name} ({components[name]['master']}) {entry['kind']}: {entry['implements']}")
    return used


def check_clusters(components, sizes, used):
    """Spare cells by master and role, the whole clusters with their centres, and the partly used ones."""
    spares = {}
    for name, component in components.items():
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if not match or match.group(2) not in CLUSTER:
                fail(f"{name} ({component['master']}) is named like a spare cell but has no role of the cluster")
                continue
            spares[name] = (int(match.group(1)), match.group(2))
    if not spares:
        fail("the DEF holds no spare cells")
        return spares, {}

    by_master = Counter(components[name]["master"] for name in spares)
    by_role = Counter(role for _, role in spares.values())
    print(f"spare_cells: {len(spares)} spare cells by master: "
          + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    print("spare_cells: spare cells by role: " + ", ".join(f"{role} {by_role.get(role, 0)}" for role in CLUSTER))

    members = {}
    for name, (cluster, role) in spares.items():
        members.setdefault(cluster, {})[role] = name
    whole = {}
    partly = {}
    resized = []
    for cluster in sorted(members):
        problems = [f"no {role}" for role in CLUSTER if role not in members[cluster]]
        for role, name in sorted(members[cluster].items()):
            component = components[name]
            if FLOP.match(role) and component["master"] != CLUSTER[role] and FLOP_DRIVES.match(component["master"]):
                resized.append(f"{name} {component['master']}")
            elif component["master"] != CLUSTER[role]:
                problems.append(f"{name} is {component['master']}, not {CLUSTER[role]}")
            if component["origin"] is None:
                problems.append(f"{name} is not placed")
        if problems:
            fail(f"cluster {cluster} is not whole: {'; '.join(problems)}")
            continue
        roles = [role for role, name in members[cluster].items() if name in used]
        boxes = [footprint(components[name], sizes) for name in members[cluster].values()]
        left = min(box[0] for box in boxes)
        bottom = min(box[1] for box in boxes)
        right = max(box[2] for box in boxes)
        top = max(box[3] for box in boxes)
        data = {"centre": ((left + right) / 2.0, (bottom + top) / 2.0), "span": max(right - left, top - bottom)}
        if roles:
            partly[cluster] = dict(data, roles=roles)
        else:
            whole[cluster] = data
    if resized:
        print(f"spare_cells: {len(resized)} spare flops resized by the flow's repair, still scan flops of the register "
              f"type: {', '.join(resized)}")
    indices = sorted(members)
    gaps = sorted(set(range(indices[0], indices[-1] + 1)) - set(indices))
    print(f"spare_cells: whole clusters: {ranges(whole) or 'none'}")
    if partly:
        print("spare_cells: clusters no longer whole, partly used: "
              + "; ".join(f"{cluster} ({', '.join(data['roles'])})" for cluster, data in sorted(partly.items())))
    report(len(whole) + len(partly) == len(members), f"{len(whole)} of {len(members)} clusters are whole"
           + (f", {len(partly)} partly used" if partly else "")
           + (f"; cluster numbers {ranges(gaps)} are not used" if gaps else ""))
    if whole:
        spans = [cluster["span"] for cluster in whole.values()]
        spacing = []
        for index, cluster in whole.items():
            others = [math.dist(cluster["centre"], other["centre"]) for key, other in whole.items() if key != index]
            if others:
                spacing.append(min(others))
        print(f"spare_cells: whole clusters span {min(spans):.1f} to {max(spans):.1f} um"
              + (f"; their nearest neighbours stand {min(spacing):.1f} to {max(spacing):.1f} um apart, "
                 f"median {sorted(spacing)[len(spacing) // 2]:.1f} um" if spacing else ""))
    return spares, whole, partly


def check_reach(components, classes, sizes, spares, whole, partly, reach):
    """The standard cell farthest from the centre of a whole cluster."""
    counts = Counter()
    cells = []
    for name, component in components.items():
        kind = classes.get(component["master"], "")
        if name in spares:
            counts["spare"] += 1
        elif kind.startswith("BLOCK"):
            counts["macro"] += 1
        elif kind in FILL_CLASSES:
            counts["fill and decap"] += 1
        elif kind in TAP_CLASSES:
            counts["tap"] += 1
        elif kind in TIE_CLASSES:
            counts["tie"] += 1
        elif kind.startswith(ENDCAP_CLASS):
            counts["endcap"] += 1
        elif component["origin"] is None:
            counts["unplaced"] += 1
        else:
            cells.append((name, centre(component, sizes)))
    print(f"spare_cells: distance measured from {len(cells)} placed standard cells; left out: "
          + ", ".join(f"{counts[kind]} {kind}" for kind in
                      ("spare", "fill and decap", "tap", "tie", "endcap", "macro", "unplaced")))
    if not whole:
        fail("no whole cluster, so no standard cell is within reach of one")
        return
    if not cells:
        fail("no placed standard cell to measure")
        return
    # After a metal-only change the used clusters are no longer whole: their distance is named, and the rule is
    # judged on the clusters that still hold spare cells, whole or partly used
    def farthest(clusters):
        centres = [(cluster, data["centre"]) for cluster, data in sorted(clusters.items())]
        worst = (-1.0, None, None, None)
        for name, (x, y) in cells:
            distance, cluster = min((math.hypot(x - cx, y - cy), index) for index, (cx, cy) in centres)
            if distance > worst[0]:
                worst = (distance, name, (x, y), cluster)
        return worst

    distance, name, (x, y), cluster = farthest(whole)
    if not partly:
        report(distance <= reach, f"largest distance from a standard cell to the centre of a whole cluster is "
               f"{distance:.2f} um, at {name} ({x:.2f}, {y:.2f}) from cluster {cluster}, against at most {reach:.1f} um")
        return
    print(f"spare_cells: clusters no longer whole: {ranges(partly)}; largest distance from a standard cell to the "
          f"centre of a whole cluster is {distance:.2f} um, at {name} ({x:.2f}, {y:.2f}) from cluster {cluster}")
    remaining = dict(whole)
    remaining.update(partly)
    distance, name, (x, y), cluster = farthest(remaining)
    report(distance <= reach, f"largest distance from a standard cell to the centre of a whole or partly used cluster "
           f"is {distance:.2f} um, at {name} ({x:.2f}, {y:.2f}) from cluster {cluster}, against at most {reach:.1f} um")


def check_share(components, classes, spares):
    counted = 0
    for component in components.values():
        kind = classes.get(component["master"], "")
        if kind in FILL_CLASSES or kind in TAP_CLASSES or kind.startswith(ENDCAP_CLASS):
            continue
        counted += 1
    share = 100.0 * len(spares) / counted if counted else 0.0
    report(SHARE_MIN_PCT <= share <= SHARE_MAX_PCT,
           f"{len(spares)} spare cells are {share:.2f}% of {counted} instances (fill, decap, tap and endcap cells "
           f"left out), against {SHARE_MIN_PCT:.0f}% to {SHARE_MAX_PCT:.0f}%")


def check_ties(netlist, spares, used):
    """Gate inputs and flop D on the cluster's tie-low net, outputs open, the tie net within the cluster.
    A used cell may keep inputs on its own tie net, and its outputs must drive something."""
    tie_nets = {}
    for name, (cluster, role) in spares.items():
        if role == TIE_LOW:
            outputs = netlist.outputs(name)
            net = netlist.net_of.get((name, outputs[0])) if outputs else None
            if net is None:
                fail(f"{name}/{outputs[0] if outputs else '?'} drives no net, so cluster {cluster} has no tie net")
            else:
                tie_nets[cluster] = net

    tied = set()
    checked = 0
    for name, (cluster, role) in sorted(spares.items(), key=lambda item: natural(item[0])):
        flop = FLOP.match(role)
        if name in used:
            checked += check_used(netlist, name, cluster, role, used[name], tie_nets.get(cluster), tied)
            continue
        if role != TIE_LOW and not flop:
            for pin in netlist.outputs(name):
                checked += 1
                net = netlist.net_of.get((name, pin))
                if net is not None:
                    others = [entry for entry in netlist.nets[net] if entry != (name, pin)]
                    fail(f"{name}/{pin} drives net {net}, which reaches {listing(others) or 'nothing'}; "
                         "a spare output stays open")
        for pin in netlist.inputs(name):
            if flop and pin != "D":
                continue
            checked += 1
            net = netlist.net_of.get((name, pin))
            tie = tie_nets.get(cluster)
            if net is None:
                fail(f"{name}/{pin} is open, not on the tie net of cluster {cluster}")
            elif net != tie:
                fail(f"{name}/{pin} is on net {net}, driven by {listing(netlist.drivers(net)) or 'nothing'}, "
                     f"not on the tie net {tie or '(none)'} of cluster {cluster}")
            else:
                tied.add((name, pin))

    # the tie net reaches only the tied inputs of its own cluster, unless the map uses the tie cell itself
    for cluster, net in sorted(tie_nets.items()):
        strays = [(owner, pin) for owner, pin in netlist.nets[net]
                  if (owner, pin) not in tied and not (spares.get(owner) == (cluster, TIE_LOW))]
        if f"spare_{cluster}_{TIE_LOW}" in used:
            strays = [(owner, pin) for owner, pin in strays if owner == "PIN" or owner in spares]
        for owner, pin in strays:
            if owner == "PIN":
                where = "a port"
            elif owner in spares:
                where = "a spare pin that is not tied low" if spares[owner][0] == cluster else \
                    f"a pin of cluster {spares[owner][0]}"
            else:
                where = "functional logic"
            fail(f"tie net {net} of cluster {cluster} reaches {terminal(owner, pin)}, {where}")
        checked += 1
    return checked


def check_used(netlist, name, cluster, role, entry, tie, tied):
    """A used cell: inputs off the tie net or on its own, a flop's D off it, and an output that drives something."""
    checked = 0
    for pin in netlist.inputs(name):
        if FLOP.match(role) and pin != "D":
            continue
        checked += 1
        net = netlist.net_of.get((name, pin))
        if net is None:
            fail(f"{name}/{pin} is open, but the map uses {name} for {entry['implements']}")
        elif net == tie and FLOP.match(role):
            tied.add((name, pin))
            fail(f"{name}/D is still on the tie net {tie}, but the map has {name} implement {entry['implements']}")
        elif net == tie:
            tied.add((name, pin))
    if FLOP.match(role) or role == TIE_LOW:
        return checked
    for pin in netlist.outputs(name):
        checked += 1
        net = netlist.net_of.get((name, pin))
        if net is None or not [terminal for terminal in netlist.nets[net] if terminal != (name, pin)]:
            fail(f"{name}/{pin} drives nothing, but the map uses {name} for {entry['implements']}")
    return checked


def check_flops(netlist, spares, gates, places, used):
    """Flop SE on the scan enable tree, CLK on a group clock tree, SI and QN in a chain."""
    checked = 0
    flops = sorted((name for name, (_, role) in spares.items() if FLOP.match(role)), key=natural)
    groups = Counter()
    for name in flops:
        place = places.get(name) if places is not None else None
        if places is not None and place is None:
            fail(f"{name} stands in no chain of the chain description")

        open_pins = [pin for pin in ("CLK", "SE", "SI", "QN") if (name, pin) not in netlist.net_of]
        for pin in open_pins:
            fail(f"{name}/{pin} is open")
        checked += 4
        if open_pins:
            continue

        # scan enable
        net = netlist.net_of[(name, "SE")]
        source, inversions, reason = trace_back(netlist, net)
        if source != ("PIN", "test_se") or inversions % 2:
            what = reason or (f"comes from {terminal(*source)}" + (" inverted" if inversions % 2 else ""))
            fail(f"{name}/SE is on net {net}, which {what}, not from test_se through the scan enable tree")

        # group clock
        net = netlist.net_of[(name, "CLK")]
        group = clock_group(netlist, net, gates)
        if group < 0:
            fail(f"{name}/CLK is on net {net}, which no scan group clock gate drives within {CLOCK_DEPTH} cells")
        else:
            groups[group] += 1
            if place and place["group"] != group:
                fail(f"{name}/CLK is on net {net} of group {group}, but the flop stands in chain {place['chain']} "
                     f"of group {place['group']}")

        # scan input from the cell before it
        net = netlist.net_of[(name, "SI")]
        source, _, reason = trace_back(netlist, net)
        if place:
            expected = ("PIN", place["scan_in"]) if place["before"] is None else (place["before"], "QN")
            if source != expected:
                fail(f"{name}/SI is on net {net}, which " + (reason or f"comes from {terminal(*source)}")
                     + f", not from {terminal(*expected)} as chain {place['chain']} describes")
        elif source is None or not ((source[0] == "PIN" and source[1].startswith("test_si"))
                                    or (source[1] == "QN" and SCAN_FLOP.match(netlist.master(source[0])))):
            fail(f"{name}/SI is on net {net}, which " + (reason or f"comes from {terminal(*source)}")
                 + ", not from a scan output or test_si")

        # scan output to the cell after it, and nowhere else
        net = netlist.net_of[(name, "QN")]
        ends = trace_forward(netlist, net)
        links = [end for end in ends if end[1] == "SI" and end[0] != "PIN" and SCAN_FLOP.match(netlist.master(end[0]))]
        outputs = [end for end in ends if end[0] == "PIN" and end[1].startswith("test_so")]
        strays = [end for end in ends if end not in links and end not in outputs]
        if strays and name not in used:
            fail(f"{name}/QN drives net {net}, which reaches {listing(strays)}, outside the scan chain")
        if place:
            expected = ("PIN", place["scan_out"]) if place["after"] is None else (place["after"], "SI")
            if links + outputs != [expected]:
                fail(f"{name}/QN on net {net} reaches {listing(links + outputs) or 'no scan input'}, not only "
                     f"{terminal(*expected)} as chain {place['chain']} describes")
        elif len(links + outputs) != 1:
            fail(f"{name}/QN on net {net} reaches {listing(links + outputs) or 'no scan input'}, "
                 "not exactly one scan input or test_so")
    if flops:
        print(f"spare_cells: {len(flops)} spare flops on the group clock trees: "
              + ", ".join(f"group {group} {count}" for group, count in sorted(groups.items())))
    return checked


def main():
    parser = argparse.ArgumentParser(description="spare cell clusters of a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--chains", help="scan chain description (JSON) of the same layout")
    parser.add_argument("--reach-um", type=float, default=REACH_UM,
                        help="largest distance from a standard cell to the centre of a whole cluster")
    parser.add_argument("--spare-map", help="used spare cells: INSTANCE, KIND and IMPLEMENTS a line, tab separated")
    try:
        args = parser.parse_args()
    except SystemExit as error:
        if error.code:
            print("FAIL spare_cells: the check could not run: bad arguments")
            sys.exit(1)
        raise

    print(f"spare_cells: reading {len(args.lefs)} LEFs")
    sizes, classes, pins = read_lefs(args.lefs)
    check_masters(pins)
    print(f"spare_cells: reading {args.def_file}")
    components, ports, nets = read_def(args.def_file)
    unknown = sorted({component["master"] for component in components.values() if component["master"] not in sizes})
    if unknown:
        raise Unreadable(f"{len(unknown)} masters are in no LEF, such as {unknown[:5]}")
    print(f"spare_cells: {len(components)} components, {len(ports)} ports, {len(nets)} nets")
    places = None
    if args.chains:
        chains, places = read_chains(args.chains)
        print(f"spare_cells: {len(chains)} chains of {len(places)} cells in {args.chains}")

    used = {}
    if args.spare_map:
        print("spare_cells: -- spare map")
        used = check_map(args.spare_map, components)

    print("spare_cells: -- clusters")
    spares, whole, partly = check_clusters(components, sizes, used)
    print("spare_cells: -- reach")
    check_reach(components, classes, sizes, spares, whole, partly, args.reach_um)
    print("spare_cells: -- share")
    check_share(components, classes, spares)

    print("spare_cells: -- connections")
    netlist = Netlist(components, ports, nets, pins)
    gates = sorted((name for name in components if GROUP_GATE.match(name)), key=natural)
    print(f"spare_cells: {len(gates)} scan group clock gates: {', '.join(gates)}")
    before = len(failures)
    checked = check_ties(netlist, spares, used)
    checked += check_flops(netlist, spares, gates, places, used)
    report(len(failures) == before, f"{checked} spare pins and tie nets checked, {len(failures) - before} tied into "
           "functional logic or off their tie net, scan enable, group clock or chain")

    if failures:
        print(f"FAIL spare_cells: {len(failures)} rules failed on {args.def_file}")
        return 1
    print(f"PASS spare_cells: {args.def_file}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL spare_cells: the check could not run: {type(error).__name__}: {error}")
        sys.exit(1)
