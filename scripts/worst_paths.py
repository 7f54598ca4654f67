#!/usr/bin/env python3
"""Worst setup and hold paths of each level's last sign-off, read from its own timing reports."""

import argparse
import json
import os
import re
import sys

MODES = {"tseq_tile": ("func", "shift"), "tseq_top": ("func", "twotile", "shift")}
CHECKS = (("setup", "SS"), ("setup", "TT"), ("setup", "FF"), ("hold", "SS"), ("hold", "FF"))
PATH_TYPE = {"setup": "max", "hold": "min"}
ITEM_KINDS = {"setup": ("setup", "recovery", "output_setup", "gating_setup"),
              "hold": ("hold", "removal", "output_hold", "gating_hold")}
TOLERANCE_NS = 0.0001
# Times are printed to 0.1 ps, so a running sum may be off by one step and a half
STEP_NS = 0.00016

PIN_ROW = re.compile(r"^\s*(?:(\d+)\s+(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)"
                     r"\s+([\^v])\s+(\S+)\s+\((.+)\)$")
KEY_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?"
                     r"(clock (\S+) \((?:rise|fall) edge\)|clock source latency"
                     r"|clock network delay \((?:ideal|propagated)\)"
                     r"|input external delay|output external delay|clock uncertainty|clock reconvergence pessimism"
                     r"|library (?:setup|hold) time|max_delay|min_delay)$")
TOTAL_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)$")
SLACK_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
COLUMNS = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE = re.compile(r"^-+$")
NAMED = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$")
ITEM_TEXT = re.compile(r"^(-?[\d.]+) ns .*?, (\S+) to (\S+)$")
CONSTRAINT_ROWS = ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
                   "output external delay", "max_delay", "min_delay")


class Failed(Exception):
    pass


class Row:
    def __init__(self, number, delay, time, text, pin=None, fanout=None):
        self.number, self.delay, self.time, self.text = number, delay, time, text
        self.pin, self.fanout = pin, fanout


def read_row(number, line):
    match = PIN_ROW.match(line)
    if match:
        fanout = int(match.group(1)) if match.group(1) else None
        return Row(number, float(match.group(4)), float(match.group(5)), match.group(8),
                   pin=match.group(7), fanout=fanout)
    match = KEY_ROW.match(line)
    if match:
        return Row(number, float(match.group(1)), float(match.group(2)),
                   "clock edge" if match.group(4) else match.group(3))
    return None


# Report reading

def read_named(lines, at, word, path):
    match = NAMED.match(lines[at]) if at < len(lines) else None
    if not match or match.group(1) != word:
        seen = lines[at].strip()[:80] if at < len(lines) else "the end"
        raise Failed(f"{path}:{at + 1}: expected '{word}:', found '{seen}'")
    name, what = match.group(2), match.group(3)
    at += 1
    if what is None:
        more = re.match(r"^\s+\((.+)\)$", lines[at]) if at < len(lines) else None
        if not more:
            raise Failed(f"{path}:{at + 1}: {word} {name} has no description")
        what = more.group(1)
        at += 1
    return name, what, at


def read_section(lines, at, total, path):
    rows = []
    while at < len(lines):
        line = lines[at]
        end = TOTAL_ROW.match(line)
        if end:
            if end.group(2) != total:
                raise Failed(f"{path}:{at + 1}: '{end.group(2)}' where '{total}' was expected")
            return rows, float(end.group(1)), at + 1
        row = read_row(at + 1, line)
        if row is None:
            raise Failed(f"{path}:{at + 1}: cannot read '{line.strip()[:100]}'")
        last = rows[-1].time if rows else 0.0
        if abs(last + row.delay - row.time) > STEP_NS:
            raise Failed(f"{path}:{at + 1}: time {row.time} is not {last} plus the delay {row.delay}")
        rows.append(row)
        at += 1
    raise Failed(f"{path}: the report ends before '{total}'")


def expect(lines, at, pattern, what, path):
    if at >= len(lines):
        raise Failed(f"{path}: the report ends where {what} was expected")
    match = pattern.match(lines[at])
    if not match:
        raise Failed(f"{path}:{at + 1}: expected {what}, found '{lines[at].strip()[:80]}'")
    return match, at + 1


