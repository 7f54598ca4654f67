#!/usr/bin/env python3
"""Power of one level's cells summed by unit, from a per-instance power table and the routed DEF.

A unit is the first level of the RTL hierarchy (u_code_table, u_record, ...). Registers and clock
gates keep their hierarchical names and go to their unit directly. Other cells lost their names in
synthesis and layout, so they are traced through the routed nets:
- a cell on a clock net (a tree buffer, inverter or gate) goes to the unit of the registers and
  gates that it clocks, or to 'clock tree, shared' when they lie in several units;
- any other cell goes to the unit of the registers whose data inputs it reaches backwards, or to
  'logic, shared' when it feeds several units, or to 'ports' when it reaches no register (port
  buffers to and from the pins).
Each unit's figure is split into registers, clock gates, clock buffers and logic. The per-instance
table is the sign-off power check's power/instances.tsv (instance, cell, internal_w, switching_w,
leakage_w, total_w) or the own power check's instances.json (a list of name, internal, switching,
leakage, total); a prefix selects one tile copy or the top's own cells of the latter."""

import argparse
import collections
import csv
import json
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PINS = {"CLK", "clk"}
# Register data and scan inputs; the scan enable is left out, since it is held low in function
DATA_PINS = {"D", "SI"}
KINDS = ("registers", "clock gates", "clock buffers", "logic", "macros")


def plain(name):
    """A cell's name without escapes, with the hierarchy divider of kept modules as a dot, as the
    own checks' views write it"""
    return name.replace("\\", "").replace("/", ".")


