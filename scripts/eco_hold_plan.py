#!/usr/bin/env python3
"""Tenant-hold ECO plan"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict

import numpy as np

import netlist_sim

MASTER = "{}_ASAP7_75t_R"
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
TENANTS = 8
SEARCH_LEVELS = 6


def log(text):
    print(f"eco plan: {text}", flush=True)


# Command line
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="netlist of the routed 1.0 database")
parser.add_argument("--reference", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed 1.0 database")
parser.add_argument("--chains", required=True, help="scan chains of the 1.0 database")
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--top-rtl", required=True, help="top-level RTL, for the order of the wrapper's input cells")
parser.add_argument("--out", required=True, help="plan for the ECO stage (JSON)")
parser.add_argument("--tcl-out", required=True, help="the same plan as a Tcl dict, for the ECO stage")
parser.add_argument("--chains-out", required=True, help="scan chains after the ECO (JSON)")
parser.add_argument("--words", type=int, default=32, help="64-pattern words per simulation")
args = parser.parse_args()

cells = netlist_sim.read_liberty(args.libs)
design = netlist_sim.Netlist(args.netlist, cells)
reference = netlist_sim.Netlist(args.reference, cells)
log(f"{len(design.instances)} instances in the 1.0 netlist, {len(reference.instances)} in the patched synthesis")

# Registers by their RTL name
registers = {netlist_sim.sources_key(name): name for name in design.instances if design.register(name)}
reference_registers = {netlist_sim.sources_key(name): name for name in reference.instances if reference.register(name)}
new_registers = sorted(set(reference_registers) - set(registers))
gone = sorted(set(registers) - set(reference_registers))
expected = [f"u_registers.tenant_hold[{tenant}]" for tenant in range(TENANTS)]
if new_registers != expected or gone:
    sys.exit(f"eco plan: the patched synthesis adds {new_registers} and drops {gone}; expected the eight hold bits only")


def instance_of(key):
    if key not in registers:
        sys.exit(f"eco plan: register {key} is not in the 1.0 netlist")
    return registers[key]


def output_of(key):
    """The inverted output net of a register: every register of the design is a QN flip-flop."""
    cell_name, connections = design.instances[instance_of(key)]
    if "QN" not in connections:
        sys.exit(f"eco plan: register {key} ({cell_name}) has no QN connection")
    return connections["QN"]


def d_net(key):
    return design.instances[instance_of(key)][1]["D"]


# Scenarios: fully random, and random with the decodes that the change touches forced
FIXED_PORTS = {"test_se": 0, "test_mode": 0}
BYPASS = {f"u_wrapper.wir_update[{bit}]": 0 for bit in range(3)}


def word_five(word):
    return {f"u_registers.word[{bit}]": (word >> bit) & 1 for bit in range(10)}


def ahb_address(address, size=2):
    ports = {f"ahb_haddr[{bit}]": (address >> bit) & 1 for bit in range(12)}
    ports.update({f"ahb_hsize[{bit}]": (size >> bit) & 1 for bit in range(3)})
    ports.update({"ahb_hsel": 1, "ahb_hready": 1, "ahb_htrans[1]": 1})
    return ports


SCENARIOS = [
    ("random", {}, {}),
    ("global word 5", {}, word_five(5)),
    ("tenant word 5", {}, word_five(0x45)),
    ("AHB 0x014 bypass", ahb_address(0x014), BYPASS),
    ("AHB 0x014 size 1 bypass", ahb_address(0x014, 1), BYPASS),
    ("AHB 0x015 bypass", ahb_address(0x015), BYPASS),
    ("AHB 0x010 bypass", ahb_address(0x010), BYPASS),
    ("AHB 0x018 bypass", ahb_address(0x018), BYPASS),
    ("AHB 0x114 bypass", ahb_address(0x114), BYPASS),
    ("AHB random bypass", {}, BYPASS),
]


class Run:
    """One scenario on the 1.0 netlist (with the edits so far) and on the patched synthesis."""

    def __init__(self, scenario, seed, holds=None):
        name, ports, fixed_registers = scenario
        self.name = name
        self.fixed_registers = dict(fixed_registers)
        if holds is not None:
            self.fixed_registers.update(holds)
        self.ports = dict(FIXED_PORTS, **ports)
        self.seed = seed
        simulator = netlist_sim.Simulator(reference, words=args.words)
        simulator.run(seed=seed, fixed=self.ports, registers=self.fixed_registers)
        self.reference_next = simulator.next_states()
        self.reference_sinks = simulator.sinks()
        self.reference_states = {netlist_sim.sources_key(name): state for name, state in simulator.states.items()}

    def simulate(self):
        simulator = netlist_sim.Simulator(design, words=args.words)
        simulator.run(seed=self.seed, fixed=self.ports, registers=self.fixed_registers)
        self.simulator = simulator
        self.cone = netlist_sim.Cone(simulator)
        return simulator

    def q(self, key):
        """Q value of a register in this run, from its stored (inverted) state."""
        return ~self.reference_states[key]

    def mismatches(self, changed=None, keys=None):
        """Registers whose next state differs from the patched synthesis, with some nets overridden."""
        simulator = self.simulator
        changed = changed or {}
        zeros = np.zeros(simulator.words, dtype=np.uint64)
        result = []
        for key in (keys if keys is not None else registers):
            instance = registers[key]
            cell_name, connections = design.instances[instance]
            cell = cells[cell_name]
            if cell.next_state is None or key not in self.reference_next:
                continue
            state = simulator.states[instance]
            scope = {cell.state: state, cell.state_pair: ~state}
            for pin in cell.inputs:
                net = connections.get(pin)
                scope[pin] = changed[net] if net in changed else simulator.values.get(net, zeros)
            if not np.array_equal(netlist_sim.evaluate(cell.next_state, scope), self.reference_next[key]):
                result.append(key)
        return result

    def sink_mismatches(self):
        sinks = self.simulator.sinks()
        return sorted(str(key) for key, value in sinks.items()
                      if key in self.reference_sinks and not np.array_equal(value, self.reference_sinks[key])
                      and not (key[0] == "port" and key[1].startswith("test_so")))


def registers_behind(run, nets):
    """Registers whose D, SI or SE net lies in the given set."""
    result = []
    for key, instance in registers.items():
        connections = design.instances[instance][1]
        if any(connections.get(pin) in nets for pin in ("D", "SI", "SE")):
            result.append(key)
    return result


# Patch: new cells and rewired pins, applied to the netlist as they are made
class Patch:
    def __init__(self):
        self.cells = []
        self.rewires = []
        self.nets = set()

    def new_net(self, hint):
        name = f"eco_hold_{hint}"
        if name in self.nets or name in design.driver or name in design.loads:
            sys.exit(f"eco plan: net name {name} is taken")
        self.nets.add(name)
        return name

    def gate(self, master, hint, pins, output="Y", name=None):
        """A new cell named eco_hold_HINT, driving a new net named eco_hold_HINT_y; the net's name is returned."""
        instance = name or f"eco_hold_{hint}"
        if instance in design.instances:
            sys.exit(f"eco plan: instance name {instance} is taken")
        net = self.new_net(f"{hint}_y")
        connections = dict(pins)
        connections[output] = net
        design.instances[instance] = (master, connections)
        self.cells.append({"name": instance, "master": master, "pins": connections})
        return net

    def rewire(self, instance, pin, net):
        connections = design.instances[instance][1]
        self.rewires.append({"instance": instance, "pin": pin, "from": connections.get(pin), "to": net})
        connections[pin] = net

    def commit(self):
        design.index()
        design.macro_outputs()


