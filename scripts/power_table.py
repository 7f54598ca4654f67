#!/usr/bin/env python3
"""Table of the power split of the three workloads, from the power check's power.json."""

import argparse
import json
import sys

RUNS = (("workload", "full load"), ("idle", "idle"), ("twotile", "two-tile"))


def figure(value, digits=2):
    return "not measured" if value is None else f"{value:.{digits}f}"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines


def write(power, run):
    runs = power["runs"]
    limits = power["limits_pct"]
    sram = [runs[name]["sram_mw"] for name, _ in RUNS if runs[name]["sram_mw"] is not None]
    lines = [f".. Written by scripts/power_table.py from the power check's power.json, on {run}. Do not edit.", "",
             "Power of the three workloads", "============================", "",
             f"These are the power figures at {power['corner']} from the power check (``make check-power``) "
             f"on {run}.",
             "The activity comes from the testbench's zero-delay runs on the final netlists with their "
             "extracted parasitics, so glitch power is left out.",
             "The standard-cell total is the top's own cells and the eight tiles, and only that total is "
             "held to the limits.",
             f"The SRAM figures are estimates from {power['sram_source']}."]
    if sram:
        lines.append(f"They stay between {min(sram):.2f} and {max(sram):.2f} mW, because the Liberty charges the "
                     "same energy at every edge of the SRAM's two clocks whether it is accessed or not.")
    else:
        lines.append("The SRAM was not measured, because the top has no routed netlist yet.")
    lines += [f"The specification counts the SRAM at {power['sram_specification_mw']:g} mW.", ""]

    rows = []
    for name, label in RUNS:
        split = runs[name]
        limit = f"{limits[name]:g}%" if name in limits else ""
        rows.append([f"{label} (``{split['run']}``)", figure(split["top_mw"]), figure(split["tiles_mw"]),
                     figure(split["sram_mw"]), figure(split["standard_cell_mw"]), f"{split['ratio_pct']:.1f}%", limit])
    lines += table(["Workload", "Top's own cells (mW)", "Eight tiles (mW)", "SRAM, estimate (mW)",
                    "Standard-cell total (mW)", "Ratio to full load", "Limit"], rows)

    lines += ["", "Each tile copy on its own, in mW:", ""]
    copies = len(runs["workload"]["tile_mw"])
    rows = [[label] + [figure(value, 3) for value in runs[name]["tile_mw"]] for name, label in RUNS]
    lines += table(["Workload"] + [f"``u_tile_{copy}``" for copy in range(copies)], rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", default="build/checks/power_ratio/power.json")
    parser.add_argument("--run", required=True, help="the run that the figures came from, for the first line")
    parser.add_argument("-o", "--output", default="runs/power.rst")
    args = parser.parse_args()

    try:
        with open(args.power) as text:
            power = json.load(text)
        document = write(power, args.run)
    except (OSError, ValueError, KeyError, TypeError) as fault:
        print(f"power_table: cannot read {args.power}: {type(fault).__name__}: {fault}", file=sys.stderr)
        sys.exit(1)
    with open(args.output, "w") as out:
        out.write(document)


if __name__ == "__main__":
    main()