def read_def(path):
    """Components (name -> master) and nets (name -> list of (instance, pin)) of a DEF."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                    section = "nets" if stripped.startswith("NETS ") else "special"
                continue
            if stripped.startswith("END "):
                section = None
                statement = []
                continue
            if section == "special":
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if not words or words[0] != "-":
                continue
            if section == "components":
                components[plain(words[1])] = words[2]
            else:
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]).split(" + ")[0])
                nets[plain(words[1])] = [(plain(instance), pin) for instance, pin in pins]
    if not components or not nets:
        sys.exit(f"FAIL: {path}: no components or no nets read")
    return components, nets


def unit_of(name):
    first = re.split(r"[./]", name, 1)[0]
    return first if first.startswith("u_") else None


def is_register(master):
    return re.match(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)", master) is not None


def is_gate(master):
    return master.startswith("ICG")


def trace(components, nets, macros=None):
    """Unit and kind of every instance. macros maps a macro's master to the unit that stands for the
    logic feeding its inputs (the tiles' inputs, the banks' inputs); the macros themselves are of
    kind 'macros' in that unit."""
    macros = macros or {}
    drivers = {}
    loads = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = instance
            else:
                loads[net].append((instance, pin))
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            (outputs if pin in OUTPUT_PINS else inputs)[instance].append((pin, net))

    result = {}
    for instance, master in components.items():
        if is_register(master):
            result[instance] = (unit_of(instance) or "unnamed registers", "registers")
        elif is_gate(master):
            result[instance] = (unit_of(instance) or "unnamed gates", "clock gates")
        elif master in macros:
            result[instance] = (macros[master], "macros")

    # Clock nets: forward from every register's and gate's clock pin, backwards to the root
    clock_cells = set()
    frontier = [net for instance in result for pin, net in inputs[instance] if pin in CLOCK_PINS]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or driver in result:
            continue
        clock_cells.add(driver)
        frontier.extend(net for pin, net in inputs[driver])

    def sinks_below(cell, memo={}):
        if cell in memo:
            return memo[cell]
        units = collections.Counter()
        memo[cell] = units
        for pin, net in outputs[cell]:
            for load, load_pin in loads[net]:
                if load in result:
                    units[result[load][0]] += 1
                elif load in clock_cells:
                    units.update(sinks_below(load))
        return units

    for cell in clock_cells:
        units = sinks_below(cell)
        unit = next(iter(units)) if len(units) == 1 else "clock tree, shared"
        result[cell] = (unit, "clock buffers")

    # Logic: backwards from the registers' data pins and the gates' enables
    reached = collections.defaultdict(set)
    for instance, (unit, kind) in list(result.items()):
        if kind not in ("registers", "clock gates", "macros"):
            continue
        if kind == "macros":
            start = [net for pin, net in inputs[instance] if net not in seen]
        else:
            start = [net for pin, net in inputs[instance] if pin in DATA_PINS or (kind == "clock gates" and pin != "CLK")]
        stack = list(start)
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            driver = drivers.get(net)
            if driver is None or driver in result and result[driver][1] != "logic":
                continue
            if unit in reached[driver]:
                continue
            reached[driver].add(unit)
            stack.extend(net for pin, net in inputs[driver])
    for instance, master in components.items():
        if instance in result:
            continue
        units = reached.get(instance)
        if not units:
            unit = "ports"
        elif len(units) == 1:
            unit = next(iter(units))
        else:
            unit = "logic, shared"
        result[instance] = (unit, "logic")
    return result


def read_power(path, prefix):
    """Instance -> (internal, switching, leakage, total) in mW."""
    table = {}
    if path.endswith(".tsv"):
        with open(path) as text:
            for row in csv.DictReader(text, delimiter="\t"):
                table[plain(row["instance"])] = tuple(1e3 * float(row[key]) for key in
                                                      ("internal_w", "switching_w", "leakage_w", "total_w"))
    else:
        with open(path) as text:
            for item in json.load(text):
                name = item["name"].replace("\\", "")
                if prefix:
                    if not name.startswith(prefix):
                        continue
                    name = name[len(prefix):]
                elif re.match(r"u_tile_\d+/", name):
                    continue
                name = plain(name)
                table[name] = tuple(1e3 * float(item[key]) for key in ("internal", "switching", "leakage", "total"))
    if not table:
        sys.exit(f"FAIL: {path}: no instances read{' under ' + prefix if prefix else ''}")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--prefix", default="", help="instance prefix in the own check's table, e.g. u_tile_0/")
    parser.add_argument("--macro", action="append", default=[], metavar="MASTER=UNIT",
                        help="a macro whose input logic forms a unit of its own, e.g. tseq_tile='tile inputs'")
    parser.add_argument("--json", help="write the sums here")
    args = parser.parse_args()

    components, nets = read_def(args.def_path)
    power = read_power(args.power, args.prefix)
    result = trace(components, nets, dict(item.split("=", 1) for item in args.macro))
    missing = [name for name in power if name not in result and power[name][3] > 0]
    if missing:
        sys.exit(f"FAIL: {len(missing)} instances with power are not in {args.def_path}, e.g. {missing[:3]}")
    sums = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.defaultdict(lambda: collections.defaultdict(int))
    total = 0.0
    for name, figures in power.items():
        if name not in result:
            continue
        unit, kind = result[name]
        sums[unit][kind] += figures[3]
        counts[unit][kind] += 1
        total += figures[3]
    out = {"total_mw": total, "units": {unit: {kind: {"mw": sums[unit][kind], "cells": counts[unit][kind]}
                                               for kind in KINDS if counts[unit][kind]} for unit in sums}}
    if args.json:
        with open(args.json, "w") as text:
            json.dump(out, text, indent=1, sort_keys=True)
    for unit in sorted(sums, key=lambda unit: -sum(sums[unit].values())):
        parts = "  ".join(f"{kind} {sums[unit][kind]:.3f} ({counts[unit][kind]})" for kind in KINDS if counts[unit][kind])
        print(f"{unit:24s} {sum(sums[unit].values()):7.3f} mW  {parts}")
    print(f"{'total':24s} {total:7.3f} mW")


if __name__ == "__main__":
    main()
