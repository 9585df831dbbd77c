#!/usr/bin/env python3
"""Wrapper, scan and MBIST of a netlist from its ports"""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import kit_models, netlist_instances, read_chains  # noqa: E402
from spare_cells import map_cell_problems, read_spare_map  # noqa: E402
from test_description import read_boundary_order, read_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "simulate.sh"
TESTBENCH = ROOT / "scripts" / "test_netlist_tb.sv"
PACKAGE = ROOT / "rtl" / "l2_pkg.sv"
DESIGN = ROOT / "design.json"
MACRO_MODELS = sorted((ROOT / "rtl" / "sim").glob("*.sv"))
STUCK_MODEL = ROOT / "tests" / "cases" / "fakeregfile_64x64_stuck.sv"
CHAINS = 16
GROUPS = 4
INPUT_CELLS = 136
OUTPUT_CELLS = 150
WBR_CELLS = INPUT_CELLS + OUTPUT_CELLS
PATTERN_BITS = 64
TB_PATH = "test_netlist_tb.dut"
# Spare flops have no RTL register; their D is tied low, so they capture 0. A spare flop that the spare map
# uses is loaded and compared as the RTL register it implements.
SPARE_PREFIX = "spare_"

# the bank whose model carries the fault in the MBIST fault run, and its bit in the MBIST register
FAULT_MACRO_PATH = "u_core.u_targets.g_bank[2]"
FAULT_MACRO_INDEX = 8

MAIN_CASES = ["reset", "wir", "ws_bypass", "ws_preload", "ws_extest", "ws_intest", "test_rst_n_stopped_clock",
              "ws_mbist", "wp_intest_shift", "wp_intest_capture", "after_scan"]
FAULT_CASES = ["mbist_fault", "core_reset_after_mbist"]


def instruction_codes():
    text = PACKAGE.read_text()
    codes = {name: int(code) for name, code in
             re.findall(r"parameter\s+logic\s*\[\d+:0\]\s+(W[SP]_\w+)\s*=\s*\d*'[dD](\d+)\s*;", text)}
    bits = re.search(r"\bWIR_BITS\s*=\s*(\d+)\s*;", text)
    needed = ["WS_BYPASS", "WS_EXTEST", "WS_PRELOAD", "WS_INTEST", "WP_INTEST", "WS_MBIST"]
    if not bits or any(name not in codes for name in needed):
        raise RuntimeError(f"WIR_BITS or an instruction code is missing from {PACKAGE}")
    return codes, int(bits.group(1))


def rtl_files(design=None):
    """RTL files of a design description, named from its own folder or else from the project's root."""
    design = Path(design or DESIGN).resolve()
    names = json.loads(design.read_text())["files"]
    base = design.parent if any((design.parent / name).is_file() for name in names) else ROOT
    return [base / name for name in names]


def rtl_modules(design=None):
    """Text of every RTL module, without comments."""
    modules = {}
    for path in rtl_files(design):
        text = re.sub(r"//[^\n]*", "", path.read_text())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            modules[match.group(1)] = match.group(2)
    return modules


def module_instances(modules):
    pattern = r"^\s*(\w+)\s*(?:#\s*\(.*?\))?\s*(\w+)\s*\("
    instances = {}
    for name, text in modules.items():
        instances[name] = {match.group(2): match.group(1) for match in re.finditer(pattern, text, flags=re.M | re.S)
                           if match.group(1) in modules}
    return instances


def declaration(text, variable):
    """Unpacked dimensions of one variable of a module, and whether its type is an enumeration."""
    found = set()
    pattern = r"^\s*(?:(?:input|output|inout)\s+)?(logic|reg|bit|\w+_t)\b[^;]*?"
    for match in re.finditer(pattern + rf"\b{re.escape(variable)}\b\s*((?:\[[^\]]*\]\s*)*)[;,)=]", text,
                             flags=re.M):
        found.add((len(re.findall(r"\[", match.group(2))), match.group(1).endswith("_t")))
    if not found:
        raise RuntimeError(f"{variable} is not declared")
    if len(found) != 1:
        raise RuntimeError(f"{variable}: {len(found)} different declarations")
    return found.pop()


