#!/usr/bin/env python3
"""SLVT share of standard-cell instances"""

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 35.0
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_")
MACRO = re.compile(r"^(fakeram|fakeregfile)\w*$")
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1|assign|parameter|localparam)\b")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\((.*)\)$",
                      re.DOTALL)


class Unreadable(Exception):
    pass


def netlist_masters(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    modules = [body for body in re.split(r"\bendmodule\b", text) if body.strip()]
    if len(modules) != 1:
        raise Unreadable(f"{len(modules)} modules in {path}; a flat netlist of one module is expected")

    masters = []
    statements = modules[0].split(";")
    if not re.match(r"\s*module\s", statements[0]):
        raise Unreadable("the netlist does not start with a module header")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement or DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Unreadable(f"unparsed statement: {statement[:120]}")
        masters.append(match.group(1))
    return masters


def def_masters(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.DOTALL | re.MULTILINE)
    if not section:
        raise Unreadable(f"no COMPONENTS section in {path}")
    declared = int(section.group(1))
    masters = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"^-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise Unreadable(f"unparsed component: {statement[:120]}")
        masters.append(match.group(2))
    if len(masters) != declared:
        raise Unreadable(f"COMPONENTS declares {declared} and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard-cell instances of a netlist or DEF")
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    print(f"slvt_share: reading {args.design}")
    if args.design.endswith(".def"):
        masters = def_masters(args.design)
    else:
        masters = netlist_masters(args.design)
    print(f"slvt_share: {len(masters)} instances")

    # sort instances into counted cells, physical-only cells and macros
    flavors = Counter()
    excluded = Counter()
    unknown = Counter()
    for master in masters:
        if PHYSICAL_ONLY.match(master):
            excluded["fill, tap and decap"] += 1
            continue
        if MACRO.match(master):
            excluded["macros"] += 1
            continue
        match = KIT_CELL.match(master)
        if not match:
            unknown[master] += 1
            continue
        flavors[match.group(2)] += 1

    for kind, count in sorted(excluded.items()):
        print(f"slvt_share: not counted, {kind}: {count}")
    if unknown:
        for master, count in unknown.most_common(10):
            print(f"slvt_share: unknown cell {master} ({count})")
        print("FAIL slvt_share: instances of cells that are neither kit cells nor macros")
        return 1

    counted = sum(flavors.values())
    if counted == 0:
        print("FAIL slvt_share: no standard-cell instances found")
        return 1
    for flavor, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"slvt_share: {name:4} {flavors[flavor]:7d}  {100.0 * flavors[flavor] / counted:5.1f}%")
    share = 100.0 * flavors["SL"] / counted
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt_share: {flavors['SL']} of {counted} standard cells are SLVT, {share:.1f}% "
          f"against at most {args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


try:
    sys.exit(main())
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL slvt_share: the check could not run: {error!r}")
    sys.exit(1)
