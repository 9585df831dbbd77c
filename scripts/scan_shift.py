#!/usr/bin/env python3
"""Scan shift through every chain"""

import argparse
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "simulate.sh"
TESTBENCH = ROOT / "scripts" / "scan_shift_tb.sv"
PACKAGE = ROOT / "rtl" / "l2_pkg.sv"
MACRO_MODELS = sorted((ROOT / "rtl" / "sim").glob("*.sv"))
CELL_MODEL_NAMES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
PORTS = 16
GROUPS = 4


def kit_models():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
    models = []
    for name in CELL_MODEL_NAMES:
        found = sorted(folder.glob(f"asap7sc7p5t_{name}_RVT_TT_*.v"))
        if len(found) != 1:
            raise RuntimeError(f"expected one {name} model in {folder}, found {len(found)}")
        models.append(found[0])
    return models


def instruction():
    text = PACKAGE.read_text()
    code = re.search(r"\bWP_INTEST\s*=\s*\d*'[dD](\d+)\s*;", text)
    bits = re.search(r"\bWIR_BITS\s*=\s*(\d+)\s*;", text)
    if not code or not bits:
        raise RuntimeError(f"WP_INTEST or WIR_BITS not found in {PACKAGE}")
    return int(code.group(1)), int(bits.group(1))


def read_chains(path, expected):
    description = json.loads(Path(path).read_text())
    chains = description.get("chains")
    if not isinstance(chains, list) or not chains:
        raise RuntimeError("the description has no list of chains")
    seen = set()
    cells_seen = set()
    for chain in chains:
        index = chain.get("index")
        if not isinstance(index, int) or not 0 <= index < PORTS or index in seen:
            raise RuntimeError(f"chain index {index!r} is not a new port index")
        seen.add(index)
        if chain.get("group") != index // GROUPS:
            raise RuntimeError(f"chain {index} is in group {chain.get('group')!r}; chains 4g to 4g+3 are group g")
        if chain.get("scan_in") != f"test_si[{index}]" or chain.get("scan_out") != f"test_so[{index}]":
            raise RuntimeError(f"chain {index} runs from {chain.get('scan_in')} to {chain.get('scan_out')}")
        cells = chain.get("cells")
        if not isinstance(cells, list) or not cells:
            raise RuntimeError(f"chain {index} has no cells")
        for cell in cells:
            if not isinstance(cell.get("name"), str) or not isinstance(cell.get("inverting"), bool):
                raise RuntimeError(f"chain {index} has a cell without a name or an inverting flag: {cell}")
            if cell["name"] in cells_seen:
                raise RuntimeError(f"cell {cell['name']} stands in two places")
            cells_seen.add(cell["name"])
    if len(chains) != expected:
        raise RuntimeError(f"{len(chains)} chains described, {expected} expected")
    return sorted(chains, key=lambda chain: chain["index"])


def netlist_instances(text):
    names = set()
    for match in re.finditer(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, flags=re.MULTILINE):
        names.add(match.group(1).lstrip("\\"))
    return names