def register_reference(name, modules, instances):
    """Hierarchical expression of the RTL variable that holds a scan register, and the bit within it."""
    segments = name.split("$", 1)[0].split(".")
    module = "ainslie_l2"
    for segment in segments[:-1]:
        base = re.sub(r"\[\d+\]$", "", segment)
        if base in instances[module]:
            module = instances[module][base]
        elif not base.startswith("g_"):
            raise RuntimeError(f"{name}: {segment} is neither an instance nor a generate block of {module}")
    variable = re.match(r"(\w+)", segments[-1]).group(1)
    indices = [int(index) for index in re.findall(r"\[(\d+)\]", segments[-1])]
    unpacked, enumeration = declaration(modules[module], variable)
    if len(indices) not in (unpacked, unpacked + 1):
        raise RuntimeError(f"{name}: {len(indices)} indices on {variable} with {unpacked} unpacked dimensions")
    expression = ".".join([TB_PATH] + segments[:-1] + [variable]) + "".join(f"[{i}]" for i in indices[:unpacked])
    return expression, indices[unpacked] if len(indices) > unpacked else 0, enumeration


def rtl_register_problem(name, design=None):
    """Why a name is no register of the RTL: it must be declared and take a nonblocking assignment."""
    modules = rtl_modules(design)
    instances = module_instances(modules)
    module = "ainslie_l2"
    for segment in name.split("$", 1)[0].split(".")[:-1]:
        module = instances[module].get(re.sub(r"\[\d+\]$", "", segment), module)
    try:
        expression, _, _ = register_reference(name, modules, instances)
    except RuntimeError as error:
        return f"{module}: {error}"
    variable = expression.split(".")[-1].split("[")[0]
    if not re.search(rf"(?:^|[;\s]){re.escape(variable)}\s*(?:\[[^\]]*\]\s*)*<=", modules[module], flags=re.M):
        return f"{variable} of {module} takes no nonblocking assignment, so it is no register"
    return None


def check_spare_map(path, places, netlist_cells, design=None):
    """Spare flops of the map by instance with the register each implements, and the map's problems."""
    entries, problems = read_spare_map(path)
    wrong = map_cell_problems(entries, netlist_cells, "netlist")
    problems += [problem for _, problem in wrong]
    entries = {name: entry for name, entry in entries.items() if name not in {entry["instance"] for entry, _ in wrong}}
    registers = {name.split("$", 1)[0]: name for name in places if not name.startswith(SPARE_PREFIX)}
    mapped = {}
    for name, entry in sorted(entries.items(), key=lambda item: item[1]["line"]):
        if entry["kind"] != "register":
            continue
        where = f"line {entry['line']}"
        register = entry["implements"].split("$", 1)[0]
        if name not in places:
            problems.append(f"{where}: {name} stands in no scan chain")
        elif register in registers:
            chain, position = places[registers[register]]
            problems.append(f"{where}: {register} is scan cell {registers[register]} already, in chain {chain} at "
                            f"position {position}")
        elif reason := rtl_register_problem(entry["implements"], design):
            problems.append(f"{where}: {entry['implements']} is no register of the reference RTL: {reason}")
        else:
            mapped[name] = entry["implements"]
    return entries, mapped, problems