def read_path(lines, at, path):
    first = at
    start, start_what, at = read_named(lines, at, "Startpoint", path)
    end, end_what, at = read_named(lines, at, "Endpoint", path)
    group, at = expect(lines, at, re.compile(r"^Path Group: (.+)$"), "'Path Group:'", path)
    kind, at = expect(lines, at, re.compile(r"^Path Type: (max|min)$"), "'Path Type:'", path)
    _, at = expect(lines, at, re.compile(r"^$"), "a blank line", path)
    _, at = expect(lines, at, COLUMNS, "the column heads", path)
    _, at = expect(lines, at, RULE, "a rule", path)
    arrival, arrival_time, at = read_section(lines, at, "data arrival time", path)
    _, at = expect(lines, at, re.compile(r"^$"), "a blank line", path)
    required, required_time, at = read_section(lines, at, "data required time", path)
    _, at = expect(lines, at, RULE, "a rule", path)
    again, at = expect(lines, at, TOTAL_ROW, "the required time again", path)
    back, at = expect(lines, at, TOTAL_ROW, "the arrival time again", path)
    _, at = expect(lines, at, RULE, "a rule", path)
    slack, at = expect(lines, at, SLACK_ROW, "the slack line", path)

    if not arrival or not required:
        raise Failed(f"{path}:{first + 1}: path has an empty section")
    if abs(arrival_time - arrival[-1].time) > STEP_NS or abs(required_time - required[-1].time) > STEP_NS:
        raise Failed(f"{path}:{first + 1}: totals differ from the last rows")
    if abs(float(again.group(1)) - required_time) > STEP_NS or abs(float(back.group(1)) + arrival_time) > STEP_NS:
        raise Failed(f"{path}:{first + 1}: the summary repeats other totals")
    value = float(slack.group(1))
    margin = required_time - arrival_time if kind.group(1) == "max" else arrival_time - required_time
    if abs(margin - value) > STEP_NS:
        raise Failed(f"{path}:{first + 1}: slack {value} is not the difference of {required_time} and {arrival_time}")
    return {"start": start, "start_what": start_what, "end": end, "end_what": end_what, "group": group.group(1),
            "type": kind.group(1), "arrival": arrival, "required": required, "slack": value,
            "lines": (first, at), "slack_line": at}, at


def read_report(path, path_type):
    if not os.path.isfile(path):
        raise Failed(f"timing report {path} is missing")
    with open(path) as text:
        lines = [line.rstrip("\n") for line in text]
    paths, at = [], 0
    while at < len(lines):
        line = lines[at]
        if not line.strip() or line.startswith("[WARNING "):
            at += 1
        elif line.startswith("Startpoint: "):
            found, at = read_path(lines, at, path)
            if found["type"] != path_type:
                raise Failed(f"{path}: a {found['type']} path in a report of {path_type} paths")
            paths.append(found)
        else:
            raise Failed(f"{path}:{at + 1}: cannot read '{line.strip()[:100]}'")
    if not paths:
        raise Failed(f"{path} holds no path")
    return lines, paths


# Terms of one path

def index_of(rows, texts):
    for number, row in enumerate(rows):
        if row.text in texts:
            return number
    return None


def terms(found, side, path):
    arrival, required = found["arrival"], found["required"]
    where = f"{path}:{found['lines'][0] + 1}"
    edge = next((row for row in arrival if row.text == "clock edge"), None)
    external = index_of(arrival, ("input external delay",))
    if external is not None:
        if external == 0:
            raise Failed(f"{where}: input external delay with no clock before it")
        launch_row, data = arrival[external - 1], arrival[external + 1:]
        budget = ("in", arrival[external].delay)
    else:
        launch_at = next((number for number, row in enumerate(arrival)
                          if row.pin and row.pin.startswith(found["start"] + "/")), None)
        if launch_at is None:
            raise Failed(f"{where}: no clock pin of {found['start']} in the launch path")
        launch_row, data, budget = arrival[launch_at], arrival[launch_at + 1:], None
    if not data or data[-1].fanout is not None or data[-1].pin is None:
        raise Failed(f"{where}: the data path does not end at a pin")

    capture_edge = next((row for row in required if row.text == "clock edge"), None)
    first = index_of(required, CONSTRAINT_ROWS)
    if first is None:
        raise Failed(f"{where}: no uncertainty, library time, external delay or bound in the required path")
    capture_row = next((row for row in reversed(required[:first]) if row.pin), None)
    rows = {row.text: row for row in required}

    output = rows.get("output external delay")
    if output is not None:
        budget = ("out", -output.delay)
    bound = rows.get("max_delay") or rows.get("min_delay")
    library = rows.get(f"library {side} time")
    uncertainty = rows.get("clock uncertainty")
    pessimism = rows.get("clock reconvergence pessimism")
    launch = launch_row.time - edge.time if edge else None
    capture = capture_row.time - capture_edge.time if capture_edge and capture_row else None
    hold_buffers = [row for row in data if row.fanout is not None and row.pin.split("/")[0].startswith("hold")]
    return {
        "launch": launch, "launch_pin": launch_row.pin or launch_row.text,
        "capture": capture, "capture_pin": capture_row.pin if capture_row else None,
        "skew": capture - launch if launch is not None and capture is not None else None,
        "credit": None if pessimism is None else (pessimism.delay if side == "setup" else -pessimism.delay),
        "budget": budget, "bound": bound.delay if bound else None,
        "cells": sum(row.delay for row in data if row.fanout is not None),
        "wires": sum(row.delay for row in data if row.fanout is None),
        "data": data[-1].time - (data[0].time - data[0].delay),
        "hold_buffers": (len(hold_buffers), sum(row.delay for row in hold_buffers)),
        "uncertainty": abs(uncertainty.delay) if uncertainty else None,
        "library": abs(library.delay) if library else None,
        "end_pin": data[-1].pin, "data_rows": data, "launch_row": launch_row, "capture_row": capture_row,
        "external_row": arrival[external] if external is not None else None,
        "constraint_rows": [row for row in required[first:] if row.text in CONSTRAINT_ROWS],
    }


