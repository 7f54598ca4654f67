#!/usr/bin/env python3
"""Power breakdown of one release's layouts: the sign-off power check's figures by kind, and its
per-instance tables summed by unit, at full load, idle and two-tile, for the tile and for the top's
own cells; the same units from the own power check; and the gap between the two methods in the
top's own cells, unit by unit. Writes a reStructuredText record.

Inputs, all under --folder (make power-breakdown-2.0 or -2.1 makes them):
  tileRR_WORKLOAD/report.json and power/instances.tsv, the sign-off's power check on the tile
  topRR_WORKLOAD/..., the same on the top
  tile20g_workload/..., release 2.0's tile in its own sign-off's bench (release 2.0 only)
  ownRR/power.json, the own power check, whose runs kept their per-instance tables
RR is 20 or 21. Every file must be there and every table must add up to its run's total."""

import argparse
import json
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_units  # noqa: E402

WORKLOADS = ("workload", "idle", "twotile")
NAMES = {"workload": "full load", "idle": "idle", "twotile": "two-tile"}
KIND_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
KIND_HEADS = ("Total", "Internal", "Switching", "Leakage", "Clock network", "Sequential", "Combinational",
              "Macros")
TILE_COPIES = 8
# Sums of a table may differ from the run's figure by the rounding of its digits
TOLERANCE = 0.002


def fail(message):
    sys.exit(f"FAIL: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def report(folder, name):
    with open(need(os.path.join(folder, name, "report.json"))) as text:
        data = json.load(text)
    figures = data.get("figures", {})
    missing = [key for key in KIND_FIGURES if key not in figures]
    if missing:
        fail(f"{folder}/{name}/report.json has no {', '.join(missing)}")
    power = [check for check in data.get("checks", []) if isinstance(check, dict) and check.get("name") == "power"]
    if power and power[0].get("verdict", power[0].get("status", "pass")).lower() not in ("pass", "passed"):
        fail(f"{folder}/{name}: the power check did not pass")
    return figures


def table(rows, heads):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [heads] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value:.3f}"


def unit_sums(result, power, exclude=()):
    """Unit -> kind -> mW, with the total of the instances counted."""
    sums = {}
    total = 0.0
    for name, figures in power.items():
        if name in exclude:
            continue
        if name not in result:
            if figures[3] > 0:
                fail(f"{name} has power but is not in the layout")
            continue
        unit, kind = result[name]
        sums.setdefault(unit, {}).setdefault(kind, 0.0)
        sums[unit][kind] += figures[3]
        total += figures[3]
    return sums, total


def unit_rows(sums_by_run, order_run="workload"):
    units = sorted(sums_by_run[order_run], key=lambda unit: -sum(sums_by_run[order_run][unit].values()))
    for run in sums_by_run:
        units += [unit for unit in sums_by_run[run] if unit not in units]
    rows = []
    for unit in units:
        full = sums_by_run["workload"].get(unit, {})
        row = [unit] + [mw(full.get(kind, 0.0)) for kind in power_units.KINDS] + [mw(sum(full.values()))]
        row += [mw(sum(sums_by_run[run].get(unit, {}).values())) for run in WORKLOADS[1:]]
        rows.append(row)
    totals = ["all"] + [mw(sum(sums_by_run["workload"][unit].get(kind, 0.0) for unit in sums_by_run["workload"]))
                        for kind in power_units.KINDS]
    totals += [mw(sum(sum(kinds.values()) for kinds in sums_by_run[run].values())) for run in WORKLOADS]
    rows.append(totals)
    return rows