patch = Patch()
seeds = iter(range(11, 1000))


def check_all(label):
    """Every register and sink against the patched synthesis in every scenario; the names that still differ."""
    remaining = set()
    sinks = set()
    for scenario in SCENARIOS:
        run = Run(scenario, next(seeds))
        run.simulate()
        remaining.update(run.mismatches())
        sinks.update(run.sink_mismatches())
    log(f"{label}: {len(remaining)} registers and {len(sinks)} sink pins differ from the patched synthesis")
    return remaining, sinks


remaining, sinks = check_all("1.0 netlist")
log("differing: " + ", ".join(sorted({re.sub(r"\[\d+\]", "[*]", key) for key in remaining})))

# Hold bits: scan flip-flops, their Q from an inverter beside each
hold_q = {}
hold_qn = {}
for tenant in range(TENANTS):
    key = f"u_registers.tenant_hold[{tenant}]"
    name = reference_registers[key]
    hold_qn[tenant] = patch.new_net(f"hold_qn_{tenant}")
    design.instances[name] = (SCAN_FLOP, {"QN": hold_qn[tenant]})
    patch.cells.append({"name": name, "master": SCAN_FLOP, "pins": design.instances[name][1]})
    registers[key] = name
    hold_q[tenant] = patch.gate(MASTER.format("INVx1"), f"hold_q_{tenant}", {"A": hold_qn[tenant]})
