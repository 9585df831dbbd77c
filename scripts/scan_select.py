#!/usr/bin/env python3
"""Scan-select proof behind the shift constraints.

constraints/shift.sdc holds at 0 the functional D pin of every register whose SE pin the shift constants hold
at 1. That is sound only if, with SE = 1, the register's next state does not depend on D. This script reads the
next_state function of every scan cell (a cell with pins D, SI and SE) in the given Liberty files and evaluates it
over every value of its inputs: with SE = 1 the next state must not change with D, and with SE = 0 it must not
change with SI. Any other result, a function that cannot be read, or no scan cell at all, fails.
"""
import argparse
import fnmatch
import gzip
import itertools
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cells_of(text):
    """Yield the name and body of each cell group."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        depth = 1
        at = match.end()
        while depth and at < len(text):
            if text[at] == "{":
                depth += 1
            elif text[at] == "}":
                depth -= 1
            at += 1
        if depth:
            raise ValueError(f"cell {match.group(1)} is not closed")
        yield match.group(1), text[match.end():at - 1]


def to_python(expression, names):
    """Translate a Liberty Boolean expression over the given names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^&|()']|\s+", expression)
    if "".join(tokens) != expression:
        raise ValueError(f"cannot read the function {expression!r}")
    words = {"!": " not ", "*": " and ", "&": " and ", "+": " or ", "|": " or ", "^": " != "}
    out = []
    for token in tokens:
        if token.isspace():
            continue
        if token == "'":
            raise ValueError(f"postfix negation is not read: {expression!r}")
        if token in words:
            out.append(words[token])
        elif token in "()":
            out.append(token)
        elif token in names:
            out.append(f"v[{token!r}]")
        else:
            raise ValueError(f"unknown name {token} in {expression!r}")
    return "".join(out)


def pins_of(body):
    return set(re.findall(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", body))


def check_cell(name, body):
    """List what is wrong with one scan cell."""
    state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", body)
    if not state:
        return [f"{name}: no next_state function"]
    used = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", state.group(1)))
    inputs = sorted(pin for pin in pins_of(body) if pin in used)
    code = to_python(state.group(1), set(inputs))
    failures = []
    for select, free in ((1, "D"), (0, "SI")):
        rest = [pin for pin in inputs if pin not in ("SE", free)]
        for values in itertools.product((False, True), repeat=len(rest)):
            v = dict(zip(rest, values))
            v["SE"] = bool(select)
            results = set()
            for value in (False, True):
                v[free] = value
                results.add(bool(eval(code, {}, {"v": v})))
            if len(results) != 1:
                held = ", ".join(f"{pin}={int(value)}" for pin, value in zip(rest, values))
                failures.append(f"{name}: with SE = {select} the next state depends on {free} ({held})")
                break
    return failures


def main():
    parser = argparse.ArgumentParser(description="Scan cells store SI with SE = 1 and D with SE = 0")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--cells", default="*", help="only cells whose name matches this pattern")
    args = parser.parse_args()

    # Check every scan cell of every file
    checked = 0
    failures = []
    for path in args.liberty:
        print(f"scan_select: reading {path}")
        try:
            for name, body in cells_of(read_text(path)):
                if fnmatch.fnmatch(name, args.cells) and {"D", "SI", "SE"} <= pins_of(body):
                    checked += 1
                    failures += check_cell(name, body)
        except (OSError, ValueError) as error:
            failures.append(f"{path}: {error}")

    # Report
    for failure in failures:
        print(f"FAIL scan_select: {failure}")
    if not checked:
        print("FAIL scan_select: no scan cell found")
        return 1
    if failures:
        return 1
    print(f"PASS scan_select: {checked} scan cells store SI and not D with SE = 1, and D and not SI with SE = 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
