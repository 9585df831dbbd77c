#!/usr/bin/env python3
"""Hand-off slack against the sign-off"""

import argparse
import json
import os
import re
import sys

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["SS", "TT", "FF"]
SUMMARY = re.compile(r"^summary: mode (\S+) corner (\S+) setup_ps (\S+) hold_ps (\S+) .* "
                     r"unclocked (\d+) unconstrained (\d+)$", re.M)
EQUIVALENT = re.compile(r"^signoff_equivalent: mode (\S+) corner (\S+) setup_ps (\S+) hold_ps (\S+) "
                        r"data_pins_held (\d+)$", re.M)
TEST_SE = re.compile(r"^test_se_paths: mode (\S+) corner (\S+) (?:setup_ps (\S+) hold_ps (\S+) endpoints (\d+)\n"
                     r"  setup: test_se -> (\S+)\n  hold: test_se -> (\S+)|(none), test_se is held at the port)$", re.M)

# Modes in which the hand-off frees test_se and times it into the phase counter and the clock gate enables
TEST_SE_MODES = ["capture"]


def stop(text):
    print("FAIL handoff_slack: " + text)
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        stop("%s: %r is not a number" % (where, text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the hand-off folder, with timing/MODE_CORNER.rpt")
    parser.add_argument("--report", required=True, help="report.json of the whole sign-off")
    parser.add_argument("--out", required=True, help="the comparison table to write (CSV)")
    parser.add_argument("--within", type=float, default=1.0, help="largest difference allowed, in ps")
    args = parser.parse_args()

    # Read the sign-off's figures, in ns
    if not os.path.isfile(args.report):
        stop("%s is missing: run make signoff first" % args.report)
    try:
        with open(args.report) as handle:
            figures = json.load(handle).get("figures")
    except ValueError as error:
        stop("%s does not parse: %s" % (args.report, error))
    if not isinstance(figures, dict):
        stop("%s has no figures" % args.report)

    rows = []
    misses = []
    print("handoff_slack: %-8s %-6s %12s %12s %8s %12s %12s %8s %6s %14s %14s" % (
        "mode", "corner", "setup here", "sign-off", "apart", "hold here", "sign-off", "apart", "open", "test_se setup",
        "test_se hold"))
    for mode in MODES:
        for corner in CORNERS:
            where = "%s at %s" % (mode, corner)

            # The hand-off report's summary line, and its figures with the register data pins that test_se clears
            # held as the sign-off's port hold holds them, which are the ones compared
            path = os.path.join(args.folder, "timing", "%s_%s.rpt" % (mode, corner.lower()))
            if not os.path.isfile(path):
                stop("%s is missing" % path)
            with open(path, errors="replace") as handle:
                report_text = handle.read()
            found = SUMMARY.findall(report_text)
            if len(found) != 1 or found[0][:2] != (mode, corner.lower()):
                stop("%s has no summary line of %s" % (path, where))
            unclocked, unconstrained = int(found[0][4]), int(found[0][5])
            found = EQUIVALENT.findall(report_text)
            if len(found) != 1 or found[0][:2] != (mode, corner.lower()):
                stop("%s has no signoff_equivalent line of %s" % (path, where))
            setup_here = number(found[0][2], path)
            hold_here = number(found[0][3], path)

            # The paths from test_se, which the sign-off never times: none may miss, and capture must have them
            found = TEST_SE.findall(report_text)
            if len(found) != 1 or found[0][:2] != (mode, corner.lower()):
                stop("%s has no test_se_paths line of %s" % (path, where))
            test_se = None
            if found[0][7]:
                if mode in TEST_SE_MODES:
                    misses.append("%s: no path from test_se is timed, although %s frees it" % (where, mode))
            else:
                test_se = {"setup": number(found[0][2], path), "hold": number(found[0][3], path)}
                ends = {"setup": found[0][5], "hold": found[0][6]}
                for side in ("setup", "hold"):
                    if test_se[side] < 0:
                        misses.append("%s: test_se into %s misses %s by %.3f ps"
                                      % (where, ends[side], side, -test_se[side]))

            # The sign-off's figures of the same mode and corner
            signed = {}
            for side in ("setup", "hold"):
                name = "%s_slack_%s_%s_ns" % (side, mode, corner)
                entry = figures.get(name)
                value = entry.get("value") if isinstance(entry, dict) else entry
                if not isinstance(value, (int, float)) or isinstance(value, bool):
                    stop("%s has no figure %s" % (args.report, name))
                signed[side] = value * 1000.0

            setup_apart = abs(setup_here - signed["setup"])
            hold_apart = abs(hold_here - signed["hold"])
            test_se_text = ["%+.3f" % test_se[side] if test_se else "held" for side in ("setup", "hold")]
            print("handoff_slack: %-8s %-6s %+12.3f %+12.3f %8.3f %+12.3f %+12.3f %8.3f %6d %14s %14s" % (
                mode, corner, setup_here, signed["setup"], setup_apart, hold_here, signed["hold"], hold_apart,
                unclocked + unconstrained, *test_se_text))
            for side, here, apart in (("setup", setup_here, setup_apart), ("hold", hold_here, hold_apart)):
                if apart > args.within:
                    misses.append("%s: %s %+.3f ps here, %+.3f ps in the sign-off, %.3f ps apart (at most %g)"
                                  % (where, side, here, signed[side], apart, args.within))
            if unconstrained:
                misses.append("%s: %d endpoints without a check" % (where, unconstrained))
            if unclocked:
                misses.append("%s: %d register clock pins without a clock" % (where, unclocked))
            rows.append([mode, corner, "%.3f" % setup_here, "%.3f" % signed["setup"], "%.3f" % setup_apart,
                         "%.3f" % hold_here, "%.3f" % signed["hold"], "%.3f" % hold_apart, str(unclocked),
                         str(unconstrained), *[value.lstrip("+") for value in test_se_text],
                         "miss" if any(text.startswith(where + ":") for text in misses) else "pass"])

    # Write the table
    with open(args.out, "w") as handle:
        handle.write("# Written by scripts/handoff_slack.py from timing/MODE_CORNER.rpt and %s.\n" % args.report)
        handle.write("# Worst slack in ps; apart is the difference from the sign-off, at most %g ps.\n" % args.within)
        handle.write("# setup_ps and hold_ps are timed with the data pins that test_se clears held, as in the sign-off.\n"
                     "# The test_se columns give the worst slack of the paths from test_se, which the sign-off never\n"
                     "# times and which must not be negative (held: test_se is held at the port in that mode).\n")
        handle.write("mode,corner,setup_ps,signoff_setup_ps,setup_apart_ps,hold_ps,signoff_hold_ps,hold_apart_ps,"
                     "unclocked,unconstrained,test_se_setup_ps,test_se_hold_ps,result\n")
        for row in rows:
            handle.write(",".join(row) + "\n")
    print("handoff_slack: wrote %s" % args.out)

    for text in misses:
        print("FAIL handoff_slack: " + text)
    if misses:
        return 1
    worst = max(max(float(row[4]), float(row[7])) for row in rows)
    print("PASS handoff_slack: %d modes and corners within %g ps of the sign-off (largest difference %.3f ps), "
          "every endpoint checked, no path from test_se missed" % (len(rows), args.within, worst))
    return 0


if __name__ == "__main__":
    sys.exit(main())
