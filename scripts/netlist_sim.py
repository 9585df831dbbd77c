# Bit-parallel logic simulation of flat gate-level netlists

import gzip
import re
import zlib
from collections import defaultdict

import numpy as np


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.state_pair = None
        self.next_state = None
        self.clock = None
        self.sequential = False


def _expression(text):
    text = text.replace('"', "").strip()
    text = re.sub(r"\s*\+\s*", " | ", text)
    text = re.sub(r"\s*\*\s*", " & ", text)
    text = text.replace("!", "~")
    # juxtaposition means AND in Liberty
    text = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", text)
    return text


def read_liberty(paths):
    """Cells with their pin directions, output functions and flip-flop next states."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            start = match.end()
            depth = 1
            position = start
            while depth:
                opening = text.find("{", position)
                closing = text.find("}", position)
                if opening != -1 and opening < closing:
                    depth += 1
                    position = opening + 1
                else:
                    depth -= 1
                    position = closing + 1
            body = text[start:position]
            cell = Cell(name)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell.outputs[pin_name] = _expression(function.group(1)) if function else None
                else:
                    cell.inputs.append(pin_name)
            for group in ("ff", "latch"):
                found = re.search(group + r"\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S)
                if found:
                    cell.sequential = True
                    cell.state, cell.state_pair = found.group(1), found.group(2)
                    next_state = re.search(r"(next_state|data_in)\s*:\s*\"([^\"]*)\"", found.group(3))
                    cell.next_state = _expression(next_state.group(2)) if next_state else None
                    clock = re.search(r"(clocked_on|enable)\s*:\s*\"([^\"]*)\"", found.group(3))
                    cell.clock = clock.group(2) if clock else None
            cells[name] = cell
    return cells


class Netlist:
    """One flat module: instances, their pin connections, the ports and the nets' drivers and loads."""

    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        body = text[text.index("module"):]
        for kind, rest in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest.strip())
            if width:
                high, low, name = int(width.group(1)), int(width.group(2)), width.group(3).strip()
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [rest.strip()]
            (self.inputs if kind == "input" else self.outputs).extend(bits)
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.assigns.append((self.net(left), self.net(right)))
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for cell_name, instance, pins in pattern.findall(body):
            if cell_name in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
                if not net:
                    continue
                if net.startswith("{"):
                    bits = self.concatenation(net)
                    for position, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - position}]"] = bit
                else:
                    connections[pin] = self.net(net)
            self.instances[self.name(instance)] = (cell_name, connections)
        self.index()
        self.macro_outputs()

    def concatenation(self, text):
        bits = []
        for part in re.findall(r"\\\S+\s|[^{},\s]+", text):
            part = part.strip()
            constant = re.match(r"(\d+)'([bh])([0-9a-fA-F_]+)$", part)
            if constant:
                width = int(constant.group(1))
                value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
                bits.extend("1'b1" if (value >> index) & 1 else "1'b0" for index in reversed(range(width)))
            else:
                bits.append(self.net(part))
        return bits

    def macro_outputs(self):
        """Pins of cells without a Liberty view drive their net where no known cell or input port does."""
        driven = set(self.driver) | set(self.inputs) | {left for left, right in self.assigns}
        self.black_box_outputs = set()
        for instance, (cell_name, connections) in self.instances.items():
            if cell_name in self.cells:
                continue
            for pin, net in connections.items():
                if net not in driven and net not in CONSTANTS:
                    self.black_box_outputs.add((instance, pin))
                    self.driver[net] = (instance, pin)

    @staticmethod
    def name(text):
        text = text.strip()
        return text[1:] if text.startswith("\\") else text

    def net(self, text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:].strip()
        return text

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, (cell_name, connections) in self.instances.items():
            cell = self.cells.get(cell_name)
            for pin, net in connections.items():
                if cell is not None and pin in cell.outputs:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def register(self, instance):
        cell = self.cells.get(self.instances[instance][0])
        return cell is not None and cell.sequential


_COMPILED = {}


