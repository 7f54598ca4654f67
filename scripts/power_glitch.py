#!/usr/bin/env python3
"""Standard-cell power at TT with the cell and wire delays of the final layouts, beside the same runs
without delays, so that the glitches of the select trees are counted."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import sys
import threading
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_common as common
from check_common import Failed
from power_ratio import LEAST_ANNOTATED, LIMITS_PCT, RUNS, digest, read_figures

HERE = os.path.dirname(os.path.abspath(__file__))
MODES = ("zero", "delays")
DESIGN = "tseq_top"

# The power session again, with every leaf cell on its own for the split between top and tiles
SPLIT_SCRIPT = """source {power_script}
report_power -instances [get_cells -hierarchical -filter "is_hierarchical == false" *] \\
  -format json -digits 6 > $out/instances.json
"""
SPLIT_TOLERANCE = 1e-4

TILE_PREFIX = re.compile(r"\b(u_tile_\d+)\\/")
PORT_WIRE = re.compile(r"^(\s*\(INTERCONNECT )([^\s/]+)( \S+ )(.*)$")
WIRE = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) (.*)$")
TRIPLE = re.compile(r"\(([\d.]+):([\d.]+):([\d.]+)\)")

# Both simulations run every module at 1 ps (the --timescale-override of the command lines). A port
# whose every wire has a typical delay below half of that is zero at that precision, and the
# simulator counts such a port's wires as not applied. Probes on the grade's delay file showed
# this: its five such wires (xtr_state[3:0] and xtr_trig, 0.06 to 0.475 ps) were the ones left out;
# one bit of xtr_state raised to 0.501 ps made all four count as applied, and xtr_trig counted at
# 0.501 ps and not at 0.499 ps. The check expects exactly those wires to be left out.
PRECISION_PS = 1.0


def write_delays(args, folder, netlists, parasitics, sdc):
    """Delays of the top with every tile copy in place, in a folder keyed by the views and the script."""
    script = os.path.join(HERE, "write_sdf.tcl")
    key_files = netlists + parasitics[1::2] + [script, "flow/common/read_views.tcl", sdc]
    words = ["below-precision", str(PRECISION_PS)] + (["flat"] if args.flat_names else [])
    work = os.path.join(folder, "sdf", digest(sorted(set(key_files)), words))
    delays = os.path.join(work, "delays_annotated.sdf")
    summary_file = os.path.join(work, "summary.json")
    if os.path.isfile(summary_file):
        with open(summary_file) as text:
            return delays, json.load(text)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    log = os.path.join(work, "write_sdf.log")
    env = {"SDF_OUT": work, "SDF_NETLISTS": " ".join(netlists), "SDF_DESIGN": DESIGN, "SDF_SDC": sdc,
           "SDF_PARASITICS": " ".join(parasitics)}
    started = time.monotonic()
    status = common.run(args.sdf_session, log, 3600, env=env, script=script)
    seconds = time.monotonic() - started
    with open(log, errors="replace") as text:
        output = text.read()
    arrivals = {clock: float(value) for clock, value in
                re.findall(r"^SDF_ARRIVAL (\S+) \d+ ([\d.]+)$", output, re.M)}
    untimed = re.search(r"^SDF_UNTIMED (.*)$", output, re.M)
    if status != 0 or not arrivals or not untimed:
        raise Failed(f"the delay session failed (exit {status}, log {log})")
    shifts = {}
    with open(common.need(os.path.join(work, "input_shift.txt"), "input shift list")) as text:
        for line in text:
            port, value = line.split()
            shifts[port] = float(value)

    # The writer gives the copies' cells as flat names with an escaped divider, which no simulator
    # resolves, so the divider after a copy's name is made a real one.
    # The inputs' shift goes into their wires. The simulator also takes it as a port delay in a file
    # of its own, but then needed 21 GB in place of 2.
    flat = os.path.join(work, "delays.sdf")
    header = ""
    renamed = 0
    shifted = dict.fromkeys(shifts, 0)
    port_wires = {}
    with open(common.need(flat, "delay file"), errors="replace") as source, open(delays, "w") as out:
        for number, line in enumerate(source):
            if number < 20:
                header += line
            if not args.flat_names:
                line, count = TILE_PREFIX.subn(r"\1/", line)
                renamed += count
            wire = PORT_WIRE.match(line)
            if wire and wire.group(2) in shifts:
                shift = shifts[wire.group(2)]
                values = re.sub(r"[\d.]+", lambda value: f"{float(value.group()) + shift:.3f}", wire.group(4))
                line = f"{wire.group(1)}{wire.group(2)}{wire.group(3)}{values}\n"
                shifted[wire.group(2)] += 1
            ends = WIRE.match(line)
            if ends:
                ports = [name for name in ends.group(1, 2) if "/" not in name]
                typical = [float(value[1]) for value in TRIPLE.findall(ends.group(3))]
                if len(ports) > 1 or not typical:
                    raise Failed(f"{flat}: cannot read the wire in line {number + 1}: {line.strip()}")
                if ports:
                    port = re.sub(r"\[\d+\]$", "", ports[0])
                    port_wires.setdefault(port, []).append((ports[0], max(typical)))
            out.write(line)
    if "(TIMESCALE 1ps)" not in header or f'(DESIGN "{DESIGN}")' not in header:
        raise Failed(f"{flat}: the header names another design or time unit")
    if not renamed and not args.flat_names:
        raise Failed(f"{flat}: no cell of a tile copy was found")
    missing = [port for port, count in shifted.items() if not count]
    if missing:
        raise Failed(f"{flat}: no wire from the inputs {' '.join(missing[:5])}")
    os.remove(flat)
    below = {port: wires for port, wires in port_wires.items()
             if all(value < PRECISION_PS / 2 for _, value in wires)}

    summary = {"arrival_ps": arrivals, "inputs_shifted": len(shifts), "wires_shifted": sum(shifted.values()),
               "inputs_untimed": untimed.group(1).split(), "names_renamed": renamed, "seconds": round(seconds),
               "port_wires": sum(len(wires) for wires in port_wires.values()),
               "below_precision": {"precision_ps": PRECISION_PS, "wires": sum(len(wires) for wires in below.values()),
                                   "ports": {port: dict(wires) for port, wires in sorted(below.items())}}}
    with open(summary_file, "w") as out:
        json.dump(summary, out, indent=1)
    return delays, summary


def coverage(args, log, below):
    """Cells and wires that took delays, and timing-check violations, as the tool layer reads them
    from a simulator log. Every cell must have taken its delay, and every wire but the port wires
    below the simulation's precision, whose number is given."""
    listing = log + ".coverage"
    status = common.run(args.coverage, listing, 600, output=log)
    return coverage_listing(listing, status, log, below)