patch.commit()


# Search the logic behind some registers for one net that, gated by a new signal, gives the patched function
def search(label, scenarios, start_nets, signal, forward=True, targets=None):
    """start_nets: the nets to search from, forward through their readers or backward through their drivers.
    signal(run) gives the gating signal's values. Returns (net, polarity) or None."""
    candidates = []
    seen = set(start_nets)
    frontier = list(start_nets)
    for level in range(SEARCH_LEVELS):
        following = []
        for net in frontier:
            if forward:
                steps = [design.instances[instance] for instance, pin in design.loads.get(net, ())]
                nets = [connections[pin] for cell_name, connections in steps if cell_name in cells
                        and not cells[cell_name].sequential for pin in cells[cell_name].outputs if pin in connections]
            else:
                driver = design.driver.get(net)
                nets = []
                if driver:
                    cell_name, connections = design.instances[driver[0]]
                    if cell_name in cells and not cells[cell_name].sequential:
                        nets = [connections[pin] for pin in cells[cell_name].inputs if pin in connections]
            for candidate in nets:
                if candidate not in seen and candidate not in netlist_sim.CONSTANTS:
                    seen.add(candidate)
                    following.append(candidate)
                    candidates.append((level, candidate))
        frontier = following
    if not forward:
        candidates = [(level, net) for level, net in candidates] + [(-1, net) for net in start_nets]
        candidates.sort()
    runs = []
    for scenario in scenarios:
        run = Run(scenario, next(seeds))
        run.simulate()
        runs.append(run)
    best = None
    for level, net in candidates:
        driver = design.driver.get(net)
        if driver is None or design.register(driver[0]):
            continue
        for polarity in ("or", "and not"):
            fixed = 0
            complete = True
            for run in runs:
                value = run.simulator.values.get(net)
                if value is None:
                    fixed = -1
                    break
                gate = signal(run)
                changed = run.cone.evaluate({net: value | gate if polarity == "or" else value & ~gate})
                keys = set(registers_behind(run, set(changed))) | set(targets(run))
                unchanged = set(run.mismatches({}, keys))
                after = set(run.mismatches(changed, keys))
                if after - unchanged:
                    fixed = -1
                    break
                fixed += len(unchanged - after)
                complete = complete and not after
            if fixed <= 0:
                continue
            if complete:
                log(f"{label}: {len(candidates)} nets searched; {net} ({polarity}, level {level}) gives every register")
                return net, polarity, True
            if best is None or fixed > best[0]:
                best = (fixed, net, polarity, level)
    if best is None:
        log(f"{label}: {len(candidates)} nets searched, none helps")
        return None
    log(f"{label}: {len(candidates)} nets searched; {best[1]} ({best[2]}, level {best[3]}) mends {best[0]} "
        "register patterns, not all")
    return best[1], best[2], False