def evaluate(function, scope):
    code = _COMPILED.get(function)
    if code is None:
        code = _COMPILED[function] = compile(function, function, "eval")
    return eval(code, {}, scope)


CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}


class Simulator:
    """Random patterns on every register state, input port and macro output; the combinational logic evaluated
    bit-parallel; next states and sink pins read back."""

    def __init__(self, netlist, words=64):
        self.netlist = netlist
        self.words = words
        self.order = self._order()

    def _order(self):
        netlist = self.netlist
        combinational = []
        for instance, (cell_name, connections) in netlist.instances.items():
            cell = netlist.cells.get(cell_name)
            if cell is None or cell.sequential or not cell.outputs:
                continue
            if any(function is None for function in cell.outputs.values()):
                continue
            combinational.append(instance)
        produced = {}
        for instance in combinational:
            for pin, net in netlist.instances[instance][1].items():
                if pin in netlist.cells[netlist.instances[instance][0]].outputs:
                    produced[net] = instance
        pending = {}
        users = defaultdict(list)
        for instance in combinational:
            cell_name, connections = netlist.instances[instance]
            sources = {produced[net] for pin, net in connections.items()
                       if pin in netlist.cells[cell_name].inputs and net in produced}
            sources.discard(instance)
            pending[instance] = len(sources)
            for source in sources:
                users[source].append(instance)
        ready = [instance for instance, count in pending.items() if count == 0]
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for user in users[instance]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(combinational):
            raise SystemExit(f"netlist_sim: {len(combinational) - len(order)} gates lie on combinational loops")
        return order

    def run(self, seed=1, fixed=None, registers=None, aliases=None):
        """Random values on every source, keyed by name; fixed sets input ports and registers sets the
        register values (Q) to constants. aliases gives a register the name of another, so that a spare flop that
        takes over an RTL register sees that register's patterns."""
        registers = registers or {}
        aliases = aliases or {}
        netlist = self.netlist
        streams = {}

        # each source's patterns follow from its name alone, so two netlists see the same values
        def stream(key):
            if key not in streams:
                generator = np.random.default_rng([seed, zlib.crc32(repr(key).encode())])
                streams[key] = generator.integers(0, 2**64, size=self.words, dtype=np.uint64, endpoint=False)
            return streams[key]

        ones = np.full(self.words, np.uint64(0xFFFFFFFFFFFFFFFF))
        zeros = np.zeros(self.words, dtype=np.uint64)
        values = {}
        fixed = fixed or {}
        for port in netlist.inputs:
            if port in fixed:
                values[port] = ones if fixed[port] else zeros
            else:
                values[port] = stream(("port", port))
        states = {}
        for instance, (cell_name, connections) in netlist.instances.items():
            cell = netlist.cells.get(cell_name)
            if cell is None:
                for pin, net in connections.items():
                    if (instance, pin) in netlist.black_box_outputs:
                        values[net] = stream(("macro", instance, pin))
                continue
            if cell.sequential:
                key = sources_key(instance)
                key = aliases.get(key, key)
                if key in registers:
                    inverted = cell.state.startswith("IQN")
                    state = ones if registers[key] != inverted else zeros
                else:
                    state = stream(("register", key))
                states[instance] = state
                scope = {cell.state: state, cell.state_pair: ~state}
                for pin, function in cell.outputs.items():
                    if pin in connections:
                        values[connections[pin]] = evaluate(function, scope) if function else stream(("open", instance, pin))
            elif cell.outputs and any(function is None for function in cell.outputs.values()):
                for pin in cell.outputs:
                    if pin in connections:
                        values[connections[pin]] = stream(("macro", instance, pin))
        for text, constant in CONSTANTS.items():
            values[text] = ones if constant else zeros
        for left, right in netlist.assigns:
            if right in values:
                values[left] = values[right]
        for instance in self.order:
            cell_name, connections = netlist.instances[instance]
            cell = netlist.cells[cell_name]
            scope = {}
            for pin in cell.inputs:
                net = connections.get(pin)
                if net is None:
                    continue
                if net not in values:
                    values[net] = zeros
                scope[pin] = values[net]
            for pin, function in cell.outputs.items():
                if pin in connections:
                    value = evaluate(function, scope)
                    # tie cells give a constant
                    if not isinstance(value, np.ndarray):
                        value = ones if value else zeros
                    values[connections[pin]] = value
        for left, right in netlist.assigns:
            if right in values:
                values[left] = values[right]
        self.values = values
        self.states = states
        return values

    def next_states(self):
        netlist = self.netlist
        result = {}
        zeros = np.zeros(self.words, dtype=np.uint64)
        for instance, state in self.states.items():
            cell_name, connections = netlist.instances[instance]
            cell = netlist.cells[cell_name]
            if cell.next_state is None:
                continue
            scope = {cell.state: state, cell.state_pair: ~state}
            for pin in cell.inputs:
                net = connections.get(pin)
                scope[pin] = self.values.get(net, zeros) if net else zeros
            result[sources_key(instance)] = evaluate(cell.next_state, scope)
        return result

    def sinks(self):
        """Values at every input pin of a macro or clock gate, and at every output port."""
        netlist = self.netlist
        result = {}
        zeros = np.zeros(self.words, dtype=np.uint64)
        for instance, (cell_name, connections) in netlist.instances.items():
            cell = netlist.cells.get(cell_name)
            if cell is None or (cell.sequential and cell.next_state is None) or \
                    (cell.outputs and any(function is None for function in cell.outputs.values())):
                for pin, net in connections.items():
                    if (cell is None and (instance, pin) not in netlist.black_box_outputs) or \
                            (cell is not None and pin in cell.inputs):
                        result[("pin", instance, pin)] = self.values.get(net, zeros)
        for port in netlist.outputs:
            result[("port", port)] = self.values.get(port, zeros)
        return result