def reference_state(chains, stored, mapped):
    """The reference run's state module: deposit the loaded chains, read them back after capture, time MBIST."""
    modules = rtl_modules()
    instances = module_instances(modules)
    deposit = []
    readback = []
    for chain in chains:
        index = chain["index"]
        readback.append(f'    text = "";')
        for position, cell in enumerate(chain["cells"]):
            if cell["name"].startswith(SPARE_PREFIX) and cell["name"] not in mapped:
                continue
            expression, bit, enumeration = register_reference(mapped.get(cell["name"], cell["name"]), modules,
                                                              instances)
            value = f"({expression} & ~(1'b1 << {bit})) | (1'b{stored[index][position]} << {bit})"
            if enumeration:
                value = f"type({expression})'({value})"
            deposit.append(f"    {expression} = {value};")
            readback.append(f"    text = {{text, bit_text(1'({expression} >> {bit}))}};")
        readback.append(f'    $display("%s {index} %s", label, text);')
    lines = [
        "// Reference register state, written by scripts/test_netlist.py",
        "",
        "module test_netlist_state;",
        "",
        "  longint launch_cycle = -1;",
        "  bit reported [string];",
        "",
        "  function automatic string bit_text(logic value);",
        '    return value === 1\'b1 ? "1" : (value === 1\'b0 ? "0" : "x");',
        "  endfunction",
        "",
        "  task automatic deposit();",
        *deposit,
        f'    $display("scan: deposited {len(deposit)} registers");',
        "  endtask",
        "",
        "  task automatic readback(string label);",
        "    string text;",
        *readback,
        "  endtask",
        "",
        f"  always @(posedge {TB_PATH}.u_mbist.launch) begin",
        "    launch_cycle = test_netlist_tb.core_cycles;",
        "  end",
        "",
    ]
    for kind in ("tag", "victim", "target"):
        lines += [
            f"  always @(posedge {TB_PATH}.u_mbist.u_{kind}_march.done) begin",
            f'    if (launch_cycle >= 0 && !reported.exists("{kind}")) begin',
            f'      $display("mbist_length {kind} %0d", test_netlist_tb.core_cycles - launch_cycle);',
            f'      reported["{kind}"] = 1;',
            "    end",
            "  end",
            "",
        ]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def netlist_state():
    return ("// Netlist runs read no internal state\n\nmodule test_netlist_state;\n\n"
            "  task automatic deposit();\n  endtask\n\n  task automatic readback(string label);\n  endtask\n\n"
            "endmodule\n")


def edit_netlist(text, edits):
    """Apply the edits of a fault file: invert or tie one pin of a named instance."""
    for edit in edits:
        instance, pin, change = edit["instance"], edit["pin"], edit["change"]
        block = re.search(r"(\\" + re.escape(instance) + r"\s+\()(.*?)\);", text, flags=re.S)
        if not block:
            raise RuntimeError(f"fault file: instance {instance} is not in the netlist")
        body = block.group(2)
        connection = re.search(r"\." + re.escape(pin) + r"\(([^()]*)\)", body)
        if not connection:
            raise RuntimeError(f"fault file: {instance} has no pin {pin}")
        if change == "invert":
            replacement = f".{pin}(~{connection.group(1)})"
        elif change in ("tie0", "tie1"):
            replacement = f".{pin}(1'b{change[-1]})"
        else:
            raise RuntimeError(f"fault file: unknown change {change}")
        body = body[:connection.start()] + replacement + body[connection.end():]
        text = text[:block.start(2)] + body + text[block.end(2):]
        print(f"test_netlist: fault: {change} {pin} of {instance}")
    return text


def random_bits(generator, count):
    return [generator.randint(0, 1) for _ in range(count)]


def to_hex(bit_list):
    return format(sum(bit << position for position, bit in enumerate(bit_list)), "x")


def boundary_positions(ports):
    """First cell and width of every port in the input and in the output part of the WBR."""
    input_names, output_names, input_cells, output_cells = read_boundary_order()
    positions = []
    for names, size in ((input_names, input_cells), (output_names, output_cells)):
        found = {}
        start = 0
        for name in reversed(names):
            found[name] = (start, ports[name])
            start += ports[name]
        if start != size:
            raise RuntimeError(f"the RTL boundary order covers {start} cells, not {size}")
        positions.append(found)
    if (input_cells, output_cells) != (INPUT_CELLS, OUTPUT_CELLS):
        raise RuntimeError(f"the RTL has {input_cells} input and {output_cells} output cells, the testbench "
                           f"{INPUT_CELLS} and {OUTPUT_CELLS}")
    return positions


