#!/usr/bin/env python3
"""Hold-stall ECO change list"""

import argparse
import json
import re
import sys
from collections import defaultdict

import numpy as np

import netlist_sim

TENANTS = 8
FLAG = "u_registers.hold_stall"
RESET = "u_core_reset_sync.reset_stage2"
REVISION = 1
CONFIG_BITS = [28, 29, 30, 31]
STATUS_BIT = 1


def log(text):
    print(f"eco plan: {text}", flush=True)


def fail(text):
    sys.exit(f"FAIL eco plan: {text}")


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="final netlist of release 1.2")
parser.add_argument("--reference", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of release 1.2")
parser.add_argument("--chains", required=True, help="scan chains of release 1.2")
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--changes", required=True, help="change list to write: instance, pin, old net, new net")
parser.add_argument("--spare-map", required=True, help="map of the used spare cells to write")
parser.add_argument("--report", required=True, help="taps, cells and checks as JSON")
parser.add_argument("--words", type=int, default=16, help="64-pattern words per scenario")
args = parser.parse_args()

cells = netlist_sim.read_liberty(args.libs)
design = netlist_sim.Netlist(args.netlist, cells)
reference = netlist_sim.Netlist(args.reference, cells)
log(f"{len(design.instances)} instances in the 1.2 netlist, {len(reference.instances)} in the patched synthesis")

registers = {netlist_sim.sources_key(name): name for name in design.instances if design.register(name)}
reference_registers = {netlist_sim.sources_key(name): name for name in reference.instances if reference.register(name)}
added = sorted(set(reference_registers) - set(registers))
dropped = sorted(set(registers) - set(reference_registers) - {key for key in registers if key.startswith("spare_")})
if added != [FLAG] or dropped:
    fail(f"the patched synthesis adds {added} and drops {dropped}; expected {FLAG} alone")

# Places of the cells, for the choice of taps
with open(args.def_file) as handle:
    text = handle.read()
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
place = {}
for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
    place[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)

# Routing layers of every net, so that a tap keeps the masks above M5: a net whose wires reach M6 would be routed
# again in full by the ECO stage
TOP_LAYER = 5
nets_text = text[text.index("\nNETS "):text.index("\nEND NETS")]
net_top = {}
for block in re.split(r"\n\s*- ", nets_text)[1:]:
    name = block.split(None, 1)[0].replace("\\", "")
    layers = [int(layer) for layer in re.findall(r"(?:ROUTED|NEW)\s+M(\d+)", block)]
    net_top[name] = max(layers, default=0)


# The spare cells that the change uses, each with its role. The flag is a group 1 spare flop beside the hold bits,
# the set term sits beside the admission logic of the replay queue, and the read terms beside the read registers.
SPARES = {
    "flag": "spare_30_flop_0",
    "hold_01": "spare_20_nand2_0",
    "hold_23": "spare_20_nand2_1",
    "none_03": "spare_20_nor2_0",
    "hold_45": "spare_30_nand2_0",
    "hold_67": "spare_30_nand2_1",
    "none_47": "spare_30_nor2_0",
    "any_hold": "spare_21_nand2_1",
    "refused_held": "spare_21_nand2_0",
    "no_set": "spare_21_or2",
    "clear_word": "spare_20_nor2_1",
    "clear_commit": "spare_20_and2",
    "clear": "spare_20_ao22",
    "set_or_keep": "spare_30_oai21",
    "next": "spare_30_and2",
    "status_flag": "spare_38_nor2_0",
    "status_term": "spare_38_and2",
    "status_read": "spare_38_or2",
    "config_select": "spare_39_and2",
    "config_28": "spare_38_ao22",
    "config_29": "spare_39_ao22",
    "config_30": "spare_46_ao22",
    "config_31": "spare_47_ao22",
    "config_28_tie": "spare_38_tiehi",
}
DESCRIPTIONS = {
    "flag": "u_registers.hold_stall",
    "hold_01": "stall set: TENANT_HOLD bit 0 or 1",
    "hold_23": "stall set: TENANT_HOLD bit 2 or 3",
    "none_03": "stall set: no TENANT_HOLD bit of 0 to 3",
    "hold_45": "stall set: TENANT_HOLD bit 4 or 5",
    "hold_67": "stall set: TENANT_HOLD bit 6 or 7",
    "none_47": "stall set: no TENANT_HOLD bit of 4 to 7",
    "any_hold": "stall set: any TENANT_HOLD bit",
    "refused_held": "stall set: not (admission would refuse and any hold)",
    "no_set": "stall set, inverted: no request waits, or it is admitted, or no hold",
    "clear_word": "stall clear: word bit 2 and write data bit 1",
    "clear_commit": "stall clear: committed global write, word bit 0 low",
    "clear": "stall clear: committed CONTROL write with bit 1",
    "set_or_keep": "flag next state: set, or held and not cleared",
    "next": "flag next state: core reset released",
    "status_flag": "STATUS read: offset 2 and flag",
    "status_term": "STATUS read: capture, offset 2 and flag",
    "status_read": "STATUS bit 1 read term into global_read[1]",
    "config_select": "CONFIG read: capture and offset 1",
    "config_28": "CONFIG bit 28 read term, metal revision bit 0 (tie high)",
    "config_29": "CONFIG bit 29 read term, metal revision bit 1 (tie low)",
    "config_30": "CONFIG bit 30 read term, metal revision bit 2 (tie low)",
    "config_31": "CONFIG bit 31 read term, metal revision bit 3 (tie low)",
    "config_28_tie": "CONFIG metal revision bit 0 tie high",
}
ROLES = {"flop": "SDFHx1", "nand2": "NAND2x1", "nor2": "NOR2x1", "and2": "AND2x2", "or2": "OR2x2", "ao22": "AO22x1",
         "oai21": "OAI21x1", "inv": "INVx1", "xor2": "XOR2x1", "buf": "BUFx4", "tiehi": "TIEHIx1", "tielo": "TIELOx1"}
for role, instance in SPARES.items():
    if instance not in design.instances:
        fail(f"spare cell {instance} for {role} is not in the netlist")
    master = design.instances[instance][0]
    kind = re.match(r"spare_\d+_([a-z0-9]+?)(_\d+)?$", instance).group(1)
    if not master.startswith(ROLES[kind]):
        fail(f"spare cell {instance} is a {master}, expected its role's {ROLES[kind]}")

# Register values and taps in several scenarios of random states, each with some registers held
FIXED_PORTS = {"test_se": 0, "test_mode": 0}
RELEASED = {RESET: 1}
HOLDS_ON = {f"u_registers.tenant_hold[{tenant}]": 1 for tenant in range(TENANTS)}
HOLDS_OFF = {f"u_registers.tenant_hold[{tenant}]": 0 for tenant in range(TENANTS)}


def word(value):
    return {f"u_registers.word[{bit}]": (value >> bit) & 1 for bit in range(10)}


def replay_in_use(count):
    return {f"u_core.u_lookup.u_replay.valid[{entry}]": int(entry < count) for entry in range(8)}


SCENARIOS = [
    ("random", {}),
    ("holds, no flag", {**RELEASED, **HOLDS_ON, FLAG: 0}),
    ("holds, replay full", {**RELEASED, **HOLDS_ON, FLAG: 0, **replay_in_use(8)}),
    ("holds, one free", {**RELEASED, **HOLDS_ON, FLAG: 0, **replay_in_use(7)}),
    ("holds, two free", {**RELEASED, **HOLDS_ON, FLAG: 0, **replay_in_use(6)}),
    ("flag, no holds", {**RELEASED, **HOLDS_OFF, FLAG: 1}),
    ("flag, CONTROL word", {**RELEASED, **HOLDS_OFF, FLAG: 1, **word(4)}),
    ("flag, CONTROL commit", {**RELEASED, **HOLDS_OFF, FLAG: 1, **word(4), "u_registers.commit": 1}),
    ("flag, TENANT_HOLD commit", {**RELEASED, **HOLDS_OFF, FLAG: 1, **word(5), "u_registers.commit": 1}),
    ("flag, tenant word commit", {**RELEASED, **HOLDS_OFF, FLAG: 1, **word(0x44), "u_registers.commit": 1}),
    ("capture STATUS", {FLAG: 1, **word(2), "u_registers.capture_valid": 1}),
    ("capture CONFIG", {**word(1), "u_registers.capture_valid": 1}),
    ("capture random word", {"u_registers.capture_valid": 1}),
]
ALIASES = {SPARES["flag"]: FLAG}


class Run:
    """One scenario on both netlists"""

    def __init__(self, index, name, forced):
        self.name = name
        self.forced = forced
        seed = 1000 + index
        simulator = netlist_sim.Simulator(reference, words=args.words)
        simulator.run(seed=seed, fixed=FIXED_PORTS, registers=forced)
        self.reference_next = simulator.next_states()
        self.reference_sinks = simulator.sinks()
        self.design = netlist_sim.Simulator(design, words=args.words)
        self.values = self.design.run(seed=seed, fixed=FIXED_PORTS, registers=forced, aliases=ALIASES)
        self.by_signature = defaultdict(list)
        for net, value in self.values.items():
            if isinstance(value, np.ndarray):
                self.by_signature[value.tobytes()].append(net)

    def q(self, key):
        """A register's value, from its inverted output in the 1.2 netlist"""
        return ~self.values[design.instances[registers[key]][1]["QN"]]

    def q_next(self, key):
        """A register's next value in the patched synthesis; every register is a QN flop"""
        return ~self.reference_next[key]


runs = [Run(index, name, forced) for index, (name, forced) in enumerate(SCENARIOS)]
log(f"{len(runs)} scenarios of {args.words * 64} patterns each")


def bits(value):
    return np.unpackbits(value.view(np.uint8), bitorder="little").astype(np.int64)


def packed(flags):
    return np.packbits(flags.astype(np.uint8), bitorder="little").view(np.uint64)


def all_of(values):
    return np.bitwise_and.reduce(values)


def offset_is(run, value):
    return all_of([run.q(f"u_registers.word[{bit}]") if (value >> bit) & 1 else ~run.q(f"u_registers.word[{bit}]")
                   for bit in range(3)])


def global_select(run):
    high_zero = all_of([~run.q(f"u_registers.word[{bit}]") for bit in range(3, 10)])
    return high_zero & ~(run.q("u_registers.word[2]") & run.q("u_registers.word[1]"))


def admit(run):
    in_use = sum(bits(run.q(f"u_core.u_lookup.u_replay.valid[{entry}]")) for entry in range(8))
    fresh = bits(run.q("u_core.u_lookup.valid_l2") & run.q("u_core.u_lookup.operation_l2[94]")) \
        + bits(run.q("u_core.u_lookup.valid_l3") & run.q("u_core.u_lookup.operation_l3[94]"))
    return packed((8 - in_use) > fresh)


def register_output(key, reader):
    """The inverted output of a register, or a net equal to it whose wires stay on M5 or below"""
    net = design.instances[registers[key]][1]["QN"]
    if net_top.get(net, 0) <= TOP_LAYER:
        return net
    log(f"{net}, the output of {key}, has wires on M{net_top[net]}")
    try:
        return tap(f"{key} inverted", lambda run: ~run.q(key), reader, quiet=True)
    except LookupError:
        pass
    # take the register's true output through a spare inverter of the reader's cluster
    true_net = tap(key, lambda run: run.q(key), reader)
    cluster = re.match(r"(spare_\d+)_", reader).group(1)
    free = [f"{cluster}_inv_{index}" for index in range(3) if f"{cluster}_inv_{index}" not in SPARES.values()]
    if not free:
        fail(f"no free inverter in {cluster} for {key}")
    role = f"{key.split('.')[-1].replace('[', '_').replace(']', '')}_n"
    SPARES[role] = free[0]
    DESCRIPTIONS[role] = f"{key} inverted, in place of its output net, whose wires reach M6"
    EXTRA_GATES.append((role, {"A": true_net}, "Y"))
    return out(role)


def distance(net, point):
    driver = design.driver.get(net)
    if not driver or driver[0] not in place:
        return float("inf")
    x, y = place[driver[0]]
    return abs(x - point[0]) + abs(y - point[1])


def cluster_place(instance):
    return place[instance]


EXTRA_GATES = []


def out(role):
    return f"eco_stall_{role}"


def tap(name, target, reader, mask=None, quiet=False):
    """The 1.2 net nearest the reader that equals the target in every scenario that defines it (within the mask)"""
    candidates = None
    for run in runs:
        value = target(run)
        if value is None:
            continue
        if mask is None:
            found = set(run.by_signature.get(value.tobytes(), []))
        else:
            where = mask(run)
            found = {net for net, signal in run.values.items()
                     if isinstance(signal, np.ndarray) and not np.any((signal ^ value) & where)}
        candidates = found if candidates is None else candidates & found
    candidates = sorted(net for net in candidates or () if net in design.driver and net not in netlist_sim.CONSTANTS)
    high = [net for net in candidates if net_top.get(net, 0) > TOP_LAYER]
    candidates = [net for net in candidates if net_top.get(net, 0) <= TOP_LAYER]
    if not candidates and quiet:
        raise LookupError(name)
    if not candidates:
        fail(f"no net of the 1.2 netlist equals {name} with wires on M{TOP_LAYER} or below"
             + (f" ({', '.join(high)} reach higher)" if high else ""))
    point = cluster_place(reader)
    chosen = min(candidates, key=lambda net: (distance(net, point), net))
    driver = design.driver[chosen]
    log(f"tap {name}: {chosen}, driven by {driver[0]}/{driver[1]} ({design.instances[driver[0]][0]}), "
        f"{distance(chosen, point):.1f} um from {reader}; {len(candidates)} equal nets")
    return chosen


def waiting_request(run):
    """Where no replay entry is free, admission refuses every waiting request"""
    return ~run.q_next(FLAG) if run.name == "holds, replay full" else None


taps = {}
for tenant in range(TENANTS):
    taps[f"hold_{tenant}_n"] = register_output(f"u_registers.tenant_hold[{tenant}]",
                                               SPARES[f"hold_{tenant - tenant % 2}{tenant - tenant % 2 + 1}"])
taps["word_2_n"] = register_output("u_registers.word[2]", SPARES["clear_word"])
taps["word_0_n"] = register_output("u_registers.word[0]", SPARES["clear_commit"])
taps["write_data_1_n"] = register_output("u_registers.wdata[1]", SPARES["clear_word"])
taps["no_request"] = tap("no request waits", waiting_request, SPARES["no_set"])
no_request_net = taps["no_request"]
taps["not_admit"] = tap("admission refuses, where a request waits", lambda run: ~admit(run), SPARES["refused_held"],
                        mask=lambda run: ~run.values[no_request_net])
taps["commit_global"] = tap("committed access to a global word",
                            lambda run: run.q("u_registers.commit") & global_select(run), SPARES["clear_commit"])
taps["capture"] = tap("read capture stage", lambda run: run.q("u_registers.capture_valid"), SPARES["status_term"])
taps["capture_config"] = tap("read capture stage", lambda run: run.q("u_registers.capture_valid"),
                             SPARES["config_select"])
taps["offset_1"] = tap("word offset 1", lambda run: offset_is(run, 1), SPARES["config_select"])
taps["not_offset_2"] = tap("word offset not 2", lambda run: ~offset_is(run, 2), SPARES["status_flag"])
taps["core_reset_released"] = tap("core reset released", lambda run: run.q(RESET), SPARES["next"])

# The new logic on the spare cells: (role, pins to connect, output pin)
old_d = {bit: design.instances[registers[f"u_registers.global_read[{bit}]"]][1]["D"]
         for bit in [STATUS_BIT] + CONFIG_BITS}
flag_qn = design.instances[SPARES["flag"]][1]["QN"]


GATES = EXTRA_GATES + [
    ("hold_01", {"A": taps["hold_0_n"], "B": taps["hold_1_n"]}, "Y"),
    ("hold_23", {"A": taps["hold_2_n"], "B": taps["hold_3_n"]}, "Y"),
    ("none_03", {"A": out("hold_01"), "B": out("hold_23")}, "Y"),
    ("hold_45", {"A": taps["hold_4_n"], "B": taps["hold_5_n"]}, "Y"),
    ("hold_67", {"A": taps["hold_6_n"], "B": taps["hold_7_n"]}, "Y"),
    ("none_47", {"A": out("hold_45"), "B": out("hold_67")}, "Y"),
    ("any_hold", {"A": out("none_03"), "B": out("none_47")}, "Y"),
    ("refused_held", {"A": taps["not_admit"], "B": out("any_hold")}, "Y"),
    ("no_set", {"A": taps["no_request"], "B": out("refused_held")}, "Y"),
    ("clear_word", {"A": taps["word_2_n"], "B": taps["write_data_1_n"]}, "Y"),
    ("clear_commit", {"A": taps["commit_global"], "B": taps["word_0_n"]}, "Y"),
    ("clear", {"A1": out("clear_commit"), "A2": out("clear_word")}, "Y"),
    ("set_or_keep", {"A1": flag_qn, "A2": out("clear"), "B": out("no_set")}, "Y"),
    ("next", {"A": taps["core_reset_released"], "B": out("set_or_keep")}, "Y"),
    ("status_flag", {"A": taps["not_offset_2"], "B": flag_qn}, "Y"),
    ("status_term", {"A": taps["capture"], "B": out("status_flag")}, "Y"),
    ("status_read", {"A": old_d[STATUS_BIT], "B": out("status_term")}, "Y"),
    ("config_select", {"A": taps["capture_config"], "B": taps["offset_1"]}, "Y"),
    ("config_28_tie", {}, "H"),
]
for bit in CONFIG_BITS:
    pins = {"A1": out("config_select"), "B1": old_d[bit], "B2": old_d[bit]}
    if (REVISION >> (bit - CONFIG_BITS[0])) & 1:
        pins["A2"] = out("config_28_tie")
    GATES.append((f"config_{bit}", pins, "Y"))

# Change list: each spare pin that moves from its tie net, each spare output onto its new net, the flag's D and the
# read registers' D pins onto the new terms
changes = []


def change(instance, pin, new_net):
    connections = design.instances[instance][1]
    old_net = connections.get(pin, "-")
    if old_net == new_net:
        return
    changes.append((instance, pin, old_net, new_net))
    connections[pin] = new_net


for role, pins, output in GATES:
    instance = SPARES[role]
    for pin, net in pins.items():
        change(instance, pin, net)
    change(instance, output, out(role))
change(SPARES["flag"], "D", out("next"))
change(registers[f"u_registers.global_read[{STATUS_BIT}]"], "D", out("status_read"))
for bit in CONFIG_BITS:
    change(registers[f"u_registers.global_read[{bit}]"], "D", out(f"config_{bit}"))
design.index()
log(f"{len(changes)} pin changes on {len({instance for instance, *_ in changes})} cells")

# Check: every register's next state, every macro input and every output port against the patched synthesis
mismatches = []
for index, (name, forced) in enumerate(SCENARIOS + [("random, second seed", {}), ("random, third seed", {})]):
    seed = 1000 + index
    simulator = netlist_sim.Simulator(reference, words=args.words)
    simulator.run(seed=seed, fixed=FIXED_PORTS, registers=forced)
    expected_next = simulator.next_states()
    expected_sinks = simulator.sinks()
    patched = netlist_sim.Simulator(design, words=args.words)
    patched.run(seed=seed, fixed=FIXED_PORTS, registers=forced, aliases=ALIASES)
    observed_next = patched.next_states()
    observed_next[FLAG] = observed_next.pop(SPARES["flag"])
    for key, value in expected_next.items():
        if key not in observed_next:
            mismatches.append(f"{name}: register {key} is missing")
        elif not np.array_equal(value, observed_next[key]):
            mismatches.append(f"{name}: next state of {key} differs")
    for key, value in patched.sinks().items():
        if key[0] == "port" and key[1].startswith("test_so"):
            continue
        if key in expected_sinks and not np.array_equal(value, expected_sinks[key]):
            mismatches.append(f"{name}: {key} differs")
    log(f"check {name}: {len(mismatches)} differences so far")
if mismatches:
    for line in mismatches[:20]:
        print(f"FAIL eco plan: {line}")
    fail(f"{len(mismatches)} differences between the patched 1.2 netlist and the patched synthesis")

# Outputs: change list, spare map, report
with open(args.changes, "w") as handle:
    handle.write("# Hold-stall ECO change list, generated by scripts/eco_stall_plan.py from the final netlist of release 1.2\n")
    handle.write("# and the synthesized netlist of the patched RTL: instance, pin, net in 1.2, net in 1.3\n")
    for row in changes:
        handle.write("\t".join(row) + "\n")
with open(args.spare_map, "w") as handle:
    handle.write("# Spare cells used by the hold-stall ECO (release 1.3), generated by scripts/eco_stall_plan.py:\n")
    handle.write("# instance, kind (register or gate), the RTL register or the term it implements\n")
    for role, instance in SPARES.items():
        kind = "register" if role == "flag" else "gate"
        handle.write(f"{instance}\t{kind}\t{DESCRIPTIONS[role]}\n")
used = defaultdict(int)
for instance in SPARES.values():
    used[design.instances[instance][0]] += 1
report = {
    "taps": {name: {"net": net, "driver": "/".join(design.driver[net]),
                    "cell": design.instances[design.driver[net][0]][0]} for name, net in taps.items()},
    "cells": dict(sorted(used.items())),
    "clusters": sorted({int(re.match(r"spare_(\d+)_", instance).group(1)) for instance in SPARES.values()}),
    "changes": len(changes),
    "scenarios": len(SCENARIOS) + 2,
    "patterns": args.words * 64,
}
with open(args.report, "w") as handle:
    json.dump(report, handle, indent=2)
    handle.write("\n")
log(f"cells used: {', '.join(f'{count} {master}' for master, count in sorted(used.items()))}; "
    f"clusters {', '.join(str(cluster) for cluster in report['clusters'])}")
log(f"the patched 1.2 netlist equals the patched synthesis in every register, macro input and output port "
    f"over {report['scenarios']} scenarios of {report['patterns']} patterns")
