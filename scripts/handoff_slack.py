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
    print("handoff_slack: %-8s %-6s %12s %12s %8s %12s %12s %8s %6s" % (
        "mode", "corner", "setup here", "sign-off", "apart", "hold here", "sign-off", "apart", "open"))
    for mode in MODES:
        for corner in CORNERS:
            where = "%s at %s" % (mode, corner)

            # The hand-off report's summary line
            path = os.path.join(args.folder, "timing", "%s_%s.rpt" % (mode, corner.lower()))
            if not os.path.isfile(path):
                stop("%s is missing" % path)
            with open(path, errors="replace") as handle:
                found = SUMMARY.findall(handle.read())
            if len(found) != 1 or found[0][:2] != (mode, corner.lower()):
                stop("%s has no summary line of %s" % (path, where))
            setup_here = number(found[0][2], path)
            hold_here = number(found[0][3], path)
            unclocked, unconstrained = int(found[0][4]), int(found[0][5])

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
            print("handoff_slack: %-8s %-6s %+12.3f %+12.3f %8.3f %+12.3f %+12.3f %8.3f %6d" % (
                mode, corner, setup_here, signed["setup"], setup_apart, hold_here, signed["hold"], hold_apart,
                unclocked + unconstrained))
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
                         str(unconstrained), "miss" if any(text.startswith(where + ":") for text in misses) else "pass"])

    # Write the table
    with open(args.out, "w") as handle:
        handle.write("# Written by scripts/handoff_slack.py from timing/MODE_CORNER.rpt and %s.\n" % args.report)
        handle.write("# Worst slack in ps; apart is the difference from the sign-off, at most %g ps.\n" % args.within)
        handle.write("mode,corner,setup_ps,signoff_setup_ps,setup_apart_ps,hold_ps,signoff_hold_ps,hold_apart_ps,"
                     "unclocked,unconstrained,result\n")
        for row in rows:
            handle.write(",".join(row) + "\n")
    print("handoff_slack: wrote %s" % args.out)

    for text in misses:
        print("FAIL handoff_slack: " + text)
    if misses:
        return 1
    worst = max(max(float(row[4]), float(row[7])) for row in rows)
    print("PASS handoff_slack: %d modes and corners within %g ps of the sign-off (largest difference %.3f ps), "
          "every endpoint checked" % (len(rows), args.within, worst))
    return 0


if __name__ == "__main__":
    sys.exit(main())
