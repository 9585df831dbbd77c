#!/usr/bin/env python3
"""Wrapper boundary register of ainslie_l2 in shift order, from the RTL, checked against the final netlist."""

import argparse
import csv
import re
import sys
from collections import deque

INPUT_PREFIX = "u_wrapper.u_boundary_in."
OUTPUT_PREFIX = "u_wrapper.u_boundary_out."


def fail(text):
    print("FAIL boundary_register: " + text)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def squeeze(text):
    return re.sub(r"\s+", "", text)


def top_ports(text):
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$", text, re.M):
        ports[name] = (direction, int(msb) if msb else 0, int(lsb) if lsb else 0)
    if not ports:
        fail("no port declarations found in the top")
    return ports


def expand(items, ports, direction, what):
    """Bits of a concatenation, most significant first."""
    bits = []
    for item in items:
        match = re.fullmatch(r"(\w+)(?:\[(\d+)(?::(\d+))?\])?", item)
        if not match or match.group(1) not in ports:
            fail("%s: %s is not a port of the top" % (what, item))
        name = match.group(1)
        port_direction, msb, lsb = ports[name]
        if port_direction != direction:
            fail("%s: %s is an %s" % (what, name, port_direction))
        if match.group(2) is not None:
            high = int(match.group(2))
            low = int(match.group(3)) if match.group(3) is not None else high
        else:
            high, low = msb, lsb
        wide = msb != lsb or msb != 0
        for bit in range(high, low - 1, -1):
            bits.append("%s[%d]" % (name, bit) if wide else name)
    return bits


def rtl_order(top_path, rtl_dir):
    text = strip_comments(read(top_path))
    ports = top_ports(text)
    sizes = {}
    for name in ("INPUT_CELLS", "OUTPUT_CELLS"):
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
        if not match:
            fail("no localparam %s in %s" % (name, top_path))
        sizes[name] = int(match.group(1))
    inputs = re.search(r"assign\s+input_pin\s*=\s*\{([^{};]*)\}\s*;", text)
    outputs = re.search(r"assign\s*\{([^{};]*)\}\s*=\s*output_pin\s*;", text)
    if not inputs or not outputs:
        fail("the input_pin or output_pin concatenation is missing from %s" % top_path)
    input_bits = expand([item.strip() for item in inputs.group(1).split(",")], ports, "input", "input_pin")
    output_bits = expand([item.strip() for item in outputs.group(1).split(",")], ports, "output", "output_pin")
    if len(input_bits) != sizes["INPUT_CELLS"] or len(output_bits) != sizes["OUTPUT_CELLS"]:
        fail("the concatenations have %d and %d bits, the cells are %d and %d" % (
            len(input_bits), len(output_bits), sizes["INPUT_CELLS"], sizes["OUTPUT_CELLS"]))
    every = input_bits + output_bits
    if len(set(every)) != len(every):
        fail("a port bit stands twice in the boundary register")

    # Confirm the serial path that the order assumes: test_wsi, input cells from bit 0, output cells, test_wso
    wrapper = squeeze(strip_comments(read(rtl_dir + "/l2_wrapper.sv")))
    for piece in ("u_boundary_in(.test_clk(test_clk)", ".serial_in(test_wsi),.serial_out(boundary_link)",
                  ".serial_in(boundary_link),.serial_out(boundary_last)", ".pin(input_pin)", ".pin(output_pin)",
                  "test_wso=boundary_last;"):
        if piece not in wrapper:
            fail("l2_wrapper.sv no longer holds %s" % piece)
    for module in ("l2_boundary_in", "l2_boundary_out"):
        body = squeeze(strip_comments(read("%s/%s.sv" % (rtl_dir, module))))
        for piece in ("shift_stage<={shift_stage[CELLS-2:0],serial_in};", "serial_out=shift_stage[CELLS-1];",
                      "update_stage<=shift_stage;"):
            if piece not in body:
                fail("%s.sv no longer holds %s" % (module, piece))
    return input_bits[::-1], output_bits[::-1]


def lef_pins(paths):
    pins = {}
    sequential = set()
    for path in paths:
        text = read(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            directions = dict(re.findall(r"PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", body, re.S))
            pins[name] = directions
            if "CLK" in directions or re.search(r"CLASS\s+BLOCK", body):
                sequential.add(name)
    return pins, sequential


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path, pins):
    text = read(path)
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", text, re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction
    instances = {}
    drivers = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        if master not in pins:
            fail("cell %s of %s has no LEF" % (master, unescape(name)))
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)", body):
            connections[pin] = unescape(net)
        name = unescape(name)
        instances[name] = (master, connections)
        for pin, net in connections.items():
            if pins[master].get(pin) == "OUTPUT":
                drivers[net] = name
    if not instances:
        fail("no instances found in " + path)
    return ports, instances, drivers


class Netlist:
    def __init__(self, path, lefs):
        self.pins, self.sequential = lef_pins(lefs)
        self.ports, self.instances, self.drivers = read_netlist(path, self.pins)
        self.by_stem = {}
        for name in self.instances:
            self.by_stem.setdefault(name.split("$")[0], []).append(name)

    def find(self, stem, optional=False):
        names = self.by_stem.get(stem, [])
        if optional and not names:
            return ""
        if len(names) != 1:
            fail("expected one instance %s in the netlist, found %d" % (stem, len(names)))
        return names[0]

    def cone(self, net):
        """Registers and input ports that reach a net through logic."""
        registers, inputs = set(), set()
        seen = {net}
        queue = deque([net])
        while queue:
            current = queue.popleft()
            if current in self.ports and self.ports[current] == "input":
                inputs.add(current)
                continue
            driver = self.drivers.get(current)
            if driver is None:
                continue
            master, connections = self.instances[driver]
            if master in self.sequential:
                registers.add(driver)
                continue
            for pin, source in connections.items():
                if self.pins[master].get(pin) == "INPUT" and source not in seen:
                    seen.add(source)
                    queue.append(source)
        return registers, inputs

    def data_cone(self, instance):
        master, connections = self.instances[instance]
        if "D" not in connections:
            fail("%s (%s) has no D pin" % (instance, master))
        return self.cone(connections["D"])