def sources_key(instance):
    """A register's name without the cell-type suffix that synthesis appends."""
    return re.sub(r"\$_\w+_$", "", instance)


class Cone:
    """Re-evaluation of the logic behind changed nets, on top of a finished run."""

    def __init__(self, simulator):
        self.simulator = simulator
        netlist = simulator.netlist
        self.position = {instance: index for index, instance in enumerate(simulator.order)}
        self.readers = defaultdict(list)
        for instance in simulator.order:
            cell_name, connections = netlist.instances[instance]
            for pin in netlist.cells[cell_name].inputs:
                net = connections.get(pin)
                if net is not None:
                    self.readers[net].append(instance)

    def fanout(self, nets):
        seen = set()
        stack = list(nets)
        netlist = self.simulator.netlist
        while stack:
            net = stack.pop()
            for instance in self.readers.get(net, ()):
                if instance in seen:
                    continue
                seen.add(instance)
                cell_name, connections = netlist.instances[instance]
                for pin in netlist.cells[cell_name].outputs:
                    if pin in connections:
                        stack.append(connections[pin])
        return sorted(seen, key=self.position.get)

    def evaluate(self, overrides, gates=None):
        """Values of every net with the given nets overridden, as a dict of the changed nets only."""
        simulator = self.simulator
        netlist = simulator.netlist
        base = simulator.values
        changed = dict(overrides)
        zeros = np.zeros(simulator.words, dtype=np.uint64)
        for instance in (gates if gates is not None else self.fanout(overrides)):
            cell_name, connections = netlist.instances[instance]
            cell = netlist.cells[cell_name]
            scope = {}
            for pin in cell.inputs:
                net = connections.get(pin)
                if net is not None:
                    scope[pin] = changed[net] if net in changed else base.get(net, zeros)
            for pin, function in cell.outputs.items():
                net = connections.get(pin)
                if net is not None and net not in overrides:
                    value = evaluate(function, scope)
                    if not isinstance(value, np.ndarray):
                        value = np.full(simulator.words, np.uint64(0xFFFFFFFFFFFFFFFF)) if value else zeros
                    changed[net] = value
        return changed
