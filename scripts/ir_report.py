#!/usr/bin/env python3
"""Static drop reports of the hand-off"""

import argparse
import csv
import hashlib
import json
import os
import re
import struct
import sys
import tomllib
import zlib

RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN_UM = 1.0
PIXELS_PER_BIN = 4
MARGIN = 20
TITLE_HEIGHT = 44
BAR_HEIGHT = 18
FOOT_HEIGHT = 56
TEXT_SCALE = 2
EMPTY = (28, 28, 28)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)
FEED = (255, 255, 255)
RAMP = [(0.0, (40, 20, 90)), (0.25, (40, 110, 230)), (0.5, (40, 190, 120)), (0.75, (245, 205, 40)),
        (1.0, (215, 35, 30))]

# 5 x 7 glyphs, one row of five bits a byte, top row first
GLYPHS = {
    " ": "00000000000000", "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808", "8": "0E11110E11110E",
    "9": "0E11110F01020C", "A": "0E1111111F1111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1C12111111121C",
    "E": "1F10101E10101F", "F": "1F10101E101010", "H": "1111111F111111", "I": "0E04040404040E", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010", "R": "1E11111E141211",
    "S": "0F10100E01011E", "T": "1F040404040404", "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A",
    "m": "00001A15151111", ".": "00000000000C0C", ",": "000000000C0408", ":": "000C0C000C0C00", "(": "02040808080402",
    ")": "08040202020408", "%": "18190204081303", "-": "0000001F000000",
}


def fail(text):
    print("FAIL ir_report: " + text)
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail("%s cannot be read: %s" % (path, error))


def read_die(path):
    units = die = None
    with open(path, errors="replace") as handle:
        for line in handle:
            units = units or re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            die = die or re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if (units and die) or line.startswith("COMPONENTS"):
                break
    if not units or not die:
        fail("%s has no UNITS or DIEAREA before its components" % path)
    dbu = float(units.group(1))
    return [int(value) / dbu for value in die.groups()]


def item(check, name, path):
    for entry in check.get("items", []):
        if entry.get("name") == name:
            return entry
    fail("%s has no item %s" % (path, name))