def boundary_vectors(generator, ports):
    """WBR and pin vectors, bit k being the cell k places from test_wsi."""
    input_positions, output_positions = boundary_positions(ports)

    def inputs(**fields):
        value = [0] * INPUT_CELLS
        for name, field in fields.items():
            start, width = input_positions[name]
            for bit in range(width):
                value[start + bit] = (field >> bit) & 1
        return value

    # outputs of the idle core: ready, no command, no miss request, OKAY with hreadyout high
    idle = {output_positions[name][0]: value for name, value in
            (("xbar_req_ready", 1), ("dp_cmd_valid", 0), ("mem_req_valid", 0), ("ahb_hreadyout", 1), ("ahb_hresp", 0))}
    preload = [0] * INPUT_CELLS + random_bits(generator, OUTPUT_CELLS)
    for cell, value in idle.items():
        preload[INPUT_CELLS + cell] = 1 - value
    reset = [0] * INPUT_CELLS + random_bits(generator, OUTPUT_CELLS)
    for cell, value in idle.items():
        reset[INPUT_CELLS + cell] = 1 - value
    intest = inputs(ahb_hsel=1, ahb_haddr=0, ahb_htrans=2, ahb_hsize=2, ahb_hready=1) + random_bits(generator, OUTPUT_CELLS)
    intest_pins = inputs(xbar_req_valid=1, xbar_req_data=generator.getrandbits(64), dp_cmd_credit=1, mem_req_credit=1,
                         ahb_hsize=2, ahb_hready=1)
    return {
        "preload": to_hex(preload),
        "extest_inputs": to_hex(random_bits(generator, INPUT_CELLS)),
        "intest": to_hex(intest),
        "intest_pins": to_hex(intest_pins),
        "reset_vector": to_hex(reset),
        "scan_vector": to_hex(random_bits(generator, WBR_CELLS)),
    }


def write_shift_file(path, streams, shifts):
    with open(path, "w") as output:
        for shift in range(shifts):
            output.write("".join(str(streams[chain][shift]) for chain in reversed(range(CHAINS))) + "\n")


def start_simulation(name, work, sources, plusargs, threads):
    file_list = work / f"{name}.f"
    file_list.write_text("".join(f"{source}\n" for source in sources))
    log = work / f"{name}.log"
    environment = dict(os.environ, SIMULATION_THREADS=str(threads))
    command = [str(SIMULATE), "test_netlist_tb", str(file_list)] + plusargs
    output = open(log, "w")
    process = subprocess.Popen(command, cwd=work, stdout=output, stderr=subprocess.STDOUT, env=environment)
    print(f"test_netlist: started the {name} run on {threads} thread(s), log in {log}")
    return {"name": name, "process": process, "output": output, "log": log, "start": time.time()}


def finish_simulation(run, timeout):
    try:
        status = run["process"].wait(timeout=max(1, timeout - (time.time() - run["start"])))
    except subprocess.TimeoutExpired:
        run["process"].kill()
        run["process"].wait()
        status = "timeout"
    run["output"].close()
    run["seconds"] = time.time() - run["start"]
    run["status"] = status
    run["lines"] = run["log"].read_text(errors="replace").splitlines()
    run["done"] = any(line.startswith("TEST_NETLIST DONE") for line in run["lines"])
    print(f"test_netlist: the {run['name']} run ended with {status} after {run['seconds']:.0f} s"
          + ("" if run["done"] else ", before its end"))
    return run


