#!/usr/bin/env python3
"""The clock arrival that a block's timing view carries, against a reference view: for each clock,
the clock-to-output arcs of the outputs that its registers drive, whose delays hold the clock's
insertion to those registers. The mean change of these arcs over all outputs of a clock, at the
middle of each table, is the change in mean arrival that the chip sees at those registers. Prints
one verdict line for each clock and a summary; exits 1 where a mean change exceeds the limit, where
a clock has no such arc, or where the two views do not list the same arcs."""

import argparse
import re
import sys


def groups(text, kind):
    """(argument, body) of each group of that kind at this level of text"""
    out = []
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind, text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        out.append((match.group(1), text[match.end():index - 1]))
    return out


def middle(body, table):
    found = groups(body, table)
    if not found:
        return None
    values = re.search(r"values\s*\((.*?)\)\s*;", found[0][1], re.S)
    if not values:
        raise SystemExit(f"FAIL: a {table} table without values")
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
    row = rows[len(rows) // 2]
    return row[len(row) // 2]


def arcs(path):
    with open(path) as text:
        content = text.read()
    result = {}
    for pin, body in groups(content, "pin"):
        if not re.search(r"direction\s*:\s*output", body):
            continue
        for _, timing in groups(body, "timing"):
            related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not related or not kind or kind.group(1) not in ("rising_edge", "falling_edge"):
                continue
            for table in ("cell_rise", "cell_fall"):
                value = middle(timing, table)
                if value is not None:
                    result[(related.group(1), pin, kind.group(1), table)] = value
    if not result:
        raise SystemExit(f"FAIL: {path} has no clock-to-output arc")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--limit-ps", type=float, default=10.0)
    parser.add_argument("--unit-ps", type=float, default=1000.0, help="ps in one time unit of the views")
    parser.add_argument("--name", default="liberty_arrival")
    args = parser.parse_args()
    reference = arcs(args.reference)
    view = arcs(args.view)
    if set(reference) != set(view):
        print(f"FAIL {args.name}: the views list different clock-to-output arcs "
              f"({len(set(reference) ^ set(view))} differ)")
        sys.exit(1)
    status = 0
    lines = []
    for clock in args.clocks:
        keys = [key for key in reference if key[0] == clock]
        if not keys:
            print(f"FAIL {args.name}: no clock-to-output arc of {clock}")
            sys.exit(1)
        changes = [(view[key] - reference[key]) * args.unit_ps for key in keys]
        mean = sum(changes) / len(changes)
        outputs = len({key[1] for key in keys})
        verdict = "within" if abs(mean) <= args.limit_ps else "beyond"
        if abs(mean) > args.limit_ps:
            status = 1
        lines.append(f"{clock}: {outputs} outputs, mean change {mean:+.2f} ps (from {min(changes):+.2f} to "
                     f"{max(changes):+.2f}), {verdict} {args.limit_ps:g} ps")
    print(f"{'PASS' if status == 0 else 'FAIL'} {args.name}: {args.view} against {args.reference}: " + "; ".join(lines))
    sys.exit(status)


if __name__ == "__main__":
    main()