def pattern(index, length, pattern_bits, seed):
    generator = random.Random(seed * 1000 + index)
    alternating = [(bit + index) % 2 for bit in range(pattern_bits // 2)]
    random_bits = [generator.randint(0, 1) for _ in range(pattern_bits - len(alternating))]
    return alternating + random_bits


def find_delay(outputs, sequence, pattern_bits):
    """Shift count and polarity at which the pattern leaves the chain, or None."""
    for delay in range(1, len(outputs) - pattern_bits + 1):
        for flip in (0, 1):
            if all(outputs[delay + bit] == str(sequence[bit] ^ flip) for bit in range(pattern_bits)):
                return delay, flip
    return None


def main():
    parser = argparse.ArgumentParser(description="shift patterns through every scan chain from the ports")
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain description (JSON)")
    parser.add_argument("--expect-chains", type=int, default=16)
    parser.add_argument("--pattern-bits", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan_shift"), help="scratch folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    print(f"scan_shift: netlist {netlist}")
    print(f"scan_shift: chains {args.chains}")
    chains = read_chains(args.chains, args.expect_chains)
    code, bits = instruction()
    print(f"scan_shift: {len(chains)} chains, {sum(len(chain['cells']) for chain in chains)} cells, "
          f"WP_INTEST is {code} in {bits} instruction bits")

    # find every described cell in the netlist
    text = netlist.read_text()
    instances = netlist_instances(text)
    missing = [cell["name"] for chain in chains for cell in chain["cells"] if cell["name"] not in instances]
    if missing:
        print(f"FAIL scan_shift: {len(missing)} described cells are not in the netlist, such as {missing[:5]}")
        return 1

    # map LVT and SLVT cells onto the RVT models, which are the only ones the kit ships and have the same function
    copy = work / "netlist.v"
    copy.write_text(re.sub(r"\b(\w+_ASAP7_75t_)(SL|L)\b", r"\1R", text))

    # build the stimulus: the pattern first, then enough random bits to push it out
    shifts = max(len(chain["cells"]) for chain in chains) + args.pattern_bits
    sequences = {}
    for chain in chains:
        filler = random.Random(args.seed * 7919 + chain["index"])
        sequence = pattern(chain["index"], len(chain["cells"]), args.pattern_bits, args.seed)
        sequences[chain["index"]] = sequence + [filler.randint(0, 1) for _ in range(shifts - len(sequence))]
    stimulus = work / "stimulus.mem"
    with open(stimulus, "w") as output:
        for shift in range(shifts):
            word = ["0"] * PORTS
            for index, sequence in sequences.items():
                word[PORTS - 1 - index] = str(sequence[shift])
            output.write("".join(word) + "\n")

    sources = kit_models() + [copy] + MACRO_MODELS + [TESTBENCH]
    for source in sources:
        if not Path(source).is_file():
            raise RuntimeError(f"missing source {source}")
    file_list = work / "files.f"
    file_list.write_text("".join(f"{source}\n" for source in sources))

    # shift in the simulator
    log = work / "simulation.log"
    print(f"scan_shift: {shifts} shifts a group, {args.pattern_bits} pattern bits, log in {log}")
    command = [str(SIMULATE), "scan_shift_tb", str(file_list), f"+stimulus={stimulus}", f"+shifts={shifts}",
               f"+wir={code}", f"+wir_bits={bits}"]
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            print(f"FAIL scan_shift: the simulation ran past {args.timeout} s")
            return 1
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("scan_shift:") or "rror" in line:
            print(line)
    if status != 0 or "SCAN_SHIFT DONE" not in lines:
        print("\n".join(lines[-10:]))
        print(f"FAIL scan_shift: the simulation did not complete (exit {status})")
        return 1

    # collect each chain's output after each of its group's shifts
    outputs = {chain["index"]: ["?"] * (shifts + 1) for chain in chains}
    for line in lines:
        match = re.match(r"^scan_so (\d+) (\d+) ([01xzXZ]{%d})$" % PORTS, line)
        if not match:
            continue
        group, shift, word = int(match.group(1)), int(match.group(2)), match.group(3).lower()
        for chain in chains:
            if chain["group"] == group:
                outputs[chain["index"]][shift] = word[PORTS - 1 - chain["index"]]
    for index, stream in outputs.items():
        if "?" in stream[1:]:
            print(f"FAIL scan_shift: chain {index} has shifts with no sampled output")
            return 1

    # compare the pattern leaving each chain with the one shifted in
    failed = 0
    print("scan_shift: chain  group  cells  measured  inverting  result")
    for chain in chains:
        index = chain["index"]
        length = len(chain["cells"])
        flip = sum(cell["inverting"] for cell in chain["cells"]) % 2
        sequence = sequences[index]
        stream = outputs[index]
        window = stream[length:length + args.pattern_bits]
        expected = [str(bit ^ flip) for bit in sequence[:args.pattern_bits]]
        found = find_delay(stream, sequence, args.pattern_bits)
        measured = f"{found[0]}" if found else "none"
        inverting = ("yes" if found[1] else "no") if found else "-"
        if window == expected and found == (length, flip):
            result = "pass"
        elif found is None:
            result = f"FAIL: the pattern never reaches test_so[{index}] (first outputs {''.join(stream[1:17])})"
        elif found[0] != length:
            result = f"FAIL: length {found[0]}, described {length}"
        else:
            result = "FAIL: inversion differs from the description"
        failed += result != "pass"
        print(f"scan_shift: {index:5d}  {chain['group']:5d}  {length:5d}  {measured:>8}  {inverting:>9}  {result}")

    if failed:
        print(f"FAIL scan_shift: {failed} of {len(chains)} chains")
        return 1
    print(f"PASS scan_shift: {len(chains)} chains shifted {args.pattern_bits} pattern bits with the described lengths")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL scan_shift: the check could not run: {error!r}")
        sys.exit(1)
