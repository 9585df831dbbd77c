#!/usr/bin/env python3
"""Index of the ainslie_l2 hand-off folder: each file, what it is, and the worst slacks of every mode and corner."""

import argparse
import csv
import hashlib
import os
import re
import sys

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["ss", "tt", "ff"]
CORNER_NAMES = {"ss": "SS (0.63 V, 100 C)", "tt": "TT (0.70 V, 25 C)", "ff": "FF (0.77 V, 0 C)"}

# Files and what they are; "made" names the script whose header each file must carry
FILES = [
    ("ainslie_l2.gds", "Layout, streamed from the final DEF with the kit's cell layouts", None),
    ("ainslie_l2.lef", "Abstract: pins, and every layer that the block uses as an obstruction", "flow/handoff_views.tcl"),
    ("ainslie_l2_ss.lib", "Timing view at SS, functional mode", "flow/handoff_views.tcl"),
    ("ainslie_l2_tt.lib", "Timing view at TT, functional mode", "flow/handoff_views.tcl"),
    ("ainslie_l2_ff.lib", "Timing view at FF, functional mode", "flow/handoff_views.tcl"),
    ("ainslie_l2.v", "Final netlist, with the scan chains stitched", None),
    ("ainslie_l2.spef", "Parasitics of the final layout: the sign-off's own extraction with the kit's one set of RC rules, "
     "which the sign-off reads at every corner", None),
] + [
    ("%s.sdc" % mode, "Stand-alone constraints of mode %s" % mode, "flow/handoff_timing.tcl") for mode in MODES
] + [
    ("ainslie_l2_pins.csv", "Pin order: each pin's edge, layer and position", "scripts/pin_order.py"),
    ("ainslie_l2_boundary.csv", "Wrapper boundary register from test_wsi to test_wso", "scripts/boundary_register.py"),
    ("scan_chains.json", "The 16 scan chains in shift order, with their groups", None),
] + [
    ("timing/%s_%s.rpt" % (mode, corner), "Timing of mode %s at %s" % (mode, corner.upper()), "flow/handoff_timing.tcl")
    for mode in MODES for corner in CORNERS
] + [
    ("timing/signoff_slack.csv", "Worst setup and hold slack of every mode and corner against the sign-off's",
     "scripts/handoff_slack.py"),
] + [
    ("signoff_timing/%s_%s_%s.rpt" % (mode, corner.upper(), kind),
     "The whole sign-off's worst %s paths of mode %s at %s" % (kind, mode, corner.upper()), None)
    for mode in MODES for corner in CORNERS for kind in ("setup", "hold")
] + [
    ("test/test_description.json", "Test description: WIR, WBY, boundary register, chains and shift timing",
     "scripts/test_description.py"),
    ("test/instructions.csv", "Every WIR code with its data register", "scripts/test_description.py"),
    ("test/boundary.csv", "Boundary register from test_wsi to test_wso, with port bit, direction and kind",
     "scripts/test_description.py"),
    ("test/chains.csv", "The 16 chains: group, length, scan ports, first and last register", "scripts/test_description.py"),
    ("test/shift_timing.csv", "The test_clk edges on which each group shifts", "scripts/test_description.py"),
    ("ir/summary.csv", "Power, worst drop per rail and result of every mode's workload", "scripts/ir_report.py"),
] + [
    ("ir/%s.txt" % mode, "Static drop of mode %s: workload, window, power, worst drop per rail" % mode,
     "scripts/ir_report.py") for mode in MODES
] + [
    ("ir/%s_%s.png" % (mode, rail), "Drop map of mode %s on %s" % (mode, rail), "scripts/ir_report.py")
    for mode in MODES for rail in ("VDD", "VSS")
]