def read_run(mode, folder, def_path, layout_digest, limit_pct, macro_names):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except FileNotFoundError:
        fail("%s is missing" % path)
    except (OSError, ValueError) as error:
        fail("%s cannot be parsed: %s" % (path, error))
    checks = report.get("checks", {})
    figures = report.get("figures", {})
    for check in ("power", "ir"):
        if check not in checks:
            fail("%s has no %s check" % (path, check))
    for figure in ("power_mw", "macro_power_mw", "workload_ns", "ir_drop_mv", "ir_drop_pct"):
        if not isinstance(figures.get(figure), (int, float)):
            fail("%s has no figure %s" % (path, figure))

    # Same layout in every run. A report records the digest of a DEF inside the project only, so a run on another
    # DEF is matched by the path that its layout export read, and that DEF must be older than the export.
    # A whole sign-off also names the earlier release's DEF that its frozen check reads; the layout is the DEF input
    # of the same file name as the final layout
    layouts = [digest_value for name, digest_value in report.get("inputs", {}).items() if name.endswith(".def")]
    if len(layouts) > 1:
        layouts = [digest_value for name, digest_value in report.get("inputs", {}).items()
                   if name.endswith(".def") and os.path.basename(name) == os.path.basename(def_path)]
        if len(layouts) != 1:
            fail("%s names several DEF inputs, and %d of them are named %s, expected one"
                 % (path, len(layouts), os.path.basename(def_path)))
    if layouts and layouts[0] != layout_digest:
        fail("%s was run on another layout (DEF sha256 %s)" % (path, layouts[0]))
    if not layouts:
        export = os.path.join(folder, "layout", "export.tcl")
        try:
            with open(export) as handle:
                found = re.search(r'^set ::so::def "(.+)"$', handle.read(), re.M)
        except OSError as error:
            fail("%s names no DEF input, and %s cannot be read: %s" % (path, export, error))
        if not found:
            fail("%s names no DEF input, and %s names no DEF either" % (path, export))
        if os.path.realpath(found.group(1)) != os.path.realpath(def_path):
            fail("%s read the layout %s, not %s" % (export, found.group(1), def_path))
        if os.path.getmtime(def_path) > os.path.getmtime(export):
            fail("%s was written after the run %s read it" % (def_path, folder))

    # Workload and window
    total = item(checks["power"], "total", path)["text"]
    match = re.match(r"(\S+) mW on the run (.+), mode (\S+), corner (\S+)$", total)
    if not match:
        fail("%s: power total '%s' cannot be parsed" % (path, total))
    workload, run_mode, corner = match.group(2), match.group(3), match.group(4)
    if run_mode != mode:
        fail("%s is a run of mode %s, not %s" % (path, run_mode, mode))
    window = None
    for note in checks["power"].get("notes", []):
        found = re.match(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)$", note)
        if found:
            window = [float(value) for value in found.groups()]
    if window is None:
        fail("%s states no activity window" % path)

    # Macro power beyond the macros' own Liberty power
    instances = os.path.join(folder, "power", "instances.tsv")
    liberty_mw = 0.0
    macros = 0
    try:
        with open(instances) as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        fail("%s cannot be read: %s" % (instances, error))
    if not rows or rows[0][:2] != ["instance", "cell"] or "total_w" not in rows[0]:
        fail("%s has no header with instance, cell and total_w" % instances)
    total_column = rows[0].index("total_w")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(rows[0]):
            fail("%s line %d has %d fields" % (instances, number, len(row)))
        if row[1] in macro_names:
            try:
                liberty_mw += float(row[total_column]) * 1000.0
            except ValueError:
                fail("%s line %d: power '%s' is not a number" % (instances, number, row[total_column]))
            macros += 1
    if macros == 0:
        fail("%s lists no macro of %s" % (instances, ", ".join(sorted(macro_names))))

    # Worst drop of each rail, from the report and from the pin voltages
    supply = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0 if figures["ir_drop_pct"] > 0 else 0.0
    if not 0.5 < supply < 1.0:
        fail("%s: the drop figures give no plausible supply (%s mV at %s%%)" % (path, figures["ir_drop_mv"],
                                                                                figures["ir_drop_pct"]))
    rails = {}
    for rail in RAILS:
        entry = item(checks["ir"], "drop/" + rail, path)
        found = re.match(r"(\S+) % \(at most (\S+)\), (\S+) mV at (.+) \((\S+), (\S+)\)$", entry["text"])
        if not found:
            fail("%s: drop/%s '%s' cannot be parsed" % (path, rail, entry["text"]))
        pct, bar, reported_mv = float(found.group(1)), float(found.group(2)), float(found.group(3))
        if abs(bar - limit_pct) > 1e-9:
            fail("%s judged %s at %s%%, the limits file says %s%%" % (path, rail, bar, limit_pct))
        if entry.get("status") not in ("pass", "fail"):
            fail("%s: drop/%s has status %s" % (path, rail, entry.get("status")))
        points = read_voltages(os.path.join(folder, "ir", rail + ".voltage.csv"), rail)
        drops = [(supply - volts if rail == "VDD" else volts) * 1000.0 for _, _, volts in points]
        worst = max(drops)
        worst_pct = 100.0 * worst / 1000.0 / supply

        # The report rounds its text to about three digits
        if abs(worst - reported_mv) > 0.006 * reported_mv + 0.001 or abs(worst_pct - pct) > 0.001 + 0.0005 * pct:
            fail("%s: the worst %s drop of the pin voltages is %.3f mV (%.4f%%), the report says %s mV (%s%%)"
                 % (path, rail, worst, worst_pct, reported_mv, pct))
        passed = worst_pct <= limit_pct
        if passed != (entry["status"] == "pass"):
            fail("%s: drop/%s is %s in the report, but %.3f mV against %s%% of %.3f V is not"
                 % (path, rail, entry["status"], worst, limit_pct, supply))
        worst_point = points[drops.index(worst)]
        rails[rail] = {"supply": supply, "worst_mv": worst, "worst_pct": worst_pct,
                       "place": found.group(4), "x": worst_point[0], "y": worst_point[1], "passed": passed,
                       "points": [(x, y, drop) for (x, y, _), drop in zip(points, drops)]}

    return {"mode": mode, "folder": folder, "workload": workload, "corner": corner, "window": window,
            "power_mw": figures["power_mw"], "macro_mw": figures["macro_power_mw"], "liberty_macro_mw": liberty_mw,
            "macros": macros, "rails": rails, "verdict": report.get("verdict", "?")}


def read_voltages(path, rail):
    points = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail("%s cannot be read: %s" % (path, error))
    with handle:
        rows = csv.reader(handle)
        if next(rows, None) != VOLTAGE_HEADER:
            fail("%s does not begin with %s" % (path, ",".join(VOLTAGE_HEADER)))
        for number, row in enumerate(rows, 2):
            if len(row) != len(VOLTAGE_HEADER):
                fail("%s line %d has %d fields" % (path, number, len(row)))
            if row[1] != rail:
                fail("%s line %d is a pin of %s" % (path, number, row[1]))
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                fail("%s line %d: '%s' holds a value that is not a number" % (path, number, ",".join(row[3:])))
    if not points:
        fail("%s has no pins" % path)
    return points