def excerpt(lines, found, parts):
    """Verbatim lines around the path: its ends, the largest delay steps and the slack."""
    first, _ = found["lines"]
    header = next(number for number in range(first, found["lines"][1]) if COLUMNS.match(lines[number]))
    chosen = set(range(first, header + 1))
    data = parts["data_rows"]
    rows = [parts["launch_row"], data[0], data[-1]] + sorted(data[:-1], key=lambda row: -row.delay)[:3]
    rows += [parts["external_row"], parts["capture_row"]] + parts["constraint_rows"]
    chosen.update(row.number - 1 for row in rows if row is not None)
    chosen.add(data[-1].number)
    chosen.add(found["slack_line"] - 1)
    picked, last = [], None
    for number in sorted(chosen):
        if last is not None and number > last + 1:
            picked.append("   ...")
        picked.append(lines[number])
        last = number
    return picked


# Sign-off figures

def read_figures(path):
    if not os.path.isfile(path):
        raise Failed(f"sign-off report {path} is missing")
    try:
        with open(path) as text:
            report = json.load(text)
    except ValueError as fault:
        raise Failed(f"{path} cannot be read: {fault}")
    if "figures" not in report or "checks" not in report or "slack" not in report["checks"]:
        raise Failed(f"{path} has no figures or no slack check")
    return report


def signoff_item(report, side, mode, corner, path):
    """The sign-off's own worst item of this kind, mode and corner, with its start and end."""
    items = []
    for item in report["checks"]["slack"].get("items", []):
        kind, _, rest = item.get("name", "").partition("/")
        if kind in ITEM_KINDS[side] and rest == f"{mode}/{corner}":
            match = ITEM_TEXT.match(item.get("text", ""))
            if not match:
                raise Failed(f"{path}: cannot read the slack item {item.get('name')}: '{item.get('text')}'")
            items.append((float(match.group(1)), match.group(2), match.group(3), item["name"]))
    if not items:
        raise Failed(f"{path} lists no {side} slack item for {mode} at {corner}")
    return min(items)


def named_alike(found, parts, item):
    _, start, end, _ = item
    return (start == found["start"] or start.startswith(found["start"] + "/")) and end == parts["end_pin"]


# Output

def ps(value, sign=False):
    if value is None:
        return "-"
    text = f"{value * 1000:+.1f}" if sign else f"{value * 1000:.1f}"
    return text.replace("-0.0", "0.0").replace("+0.0", "0.0")


def budget_text(parts):
    if parts["budget"]:
        direction, value = parts["budget"]
        return f"{direction} {ps(value)}"
    return "-"


def launch_text(parts):
    if parts["launch"] is None:
        return "not counted"
    return ps(parts["launch"])


def capture_text(parts):
    if parts["capture"] is not None:
        return ps(parts["capture"])
    if parts["bound"] is not None:
        return f"bound {ps(parts['bound'])}"
    return "-"


def literal(lines):
    return ["::", ""] + [f"   {line}" if line else "" for line in lines] + [""]