# Files of a metal-only revision, in eco/ when the hand-off has that folder
ECO_FILES = [
    ("eco/compare_release_1_2.txt", "Abstract view and pin file against release 1.2's, and the spare clusters used",
     "scripts/handoff_eco.py"),
    ("eco/spare_clusters.csv", "Spare clusters by scan group region, whole or partly used, with the cells used",
     "scripts/handoff_eco.py"),
    ("eco/mask_diff.rpt", "Changed masks against release 1.2: shapes added and removed per layer, and the nets", None),
    ("eco/hold_stall_changes.tsv", "Change list of the metal-only ECO: instance, pin, net in 1.2, net in 1.3", None),
    ("eco/hold_stall_spares.txt", "Spare cells used by the ECO, with the RTL register or term of each", None),
]


def fail(text):
    print("FAIL handoff_index: " + text)
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--database", nargs="+", required=True, help="the final files the views were made from")
    args = parser.parse_args()

    # Refuse a missing or empty file, a written file without its header, and a file that is not listed
    files = FILES + (ECO_FILES if os.path.isdir(os.path.join(args.folder, "eco")) else [])
    listed = {name for name, _, _ in files} | {"README.rst"}
    for name, _, made in files:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail("%s is missing or empty" % name)
        if made:
            with open(path, errors="replace") as handle:
                head = handle.read(2000)
            if "Written by " + made not in head and '"generator": "%s"' % made not in head:
                fail("%s does not say in its header that %s wrote it" % (name, made))
    for root, _, names in os.walk(args.folder):
        for name in names:
            relative = os.path.relpath(os.path.join(root, name), args.folder)
            if relative not in listed:
                fail("%s is in the folder but not in the index" % relative)

    # Collect the worst slacks that each report compares with the sign-off (its signoff_equivalent line), the counts of
    # its summary line, and the sign-off's figures from the comparison
    slacks = {}
    for mode in MODES:
        for corner in CORNERS:
            with open(os.path.join(args.folder, "timing", "%s_%s.rpt" % (mode, corner))) as handle:
                text = handle.read()
            compared = re.search(r"^signoff_equivalent: mode \S+ corner \S+ setup_ps (\S+) hold_ps (\S+) ", text, re.M)
            match = re.search(r"^summary: mode \S+ corner \S+ setup_ps \S+ hold_ps \S+ .* "
                              r"unclocked (\d+) unconstrained (\d+)$", text, re.M)
            if not match or not compared:
                fail("timing/%s_%s.rpt has no summary or signoff_equivalent line" % (mode, corner))
            slacks[mode, corner] = compared.groups() + match.groups()
    with open(os.path.join(args.folder, "timing", "signoff_slack.csv")) as handle:
        rows = list(csv.reader(line for line in handle if not line.startswith("#")))
    if not rows or rows[0][:2] != ["mode", "corner"]:
        fail("timing/signoff_slack.csv has no header row")
    signed = {}
    for row in rows[1:]:
        record = dict(zip(rows[0], row))
        if len(row) != len(rows[0]) or record["result"] != "pass":
            fail("timing/signoff_slack.csv: %s at %s is not a pass" % (record.get("mode"), record.get("corner")))
        signed[record["mode"], record["corner"].lower()] = record
    for key, (setup, hold, unclocked, unconstrained) in slacks.items():
        if key not in signed:
            fail("timing/signoff_slack.csv has no row of %s at %s" % (key[0], key[1].upper()))
        if (float(signed[key]["setup_ps"]), float(signed[key]["hold_ps"])) != (float(setup), float(hold)):
            fail("timing/signoff_slack.csv and timing/%s_%s.rpt give different slacks" % key)

    # Write the index
    lines = [
        "ainslie_l2 hand-off",
        "===================",
        "",
        ".. Written by scripts/handoff_index.py from the folder's own files and the final database below.",
        "",
        "These files describe the final layout of ``ainslie_l2`` for chip integration.",
        "They were made from these files of the final database and of its whole sign-off:",
        "",
    ]
    for path in args.database:
        if not os.path.isfile(path):
            fail("database file %s is missing" % path)
        lines.append("* ``%s`` (sha256 ``%s``)" % (path, digest(path)))
    lines += ["", "Files", "-----", "", ".. list-table::", "   :header-rows: 1", "", "   * - File", "     - Contents",
              "     - Made by"]
    for name, text, made in files:
        origin = "copied from the final database"
        if name.startswith("signoff_timing/"):
            origin = "copied from the whole sign-off's report"
        elif name == "eco/mask_diff.rpt":
            origin = "copied from the ECO stage's mask report (``scripts/mask_diff.py``)"
        elif name.startswith("eco/"):
            origin = "copied from ``eco/`` of the repository (``scripts/eco_stall_plan.py``)"
        elif name == "ainslie_l2.spef":
            origin = "copied from the whole sign-off's extraction, beside the final DEF"
        lines += ["   * - ``%s``" % name, "     - %s" % text, "     - %s" % (made or origin)]
    lines += ["", "Worst slack", "-----------", "",
              "Worst setup and hold slack in ps over all path groups, from ``timing/MODE_CORNER.rpt``, beside the",
              "sign-off's figures of the same mode and corner (``timing/signoff_slack.csv``), which the hand-off must",
              "meet within 1 ps. Every report reads the sign-off's own extraction. These figures hold the data pins",
              "that test_se clears (the shift phase counter), as the sign-off does by holding test_se. The test_se",
              "column gives the worst setup and hold slack of the paths from test_se in capture, where the reports",
              "time it into the phase counter, the group clock gate enables and the macros' enables, and which must",
              "not be negative. The last column counts the register clock pins without a clock and the endpoints",
              "without a check, which must be none.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Mode", "     - Corner", "     - Setup", "     - Setup, sign-off", "     - Hold",
              "     - Hold, sign-off", "     - test_se", "     - Unclocked, unchecked"]
    for mode in MODES:
        for corner in CORNERS:
            setup, hold, unclocked, unconstrained = slacks[mode, corner]
            record = signed[mode, corner]
            lines += ["   * - %s" % mode, "     - %s" % CORNER_NAMES[corner], "     - %s" % setup,
                      "     - %s" % record["signoff_setup_ps"], "     - %s" % hold, "     - %s" % record["signoff_hold_ps"],
                      "     - %s, %s" % (record["test_se_setup_ps"], record["test_se_hold_ps"]),
                      "     - %s, %s" % (unclocked, unconstrained)]
    # Static drop of every mode, from the drop reports' summary
    drops = {}
    with open(os.path.join(args.folder, "ir", "summary.csv")) as handle:
        rows = list(csv.reader(line for line in handle if not line.startswith("#")))
    if not rows or rows[0][:1] != ["mode"]:
        fail("ir/summary.csv has no header row")
    header = rows[0]
    for row in rows[1:]:
        if len(row) != len(header):
            fail("ir/summary.csv: a row has %d fields, not %d" % (len(row), len(header)))
        record = dict(zip(header, row))
        drops[record["mode"], record["rail"]] = record
    lines += ["", "Static drop", "-----------", "",
              "Power and worst drop of each mode's workload, from ``ir/summary.csv``; the limit is the specification's",
              "share of the supply at the workload's own power.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Mode", "     - Power (mW)", "     - VDD drop (%)", "     - VSS drop (%)", "     - Limit (%)",
              "     - Result"]
    for mode in MODES:
        if (mode, "VDD") not in drops or (mode, "VSS") not in drops:
            fail("ir/summary.csv has no row of mode %s on each rail" % mode)
        vdd, vss = drops[mode, "VDD"], drops[mode, "VSS"]
        result = "pass" if vdd["result"] == "pass" and vss["result"] == "pass" else "MISS"
        lines += ["   * - %s" % mode, "     - %s" % vdd["power_mw"], "     - %s" % vdd["worst_drop_pct"],
                  "     - %s" % vss["worst_drop_pct"], "     - %s" % vdd["limit_pct"], "     - %s" % result]
    with open(os.path.join(args.folder, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("PASS handoff_index: %d files listed in %s" % (len(files), os.path.join(args.folder, "README.rst")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