def colour(fraction):
    fraction = min(1.0, max(0.0, fraction))
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def box(self, left, top, width, height, shade):
        left, top = max(0, left), max(0, top)
        right, bottom = min(self.width, left + width), min(self.height, top + height)
        for row in range(top, bottom):
            start = (row * self.width + left) * 3
            self.pixels[start:start + (right - left) * 3] = bytes(shade) * (right - left)

    def text(self, left, top, words):
        for character in words:
            if character not in GLYPHS:
                raise ValueError("no glyph for %r" % character)
            rows = bytes.fromhex(GLYPHS[character])
            for row, bits in enumerate(rows):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.box(left + column * TEXT_SCALE, top + row * TEXT_SCALE, TEXT_SCALE, TEXT_SCALE, INK)
            left += 6 * TEXT_SCALE

    def write(self, path, notes):
        rows = b"".join(b"\x00" + bytes(self.pixels[row * self.width * 3:(row + 1) * self.width * 3])
                        for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            for key, value in notes:
                handle.write(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1")))
            handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            handle.write(chunk(b"IEND", b""))


def draw_map(path, run, rail, die, feeds, limit_pct, source):
    left, bottom, right, top = die
    columns = int((right - left) / BIN_UM) + 1
    rows = int((top - bottom) / BIN_UM) + 1
    data = run["rails"][rail]
    worst = data["worst_mv"]
    bins = {}
    for x, y, drop in data["points"]:
        key = (int((x - left) / BIN_UM), int((top - y) / BIN_UM))
        if drop > bins.get(key, -1.0):
            bins[key] = drop

    # Draw the bins, the feed points and the colour bar
    width = columns * PIXELS_PER_BIN + 2 * MARGIN
    height = TITLE_HEIGHT + rows * PIXELS_PER_BIN + FOOT_HEIGHT
    canvas = Canvas(width, height)
    canvas.box(MARGIN, TITLE_HEIGHT, columns * PIXELS_PER_BIN, rows * PIXELS_PER_BIN, EMPTY)
    for (column, row), drop in bins.items():
        canvas.box(MARGIN + column * PIXELS_PER_BIN, TITLE_HEIGHT + row * PIXELS_PER_BIN, PIXELS_PER_BIN,
                   PIXELS_PER_BIN, colour(drop / worst if worst > 0 else 0.0))
    for x, y in feeds:
        canvas.box(MARGIN + int((x - left) / BIN_UM * PIXELS_PER_BIN) - 2,
                   TITLE_HEIGHT + int((top - y) / BIN_UM * PIXELS_PER_BIN) - 2, 5, 5, FEED)
    bar_top = TITLE_HEIGHT + rows * PIXELS_PER_BIN + 10
    bar_width = columns * PIXELS_PER_BIN
    for step in range(bar_width):
        canvas.box(MARGIN + step, bar_top, 1, BAR_HEIGHT, colour(step / (bar_width - 1)))
    limit_mv = limit_pct / 100.0 * data["supply"] * 1000.0
    canvas.text(MARGIN, 12, "%s %s DROP: WORST %.2f mV (%.2f%%), LIMIT %.2f mV (%s%%)"
                % (run["mode"].upper(), rail, worst, data["worst_pct"], limit_mv, limit_pct))
    scale = "%.2f mV" % worst
    canvas.text(MARGIN, bar_top + BAR_HEIGHT + 6, "0 mV")
    canvas.text(MARGIN + bar_width - len(scale) * 6 * TEXT_SCALE, bar_top + BAR_HEIGHT + 6, scale)
    canvas.write(path, [("Title", "ainslie_l2 %s drop, mode %s" % (rail, run["mode"])),
                        ("Software", "Written by scripts/ir_report.py"),
                        ("Source", source),
                        ("Comment", "Each %.0f um square shows the largest drop of its %s pins, from 0 (blue) to the "
                                    "worst drop (red); white dots are the feed points, dark squares hold no pin"
                         % (BIN_UM, rail))])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="MODE=RUN", help="a sign-off run folder of a power workload")
    parser.add_argument("--def", dest="def_path", required=True, help="the final layout that every run read")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the limit, the macros, the feed points and the layout
    limit_pct = read_toml(args.limits).get("limits", {}).get("ir_drop_pct")
    if not isinstance(limit_pct, (int, float)):
        fail("%s has no limits.ir_drop_pct" % args.limits)
    try:
        with open(args.design) as handle:
            macro_names = set(json.load(handle)["macros"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail("%s gives no macros: %s" % (args.design, error))
    sources = read_toml(args.bumps).get("power", {}).get("sources", {})
    feeds = {}
    for rail in RAILS:
        if not sources.get(rail):
            fail("%s has no power.sources.%s" % (args.bumps, rail))
        feeds[rail] = [(point[1], point[2]) for point in sources[rail]]
    if not os.path.isfile(args.def_path):
        fail("the layout %s is missing" % args.def_path)
    die = read_die(args.def_path)
    layout_digest = digest(args.def_path)
    print("ir_report: layout %s, sha256 %s" % (args.def_path, layout_digest))

    # Read every run before writing anything
    runs = []
    for argument in args.runs:
        mode, _, folder = argument.partition("=")
        if not mode or not folder:
            fail("'%s' is not MODE=RUN" % argument)
        print("ir_report: reading mode %s from %s" % (mode, folder))
        runs.append(read_run(mode, folder, args.def_path, layout_digest, limit_pct, macro_names))

    # Write a map of each rail and a report of each mode
    os.makedirs(args.out, exist_ok=True)
    summary = []
    misses = []
    for run in runs:
        source = "sign-off run %s (report.json, ir/VDD.voltage.csv, ir/VSS.voltage.csv) on %s, sha256 %s" % (
            run["folder"], args.def_path, layout_digest)
        for rail in RAILS:
            picture = os.path.join(args.out, "%s_%s.png" % (run["mode"], rail))
            draw_map(picture, run, rail, die, feeds[rail], limit_pct, source)
            print("ir_report: wrote %s" % picture)
        start, end, length = run["window"]
        added = run["macro_mw"] - run["liberty_macro_mw"]
        supply = run["rails"]["VDD"]["supply"]
        limit_mv = limit_pct / 100.0 * supply * 1000.0
        lines = [
            "ainslie_l2 static drop, mode %s" % run["mode"],
            "",
            "Written by scripts/ir_report.py from the %s" % source,
            "",
            "Workload        run %s, mode %s, corner %s" % (run["workload"], run["mode"], run["corner"]),
            "Window          %g to %g ns (%g ns) of the run's %g ns" % (start, end, end - start, length),
            "Power           %.2f mW" % run["power_mw"],
            "Macro power     %.2f mW: %.2f mW of the macros' Liberty power and %.2f mW added, %.3f mW for each "
            "of %d macros on average" % (run["macro_mw"], run["liberty_macro_mw"], added, added / run["macros"],
                                         run["macros"]),
            "Supply          %.3f V" % supply,
            "Limit           %s%% of the supply at the workload's own power, %.2f mV" % (limit_pct, limit_mv),
            "",
            "Rail  Worst drop (mV)  Drop (%% of %.2f V)  Limit (%%)  Result  Worst pin" % supply,
        ]
        for rail in RAILS:
            data = run["rails"][rail]
            result = "pass" if data["passed"] else "MISS"
            if not data["passed"]:
                misses.append("%s %s" % (run["mode"], rail))
            lines.append("%-4s  %15.3f  %18.3f  %9s  %-6s  %s (%.3f, %.3f)" % (
                rail, data["worst_mv"], data["worst_pct"], limit_pct, result, data["place"], data["x"], data["y"]))
            summary.append([run["mode"], run["workload"], "%g" % start, "%g" % end, "%.3f" % run["power_mw"],
                            "%.3f" % run["macro_mw"], "%.3f" % added, rail, "%.3f" % data["worst_mv"],
                            "%.3f" % data["worst_pct"], "%s" % limit_pct, "%.2f" % limit_mv, result,
                            "%s_%s.png" % (run["mode"], rail), run["folder"]])
        lines += ["", "Maps            %s_VDD.png, %s_VSS.png" % (run["mode"], run["mode"]), ""]
        report = os.path.join(args.out, "%s.txt" % run["mode"])
        with open(report, "w") as handle:
            handle.write("\n".join(lines))
        print("ir_report: wrote %s" % report)
        for rail in RAILS:
            data = run["rails"][rail]
            print("ir_report: mode %s %s: %.2f mW, worst drop %.3f mV (%.3f%%), limit %s%%: %s" % (
                run["mode"], rail, run["power_mw"], data["worst_mv"], data["worst_pct"], limit_pct,
                "pass" if data["passed"] else "MISS"))

    # Summary of every mode
    table = os.path.join(args.out, "summary.csv")
    with open(table, "w", newline="") as handle:
        handle.write("# Written by scripts/ir_report.py from the sign-off runs named in the last column, on %s, "
                     "sha256 %s\n" % (args.def_path, layout_digest))
        writer = csv.writer(handle)
        writer.writerow(["mode", "workload", "window_start_ns", "window_end_ns", "power_mw", "macro_power_mw",
                         "macro_added_mw", "rail", "worst_drop_mv", "worst_drop_pct", "limit_pct", "limit_mv",
                         "result", "map", "run"])
        writer.writerows(summary)
    print("ir_report: wrote %s" % table)

    if misses:
        print("MISS ir_report: over the limit of %s%%: %s" % (limit_pct, ", ".join(misses)))
        return 1
    print("PASS ir_report: every rail of %s within %s%%" % (", ".join(run["mode"] for run in runs), limit_pct))
    return 0


if __name__ == "__main__":
    sys.exit(main())