def list_table(heads, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [heads] + rows:
        out.append(f"   * - {row[0]}")
        out += [f"     - {cell}" for cell in row[1:]]
    return out + [""]


def code(name):
    return f"``{name}``"


def write_rst(output, shown_build, cases, runs):
    key_rows, term_rows, sections = [], [], []
    for case in cases:
        parts, found = case["parts"], case["found"]
        key = f"{case['level']} {case['mode']} {case['corner']} {case['side']}"
        start = code(found["start"])
        if parts["external_row"] is not None:
            start += f" (budget from {code(parts['launch_pin'])})"
        end = code(parts["end_pin"])
        if parts["budget"] and parts["budget"][0] == "out":
            end += f" (budget to {code(parts['capture_pin'])})"
        key_rows.append([key, found["group"], start, end, ps(found["slack"], sign=True),
                         f"{case['figure'] * 1000:+.3f}"])
        count, delay = parts["hold_buffers"]
        term_rows.append([key, launch_text(parts), capture_text(parts), ps(parts["skew"], sign=True),
                          ps(parts["credit"]), budget_text(parts), ps(parts["data"]), ps(parts["cells"]),
                          ps(parts["wires"]), f"{count} ({ps(delay)})" if count else "0",
                          ps(parts["uncertainty"]), ps(parts["library"])])
        title = f"{key}"
        sections += [title, "~" * len(title), "",
                     f"Lines {found['lines'][0] + 1} to {found['slack_line']} of {code(case['shown'])}, in part:", ""]
        sections += literal(case["excerpt"])

    run_lines = [f"{level}: verdict {verdict}, ``final.gds`` {digest[:12]}" for level, verdict, digest in runs]
    text = [
        f".. Generated by scripts/worst_paths.py from {shown_build}/LEVEL/signoff/timing/MODE/CORNER/setup.rpt "
        f"and hold.rpt, checked against {shown_build}/LEVEL/signoff/report.json. Run the script again to change it.",
        "",
        "Worst paths of the sign-off",
        "===========================",
        "",
        "Each row is the path of lowest slack in the sign-off's own path report of one mode and corner, setup at SS, "
        "TT and FF and hold at SS and FF.",
        "The script reads every path of the report, and the slack it finds agrees within 0.1 ps with the figure "
        "that the same run wrote into its report.json, which is given beside it (Figure).",
        "The reports are those of the runs whose report.json names these layouts (sha256 of the GDS, "
        "as the sign-off recorded it):",
        "",
    ] + [f"* {line}" for line in run_lines] + [
        "",
        "Times are in ps and the reports give them to 0.1 ps.",
        "",
    ] + list_table(["Case", "Group", "Start", "End", "Slack", "Figure"], key_rows) + [
        "Launch and capture are the clock arrivals at the start and end registers, counted from their clock edges.",
        "A path from an input port launches at the register that its budget is referenced to, and a path to an "
        "output port is captured at that register.",
        "A path under a maximum delay with clock latency ignored counts no launch and no capture arrival.",
        "Skew is capture minus launch, and CRPR is the credit for the clock path common to both, "
        "as the report gave it.",
        "",
        "Cells sums the rows of the data path that drive a net, the input port's own row (its driving cell) "
        "included, and Wires the rows at an input pin.",
        "The reports list no input pin inside the path, so the wire into each cell is counted with that cell and "
        "Wires holds only the last net, into the end point.",
        "Hold buffers are the cells of the data path named by hold repair, with their share of Cells.",
        "",
    ] + list_table(["Case", "Launch", "Capture", "Skew", "CRPR", "Port budget", "Data", "Cells", "Wires",
                    "Hold buffers", "Uncertainty", "Library"], term_rows) + [
        "Excerpts",
        "--------",
        "",
    ] + sections
    temporary = output + ".new"
    with open(temporary, "w") as out:
        out.write("\n".join(text).rstrip("\n") + "\n")
    os.replace(temporary, output)


def print_case(case):
    parts, found = case["parts"], case["found"]
    count, delay = parts["hold_buffers"]
    print(f"{case['level']} {case['mode']} {case['corner']} {case['side']}: "
          f"slack {ps(found['slack'], sign=True)} ps, group {found['group']}, {case['shown']}")
    print(f"  start {found['start']} ({found['start_what']}), launch clock at {parts['launch_pin']} "
          f"{launch_text(parts)} ps")
    print(f"  end {parts['end_pin']} ({found['end_what']}), capture clock at {parts['capture_pin'] or 'none'} {capture_text(parts)} ps, "
          f"skew {ps(parts['skew'], sign=True)} ps, "
          f"CRPR {ps(parts['credit'])} ps")
    print(f"  data {ps(parts['data'])} ps: cells {ps(parts['cells'])}, wires {ps(parts['wires'])}, "
          f"hold buffers {count} ({ps(delay)}); port budget {budget_text(parts)}")
    print(f"  uncertainty {ps(parts['uncertainty'])} ps, library {case['side']} time "
          f"{ps(parts['library']) + ' ps' if parts['library'] is not None else 'none'}")
    apart = abs(found["slack"] - case["figure"]) * 1000
    print(f"  report.json {case['figure_key']} {case['figure']}, off by {apart:.3f} ps")
    for line in case["excerpt"]:
        print(f"    {line}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="folder holding LEVEL/signoff of both levels")
    parser.add_argument("--tile", default="tseq_tile", help="build folder of the tile: release 1.0's or a speed grade's")
    parser.add_argument("--top", default="tseq_top", help="build folder of the top: release 1.0's, an ECO's or a speed grade's")
    parser.add_argument("--output", default="runs/worst_paths.rst")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL/MODE/CORNER/CHECK=FILE",
                        help="read this file in place of one of the sign-off's reports")
    args = parser.parse_args()

    try:
        levels = {args.tile: MODES["tseq_tile"], args.top: MODES["tseq_top"]}
        swaps = {}
        keys = {f"{level}/{mode}/{corner}/{side}" for level, modes in levels.items() for mode in modes
                for side, corner in CHECKS}
        for item in args.report:
            key, _, path = item.partition("=")
            if key not in keys or not path:
                raise Failed(f"--report {item}: name one of {', '.join(sorted(keys))} and a file")
            swaps[key] = path

        here = os.path.realpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build"))
        shown_build = "build" if os.path.realpath(args.build) == here else args.build
        cases, runs = [], []
        for level, modes in levels.items():
            folder = os.path.join(args.build, level, "signoff")
            report_path = os.path.join(folder, "report.json")
            report = read_figures(report_path)
            gds = report.get("inputs", {}).get(f"build/{level}/final.gds")
            if not gds:
                raise Failed(f"{report_path} names no final.gds among its inputs")
            runs.append((level, report.get("verdict", "unknown"), gds))
            for mode in modes:
                for side, corner in CHECKS:
                    key = f"{level}/{mode}/{corner}/{side}"
                    path = swaps.get(key, os.path.join(folder, "timing", mode, corner, f"{side}.rpt"))
                    shown = path.replace(args.build, shown_build, 1) if path.startswith(args.build) else path
                    lines, paths = read_report(path, PATH_TYPE[side])
                    figure_key = f"{side}_slack_{mode}_{corner}_ns"
                    if figure_key not in report["figures"]:
                        raise Failed(f"{report_path} has no figure {figure_key}")
                    figure = float(report["figures"][figure_key])
                    worst = min(found["slack"] for found in paths)
                    if abs(worst - figure) > TOLERANCE_NS + 1e-9:
                        raise Failed(f"{key}: worst slack {worst:.4f} ns in {path}, but {figure_key} is {figure} "
                                     f"in {report_path}, {abs(worst - figure) * 1000:.2f} ps apart")
                    item = signoff_item(report, side, mode, corner, report_path)
                    tied = [(found, terms(found, side, path)) for found in paths
                            if abs(found["slack"] - worst) <= TOLERANCE_NS + 1e-9]
                    named = [pair for pair in tied if named_alike(pair[0], pair[1], item)]
                    if not named:
                        raise Failed(f"{key}: the worst path of {path} runs from {tied[0][0]['start']} to "
                                     f"{tied[0][1]['end_pin']}, and the sign-off's item {item[3]} "
                                     f"from {item[1]} to {item[2]}")
                    found, parts = named[0]
                    cases.append({"level": level, "mode": mode, "corner": corner, "side": side, "found": found,
                                  "parts": parts, "figure": figure, "figure_key": figure_key, "shown": shown,
                                  "excerpt": excerpt(lines, found, parts)})

        for case in cases:
            print_case(case)
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        write_rst(args.output, shown_build, cases, runs)
    except Failed as fault:
        print(f"FAIL worst_paths: {fault}", file=sys.stderr)
        sys.exit(1)
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as fault:
        print(f"FAIL worst_paths: could not run: {type(fault).__name__}: {fault}", file=sys.stderr)
        sys.exit(1)
    print(f"PASS worst_paths: {len(cases)} worst paths, each within 0.1 ps of its sign-off figure, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
