#!/usr/bin/env python3
"""Four-state run of the top from unknown state: no control output may stay unknown after reset."""

import argparse
import os
import re
import sys

# The shared module is imported without leaving compiled files in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_common as common
from check_common import Failed


def read_recipe(path):
    """A fault recipe: 'file', 'find' and 'replace' lines (replace may be empty), and 'expect'."""
    recipe = {}
    with open(common.need(path, "fault recipe")) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            key, _, value = line.rstrip("\n").partition(" ")
            recipe[key] = value
    for key in ("file", "find", "replace"):
        if key not in recipe:
            raise Failed(f"fault recipe {path} has no '{key}' line")
    return recipe


def faulted_copy(recipe, path, folder):
    with open(common.need(path, "faulted source")) as source:
        text = source.read()
    if text.count(recipe["find"]) != 1:
        raise Failed(f"fault: '{recipe['find']}' is not found exactly once in {recipe['file']}")
    copy = os.path.join(folder, "faulted_" + os.path.basename(recipe["file"]))
    with open(copy, "w") as out:
        out.write(text.replace(recipe["find"], recipe["replace"]))
    print(f"fault: '{recipe['find']}' in {recipe['file']} becomes '{recipe['replace']}'")
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", help="the top's final netlist; without it the RTL runs")
    parser.add_argument("--tile-netlist", help="the tile's final netlist, with --netlist")
    parser.add_argument("--models", nargs="*", default=[], help="models of macros")
    parser.add_argument("--simulate", required=True, help="simulator command template")
    parser.add_argument("--fault", help="fault recipe from tests/cases")
    parser.add_argument("--name", default=None)
    args = parser.parse_args()
    view = "netlist" if args.netlist else "rtl"
    name = args.name or f"reset_x_{view}"

    def body():
        folder = common.checks_dir(name)
        view_text = "RTL"
        if args.netlist:
            if not args.tile_netlist:
                raise Failed("the top's netlist needs the tile's")
            view_text = f"netlists of {common.source_of(args.netlist)} and {common.source_of(args.tile_netlist)}"
            sources = [common.need(args.netlist, "top netlist"), common.need(args.tile_netlist, "tile netlist")]
        else:
            sources = common.design_files(args.design)
        if args.fault:
            recipe = read_recipe(args.fault)
            # The recipe names a source as the repository holds it, which a patched copy keeps
            # below its own folder
            matches = [path for path in sources if path == recipe["file"] or path.endswith("/" + recipe["file"])]
            if len(matches) != 1:
                raise Failed(f"fault: {recipe['file']} is not among the sources exactly once")
            sources = [faulted_copy(recipe, path, folder) if path == matches[0] else path for path in sources]

        files = os.path.join(folder, "files.f")
        with open(files, "w") as out:
            for path in common.kit_cell_models(os.path.join(folder, "models")):
                out.write(path + "\n")
            for path in args.models + sources:
                out.write(os.path.abspath(common.need(path, "source")) + "\n")
            out.write(os.path.abspath(os.path.join(os.path.dirname(__file__), "reset_x_tb.sv")) + "\n")

        log = os.path.join(folder, "simulation.log")
        status = common.run(args.simulate, log, 3600, files=files, top="reset_x_tb")
        with open(log, errors="replace") as text:
            output = text.read()
        failures = re.findall(r"^RESET_X FAIL.*$", output, re.M)
        passed = re.search(r"^RESET_X PASS.*$", output, re.M)
        if status != 0 or failures or not passed:
            first = failures[0] if failures else f"no verdict from the harness ({common.tail(log, 2)})"
            return False, f"{view_text}: exit {status}, {len(failures)} failure lines, first: {first}"
        return True, f"{view_text}: {passed.group(0)[len('RESET_X PASS '):]}"

    common.finish(name, body)


if __name__ == "__main__":
    main()