def parse(run):
    checks = {}
    observations = {}
    unload = {}
    captured = {}
    lengths = {}
    for line in run["lines"]:
        if match := re.match(r"^check (\S+) (ok|bad) (.*)$", line):
            checks.setdefault(match.group(1), []).append((match.group(2) == "ok", match.group(3)))
        elif match := re.match(r"^observe (\S+) ([01x]+)$", line):
            observations[match.group(1)] = match.group(2)
        elif match := re.match(r"^unload (\d+) (\d+) ([01xzXZ]{%d})$" % CHAINS, line):
            unload[(int(match.group(1)), int(match.group(2)))] = match.group(3).lower()
        elif match := re.match(r"^(loaded|captured) (\d+) ([01x]*)$", line):
            captured.setdefault(match.group(1), {})[int(match.group(2))] = match.group(3)
        elif match := re.match(r"^mbist_length (\w+) (-?\d+)$", line):
            lengths[match.group(1)] = int(match.group(2))
    run.update(checks=checks, observations=observations, unload=unload, captured=captured, lengths=lengths)
    return run


def compare_observations(case, netlist, reference):
    """Differences between the netlist's and the RTL's observations of one case, and the bits RTL leaves open."""
    differences = []
    open_bits = 0
    for name, value in sorted(netlist["observations"].items()):
        if not name.startswith(case + "."):
            continue
        expected = reference["observations"].get(name)
        if expected is None or len(expected) != len(value):
            differences.append(f"{name} has no reference observation")
            continue
        wrong = [len(value) - 1 - position for position, (seen, wanted) in enumerate(zip(value, expected))
                 if wanted != "x" and seen != wanted]
        open_bits += expected.count("x")
        if wrong:
            differences.append(f"{name} differs from the RTL in {len(wrong)} bits, such as bit {wrong[0]}")
    return differences, open_bits


def judge(case, run, reference, extra=None):
    """One PASS or FAIL line for a case of a netlist run."""
    results = run["checks"].get(case)
    if not results:
        reason = "did not run" if run["done"] else "was not reached"
        print(f"FAIL {case}: the case {reason} (run {run['name']}, exit {run['status']})")
        return False
    for passed, detail in results:
        print(f"test_netlist: {case}: {'ok' if passed else 'FAILED'}: {detail}")
    failures = [detail for passed, detail in results if not passed]
    differences, open_bits = compare_observations(case, run, reference) if reference else ([], 0)
    failures += differences + (extra or [])
    if failures:
        for failure in failures[1:]:
            print(f"test_netlist: {case}: {failure}")
        print(f"FAIL {case}: {failures[0]}")
        return False
    compared = sum(name.startswith(case + ".") for name in run["observations"]) if reference else 0
    note = f", {compared} observations equal to the RTL's" if compared else ""
    note += f" ({open_bits} bits left open by the RTL)" if open_bits else ""
    print(f"PASS {case}: {len(results)} checks{note}")
    return True


def cell_label(name, mapped):
    return f"{name} ({mapped[name]})" if name in mapped else name.split("$")[0]


