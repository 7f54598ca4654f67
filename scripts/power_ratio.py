#!/usr/bin/env python3
"""Standard-cell power at TT of the idle and two-tile runs against full load, from the bench's activity
on the final netlists: idle at most 15% and two-tile at most 35%. Each run's power is also split into
the top's own cells, the eight tiles and the SRAM."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import sys
import tomllib

# The shared module is imported without leaving compiled files in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_common as common
from check_common import Failed

RUNS = ("workload", "idle", "twotile")
LIMITS_PCT = {"idle": 15.0, "twotile": 35.0}
LEAST_ANNOTATED = 0.95
HERE = os.path.dirname(os.path.abspath(__file__))

# The power session with every leaf cell reported on its own, for the split
SPLIT_SCRIPT = """source {power_script}
report_power -instances [get_cells -hierarchical -filter "is_hierarchical == false" *] \\
  -format json -digits 6 > $out/instances.json
"""

# Leaf sums may differ from the session's total by the rounding of six digits
SPLIT_TOLERANCE = 1e-4
SRAM = "fakeregfile_128x64"


def digest(paths, words):
    total = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as data:
            total.update(hashlib.sha256(data.read()).digest())
    total.update(" ".join(words).encode())
    return total.hexdigest()[:16]


def tile_copies(tile_netlist, folder):
    """A wrapper with the eight tile copies under the names that they have in the top, for the
    tile's share while the top has no routed netlist. Every port gets a wire of its own."""
    module = common.read_netlist(tile_netlist)[common.TILE]
    lines = ["module tile_copies ();"]
    for copy in range(common.TILE_COPIES):
        connections = []
        for port, width in module.widths.items():
            lines.append(f"  wire [{width - 1}:0] tile{copy}_{port};")
            connections.append(f".{port}(tile{copy}_{port})")
        lines.append(f"  {common.TILE} u_tile_{copy} ({', '.join(connections)});")
    lines.append("endmodule")
    path = os.path.join(folder, "tile_copies.v")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path


def split_power(work, groups, routed_top, keep=False):
    """Power in W of the top's own cells, each tile copy and the SRAM, from the leaf cells of one
    session. The top's own cells are the standard-cell power outside the tiles."""
    path = common.need(os.path.join(work, "instances.json"), "instance power report")
    with open(path) as text:
        instances = json.load(text)
    tiles = [0.0] * common.TILE_COPIES
    total = 0.0
    names = set()
    for instance in instances:
        name = instance["name"]
        if name in names:
            raise Failed(f"{path}: {name} is reported twice")
        names.add(name)
        total += instance["total"]
        match = re.match(r"u_tile_(\d+)/", name)
        if match:
            tiles[int(match.group(1))] += instance["total"]
    if abs(total - groups["Total"]["total"]) > SPLIT_TOLERANCE * groups["Total"]["total"]:
        raise Failed(f"{path}: the cells add up to {total:.6e} W, the session's total is "
                     f"{groups['Total']['total']:.6e} W")
    if not all(tiles):
        raise Failed(f"{path}: no power in tile copies {[copy for copy, watts in enumerate(tiles) if not watts]}")
    if not keep:
        os.remove(path)
    standard = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    if not routed_top:
        return {"tiles_w": tiles, "top_w": None, "sram_w": None}
    return {"tiles_w": tiles, "top_w": standard - sum(tiles), "sram_w": groups["Macro"]["total"]}


def sram_budget(path, sram):
    """The SRAM's power in mW as the top's locked limits count it for IR drop."""
    with open(common.need(path, "locked limits"), "rb") as text:
        limits = tomllib.load(text)
    try:
        return float(limits["power"]["macro_mw"][sram])
    except (KeyError, TypeError, ValueError):
        raise Failed(f"{path} gives no power.macro_mw.{sram}")


def milliwatts(watts):
    return None if watts is None else 1000 * watts


