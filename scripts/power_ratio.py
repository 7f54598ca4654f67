#!/usr/bin/env python3
"""Standard-cell power at TT of the idle and two-tile runs against full load, from the bench's activity
on the final netlists: idle at most 15% and two-tile at most 35%."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import sys

# The shared module is imported without leaving compiled files in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_common as common
from check_common import Failed

RUNS = ("workload", "idle", "twotile")
LIMITS_PCT = {"idle": 15.0, "twotile": 35.0}
LEAST_ANNOTATED = 0.95
HERE = os.path.dirname(os.path.abspath(__file__))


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
    parser.add_argument("--models", nargs="*", default=[], help="models of macros")
    parser.add_argument("--simulate", required=True, help="bench simulation command template")
    parser.add_argument("--timer", required=True, help="power session command template")
    parser.add_argument("--run", action="append", default=[], metavar="FIGURE=PLUSARGS",
                        help="the bench run that gives a figure, in place of +test=FIGURE, for a fault case")
    parser.add_argument("--keep-dumps", action="store_true")
    parser.add_argument("--name", default="power_ratio")
    args = parser.parse_args()

    def body():
        folder = os.path.abspath(common.checks_dir(args.name))
        cache = os.path.abspath(common.checks_dir("power_runs"))
        with open(common.need(args.design, "design description")) as text:
            design = json.load(text)
        period = design["clocks"][0]["period_ns"]
        bench = [common.need(path, "bench source") for path in design["bench"]["files"]]
        tile_netlist, tile_spef, _ = common.views(args.views, common.TILE, routed=True)

        # The whole top once it is routed, else the tile copies inside the top's RTL
        try:
            top_netlist, top_spef, _ = common.views(args.views, "tseq_top", routed=True)
        except Failed as missing:
            top_netlist, reason = None, str(missing)
        if top_netlist:
            scope_text = "the top's own cells and the eight tiles"
            design_files = [top_netlist, tile_netlist]
            power_netlists = [tile_netlist, top_netlist]
            power_design, power_sdc = "tseq_top", "constraints/tseq_top_func.sdc"
            parasitics = [".", top_spef]
        else:
            scope_text = "the eight tiles only, because " + reason
            design_files = [path for path in design["files"] if not path.startswith("rtl/tile/")] + [tile_netlist]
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

        def measure(run):
            plusargs = run.split() + [f"+period_ns={period}"]
            key = digest(sorted(set(key_files)), plusargs + [power_design, power_sdc])
            work = os.path.join(cache, key)
            result_file = os.path.join(work, "result.json")
            if os.path.isfile(result_file):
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
            status = common.run(args.timer, log, 7200, env=env, script=os.path.join(HERE, "power.tcl"))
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
                      "pad_w": groups["Pad"]["total"], "annotated": annotated}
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
        with open(os.path.join(folder, "power.txt"), "w") as out:
            out.write("\n".join(lines) + "\n")

        text = f"{', '.join(ratios)} of full load {1000 * power['workload']:.2f} mW, {scope_text}"
        if over:
            return False, f"{'; '.join(over)}: {text}"
        if not top_netlist:
            return False, f"incomplete: {text}"
        return True, text

    common.finish(args.name, body)


if __name__ == "__main__":
    main()