# Arbiter: gate each tenant's queue term of the eligibility with its hold bit
arbiter_gates = {}
for tenant in range(TENANTS):
    holds = {f"u_registers.tenant_hold[{other}]": 0 for other in range(TENANTS) if other != tenant}
    depth = [output_of(f"u_core.u_qos_arbiter.depth[{tenant}][{bit}]") for bit in range(2)]
    runs = [(name, ports, dict(fixed, **holds)) for name, ports, fixed in SCENARIOS[:1]]
    result = search(f"tenant {tenant} queue term", runs, depth,
                    lambda run, tenant=tenant: run.q(f"u_registers.tenant_hold[{tenant}]"),
                    targets=lambda run: [key for key in registers if key.startswith("u_core.u_qos_arbiter.")])
    if result is None or not result[2]:
        sys.exit(f"eco plan: no single net of tenant {tenant}'s eligibility takes the hold")
    net, polarity, _ = result
    readers = list(design.loads[net])
    if polarity == "or":
        gated = patch.gate(MASTER.format("OR2x2"), f"eligible_{tenant}", {"A": net, "B": hold_q[tenant]})
    else:
        gated = patch.gate(MASTER.format("AND2x2"), f"eligible_{tenant}", {"A": net, "B": hold_qn[tenant]})
    for instance, pin in readers:
        patch.rewire(instance, pin, gated)
    arbiter_gates[tenant] = {"net": net, "gate": f"eco_hold_eligible_{tenant}", "gated": gated, "polarity": polarity,
                             "readers": len(readers)}
    patch.commit()

# Register file: word 5 of the global space
word = {bit: output_of(f"u_registers.word[{bit}]") for bit in range(10)}
upper_a = patch.gate(MASTER.format("AND4x1"), "word_high_a", {"A": word[9], "B": word[8], "C": word[7], "D": word[6]})
upper_b = patch.gate(MASTER.format("AND4x1"), "word_high_b", {"A": word[5], "B": word[4], "C": word[3], "D": word[1]})
offset_ends = patch.gate(MASTER.format("NOR2x1"), "offset_ends", {"A": word[2], "B": word[0]})
offset_five_n = patch.gate(MASTER.format("NAND2x1"), "offset_five_n", {"A": offset_ends, "B": word[1]})
word_five_n = patch.gate(MASTER.format("NAND3x1"), "word_five_n", {"A": upper_a, "B": upper_b, "C": offset_ends})
word_five_p = patch.gate(MASTER.format("INVx1"), "word_five", {"A": word_five_n})
patch.commit()


def global_word_five(run):
    value = run.q("u_registers.word[0]") & ~run.q("u_registers.word[1]") & run.q("u_registers.word[2]")
    for bit in range(3, 10):
        value &= ~run.q(f"u_registers.word[{bit}]")
    return value


# Register file: the access error no longer covers global word 5
response = ["u_registers.bus_error", "u_registers.commit"] + [f"u_registers.bus_rdata[{bit}]" for bit in range(32)]
access_error = []
for attempt in range(6):
    result = search("access error", SCENARIOS[:3], [d_net(key) for key in response], global_word_five,
                    forward=False, targets=lambda run: response)
    if result is None:
        sys.exit("eco plan: no net of the register response takes global word 5")
    error_net, error_polarity, complete = result
    readers = list(design.loads[error_net])
    if error_polarity == "and not":
        gated = patch.gate(MASTER.format("AND2x2"), f"access_error_{attempt}", {"A": error_net, "B": word_five_n})
    else:
        gated = patch.gate(MASTER.format("OR2x2"), f"access_error_{attempt}", {"A": error_net, "B": word_five_p})
    for instance, pin in readers:
        patch.rewire(instance, pin, gated)
    patch.commit()
    access_error.append({"net": error_net, "polarity": error_polarity, "readers": len(readers)})
    if complete:
        break