def read_figures(log):
    with open(log, errors="replace") as text:
        output = text.read()
    figures = dict(re.findall(r"^FIGURE (power_from_ns|power_to_ns) ([\d.]+)$", output, re.M))
    lines = [line for line in output.splitlines() if line.strip()]
    passed = "BENCH FAIL" not in output and any(line.strip() == "BENCH PASS" for line in lines)
    return passed, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the exported views of both levels")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--limits", required=True, help="the top's locked limits, for the SRAM's counted power")
    parser.add_argument("--models", nargs="*", default=[], help="models of macros")
    parser.add_argument("--simulate", required=True, help="bench simulation command template")
    parser.add_argument("--timer", required=True, help="power session command template")
    parser.add_argument("--run", action="append", default=[], metavar="FIGURE=PLUSARGS",
                        help="the bench run that gives a figure, in place of +test=FIGURE, for a fault case")
    parser.add_argument("--keep-dumps", action="store_true")
    parser.add_argument("--keep-instances", action="store_true",
                        help="keep each run's per-instance table (instances.json in its work folder) for the "
                        "power breakdown, and list the folders in power.json")
    parser.add_argument("--sram", default=SRAM, help="the record SRAM's macro, whose instances the limits count alike")
    parser.add_argument("--at-most", action="append", default=[], metavar="RUN=MW",
                        help="a run's standard-cell power may be at most this, e.g. idle=10.17 (a replaced release's)")
    parser.add_argument("--name", default="power_ratio")
    args = parser.parse_args()
    sram_source = f"the kit's typical-only Liberty of {args.sram} with the run's activity on its pins"

    def body():
        folder = os.path.abspath(common.checks_dir(args.name))
        cache = os.path.abspath(common.checks_dir("power_runs"))
        with open(common.need(args.design, "design description")) as text:
            design = json.load(text)
        period = design["clocks"][0]["period_ns"]
        bench = [common.need(path, "bench source") for path in design["bench"]["files"]]
        sram_mw = sram_budget(args.limits, args.sram)
        tile_netlist, tile_spef, tile_source = common.views(args.views, common.TILE, routed=True)
        view_sources = {common.TILE: tile_source}

        # The whole top once it is routed, else the tile copies inside the top's RTL
        try:
            top_netlist, top_spef, view_sources["tseq_top"] = common.views(args.views, "tseq_top", routed=True)
        except Failed as missing:
            top_netlist, reason = None, str(missing)
        if top_netlist:
            scope_text = "the top's own cells and the eight tiles"
            design_files = [top_netlist, tile_netlist]
            power_netlists = [tile_netlist, top_netlist]
            power_design, power_sdc = "tseq_top", common.functional_sdc(design, args.design)
            parasitics = [".", top_spef]
        else:
            scope_text = "the eight tiles only, because " + reason
            # The tile's RTL leaves, also from a patched copy of the sources
            design_files = [path for path in design["files"] if "/rtl/tile/" not in "/" + path] + [tile_netlist]
            power_netlists = [tile_netlist, tile_copies(tile_netlist, folder)]
            power_design, power_sdc = "tile_copies", ""
            parasitics = []
        for copy in range(common.TILE_COPIES):
            parasitics += [f"u_tile_{copy}", tile_spef]

        sources = common.kit_cell_models(os.path.join(folder, "models"))
        sources += [os.path.abspath(path) for path in args.models + design_files + bench]
        files = os.path.join(folder, "files.f")
        with open(files, "w") as out:
            out.write("".join(f"{path}\n" for path in sources))
        dump_files = os.path.join(folder, "files_dump.f")
        shutil.copy(files, dump_files)
        with open(dump_files, "a") as out:
            out.write(os.path.join(HERE, "power_dump.sv") + "\n")

        chosen = {figure: f"+test={figure}" for figure in RUNS}
        chosen.update(item.split("=", 1) for item in args.run)
        key_files = sources + power_netlists + parasitics[1::2] + ["flow/common/read_views.tcl"] + \
            [os.path.join(HERE, name) for name in ("power.tcl", "power_dump.sv")]
        split_script = os.path.join(folder, "power_split.tcl")
        with open(split_script, "w") as out:
            out.write(SPLIT_SCRIPT.format(power_script=os.path.join(HERE, "power.tcl")))

        def measure(run):
            plusargs = run.split() + [f"+period_ns={period}"]
            key = digest(sorted(set(key_files)), plusargs + [power_design, power_sdc, SPLIT_SCRIPT])
            work = os.path.join(cache, key)
            result_file = os.path.join(work, "result.json")
            if os.path.isfile(result_file) and (not args.keep_instances or
                                                os.path.isfile(os.path.join(work, "instances.json"))):
                with open(result_file) as text:
                    return json.load(text)
            shutil.rmtree(work, ignore_errors=True)
            os.makedirs(work)

            # A plain run gives the verdict and the window, and a second run with the same seed
            # dumps the activity of that window
            log = os.path.join(work, "bench.log")
            status = common.run(args.simulate, log, 7200, files=files, top="tseq_tb", plusargs=plusargs)
            passed, window = read_figures(log)
            if status != 0 or not passed or len(window) != 2:
                raise Failed(f"the bench run {' '.join(plusargs)} on the netlists did not pass "
                             f"with a power window (exit {status}, log {log})")
            dump = os.path.join(work, "activity.vcd")
            log = os.path.join(work, "dump.log")
            status = common.run(args.simulate, log, 7200, files=dump_files, top="power_dump",
                                plusargs=plusargs + [f"+dump_from_ns={window['power_from_ns']}",
                                                     f"+dump_to_ns={window['power_to_ns']}",
                                                     f"+dump_file={dump}"])
            with open(log, errors="replace") as text:
                dumped = re.search(r"^POWER_DUMP window", text.read(), re.M)
            if status != 0 or not dumped or not os.path.isfile(dump):
                raise Failed(f"{run}: no activity was dumped (exit {status}, log {log})")

            log = os.path.join(work, "power.log")
            env = {"POWER_OUT": work, "POWER_NETLISTS": " ".join(power_netlists), "POWER_DESIGN": power_design,
                   "POWER_SDC": power_sdc, "POWER_PARASITICS": " ".join(parasitics),
                   "POWER_SCOPE": "power_dump/bench/dut", "POWER_VCD": dump}
            status = common.run(args.timer, log, 7200, env=env, script=split_script)
            if not args.keep_dumps:
                os.remove(dump)
            if status != 0:
                raise Failed(f"{run}: the power session failed (exit {status}, log {log})")
            with open(common.need(os.path.join(work, "power.json"), "power report")) as text:
                groups = json.load(text)
            with open(common.need(os.path.join(work, "annotation.txt"), "annotation report")) as text:
                annotation = dict(re.findall(r"^(\w+)\s+(\d+)$", text.read(), re.M))
            if "vcd" not in annotation or "unannotated" not in annotation:
                raise Failed(f"{run}: cannot read {work}/annotation.txt")
            annotated = int(annotation["vcd"]) / max(1, int(annotation["vcd"]) + int(annotation["unannotated"]))
            result = {"plusargs": " ".join(plusargs), "window_ns": window,
                      "total_w": groups["Total"]["total"], "macro_w": groups["Macro"]["total"],
                      "pad_w": groups["Pad"]["total"], "annotated": annotated,
                      "work": work, **split_power(work, groups, bool(top_netlist), args.keep_instances)}
            with open(result_file, "w") as out:
                json.dump(result, out, indent=1)
            return result

        # A run that gives two figures is measured once
        distinct = sorted(set(chosen.values()))
        with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
            measured = dict(zip(distinct, pool.map(measure, distinct)))
        results = {figure: measured[chosen[figure]] for figure in RUNS}

        power = {}
        lines = [f"standard-cell power at TT of {scope_text}"]
        for figure in RUNS:
            result = results[figure]
            if result["annotated"] < LEAST_ANNOTATED:
                raise Failed(f"{figure}: only {100 * result['annotated']:.1f}% of the pins have activity")
            power[figure] = result["total_w"] - result["macro_w"] - result["pad_w"]
            lines.append(f"{figure} ({result['plusargs']}, {result['window_ns']['power_from_ns']} to "
                         f"{result['window_ns']['power_to_ns']} ns): {1000 * power[figure]:.3f} mW, "
                         f"{100 * result['annotated']:.1f}% of pins annotated")
        if power["workload"] <= 0:
            raise Failed("full-load power is not positive")
        over = []
        ratios = []
        for figure, limit in LIMITS_PCT.items():
            ratio = 100 * power[figure] / power["workload"]
            ratios.append(f"{figure} {ratio:.1f}% (at most {limit:.0f}%)")
            if ratio > limit:
                over.append(f"{figure} {ratio:.1f}% over {limit:.0f}%")
        lines.append("ratios: " + ", ".join(ratios))
        bounds = []
        for item in args.at_most:
            figure, _, most = item.partition("=")
            if figure not in RUNS:
                raise Failed(f"--at-most {item}: no run {figure}")
            watts = power[figure]
            bounds.append(f"{figure} {1000 * watts:.2f} mW (at most {float(most):g} mW)")
            if 1000 * watts > float(most):
                over.append(f"{figure} {1000 * watts:.2f} mW over {float(most):g} mW")
        if bounds:
            lines.append("bounds: " + ", ".join(bounds))

        # Split of each run
        split = {}
        for figure in RUNS:
            result = results[figure]
            split[figure] = {
                "run": result["plusargs"],
                "window_ns": [float(result["window_ns"]["power_from_ns"]), float(result["window_ns"]["power_to_ns"])],
                "annotated": result["annotated"],
                "top_mw": milliwatts(result["top_w"]),
                "tiles_mw": 1000 * sum(result["tiles_w"]),
                "tile_mw": [1000 * watts for watts in result["tiles_w"]],
                "sram_mw": milliwatts(result["sram_w"]),
                "standard_cell_mw": 1000 * power[figure],
                "ratio_pct": 100 * power[figure] / power["workload"],
            }
            if args.keep_instances:
                split[figure]["instances"] = os.path.join(result["work"], "instances.json")
            parts = {"top's own cells": split[figure]["top_mw"], "eight tiles": split[figure]["tiles_mw"],
                     "SRAM": split[figure]["sram_mw"], "standard cells": split[figure]["standard_cell_mw"]}
            lines.append(f"split of {figure}: " + ", ".join(
                f"{part} {'not measured' if value is None else f'{value:.3f} mW'}" for part, value in parts.items()))
        each = "" if args.sram == SRAM else " for each instance"
        lines.append(f"SRAM power is an estimate from {sram_source}, against {sram_mw:g} mW{each} in the "
                     f"locked limits ({args.limits})")
        with open(os.path.join(folder, "power.txt"), "w") as out:
            out.write("\n".join(lines) + "\n")
        with open(os.path.join(folder, "power.json"), "w") as out:
            json.dump({"corner": "TT", "scope": scope_text, "views": view_sources, "limits_pct": LIMITS_PCT,
                       "sram_source": sram_source, "sram_specification_mw": sram_mw, "runs": split},
                      out, indent=1)

        text = f"{', '.join(ratios)} of full load {1000 * power['workload']:.2f} mW at {period} ns, {scope_text}"
        if bounds:
            text += "; " + ", ".join(bounds)
        if over:
            return False, f"{'; '.join(over)}: {text}"
        if not top_netlist:
            return False, f"incomplete: {text}"
        return True, text

    common.finish(args.name, body)


if __name__ == "__main__":
    main()