UNIT_HEADS = ["Unit", "Registers", "Clock gates", "Clock buffers", "Logic", "Full load", "Idle", "Two-tile"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, choices=("2.0", "2.1"))
    parser.add_argument("--folder", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--commit", default="", help="the commit whose build was read")
    args = parser.parse_args()
    rr = args.release.replace(".", "")
    folder = args.folder

    tile_figures = {run: report(folder, f"tile{rr}_{run}") for run in WORKLOADS}
    top_figures = {run: report(folder, f"top{rr}_{run}") for run in WORKLOADS}
    released = report(folder, "tile20g_workload") if rr == "20" else None

    # Sign-off tables by unit
    tile_components, tile_nets = power_units.read_def(args.tile_def)
    tile_result = power_units.trace(tile_components, tile_nets)
    top_components, top_nets = power_units.read_def(args.top_def)
    top_result = power_units.trace(top_components, top_nets)
    macros = {name for name, master in top_components.items() if master in ("tseq_tile", "fakeram7_128x64")}
    tiles = {name for name in macros if top_components[name] == "tseq_tile"}
    banks = macros - tiles

    tile_units, top_units, bank_mw, tiles_mw = {}, {}, {}, {}
    for run in WORKLOADS:
        power = power_units.read_power(need(os.path.join(folder, f"tile{rr}_{run}", "power", "instances.tsv")), "")
        tile_units[run], total = unit_sums(tile_result, power)
        if abs(total - tile_figures[run]["power_mw"]) > TOLERANCE * tile_figures[run]["power_mw"]:
            fail(f"tile, {run}: the instances add up to {total:.4f} mW, the check gives {tile_figures[run]['power_mw']:.4f}")
        power = power_units.read_power(need(os.path.join(folder, f"top{rr}_{run}", "power", "instances.tsv")), "")
        if not macros <= set(power):
            fail(f"top, {run}: the table lacks {sorted(macros - set(power))}")
        bank_mw[run] = sum(power[name][3] for name in banks)
        tiles_mw[run] = sum(power[name][3] for name in tiles)
        top_units[run], total = unit_sums(top_result, power, exclude=macros)
        whole = total + bank_mw[run] + tiles_mw[run]
        if abs(whole - top_figures[run]["power_mw"]) > TOLERANCE * top_figures[run]["power_mw"]:
            fail(f"top, {run}: the instances add up to {whole:.4f} mW, the check gives {top_figures[run]['power_mw']:.4f}")

    # Own check by unit: tile copy 0 and the top's own cells
    with open(need(os.path.join(folder, f"own{rr}", "power.json"))) as text:
        own = json.load(text)
    own_tile, own_top, own_split = {}, {}, {}
    for run in WORKLOADS:
        entry = own["runs"][run]
        instances = need(entry["instances"])
        own_split[run] = entry
        power = power_units.read_power(instances, "u_tile_0/")
        own_tile[run], total = unit_sums(tile_result, power)
        if abs(total - entry["tile_mw"][0]) > TOLERANCE * entry["tile_mw"][0]:
            fail(f"own check, {run}: tile 0's instances add up to {total:.4f} mW, the check gives {entry['tile_mw'][0]:.4f}")
        power = power_units.read_power(instances, "")
        own_top[run], total = unit_sums(top_result, power, exclude=macros)
        if abs(total - entry["top_mw"]) > TOLERANCE * entry["top_mw"]:
            fail(f"own check, {run}: the top's instances add up to {total:.4f} mW, the check gives {entry['top_mw']:.4f}")

    # The record
    out = []
    title = f"Power breakdown of release {args.release}"
    out += [f".. Written by scripts/power_breakdown.py from the runs of make power-breakdown-{args.release}"
            f"{' at commit ' + args.commit if args.commit else ''}. Do not edit.", "", title, "=" * len(title), ""]
    levels = ("the 1.25 GHz grade's tile and the derivative ``tseq_top_q256``" if rr == "20"
              else "``tseq_tile_lp`` and ``tseq_top_lp``")
    out += [f"Release {args.release}'s routed layouts, {levels}, at TT. The sign-off's power check ran alone on "
            "each level at full load (``test=workload``), idle (``+test=idle``) and two-tile (``+test=twotile``), "
            "each into its own folder, with zero-delay activity from the derivative's bench; its figures by kind "
            "and its per-instance tables are read here. The own power check (``scripts/power_ratio.py``) ran the "
            "same three runs on the final netlists with the layouts' parasitics and kept its per-instance tables.", ""]
    out += ["Units are the first level of the RTL hierarchy. Registers and clock gates keep their names; the "
            "other cells are traced through the routed nets (``scripts/power_units.py``): a cell on a clock net "
            "goes to the unit of the registers that it clocks, any other to the unit of the registers whose data "
            "it reaches, and cells that reach several units or none are listed apart.", ""]

    out += ["Sign-off figures by kind", "------------------------", ""]
    rows = []
    for level, figures in (("tile", tile_figures), ("top", top_figures)):
        for run in WORKLOADS:
            rows.append([f"{level}, {NAMES[run]}"] + [mw(figures[run][key]) for key in KIND_FIGURES])
    if released:
        rows.append(["tile in the grade's bench, full load"] + [mw(released[key]) for key in KIND_FIGURES])
    out.append(table(rows, ["Level and run (mW)"] + list(KIND_HEADS)))
    out += ["The top's total counts each tile at its own run's full-load figure and each bank at the "
            "specification's figure; its clock, sequential and combinational figures are its own cells'.", ""]
    if released:
        out += [f"The tile's released figure, {released['power_mw']:.2f} mW, is its own sign-off's, in the grade's "
                f"bench; in the derivative's bench, which release 2.1's tile runs in, it draws "
                f"{tile_figures['workload']['power_mw']:.2f} mW.", ""]

    out += ["The tile by unit, sign-off", "--------------------------", ""]
    out += ["Full load split by kind, and each run's total, in mW.", ""]
    out.append(table(unit_rows(tile_units), UNIT_HEADS))

    out += ["The top's own cells by unit, sign-off", "-------------------------------------", ""]
    out.append(table(unit_rows(top_units), UNIT_HEADS))
    rows = [[NAMES[run], mw(sum(sum(kinds.values()) for kinds in top_units[run].values())), mw(tiles_mw[run]),
             mw(bank_mw[run]), mw(top_figures[run]["power_mw"])] for run in WORKLOADS]
    out.append(table(rows, ["Run", "Top's own cells", "Eight tiles", "Two banks", "Total (mW)"]))

    out += ["The same units in the own power check", "--------------------------------------", ""]
    out += ["Tile copy 0 (``u_tile_0``) of the top's runs:", ""]
    out.append(table(unit_rows(own_tile), UNIT_HEADS))
    out += ["The top's own cells:", ""]
    out.append(table(unit_rows(own_top), UNIT_HEADS))

    out += ["The gap between the methods in the top's own cells", "---------------------------------------------------", ""]
    rows = []
    units = sorted(set(own_top["workload"]) | set(top_units["workload"]),
                   key=lambda unit: -abs(sum(own_top["workload"].get(unit, {}).values())
                                         - sum(top_units["workload"].get(unit, {}).values())))
    for unit in units:
        a = top_units["workload"].get(unit, {})
        b = own_top["workload"].get(unit, {})
        rows.append([unit] + [f"{b.get(kind, 0.0) - a.get(kind, 0.0):+.3f}" for kind in power_units.KINDS]
                    + [mw(sum(a.values())), mw(sum(b.values())), f"{sum(b.values()) - sum(a.values()):+.3f}"])
    out.append(table(rows, ["Unit", "Registers", "Clock gates", "Clock buffers", "Logic", "Sign-off",
                            "Own check", "Gap (mW)"]))
    out += ["Both read the same routed top; the own check's windows are "
            + ", ".join(f"{NAMES[run]} {own_split[run]['window_ns'][0]:g} to {own_split[run]['window_ns'][1]:g} ns"
                        for run in WORKLOADS) + ".", ""]

    with open(args.output, "w") as text:
        text.write("\n".join(out))
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
