#!/usr/bin/env python3
"""Sign-off parasitics for the hand-off"""

import argparse
import glob
import hashlib
import json
import os
import shutil
import sys


def fail(text):
    print("FAIL handoff_spef: " + text)
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def spef_design(path):
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle):
            if line.startswith("*DESIGN "):
                return line.split(None, 1)[1].strip().strip('"')
            if number > 50:
                break
    return None


def def_design(path):
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle):
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) >= 2:
                return words[1]
            if number > 200:
                break
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of the whole sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--name", help="the DEF's name among the report's inputs (default: --def)")
    parser.add_argument("--out", required=True, help="the copy, beside the final DEF")
    parser.add_argument("--verify", action="store_true", help="check an earlier copy instead of copying")
    args = parser.parse_args()
    name = args.name or args.def_file

    # Read the sign-off report
    report_path = os.path.join(args.run, "report.json")
    if not os.path.isfile(report_path):
        fail("%s is missing: run make signoff first" % report_path)
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except ValueError as error:
        fail("%s does not parse: %s" % (report_path, error))
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        fail("%s has no inputs map" % report_path)
    print("handoff_spef: sign-off %s, verdict %s" % (report.get("name", "?"), report.get("verdict", "?")))

    # The DEF must be the one that the sign-off extracted
    if name not in inputs:
        listed = sorted(key for key in inputs if key.endswith(".def"))
        fail("%s is not among the inputs of %s, whose DEFs are %s" % (name, report_path, ", ".join(listed) or "none"))
    if not os.path.isfile(args.def_file):
        fail("%s is missing" % args.def_file)
    layout = digest(args.def_file)
    if layout != inputs[name]:
        fail("%s has sha256 %s, but the sign-off in %s read %s with sha256 %s: run make signoff on this layout"
             % (args.def_file, layout, args.run, name, inputs[name]))
    print("handoff_spef: %s sha256 %s, as the sign-off read it" % (args.def_file, layout))

    # Every corner reads one extraction, since the kit has one set of RC rules; refuse corners that differ
    corners = sorted(glob.glob(os.path.join(args.run, "parasitics", "*.spef")))
    if not corners:
        fail("%s has no parasitics/*.spef" % args.run)
    hashes = {path: digest(path) for path in corners}
    for path in corners:
        print("handoff_spef: %s sha256 %s" % (path, hashes[path]))
    if len(set(hashes.values())) != 1:
        fail("the sign-off's corners have different parasitics (%s), and the hand-off delivers one SPEF"
             % ", ".join(os.path.basename(path) for path in corners))
    slow = [path for path in corners if os.path.basename(path) == "SS.spef"]
    source = (slow or corners)[0]
    wanted = hashes[source]
    design = def_design(args.def_file)
    if spef_design(source) != design:
        fail("%s is of design %s, the DEF of %s" % (source, spef_design(source), design))

    # Copy beside the DEF, or check the copy made after the sign-off
    if os.path.dirname(os.path.abspath(args.out)) != os.path.dirname(os.path.abspath(args.def_file)):
        fail("%s does not lie beside %s" % (args.out, args.def_file))
    if args.verify:
        if not os.path.isfile(args.out):
            fail("%s is missing: run make handoff-spef after the sign-off" % args.out)
    else:
        partial = args.out + ".partial"
        shutil.copyfile(source, partial)
        os.replace(partial, args.out)
        print("handoff_spef: copied %s to %s" % (source, args.out))
    copied = digest(args.out)
    if copied != wanted:
        fail("%s has sha256 %s, the sign-off's extraction %s: run make handoff-spef" % (args.out, copied, wanted))
    print("PASS handoff_spef: %s is the sign-off's extraction of %s (%d corners, one file)"
          % (args.out, args.def_file, len(corners)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
