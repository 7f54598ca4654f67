#!/usr/bin/env python3
"""CI gate on the flow's last reports of each level: slack, unrouted nets and router violations."""

import argparse
import os
import re
import sys

# The shared module is imported without leaving compiled files in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_common as common
from check_common import Failed

# Stages from the last to the first, each with the database that marks it as reached
STAGES = (("final", "final.def"), ("grt", "grt.odb"), ("cts", "cts.odb"), ("place", "place.def"))
SUMMARY = re.compile(r"^(functional )?(\S+) setup WNS (-?[\d.]+) TNS (-?[\d.]+), hold WNS (-?[\d.]+) TNS (-?[\d.]+)$")
WORST = re.compile(r"^worst slack (max|min) (-?[\d.]+|INF|-INF)$")


def last_stage(folder):
    for stage, marker in STAGES:
        if os.path.isfile(os.path.join(folder, marker)):
            return stage
    raise Failed(f"{folder} holds no database of any stage")


def read_slack(folder, stage):
    """Worst setup and hold slack in ps over the corners of the stage's timing report.

    Setup is read in functional mode, with the scan enable held low as sign-off holds it, since a
    shift path runs at the shift clock and not at the functional period. Hold is read with the
    scan enable free as well, because shift paths need their hold at any clock.
    """
    report = common.need(os.path.join(folder, "reports", f"{stage}_timing.txt"), "timing report")
    setup, hold, functional = [], [], False
    with open(report) as text:
        lines = [line.strip() for line in text]
    for line in lines:
        summary = SUMMARY.match(line)
        if summary:
            if summary.group(1):
                functional = True
                setup.append(float(summary.group(3)))
            hold.append(float(summary.group(5)))
            continue
        worst = WORST.match(line)
        if worst and not worst.group(2).endswith("INF"):
            if worst.group(1) == "max":
                functional = True
                setup.append(float(worst.group(2)))
            else:
                hold.append(float(worst.group(2)))
    if not setup or not hold or not functional:
        raise Failed(f"{report} gives no functional setup and no hold slack that can be read")
    return min(setup), min(hold), report


def count_router_violations(path):
    if not os.path.isfile(path):
        raise Failed(f"router report {path} is missing")
    count, other = 0, 0
    with open(path) as text:
        for line in text:
            if line.startswith("violation type:"):
                count += 1
            elif line.strip() and not re.match(r"\s+(srcs|bbox|comment)\b", line):
                other += 1
    if other:
        raise Failed(f"{path} has {other} lines that are not router violations")
    return count


def unrouted_nets(def_path):
    """Signal nets with two or more connections and no routed wire in the DEF."""
    with open(common.need(def_path, "DEF")) as text:
        content = text.read()
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", content, re.M | re.S)
    if not section:
        raise Failed(f"{def_path} has no NETS section")
    statements = [part for part in section.group(2).split(";") if part.strip()]
    if len(statements) != int(section.group(1)):
        raise Failed(f"{def_path} declares {section.group(1)} nets and holds {len(statements)}")
    unrouted = []
    for statement in statements:
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            raise Failed(f"{def_path}: cannot read the net '{statement.strip()[:60]}'")
        head = statement.split("+", 1)[0]
        connections = re.findall(r"\(\s*\S+\s+\S+\s*\)", head)
        if len(connections) >= 2 and not re.search(r"\+\s*ROUTED\b", statement):
            unrouted.append(common.plain(name.group(1)))
    return unrouted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER",
                        help="a level and its build folder")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--name", default="slack_gate")
    args = parser.parse_args()

    def body():
        pending = common.read_pending(args.pending)
        folder = common.checks_dir(args.name)
        lines, failed, listed = [], [], []

        def judge(key, bad, text):
            lines.append(f"{key}: {text}")
            if bad:
                (listed if key in pending else failed).append(f"{key} ({text})")

        for item in args.level:
            level, _, path = item.partition("=")
            stage = last_stage(path)
            setup, hold, report = read_slack(path, stage)
            lines.append(f"{level}: last stage {stage}, {report}")
            judge(f"slack_gate.{level}.setup", setup < 0, f"worst setup slack {setup:.2f} ps")
            judge(f"slack_gate.{level}.hold", hold < 0, f"worst hold slack {hold:.2f} ps")
            if stage != "final":
                lines.append(f"{level}: not routed yet, so unrouted nets and router violations are not gated")
                continue
            violations = count_router_violations(os.path.join(path, "reports", "route_drc.rpt"))
            violations += count_router_violations(os.path.join(path, "reports", "final_drc.rpt"))
            judge(f"slack_gate.{level}.router_drc", violations > 0, f"{violations} router violations")
            unrouted = unrouted_nets(os.path.join(path, "final.def"))
            judge(f"slack_gate.{level}.unrouted", bool(unrouted),
                  f"{len(unrouted)} unrouted nets" + (f", such as {unrouted[0]}" if unrouted else ""))

        with open(os.path.join(folder, "gate.txt"), "w") as out:
            out.write("\n".join(lines) + "\n")
        summary = "; ".join(line for line in lines if ": last stage" not in line)
        if failed:
            return False, "unlisted: " + ", ".join(failed)
        note = f" (pending: {', '.join(listed)})" if listed else ""
        return True, summary + note

    common.finish(args.name, body)


if __name__ == "__main__":
    main()
