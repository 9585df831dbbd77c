#!/usr/bin/env python3
"""Netlist with one register's next state inverted"""

import argparse
import re
import sys
from pathlib import Path

INVERTER = "INVx1_ASAP7_75t_R"
NET = "rtl_points_mutant_d"


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with an inverter before one register's D pin")
    parser.add_argument("netlist")
    parser.add_argument("register", help="RTL name of the register, such as u_core.u_victim.at_quota_q[0]")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()

    # find the register's instance by its RTL name
    pattern = re.compile(r"^(\s*\w+\s+\\" + re.escape(arguments.register) + r"(?:\$\S*)?\s+\()(.*?\);)",
                         re.MULTILINE | re.DOTALL)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        print(f"FAIL rtl_points_mutant: {len(found)} instances of {arguments.register} in {arguments.netlist}")
        return 1
    match = found[0]
    pins = match.group(2)
    data = re.search(r"\.D\(([^()]*)\)", pins)
    if not data:
        print(f"FAIL rtl_points_mutant: {arguments.register} has no D pin")
        return 1

    # feed the D pin through an inverter, declaring its net ahead of any use
    net = data.group(1).strip()
    pins = pins[:data.start(1)] + NET + pins[data.end(1):]
    text = text[:match.start(2)] + pins + text[match.end(2):]
    end = text.rindex("endmodule")
    text = text[:end] + f" {INVERTER} rtl_points_mutant_inverter (.A({net}), .Y({NET}));\n" + text[end:]
    header = text.index(");", text.index("module ")) + 2
    text = text[:header] + f"\n wire {NET};" + text[header:]

    Path(arguments.output).write_text(text)
    print(f"rtl_points_mutant: {arguments.register} D pin now takes the inverse of {net}, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