else:
    sys.exit("eco plan: the register response still differs after six gates")

# Register file: read data of offset 5 is the hold register
capture_n = output_of("u_registers.capture_valid")
read_five = patch.gate(MASTER.format("NOR2x1"), "read_five", {"A": offset_five_n, "B": capture_n})
for bit in range(TENANTS):
    key = f"u_registers.global_read[{bit}]"
    old = d_net(key)
    merged = patch.gate(MASTER.format("AO21x1"), f"global_read_{bit}", {"A1": read_five, "A2": hold_q[bit], "B": old})
    patch.rewire(instance_of(key), "D", merged)
patch.commit()


# Register file: write and reset of the hold bits
def find_equal(run, value, label):
    """A net of the 1.0 netlist driven by a gate with the given values, or their complement."""
    for net, vector in run.simulator.values.items():
        driver = design.driver.get(net)
        if driver is None or design.register(driver[0]) or net.startswith("eco_hold_"):
            continue
        if np.array_equal(vector, value):
            return net, False
        if np.array_equal(vector, ~value):
            return net, True
    return None, None


probe = Run(SCENARIOS[0], next(seeds))
probe.simulate()
reset_value = probe.q("u_core_reset_sync.reset_stage2") & probe.q("u_fabric_reset_core_sync.reset_stage2")
reset_net, reset_inverted = find_equal(probe, reset_value, "handshake reset")
if reset_net is None:
    reset_ok = patch.gate(MASTER.format("NOR2x1"), "reset_ok", {"A": output_of("u_core_reset_sync.reset_stage2"),
                                                               "B": output_of("u_fabric_reset_core_sync.reset_stage2")})
elif reset_inverted:
    reset_ok = patch.gate(MASTER.format("INVx1"), "reset_ok", {"A": reset_net})
else:
    reset_ok = reset_net
log(f"handshake reset: {'new gate' if reset_net is None else reset_net + (' inverted' if reset_inverted else '')}")
write_enable = patch.gate(MASTER.format("NOR2x1"), "hold_write", {"A": word_five_n,
                                                                 "B": output_of("u_registers.commit")})
write_enable_n = patch.gate(MASTER.format("INVx1"), "hold_write_n", {"A": write_enable})
for tenant in range(TENANTS):
    selected = patch.gate(MASTER.format("AOI22x1"), f"hold_next_{tenant}", {
        "A1": write_enable, "A2": output_of(f"u_registers.wdata[{tenant}]"), "B1": write_enable_n, "B2": hold_qn[tenant]})
    next_state = patch.gate(MASTER.format("AND2x2"), f"hold_d_{tenant}", {"A": selected, "B": reset_ok})
    name = reference_registers[f"u_registers.tenant_hold[{tenant}]"]
    design.instances[name][1]["D"] = next_state
patch.commit()

# AHB slave: global word 5 is mapped and writable. Its decode reads the wrapper's input cells, which synthesis
# merged into the decode for some bits; those bits get a cell of their own, from the pin and the update stage.
with open(args.top_rtl) as handle:
    top_text = handle.read()
order = re.search(r"assign\s+input_pin\s*=\s*\{([^}]*)\};", top_text)
if not order:
    sys.exit(f"eco plan: {args.top_rtl} has no input_pin order of the wrapper")
widths = defaultdict(int)
for port in design.inputs:
    widths[re.sub(r"\[\d+\]$", "", port)] += 1
cell_index = {}
position = 0
for name in reversed([part.strip() for part in order.group(1).split(",")]):
    for bit in range(widths[name]):
        cell_index[f"{name}[{bit}]" if widths[name] > 1 or f"{name}[0]" in design.inputs else name] = position + bit
    position += widths[name]