def check_netlist(netlist, input_bits, output_bits):
    boundary_ports = set(input_bits) | set(output_bits)
    shift_in = [netlist.find("%sshift_stage[%d]" % (INPUT_PREFIX, cell)) for cell in range(len(input_bits))]
    shift_out = [netlist.find("%sshift_stage[%d]" % (OUTPUT_PREFIX, cell)) for cell in range(len(output_bits))]
    update_out = [netlist.find("%supdate_stage[%d]" % (OUTPUT_PREFIX, cell)) for cell in range(len(output_bits))]
    shift_all = set(shift_in) | set(shift_out)
    for port in boundary_ports:
        if port not in netlist.ports:
            fail("port %s of the RTL is not a port of the netlist" % port)

    # Input cells: shift from the previous cell or test_wsi, capture their own pin
    for cell, port in enumerate(input_bits):
        registers, inputs = netlist.data_cone(shift_in[cell])
        previous = shift_in[cell - 1] if cell else None
        if previous and previous not in registers or not previous and "test_wsi" not in inputs:
            fail("input cell %d does not shift from %s" % (cell, previous or "test_wsi"))
        strays = registers & shift_all - {shift_in[cell], previous}
        if strays:
            fail("input cell %d also takes %s" % (cell, ", ".join(sorted(strays))))
        captured = inputs & boundary_ports
        if captured != {port}:
            fail("input cell %d takes %s in the RTL but %s in the netlist" % (
                cell, port, ", ".join(sorted(captured)) or "no port"))

    # Output cells: shift from the previous cell, update, and drive their own pin
    for cell, port in enumerate(output_bits):
        registers, inputs = netlist.data_cone(shift_out[cell])
        previous = shift_out[cell - 1] if cell else shift_in[-1]
        if previous not in registers:
            fail("output cell %d does not shift from %s" % (cell, previous))
        strays = registers & shift_all - {shift_out[cell], previous}
        if strays:
            fail("output cell %d also takes %s" % (cell, ", ".join(sorted(strays))))
        registers, inputs = netlist.data_cone(update_out[cell])
        if registers & set(shift_out) != {shift_out[cell]}:
            fail("output cell %d updates from %s" % (cell, ", ".join(sorted(registers & set(shift_out))) or "no cell"))
        registers, inputs = netlist.cone(port)
        driving = registers & set(update_out)
        if driving != {update_out[cell]}:
            names = sorted(update_out.index(name) for name in driving)
            fail("output cell %d drives %s in the RTL, but %s is driven by cell %s in the netlist" % (
                cell, port, port, ", ".join(str(name) for name in names) or "none"))

    # The last output cell reaches test_wso
    registers, inputs = netlist.cone("test_wso")
    if shift_out[-1] not in registers:
        fail("test_wso does not read the last output cell")
    return shift_in, shift_out, update_out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="rtl/ainslie_l2.sv")
    parser.add_argument("--rtl-dir", default="rtl")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    # Take the order from the RTL
    input_bits, output_bits = rtl_order(args.top, args.rtl_dir)
    print("boundary_register: %d input and %d output cells in %s" % (len(input_bits), len(output_bits), args.top))

    # Check it cell by cell in the netlist
    print("boundary_register: reading %s" % args.netlist)
    netlist = Netlist(args.netlist, args.lefs)
    print("boundary_register: %d instances, tracing every cell" % len(netlist.instances))
    shift_in, shift_out, update_out = check_netlist(netlist, input_bits, output_bits)
    print("PASS boundary_register: every cell shifts, captures and drives as the RTL orders it")
    unread = [cell for cell in range(len(input_bits))
              if not netlist.find("%supdate_stage[%d]" % (INPUT_PREFIX, cell), optional=True)]
    if unread:
        print("boundary_register: input cells without an update stage, whose bit the core does not read: %s"
              % " ".join(str(cell) for cell in unread))

    # Write the table
    if args.out:
        with open(args.out, "w", newline="") as handle:
            handle.write("# Ainslie-L2 wrapper boundary register, position 0 next to test_wsi, last next to test_wso\n")
            handle.write("# Written by scripts/boundary_register.py from %s (input_pin and output_pin), each cell\n" % args.top)
            handle.write("# traced in the final netlist %s\n" % args.netlist)
            handle.write("# An input cell without an update_instance has none in the netlist: the core reads no such bit\n")
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["position", "register", "cell", "port", "direction", "shift_instance", "update_instance"])
            position = 0
            for cell, port in enumerate(input_bits):
                update = netlist.find("%supdate_stage[%d]" % (INPUT_PREFIX, cell), optional=True)
                writer.writerow([position, "input", cell, port, "input", shift_in[cell], update])
                position += 1
            for cell, port in enumerate(output_bits):
                writer.writerow([position, "output", cell, port, "output", shift_out[cell], update_out[cell]])
                position += 1
        print("boundary_register: %d cells written to %s" % (position, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