def judge_capture(chains, run, reference, stored, unload_streams, unload_shifts, mapped):
    """Compare the unloaded capture with the RTL's capture from the same state, and each chain's flush."""
    shift_failures = []
    capture_failures = []
    spares = []
    compared = 0
    open_bits = 0
    changed = 0
    for chain in chains:
        index = chain["index"]
        group = chain["group"]
        length = len(chain["cells"])
        inverting = [int(cell["inverting"]) for cell in chain["cells"]]
        stream = [run["unload"].get((group, shift), "?" * CHAINS)[CHAINS - 1 - index] for shift in range(unload_shifts)]
        if "?" in stream:
            shift_failures.append(f"chain {index} has shifts with no sampled test_so")
            continue

        # the unload pattern must leave the chain after exactly its length
        parity = sum(inverting) % 2
        expected_flush = [str(bit ^ parity) for bit in unload_streams[index][:PATTERN_BITS]]
        if stream[length:length + PATTERN_BITS] != expected_flush:
            shift_failures.append(f"chain {index}: the unload pattern does not leave test_so[{index}] after "
                                  f"{length} shifts")

        # rebuild each cell's captured value from the bits before it leaves the chain
        observed = [None] * length
        for shift in range(length):
            position = length - 1 - shift
            flip = sum(inverting[position:]) % 2
            bit = stream[shift]
            observed[position] = str(int(bit) ^ flip) if bit in "01" else "x"
        # set the unused spare flops apart, since the reference holds only the RTL registers
        unused = [chain["cells"][position]["name"].startswith(SPARE_PREFIX)
                  and chain["cells"][position]["name"] not in mapped for position in range(length)]
        registers = [position for position in range(length) if not unused[position]]
        spares += [(index, chain["cells"][position]["name"], observed[position]) for position in range(length)
                   if unused[position]]
        expected = reference["captured"].get("captured", {}).get(index)
        loaded = reference["captured"].get("loaded", {}).get(index)
        if expected is None or len(expected) != len(registers) or loaded is None or len(loaded) != len(registers):
            capture_failures.append(f"chain {index} has no reference state of {len(registers)} registers")
            continue

        # The RTL must read back exactly what was deposited, or the name mapping is wrong.
        if loaded != "".join(str(stored[index][position]) for position in registers):
            capture_failures.append(f"chain {index}: the RTL's registers do not read back the deposited state")
            continue
        changed += sum(expected[slot] != loaded[slot] for slot in range(len(registers)))
        wrong = [position for slot, position in enumerate(registers) if expected[slot] != "x"
                 and observed[position] != expected[slot]]
        open_bits += expected.count("x")
        compared += len(registers) - expected.count("x")
        if wrong:
            names = ", ".join(cell_label(chain["cells"][position]["name"], mapped) for position in wrong[:3])
            capture_failures.append(f"chain {index}: {len(wrong)} of {len(registers)} captured bits differ from the "
                                    f"RTL, such as {names}")
    if not changed and not capture_failures:
        capture_failures.append("no register changed at the capture edge, so the comparison shows nothing")
    untied = [f"{name} {value}" for _, name, value in spares if value != "0"]
    if untied:
        capture_failures.append(f"{len(untied)} of {len(spares)} spare flops did not capture the 0 of their tied D, "
                                f"such as {', '.join(untied[:3])}")
    return shift_failures, capture_failures, compared, open_bits, changed, spares