probe_bypass = Run(SCENARIOS[-1], next(seeds))
probe_bypass.simulate()
probe_free = Run(SCENARIOS[0], next(seeds))
probe_free.simulate()
drive_value = np.zeros(probe_free.simulator.words, dtype=np.uint64)
for code in (3, 4):
    match = np.full(probe_free.simulator.words, np.uint64(0xFFFFFFFFFFFFFFFF))
    for bit in range(3):
        state = probe_free.q(f"u_wrapper.wir_update[{bit}]")
        match &= state if (code >> bit) & 1 else ~state
    drive_value |= match
drive_net, drive_inverted = find_equal(probe_free, drive_value, "wrapper drive")
if drive_net is None:
    sys.exit("eco plan: no net of the wrapper gives its drive of the input cells")
log(f"wrapper drive of the input cells: {drive_net}{' inverted' if drive_inverted else ''}")
drive = {not drive_inverted: drive_net}


def drive_polarity(value):
    if value not in drive:
        drive[value] = patch.gate(MASTER.format("INVx1"), f"drive_{int(value)}", {"A": drive[not value]})
    return drive[value]


unit = {}
for port in [f"ahb_haddr[{bit}]" for bit in range(12)] + [f"ahb_hsize[{bit}]" for bit in range(3)]:
    # the wrapper's input cell: equal to the pin in bypass, not equal to it once the wrapper may drive
    best = None
    frontier = [port]
    seen = {port}
    pin_bypass = probe_bypass.simulator.values[port]
    pin_free = probe_free.simulator.values[port]
    for level in range(4):
        following = []
        for net in frontier:
            for instance, pin in design.loads.get(net, ()):
                cell_name, connections = design.instances[instance]
                if cell_name not in cells or cells[cell_name].sequential:
                    continue
                for out in cells[cell_name].outputs:
                    candidate = connections.get(out)
                    if candidate is None or candidate in seen:
                        continue
                    seen.add(candidate)
                    following.append(candidate)
                    for inverted in (False, True):
                        bypass = probe_bypass.simulator.values[candidate]
                        free = probe_free.simulator.values[candidate]
                        same = np.array_equal(bypass, ~pin_bypass if inverted else pin_bypass)
                        differs = not np.array_equal(free, ~pin_free if inverted else pin_free)
                        if same and differs and best is None:
                            best = (candidate, inverted)
        frontier = following
        if best:
            break
    if best is None:
        # a cell of its own: the inverted pin where the wrapper does not drive, the update stage's QN where it does
        stage = output_of(f"u_wrapper.u_boundary_in.update_stage[{cell_index[port]}]")
        pin_n = patch.gate(MASTER.format("INVx1"), f"pin_n_{re.sub(r'[^0-9a-z]+', '_', port).strip('_')}", {"A": port})
        best = (patch.gate(MASTER.format("AOI22x1"), f"unit_{re.sub(r'[^0-9a-z]+', '_', port).strip('_')}",
                           {"A1": drive_polarity(True), "A2": stage, "B1": drive_polarity(False), "B2": pin_n}), False)
    unit[port] = best
patch.commit()
log("AHB unit inputs: " + ", ".join(f"{port}={net}{'~' if inverted else ''}" for port, (net, inverted) in unit.items()))


def literal(port, value):
    """A net that is 1 when the unit input equals value, with an inverter where it needs one."""
    net, inverted = unit[port]
    if bool(value) != inverted:
        return net
    key = f"unit_n_{re.sub(r'[^0-9a-z]+', '_', port).strip('_')}"
    return patch.gate(MASTER.format("INVx1"), key, {"A": net})


