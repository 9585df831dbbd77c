#!/usr/bin/env python3
"""Reset assertions crossing clock domains"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ELABORATE = ROOT / "tools" / "elaborate.sh"
SIMULATE = ROOT / "tools" / "simulate.sh"
TESTBENCH = ROOT / "tb" / "l2_reset_crossing_tb.sv"
BENCH_TOP = "l2_reset_crossing_tb"
CELL_MODEL_NAMES = ["AO", "INVBUF", "SEQ"]
SYNCHRONIZER = re.compile(r"^module (l2_sync(?:__\w+)?)\(.*?^endmodule", re.M | re.S)


def kit_models():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
    models = []
    for name in CELL_MODEL_NAMES:
        found = sorted(folder.glob(f"asap7sc7p5t_{name}_RVT_TT_*.v"))
        if len(found) != 1:
            raise RuntimeError(f"expected one {name} model in {folder}, found {len(found)}")
        models.append(found[0])
    return models


def design_sources(design, rtl):
    sources = []
    for name in design["files"]:
        path = Path(name)
        source = rtl / path.relative_to("rtl") if path.parts[0] == "rtl" else ROOT / path
        if not source.is_file():
            raise RuntimeError(f"missing source {source}")
        sources.append(source)
    macros = []
    for name in design["macros"]:
        model = rtl / "sim" / f"{name}.sv"
        if not model.is_file():
            raise RuntimeError(f"missing macro model {model}")
        macros.append(model)
    return sources, macros


def synchronizer_binds(model_text):
    """One bind of the first-stage model for each synchronizer module of the elaborated design"""
    binds = []
    for match in SYNCHRONIZER.finditer(model_text):
        body = match.group(0)
        width = re.search(r"^\s*input (?:\[(\d+):0\] )?data_in;", body, re.M)
        if not width or not re.search(r"\bsync_stage1\b", body):
            raise RuntimeError(f"synchronizer module {match.group(1)} has no data_in or sync_stage1")
        bits = int(width.group(1)) + 1 if width.group(1) else 1
        binds.append(f"bind {match.group(1)} l2_first_stage_spread #(.WIDTH({bits})) u_first_stage_spread "
                     f"(.clk(clk), .data_in(data_in), .stage1(sync_stage1));\n")
    return binds


def main():
    parser = argparse.ArgumentParser(description="four-state check of reset assertions crossing clock domains")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder that stands for rtl/ in the design's files")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "reset_crossing"), help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    rtl = Path(args.rtl).resolve()
    design = json.loads(Path(args.design).read_text())
    print(f"reset_crossing: RTL from {rtl}")

    # elaborate the design with x handed on as gates do
    sources, macros = design_sources(design, rtl)
    rtl_list = work / "rtl.f"
    rtl_list.write_text("".join(f"{source}\n" for source in sources))
    model = work / "model.sv"
    model.unlink(missing_ok=True)
    print(f"reset_crossing: elaborating {len(sources)} sources")
    with open(work / "elaborate.log", "w") as output:
        status = subprocess.run([str(ELABORATE), design["top"], str(model), str(rtl_list)] + args.libs, cwd=ROOT,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not model.is_file():
        print((work / "elaborate.log").read_text()[-3000:])
        print(f"FAIL reset_crossing: elaboration exit {status}")
        return 1

    # bind the first-stage model into every synchronizer
    binds = synchronizer_binds(model.read_text())
    if not binds:
        print("FAIL reset_crossing: no two-flop synchronizer in the elaborated design")
        return 1
    bind_file = work / "binds.sv"
    bind_file.write_text("".join(binds))
    print(f"reset_crossing: first-stage model bound into {len(binds)} synchronizer modules")

    # simulate
    simulation = kit_models() + [model] + macros + [TESTBENCH, bind_file]
    sim_list = work / "simulation.f"
    sim_list.write_text("".join(f"{source}\n" for source in simulation))
    log_path = work / "simulation.log"
    print(f"reset_crossing: simulating, log in {log_path}")
    lines = []
    started = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen([str(SIMULATE), BENCH_TOP, str(sim_list), "--seed", str(args.seed),
                                    "--timescale", "1ns/1ps"], cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if line.startswith(("PASS reset_crossing", "FAIL reset_crossing", "reset_crossing:", "  also:")):
                print(line, flush=True)
            if time.monotonic() - started > args.timeout:
                process.kill()
                print(f"FAIL reset_crossing: the simulation ran past {args.timeout} s")
                return 1
        status = process.wait()

    # judge the log
    planned = [int(m.group(1)) for m in (re.match(r"reset_crossing: (\d+) cases planned$", l) for l in lines) if m]
    passed = sum(line.startswith("PASS reset_crossing: ") for line in lines)
    failed = sum(line.startswith("FAIL reset_crossing: ") for line in lines)
    summary = [m for m in (re.match(r"reset_crossing: (\d+) cases run of (\d+) planned, (\d+) failed$", l)
                           for l in lines) if m]
    samples = [int(m.group(1)) for m in (re.search(r", (\d+) metastable first-stage samples$", l) for l in lines) if m]
    problems = []
    if status != 0:
        problems.append(f"simulation exit {status}")
    if len(planned) != 1:
        problems.append("no planned case count")
    elif passed + failed != planned[0]:
        problems.append(f"{passed + failed} of {planned[0]} planned cases ran")
    if not summary or not samples:
        problems.append("no summary lines")
    elif samples[0] == 0:
        problems.append("the first-stage model never acted")
    if failed:
        problems.append(f"{failed} cases failed")
    if problems:
        if not planned:
            print("\n".join(lines[-30:]))
        print(f"FAIL reset_crossing: {'; '.join(problems)}")
        return 1
    print(f"PASS reset_crossing: {passed} of {planned[0]} cases")
    return 0


try:
    sys.exit(main())
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL reset_crossing: the check could not run: {error!r}")
    sys.exit(1)
