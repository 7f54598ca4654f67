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
        row = [unit] + [mw(full.get(kind, 0.0)) for kind in SHOWN] + [mw(sum(full.values()))]
        row += [mw(sum(sums_by_run[run].get(unit, {}).values())) for run in WORKLOADS[1:]]
        rows.append(row)
    totals = ["all"] + [mw(sum(sums_by_run["workload"][unit].get(kind, 0.0) for unit in sums_by_run["workload"]))
                        for kind in SHOWN]
    totals += [mw(sum(sum(kinds.values()) for kinds in sums_by_run[run].values())) for run in WORKLOADS]
    rows.append(totals)
    return rows


UNIT_HEADS = ["Unit", "Registers", "Clock gates", "Clock buffers", "Logic", "Full load", "Idle", "Two-tile"]
# Kinds shown by unit; the macros themselves are listed apart
SHOWN = ("registers", "clock gates", "clock buffers", "logic")


def kind_sum(units, kind, only=None):
    return sum(kinds.get(kind, 0.0) for unit, kinds in units.items() if only is None or unit in only)


def levers(tile_units, top_units, tile_figures):
    """The levers that the breakdown points to, each with its estimate from the tables above: the
    tile's figure times eight where the top's total counts the tiles at their own runs. Ratios
    that come from the kit's Liberty are named in the text."""
    out = ["Levers", "------", ""]
    out += ["Each estimate is worked out from the tables above: a tile's gain counts eight times in the "
            "top's total, which counts each tile at its own run's figure. The kit's typical Liberty gives "
            "the regular-threshold scan flop about 12% less internal energy at its clock pin and 16% less "
            "at its data pin than the low-threshold one, and logic cells about 4% less input capacitance. "
            "The area change is of the tile's placed cells (3,005 um2 in release 2.0, at 61.5% of the core, "
            "in a band of 60% to 64%).", ""]
    rows = []
    def row(name, full, idle, twotile, area, risk, top=False):
        rows.append([name, f"{full:.2f} (top's cells)" if top else f"{full:.2f} ({8 * full:.2f})",
                     f"{idle:.2f}", f"{twotile:.2f}", area, risk])
    config = {run: sum(tile_units[run].get("u_tile_config", {}).get(kind, 0.0) for kind in ("clock buffers", "clock gates"))
              for run in WORKLOADS}
    row("One clock gate, opened by the write's valid, above the 89 word gates of the tile's configuration (RTL)",
        config["workload"], config["idle"], config["twotile"], "+0.3 um2 (one gate)",
        "timing: the tree must not balance the table registers one gate deeper, or it delays every other branch; "
        "scan: the gate takes scan_en as its test enable; function: none, every word gate's enable holds the valid")
    registers = {run: kind_sum(tile_units[run], "registers") for run in WORKLOADS}
    logic = {run: kind_sum(tile_units[run], "logic") for run in WORKLOADS}
    row("Setup slack beyond the repair given to smaller and regular-threshold cells after the clock tree and global "
        "route repairs (sizing)", 0.12 * registers["workload"] + 0.02 * logic["workload"],
        0.12 * registers["idle"] + 0.02 * logic["idle"], 0.12 * registers["twotile"] + 0.02 * logic["twotile"],
        "0 (same footprints)", "timing: slack moves towards the repair's target; hold repaired again behind it; "
        "scan and function: none")
    switching = tile_figures["workload"]["switching_power_mw"]
    row("Synthesis weighing power by the activity of the tile's ports in the full-load run (a tenth of the "
        "logic's switching, by the synthesis estimate of a quarter less switching in logic)",
        0.1 * switching, 0.1 * tile_figures["idle"]["switching_power_mw"],
        0.1 * tile_figures["twotile"]["switching_power_mw"], "+2% to +3% by the synthesis estimate",
        "timing: synthesis slack 42 ps falls to about 29 ps; area towards the band's ceiling; scan and function: "
        "none, the netlist is proved equal to the RTL")
    hold = kind_sum({u: k for u, k in tile_units["workload"].items() if u == "u_sample_input"}, "logic")
    row("Hold margin of the tile's repairs from 10 to 5 ps (about a third of the sample inputs' hold cells)",
        hold / 3, 0.0, hold / 3, "about -1 um2", "timing: flat timing's hold inside the tile, +9.9 ps in release "
        "2.0, would keep about 5 ps less; scan and function: none")
    clock = kind_sum(tile_units["workload"], "clock buffers")
    row("Smaller cells in the tile's clock tree (a tenth of its buffers' power)", 0.1 * clock, 0.0, 0.1 * clock,
        "about -5 um2", "timing: the tile's insertion delay moves, and with it the top's mean arrival (row 40)")
    row("The bench's full-load test priced in placement and repairs (no estimate from the tables; the tool prices "
        "glitches, which the sign-off leaves out)", 0.0, 0.0, 0.0, "unknown", "timing: placement changes")
    inputs = {run: sum(top_units[run].get("tile inputs", {}).values()) for run in WORKLOADS}
    top_registers = {run: kind_sum(top_units[run], "registers") for run in WORKLOADS}
    row("The top: regular-threshold twins of its cells where the routed top's slack allows (registers as above)",
        0.12 * top_registers["workload"], 0.12 * top_registers["idle"], 0.12 * top_registers["twotile"],
        "0 (same footprints)", "timing: the top's setup is +7.9 ps at sign-off; routes stay", top=True)
    row("The top: samples into the tiles held still while no group is valid (RTL)", 0.0,
        inputs["idle"], inputs["twotile"] - inputs["workload"] * 2 / 8 if inputs["twotile"] > inputs["workload"] * 2 / 8 else 0.0,
        "+1% of the top's cells or more (hold registers or gates on 1,024 sample bits)",
        "timing: the samples' path across the spine to the north row has the least room; function: the tiles load "
        "samples only for a valid group, so nothing reads the held ones", top=True)
    out.append(table(rows, ["Lever", "Full load, tile (top) mW", "Idle, tile mW", "Two-tile, tile mW",
                            "Placed area", "Risk"]))
    out += ["The last two rows are the top's own cells. "
            "A tenth of the tile's full load is "
            f"{0.1 * tile_figures['workload']['power_mw']:.2f} mW; the levers above add up to about that only if "
            "each reaches its estimate in the layout.", ""]
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, choices=("2.0", "2.1"))
    parser.add_argument("--folder", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--commit", default="", help="the commit whose build was read")
    parser.add_argument("--whole", type=float, help="the top's power_mw in its whole sign-off, for the split")
    parser.add_argument("--whole-run", default="", help="the run that gave --whole")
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
    top_result = power_units.trace(top_components, top_nets, {"tseq_tile": "tile inputs", "fakeram7_128x64": "banks"})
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
        tiles_mw[run] = sum(power[name][3] for name in tiles)
        # The banks count as their Liberty states and as the specification's figure, which the check
        # adds to its macro figure alone
        bank_mw[run] = top_figures[run]["macro_power_mw"] - tiles_mw[run]
        top_units[run], total = unit_sums(top_result, power, exclude=macros)
        own_cells = top_figures[run]["power_mw"] - top_figures[run]["macro_power_mw"]
        if abs(total - own_cells) > TOLERANCE * top_figures[run]["power_mw"]:
            fail(f"top, {run}: the top's own instances add up to {total:.4f} mW, the check gives {own_cells:.4f}")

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
        rows.append([unit] + [f"{b.get(kind, 0.0) - a.get(kind, 0.0):+.3f}" for kind in SHOWN]
                    + [mw(sum(a.values())), mw(sum(b.values())), f"{sum(b.values()) - sum(a.values()):+.3f}"])
    out.append(table(rows, ["Unit", "Registers", "Clock gates", "Clock buffers", "Logic", "Sign-off",
                            "Own check", "Gap (mW)"]))
    alone = top_figures["workload"]["power_mw"] - top_figures["workload"]["macro_power_mw"]
    own_total = sum(sum(kinds.values()) for kinds in own_top["workload"].values())
    out += [f"Run alone, the sign-off's power check gives the top's own cells {alone:.2f} mW at full load and the "
            f"own check {own_total:.2f} mW, {own_total - alone:+.2f} mW apart, with the largest differences in the "
            "units above."]
    if args.whole is not None:
        tile_released = (released or tile_figures["workload"])["power_mw"]
        implied = args.whole - 8 * tile_released - bank_mw["workload"]
        out += [f"In the whole sign-off ({args.whole_run}) the top counts {args.whole:.2f} mW; less eight tiles at "
                f"{tile_released:.2f} mW and the banks at {bank_mw['workload']:.2f} mW, that leaves {implied:.2f} mW "
                f"for the top's own cells, {alone - implied:.2f} mW below the same check run alone on the same layout. "
                "The gap between the methods is therefore not in the top's own cells as either method measures them: "
                "it lies in how the whole sign-off counts the top's cells beside its tiles, which the runs above do not "
                "show, since run alone the check counts the tiles at zero (their Liberty states no power). The whole "
                "sign-off's own per-instance table of the top would show it; release 2.0's was not kept, and release "
                "2.1's whole run is to be read for it."]
    out += [""]
    out += ["Both read the same routed top; the own check's windows are "
            + ", ".join(f"{NAMES[run]} {own_split[run]['window_ns'][0]:g} to {own_split[run]['window_ns'][1]:g} ns"
                        for run in WORKLOADS) + ".", ""]

    if rr == "20":
        out += levers(tile_units, top_units, tile_figures)

    with open(args.output, "w") as text:
        text.write("\n".join(out))
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