address_terms = [literal(f"ahb_haddr[{bit}]", (0x014 >> bit) & 1) for bit in range(12)]
size_terms = [literal(f"ahb_hsize[{bit}]", (2 >> bit) & 1) for bit in range(3)]
terms = address_terms + size_terms
groups = [terms[index:index + 4] for index in range(0, len(terms), 4)]
partial = []
for index, group in enumerate(groups):
    master = {4: "AND4x1", 3: "AND3x1", 2: "AND2x2"}[len(group)]
    partial.append(patch.gate(MASTER.format(master), f"ahb_five_{index}",
                              dict(zip(["A", "B", "C", "D"], group))))
ahb_five = patch.gate(MASTER.format("AND4x1"), "ahb_five", dict(zip(["A", "B", "C", "D"], partial)))
ahb_five_n = patch.gate(MASTER.format("INVx1"), "ahb_five_n", {"A": ahb_five})
patch.commit()


def ahb_word_five(run):
    value = np.full(run.simulator.words, np.uint64(0xFFFFFFFFFFFFFFFF))
    for bit in range(12):
        port = run.simulator.values[f"ahb_haddr[{bit}]"]
        value &= port if (0x014 >> bit) & 1 else ~port
    for bit in range(3):
        port = run.simulator.values[f"ahb_hsize[{bit}]"]
        value &= port if (2 >> bit) & 1 else ~port
    return value


ahb_state = [key for key in registers if key.startswith("u_ahb.") and not key.startswith("u_ahb.u_")]
ahb_d = set()
for key in ahb_state:
    ahb_d.add(d_net(key))
decode_error = []
for attempt in range(4):
    result = search("AHB decode error", SCENARIOS[3:], sorted(ahb_d), ahb_word_five, forward=False,
                    targets=lambda run: ahb_state)
    if result is None:
        sys.exit("eco plan: no net of the AHB decode takes global word 5")
    decode_net, decode_polarity, complete = result
    readers = list(design.loads[decode_net])
    if decode_polarity == "and not":
        gated = patch.gate(MASTER.format("AND2x2"), f"decode_error_{attempt}", {"A": decode_net, "B": ahb_five_n})
    else:
        gated = patch.gate(MASTER.format("OR2x2"), f"decode_error_{attempt}", {"A": decode_net, "B": ahb_five})
    for instance, pin in readers:
        patch.rewire(instance, pin, gated)
    patch.commit()
    decode_error.append({"net": decode_net, "polarity": decode_polarity, "readers": len(readers)})
    if complete:
        break
else:
    sys.exit("eco plan: the AHB slave still differs after four gates")

remaining, sinks = check_all("after the logic change")
if remaining or sinks:
    sys.exit(f"eco plan: still different: {sorted(remaining)[:20]} {sorted(sinks)[:10]}")


# Scan: two hold bits into each chain of the registers unit's group, where the chain passes nearest
def read_places(path):
    places = {}
    units = 1000
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


places = read_places(args.def_file)
with open(args.chains) as handle:
    chains = json.load(handle)
group_of = {}
for chain in chains["chains"]:
    for cell in chain["cells"]:
        group_of[cell["name"]] = chain["group"]
register_group = {group_of[instance_of(key)] for key in registers if key.startswith("u_registers.")
                  and instance_of(key) in group_of}
if len(register_group) != 1:
    sys.exit(f"eco plan: the register file's flip-flops lie in scan groups {sorted(register_group)}")
register_group = register_group.pop()
group_chains = [chain for chain in chains["chains"] if chain["group"] == register_group]
if len(group_chains) * 2 != TENANTS:
    sys.exit(f"eco plan: group {register_group} has {len(group_chains)} chains, not {TENANTS // 2}")


def estimate(tenant):
    """Where the hold bit will go: between the write data bit that it takes and the read register that reads it."""
    points = [places[instance_of(f"u_registers.wdata[{tenant}]")], places[instance_of(f"u_registers.global_read[{tenant}]")]]
    return tuple(sum(axis) / len(points) for axis in zip(*points))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


