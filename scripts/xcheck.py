#!/usr/bin/env python3
"""Unknown control outputs after reset"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "simulate.sh"
TESTBENCH = ROOT / "scripts" / "xcheck_tb.sv"
MACRO_MODELS = sorted((ROOT / "rtl" / "sim").glob("*.sv"))
CELL_MODEL_NAMES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


def kit_models():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
    models = []
    for name in CELL_MODEL_NAMES:
        found = sorted(folder.glob(f"asap7sc7p5t_{name}_RVT_TT_*.v"))
        if len(found) != 1:
            raise RuntimeError(f"expected one {name} model in {folder}, found {len(found)}")
        models.append(found[0])
    return models


def main():
    parser = argparse.ArgumentParser(description="four-state simulation: no control output unknown after reset")
    parser.add_argument("netlist")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "xcheck"), help="scratch folder")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    print(f"xcheck: netlist {netlist}")

    # map LVT and SLVT cells onto the RVT models, which are the only ones the kit ships and have the same function
    copy = work / "netlist.v"
    text = netlist.read_text()
    text, renamed = re.subn(r"\b(\w+_ASAP7_75t_)(SL|L)\b", r"\1R", text)
    copy.write_text(text)
    print(f"xcheck: {renamed} LVT and SLVT instances simulated with the RVT models")

    # list the sources
    sources = kit_models() + [copy] + MACRO_MODELS + [TESTBENCH]
    for source in sources:
        if not Path(source).is_file():
            raise RuntimeError(f"missing source {source}")
    file_list = work / "files.f"
    file_list.write_text("".join(f"{source}\n" for source in sources))
    print(f"xcheck: {len(sources)} sources in {file_list}")

    # run the testbench
    log = work / "simulation.log"
    print(f"xcheck: simulating, log in {log}")
    with open(log, "w") as output:
        try:
            status = subprocess.run([str(SIMULATE), "xcheck_tb", str(file_list)], cwd=work, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            print(f"FAIL xcheck: the simulation ran past {args.timeout} s")
            return 1
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("xcheck:") or "XCHECK" in line:
            print(line)

    passed = status == 0 and "XCHECK PASS" in lines and not any("XCHECK FAIL" in line for line in lines)
    if not passed:
        if not any("XCHECK" in line for line in lines):
            print("\n".join(lines[-20:]))
        print(f"FAIL xcheck: {netlist.name}, simulation exit {status}")
        return 1
    print(f"PASS xcheck: {netlist.name}")
    return 0


try:
    sys.exit(main())
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL xcheck: the check could not run: {error!r}")
    sys.exit(1)