def main():
    global DESIGN
    parser = argparse.ArgumentParser(description="wrapper instructions, scan and MBIST of a netlist from its ports")
    parser.add_argument("netlist")
    parser.add_argument("--design", default=str(DESIGN), help="design description whose RTL the netlist implements")
    parser.add_argument("--chains", required=True, help="chain description (JSON)")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "test_netlist"), help="scratch folder")
    parser.add_argument("--faults", help="fault file: a macro fault and netlist edits for the main run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the simulations")
    parser.add_argument("--spare-map", help="used spare cells: INSTANCE, KIND and IMPLEMENTS a line, tab separated")
    args = parser.parse_args()
    DESIGN = Path(args.design)
    began = time.time()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    print(f"test_netlist: netlist {netlist}")
    print(f"test_netlist: chains {args.chains}")
    print(f"test_netlist: reference RTL {DESIGN}, {len(rtl_files())} files in {os.path.commonpath(rtl_files())}")
    chains = read_chains(args.chains, CHAINS)
    codes, wir_bits = instruction_codes()
    faults = json.loads(Path(args.faults).read_text()) if args.faults else {}

    # find every described cell in the netlist
    text = netlist.read_text()
    instances = netlist_instances(text)
    missing = [cell["name"] for chain in chains for cell in chain["cells"] if cell["name"] not in instances]
    if missing:
        print(f"FAIL test_netlist: {len(missing)} described cells are not in the netlist, such as {missing[:3]}")
        return 1
    print(f"test_netlist: {len(chains)} chains, {sum(len(chain['cells']) for chain in chains)} cells")

    # read the used spare cells: a used spare flop stands for its RTL register
    mapped = {}
    if args.spare_map:
        _, _, netlist_cells = read_netlist(netlist)
        places = {cell["name"]: (chain["index"], position) for chain in chains
                  for position, cell in enumerate(chain["cells"])}
        entries, mapped, problems = check_spare_map(args.spare_map, places, netlist_cells)
        for problem in problems:
            print(f"FAIL test_netlist: spare map {args.spare_map} {problem}")
        if problems:
            print(f"FAIL test_netlist: {len(problems)} problems in the spare map {args.spare_map}")
            return 1
        gates = len(entries) - len(mapped)
        print(f"test_netlist: spare map {args.spare_map}: {len(mapped)} spare flops compared as RTL registers, "
              f"{gates} spare gates")
        for name, register in sorted(mapped.items()):
            print(f"test_netlist: {name} in chain {places[name][0]} at position {places[name][1]} is {register}")

    # map LVT and SLVT cells onto the RVT models, which are the only ones the kit ships and have the same function
    text = re.sub(r"\b(\w+_ASAP7_75t_)(SL|L)\b", r"\1R", text)
    copy = work / "netlist.v"
    copy.write_text(edit_netlist(text, faults.get("netlist_edits", [])))

    # draw the vectors and the scan patterns
    generator = random.Random(args.seed)
    widths = {name: int(high) - int(low) + 1 if high else 1 for high, low, name in
              re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, flags=re.M)}
    vectors = boundary_vectors(generator, widths)
    load_shifts = max(len(chain["cells"]) for chain in chains)
    unload_shifts = load_shifts + PATTERN_BITS
    load_streams = {chain["index"]: random_bits(generator, load_shifts) for chain in chains}
    unload_streams = {chain["index"]: random_bits(generator, unload_shifts) for chain in chains}
    write_shift_file(work / "load.mem", load_streams, load_shifts)
    write_shift_file(work / "unload.mem", unload_streams, unload_shifts)

    # the state each cell holds after the load, for the reference run
    stored = {}
    for chain in chains:
        flip = 0
        stored[chain["index"]] = []
        for position, cell in enumerate(chain["cells"]):
            stored[chain["index"]].append(load_streams[chain["index"]][load_shifts - 1 - position] ^ flip)
            flip ^= int(cell["inverting"])
    (work / "reference_state.sv").write_text(reference_state(chains, stored, mapped))
    (work / "netlist_state.sv").write_text(netlist_state())

    # file lists
    plusargs = [f"+wir_bits={wir_bits}", f"+code_bypass={codes['WS_BYPASS']}", f"+code_extest={codes['WS_EXTEST']}",
                f"+code_preload={codes['WS_PRELOAD']}", f"+code_intest={codes['WS_INTEST']}",
                f"+code_scan={codes['WP_INTEST']}", f"+code_mbist={codes['WS_MBIST']}"]
    main_plusargs = plusargs + ["+flow=main", f"+load={work / 'load.mem'}", f"+unload={work / 'unload.mem'}",
                                f"+load_shifts={load_shifts}", f"+unload_shifts={unload_shifts}"]
    main_plusargs += [f"+{name}={value}" for name, value in vectors.items()]
    cells = kit_models()
    stuck_models = [STUCK_MODEL if model.stem == STUCK_MODEL.stem.replace("_stuck", "") else model
                    for model in MACRO_MODELS]
    main_models = stuck_models if faults.get("macro_fault") else MACRO_MODELS
    main_fault = [f"+macro_fault={faults['macro_fault']}"] if faults.get("macro_fault") else []
    for source in cells + rtl_files() + MACRO_MODELS + [STUCK_MODEL, TESTBENCH]:
        if not Path(source).is_file():
            raise RuntimeError(f"missing source {source}")

    # run the netlist twice and the RTL once, side by side on four threads
    runs = [
        start_simulation("netlist", work, cells + [copy] + main_models + [work / "netlist_state.sv", TESTBENCH],
                         main_plusargs + ["+mode=netlist"] + main_fault, 2),
        start_simulation("fault", work, cells + [copy] + stuck_models + [work / "netlist_state.sv", TESTBENCH],
                         plusargs + ["+mode=netlist", "+flow=mbist_fault", f"+fault_macro={FAULT_MACRO_INDEX}",
                                     f"+macro_fault={FAULT_MACRO_PATH}"], 1),
        start_simulation("reference", work, cells + rtl_files() + MACRO_MODELS
                         + [work / "reference_state.sv", TESTBENCH], main_plusargs + ["+mode=reference"], 1),
    ]
    netlist_run, fault_run, reference = [parse(finish_simulation(run, args.timeout)) for run in runs]
    for run in runs:
        for line in run["lines"]:
            if re.search(r"\berror\b|\$fatal|FATAL", line, flags=re.I):
                print(f"test_netlist: {run['name']}: {line}")

    # the RTL run must pass its own checks to serve as the reference
    passed = True
    reference_results = [result for results in reference["checks"].values() for result in results]
    reference_failures = [detail for ok, detail in reference_results if not ok]
    read_back = len(reference["captured"].get("captured", {}))
    if not reference["done"] or reference["status"] != 0 or reference_failures or read_back != CHAINS:
        print(f"FAIL reference: the RTL run ended with {reference['status']}, {len(reference_failures)} failed checks, "
              f"{read_back} chains read back" + (f": {reference_failures[0]}" if reference_failures else ""))
        passed = False
    else:
        print(f"PASS reference: the RTL run passed its {len(reference_results)} checks and read back {CHAINS} chains")

    # judge every case
    shift_failures, capture_failures, compared, open_bits, changed, spares = judge_capture(
        chains, netlist_run, reference, stored, unload_streams, unload_shifts, mapped)
    print(f"test_netlist: {len(spares)} spare flops, which have no RTL register, are left out of the comparison")
    for index in sorted({index for index, _, _ in spares}):
        names = [name for chain, name, _ in spares if chain == index]
        print(f"test_netlist: chain {index}: {len(names)} spare flops: {', '.join(names)}")
    for case in MAIN_CASES:
        if case == "wp_intest_capture":
            if not netlist_run["unload"]:
                print("FAIL wp_intest_capture: no unload was sampled")
                passed = False
            elif capture_failures:
                for failure in capture_failures[1:]:
                    print(f"test_netlist: wp_intest_capture: {failure}")
                print(f"FAIL wp_intest_capture: {capture_failures[0]}")
                passed = False
            else:
                note = f", {open_bits} left open by the RTL" if open_bits else ""
                note += f", including {len(mapped)} used spare flops" if mapped else ""
                note += f"; {len(spares)} spare flops captured the 0 of their tied D" if spares else ""
                print(f"PASS wp_intest_capture: {compared} captured bits equal the RTL's capture from the same "
                      f"register state, {changed} of them changed at the capture edge{note}")
        else:
            passed &= judge(case, netlist_run, reference, shift_failures if case == "wp_intest_shift" else None)
    for case in FAULT_CASES:
        passed &= judge(case, fault_run, None)
    for run in (netlist_run, fault_run):
        if run["status"] != 0 or not run["done"]:
            print(f"FAIL {run['name']}: the simulation ended with {run['status']}"
                  + ("" if run["done"] else " before its end"))
            passed = False

    # figures
    if reference["lengths"]:
        print("test_netlist: MBIST run length in core cycles from launch to done, RTL reference run: "
              + ", ".join(f"{kind} {cycles}" for kind, cycles in sorted(reference["lengths"].items())))
    done_by = [line.split()[1:] for line in netlist_run["lines"] if line.startswith("mbist_done_by ")]
    if done_by:
        print("test_netlist: MBIST done seen at the ports, core cycles after the start update, netlist run: "
              + ", ".join(f"macro {macro} {cycles}" for macro, cycles in done_by))
    times = ", ".join(f"{run['name']} {run['seconds']:.0f} s" for run in runs)
    print(f"test_netlist: simulations took {times}; {time.time() - began:.0f} s in all")

    if not passed:
        print("FAIL test_netlist: see the cases above")
        return 1
    print(f"PASS test_netlist: {len(MAIN_CASES) + len(FAULT_CASES)} cases on {netlist.name}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL test_netlist: the check could not run: {error!r}")
        sys.exit(1)