stitches = []
for index, chain in enumerate(sorted(group_chains, key=lambda chain: chain["index"])):
    members = chain["cells"]
    for tenant in (2 * index, 2 * index + 1):
        place = estimate(tenant)
        name = reference_registers[f"u_registers.tenant_hold[{tenant}]"]
        best = None
        for position in range(1, len(members)):
            before, after = members[position - 1]["name"], members[position]["name"]
            if before not in places or after not in places:
                continue
            if design.instances[before][1].get("CLK") != design.instances[after][1].get("CLK"):
                continue
            cost = distance(places[before], place) + distance(place, places[after]) - distance(places[before], places[after])
            if best is None or cost < best[0]:
                best = (cost, position)
        if best is None:
            sys.exit(f"eco plan: no link of chain {chain['index']} lies on one clock leaf")
        position = best[1]
        before, after = members[position - 1]["name"], members[position]["name"]
        before_pins = design.instances[before][1]
        after_pins = design.instances[after][1]
        flop = design.instances[name][1]
        flop.update({"CLK": before_pins["CLK"], "SE": before_pins["SE"], "SI": after_pins["SI"]})
        patch.rewire(after, "SI", hold_qn[tenant])
        members.insert(position, {"name": name, "inverting": True})
        stitches.append({"chain": chain["index"], "flop": name, "after": before, "before": after,
                         "clock": before_pins["CLK"], "detour_um": round(best[0], 2)})
        log(f"hold bit {tenant} goes into chain {chain['index']} after {before} (clock {before_pins['CLK']}, "
            f"detour {best[0]:.1f} um)")
patch.commit()
lengths = [len(chain["cells"]) for chain in chains["chains"] if chain["group"] == register_group]
if max(lengths) - min(lengths) > 1:
    sys.exit(f"eco plan: group {register_group} chains are {lengths} cells long, more than one apart")
log(f"group {register_group} chains: {lengths} cells")

remaining, sinks = check_all("after stitching")
if remaining or sinks:
    sys.exit(f"eco plan: still different after stitching: {sorted(remaining)[:20]} {sorted(sinks)[:10]}")

# Places: each new cell beside the cells that it connects to
for cell in patch.cells:
    points = []
    for pin, net in cell["pins"].items():
        if net in netlist_sim.CONSTANTS:
            continue
        neighbours = [instance for instance, _ in design.loads.get(net, ())] + \
            ([design.driver[net][0]] if net in design.driver else [])
        if len(neighbours) > 40:
            continue
        points.extend(places[instance] for instance in neighbours if instance in places)
    cell["near"] = [round(sum(axis) / len(points), 3) for axis in zip(*points)] if points else None
for cell in patch.cells:
    if cell["near"] is None:
        linked = [other["near"] for other in patch.cells if other["near"] is not None and
                  set(cell["pins"].values()) & set(other["pins"].values())]
        if not linked:
            sys.exit(f"eco plan: no place found for {cell['name']}")
        cell["near"] = [round(sum(axis) / len(linked), 3) for axis in zip(*linked)]

plan = {
    "cells": patch.cells,
    "rewires": patch.rewires,
    "arbiter": arbiter_gates,
    "access_error": access_error,
    "decode_error": decode_error,
    "stitches": stitches,
}
with open(args.out, "w") as handle:
    json.dump(plan, handle, indent=1)


def tcl(value):
    """A Tcl word for a dict, list, number or name."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(str(key))} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if any(character in text for character in "{}\\"):
        sys.exit(f"eco plan: {text} can't be written as a Tcl word")
    return "{" + text + "}"


with open(args.tcl_out, "w") as handle:
    handle.write("# Generated by scripts/eco_hold_plan.py\n")
    handle.write(f"set plan {tcl(plan)}\n")
with open(args.chains_out, "w") as handle:
    json.dump(chains, handle, indent=1)
log(f"{len(patch.cells)} cells to add ({sum(1 for cell in patch.cells if cell['master'] == SCAN_FLOP)} flip-flops), "
    f"{len(patch.rewires)} pins to rewire; written to {args.out}")