def coverage_listing(listing, status, log, below):
    with open(listing, errors="replace") as text:
        output = text.read()
    cells = re.findall(r"^SDF_CELLS (\d+) (\d+)$", output, re.M)
    wires = re.findall(r"^SDF_WIRES (\d+) (\d+)$", output, re.M)
    checks = re.findall(r"^SDF_CHECKS (\d+) (\d+)$", output, re.M)
    if status != 0 or len(cells) != 1 or len(wires) != 1 or len(checks) != 1:
        raise Failed(f"cannot read the annotation of {log} (see {listing})")
    result = {"cells": [int(value) for value in cells[0]], "wires": [int(value) for value in wires[0]],
              "violations": int(checks[0][0]), "violating_instances": int(checks[0][1])}
    result["wires_below_precision"] = below
    if result["cells"][0] != result["cells"][1] or result["wires"][0] != result["wires"][1] - below:
        raise Failed(f"not every delay was taken: cells {result['cells'][0]} of {result['cells'][1]}, "
                     f"wires {result['wires'][0]} of {result['wires'][1]}, where all but the {below} port wires below "
                     f"the {PRECISION_PS:g} ps precision must be taken (log {log})")
    return result


def split(work, groups):
    """Standard-cell power of the eight tile copies and of the top's own cells, from the leaf cells."""
    path = common.need(os.path.join(work, "instances.json"), "instance power report")
    with open(path) as text:
        instances = json.load(text)
    tiles = 0.0
    total = 0.0
    for instance in instances:
        total += instance["total"]
        if re.match(r"u_tile_\d+/", instance["name"]):
            tiles += instance["total"]
    if abs(total - groups["Total"]["total"]) > SPLIT_TOLERANCE * groups["Total"]["total"]:
        raise Failed(f"{path}: the cells add up to {total:.6e} W, the session's total is "
                     f"{groups['Total']['total']:.6e} W")
    os.remove(path)
    standard = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    return {"tiles_w": tiles, "top_w": standard - tiles}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", help="folder of the exported views of both levels")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="*", default=[], help="models of macros")
    parser.add_argument("--sdf-session", help="layout session command template")
    parser.add_argument("--simulate", help="bench simulation with delays, command template")
    parser.add_argument("--simulate-zero", help="the same simulation without delays")
    parser.add_argument("--coverage", help="annotation summary of a simulator log")
    parser.add_argument("--timer", help="power session command template")
    parser.add_argument("--keep-dumps", action="store_true")
    parser.add_argument("--flat-names", action="store_true",
                        help="keep the tile cells' flat names in the delays, for a fault case")
    parser.add_argument("--name", default="power_glitch")
    parser.add_argument("--coverage-listing", nargs=2, metavar=("LISTING", "BELOW"),
                        help="only judge an annotation listing with the given number of port wires below the "
                             "precision, for a fault case")
    args = parser.parse_args()
    if args.coverage_listing:
        listing, below = args.coverage_listing

        def judge():
            result = coverage_listing(common.need(listing, "annotation listing"), 0, listing, int(below))
            return True, (f"annotation listing {listing}: cells {result['cells'][0]} of {result['cells'][1]}, "
                          f"wires {result['wires'][0]} of {result['wires'][1]}, {below} below the precision")
        common.finish(args.name, judge)
        return
    missing = [name for name in ("views", "sdf_session", "simulate", "simulate_zero", "coverage", "timer")
               if not getattr(args, name)]
    if missing:
        parser.error("the arguments " + ", ".join("--" + name.replace("_", "-") for name in missing) + " are required")

    def body():
        folder = os.path.abspath(common.checks_dir(args.name))
        cache = os.path.abspath(common.checks_dir(args.name + "_runs"))
        with open(common.need(args.design, "design description")) as text:
            design = json.load(text)
        period = design["clocks"][0]["period_ns"]
        sdc = common.functional_sdc(design, args.design)
        bench = [common.need(path, "bench source") for path in design["bench"]["files"]]
        tile_netlist, tile_spef, _ = common.views(args.views, common.TILE, routed=True)
        top_netlist, top_spef, _ = common.views(args.views, DESIGN, routed=True)
        netlists = [os.path.abspath(tile_netlist), os.path.abspath(top_netlist)]
        parasitics = [".", os.path.abspath(top_spef)]
        for copy in range(common.TILE_COPIES):
            parasitics += [f"u_tile_{copy}", os.path.abspath(tile_spef)]

        delays, sdf_summary = write_delays(args, folder, netlists, parasitics, sdc)

        sources = common.kit_cell_models(os.path.join(folder, "models"))
        sources += [os.path.abspath(path) for path in args.models + [top_netlist, tile_netlist] + bench]
        files = os.path.join(folder, "files.f")
        with open(files, "w") as out:
            out.write("".join(f"{path}\n" for path in sources))
        dump_files = os.path.join(folder, "files_dump.f")
        shutil.copy(files, dump_files)
        with open(dump_files, "a") as out:
            out.write(os.path.join(HERE, "power_dump.sv") + "\n")
        split_script = os.path.join(folder, "power_split.tcl")
        with open(split_script, "w") as out:
            out.write(SPLIT_SCRIPT.format(power_script=os.path.join(HERE, "power.tcl")))
        key_files = sources + netlists + parasitics[1::2] + [delays, "flow/common/read_views.tcl"] + \
            [os.path.join(HERE, name) for name in ("power.tcl", "power_dump.sv")]

        def simulate(mode, log, file_list, top, plusargs):
            if mode == "zero":
                return common.run(args.simulate_zero, log, 7200, files=file_list, top=top, plusargs=plusargs)
            scope = "tseq_tb.dut" if top == "tseq_tb" else "power_dump.bench.dut"
            return common.run(args.simulate, log, 7200, files=file_list, top=top, plusargs=plusargs, scope=scope,
                              delays=delays, violations=log + ".violations")

        failed = threading.Event()

        def measure(job):
            if failed.is_set():
                raise Failed("not run after an earlier failure")
            try:
                return measure_one(*job)
            except Failed:
                failed.set()
                raise

        def measure_one(mode, figure):
            plusargs = [f"+test={figure}", f"+period_ns={period}"]
            template = args.simulate if mode == "delays" else args.simulate_zero
            key = digest(sorted(set(key_files)), plusargs + [mode, template, args.coverage, SPLIT_SCRIPT])
            work = os.path.join(cache, key)
            result_file = os.path.join(work, "result.json")
            if os.path.isfile(result_file):
                with open(result_file) as text:
                    return json.load(text)
            shutil.rmtree(work, ignore_errors=True)
            os.makedirs(work)
            seconds = {}

            # The plain run gives the verdict and the window, the second one the activity of that window
            log = os.path.join(work, "bench.log")
            started = time.monotonic()
            status = simulate(mode, log, files, "tseq_tb", plusargs)
            seconds["bench"] = round(time.monotonic() - started)
            try:
                annotation = coverage(args, log, sdf_summary["below_precision"]["wires"]) if mode == "delays" else None
            except Failed as fault:
                raise Failed(f"{mode} {figure}: {fault}")
            passed, window = read_figures(log)
            if status != 0 or not passed or len(window) != 2:
                raise Failed(f"{mode} {figure}: the bench did not pass with a power window "
                             f"(exit {status}, log {log})")

            dump = os.path.join(work, "activity.vcd")
            log = os.path.join(work, "dump.log")
            started = time.monotonic()
            status = simulate(mode, log, dump_files, "power_dump",
                              plusargs + [f"+dump_from_ns={window['power_from_ns']}",
                                          f"+dump_to_ns={window['power_to_ns']}", f"+dump_file={dump}"])
            seconds["dump"] = round(time.monotonic() - started)
            with open(log, errors="replace") as text:
                dumped = re.search(r"^POWER_DUMP window", text.read(), re.M)
            if status != 0 or not dumped or not os.path.isfile(dump):
                raise Failed(f"{mode} {figure}: no activity was dumped (exit {status}, log {log})")
            dump_bytes = os.path.getsize(dump)

            log = os.path.join(work, "power.log")
            env = {"POWER_OUT": work, "POWER_NETLISTS": " ".join(netlists), "POWER_DESIGN": DESIGN,
                   "POWER_SDC": sdc, "POWER_PARASITICS": " ".join(parasitics),
                   "POWER_SCOPE": "power_dump/bench/dut", "POWER_VCD": dump}
            started = time.monotonic()
            status = common.run(args.timer, log, 7200, env=env, script=split_script)
            seconds["power"] = round(time.monotonic() - started)
            if not args.keep_dumps:
                os.remove(dump)
            if status != 0:
                raise Failed(f"{mode} {figure}: the power session failed (exit {status}, log {log})")
            with open(common.need(os.path.join(work, "power.json"), "power report")) as text:
                groups = json.load(text)
            with open(common.need(os.path.join(work, "annotation.txt"), "annotation report")) as text:
                pins = dict(re.findall(r"^(\w+)\s+(\d+)$", text.read(), re.M))
            if "vcd" not in pins or "unannotated" not in pins:
                raise Failed(f"{mode} {figure}: cannot read {work}/annotation.txt")
            result = {"mode": mode, "figure": figure, "plusargs": " ".join(plusargs), "window_ns": window,
                      "standard_cell_w": groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"],
                      "macro_w": groups["Macro"]["total"],
                      "pins_annotated": int(pins["vcd"]) / max(1, int(pins["vcd"]) + int(pins["unannotated"])),
                      "delays": annotation, "dump_bytes": dump_bytes, "seconds": seconds, **split(work, groups)}
            with open(result_file, "w") as out:
                json.dump(result, out, indent=1)
            return result

        # Annotated runs first, since they take longest
        jobs = [(mode, figure) for mode in reversed(MODES) for figure in RUNS]
        pool = concurrent.futures.ThreadPoolExecutor(max_workers=3)
        try:
            results = dict(zip(jobs, pool.map(measure, jobs)))
        finally:
            pool.shutdown(cancel_futures=True)

        lines = [f"standard-cell power at TT of the top's own cells and the eight tiles, without and with delays "
                 f"(mean clock arrival {', '.join(f'{clock} {value:.1f} ps' for clock, value in sdf_summary['arrival_ps'].items())})"]
        power = {}
        ratios = {}
        over = []
        for mode in MODES:
            power[mode] = {figure: results[(mode, figure)]["standard_cell_w"] for figure in RUNS}
            if power[mode]["workload"] <= 0:
                raise Failed(f"{mode}: full-load power is not positive")
            ratios[mode] = {figure: 100 * power[mode][figure] / power[mode]["workload"] for figure in LIMITS_PCT}
            for figure in RUNS:
                result = results[(mode, figure)]
                if result["pins_annotated"] < LEAST_ANNOTATED:
                    raise Failed(f"{mode} {figure}: only {100 * result['pins_annotated']:.1f}% of the pins have activity")
                text = (f"{mode} {figure} ({result['window_ns']['power_from_ns']} to {result['window_ns']['power_to_ns']} ns): "
                        f"{1000 * power[mode][figure]:.3f} mW, tiles {1000 * result['tiles_w']:.3f} mW, "
                        f"top {1000 * result['top_w']:.3f} mW")
                annotation = result["delays"]
                if annotation:
                    text += (f", cells with delays {annotation['cells'][0]} of {annotation['cells'][1]}, wires "
                             f"{annotation['wires'][0]} of {annotation['wires'][1]} "
                             f"({annotation['wires_below_precision']} port wires below {PRECISION_PS:g} ps), "
                             f"timing-check violations {annotation['violations']} "
                             f"(instances {annotation['violating_instances']})")
                lines.append(text)
            lines.append(f"{mode} ratios: " + ", ".join(
                f"{figure} {ratio:.1f}% (at most {LIMITS_PCT[figure]:.0f}%)" for figure, ratio in ratios[mode].items()))
            over += [f"{mode} {figure} {ratio:.1f}% over {LIMITS_PCT[figure]:.0f}%"
                     for figure, ratio in ratios[mode].items() if ratio > LIMITS_PCT[figure]]
        for figure in RUNS:
            lines.append(f"{figure} with delays against without: "
                         f"{100 * (power['delays'][figure] / power['zero'][figure] - 1):+.1f}%")
        with open(os.path.join(folder, "power.txt"), "w") as out:
            out.write("\n".join(lines) + "\n")
        with open(os.path.join(folder, "power.json"), "w") as out:
            json.dump({"corner": "TT", "sdf": sdf_summary, "limits_pct": LIMITS_PCT, "ratios_pct": ratios,
                       "runs": [results[job] for job in jobs]}, out, indent=1)

        text = ", ".join(f"{figure} {ratios['delays'][figure]:.1f}% with delays ({ratios['zero'][figure]:.1f}% without)"
                         for figure in LIMITS_PCT)
        text += f" of full load {1000 * power['delays']['workload']:.2f} mW ({1000 * power['zero']['workload']:.2f} mW)"
        if over:
            return False, f"{'; '.join(over)}: {text}"
        return True, text

    common.finish(args.name, body)


if __name__ == "__main__":
    main()
