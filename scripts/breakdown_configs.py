#!/usr/bin/env python3
"""Sign-off configurations for the power breakdown: one level's configuration with its power run
set to one workload of the bench, written into a folder of the build. The level's limits are
included as they stand; its layout part is copied with the workload (and, for a top, the tile's
report) put in its place, since included files cannot override one another. Nothing else changes,
so the power check runs as in the level's whole sign-off."""

import argparse
import json
import os
import re
import sys
import tomllib


def write_if_changed(path, text):
    """Writes the file only when its content changes, so that make sees a new date only then."""
    if os.path.isfile(path):
        with open(path) as old:
            if old.read() == text:
                return
    with open(path, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--workload", required=True, help="plusargs of the bench run, e.g. test=idle")
    parser.add_argument("--design", help="a design file to use in place of the configuration's")
    parser.add_argument("--tile-report", help="the tile's report.json, for a top")
    parser.add_argument("--replace", action="append", default=[], metavar="OLD=NEW",
                        help="a path part replaced in the layout part and the design, e.g. to run release "
                        "2.1's configuration on release 2.0's layout")
    parser.add_argument("--out", required=True, help="the configuration to write")
    args = parser.parse_args()

    with open(args.config, "rb") as text:
        config = tomllib.load(text)
    includes = config.get("include", [])
    layouts = [path for path in includes if path.endswith(".layout.toml")]
    if len(layouts) != 1:
        sys.exit(f"FAIL: {args.config} includes {len(layouts)} layout parts, not one")
    with open(layouts[0]) as text:
        layout = text.read()

    # The workload: a tile's layout names it, a top's takes the bench's default
    line = f'workload = "{args.workload}"'
    window = 'from_ns = "power_from_ns"\nto_ns = "power_to_ns"'
    if re.search(r"^workload = ", layout, re.M):
        layout, count = re.subn(r"^workload = .*$", line, layout, flags=re.M)
    else:
        # The top's [power] table is the layout's last table, so the keys are appended to it
        tables = re.findall(r"^\[+([^\]]+)\]+\s*$", layout, re.M)
        if not tables or tables[-1] != "power":
            sys.exit(f"FAIL: {layouts[0]}: [power] is not its last table")
        layout = layout.rstrip("\n") + "\n" + line + "\n" + window + "\n"
        count = 1
    if count != 1:
        sys.exit(f"FAIL: {layouts[0]}: {count} workload lines")

    replacements = [pair.split("=", 1) for pair in args.replace]
    for old, new in replacements:
        if old not in layout:
            sys.exit(f"FAIL: {layouts[0]} has no {old}")
        layout = layout.replace(old, new)

    if args.tile_report:
        layout, count = re.subn(r'^report = ".*"$', f'report = "{args.tile_report}"', layout, flags=re.M)
        if count != 1:
            sys.exit(f"FAIL: {layouts[0]}: {count} tile report lines")

    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    layout_out = args.out.removesuffix(".toml") + ".layout.toml"
    write_if_changed(layout_out, f"# Written by scripts/breakdown_configs.py from {layouts[0]}, workload "
                     f"{args.workload}\n" + layout)

    design = args.design or config["design"]
    with open(design) as text:
        design_text = text.read()
    json.loads(design_text)
    if replacements:
        for old, new in replacements:
            design_text = design_text.replace(old, new)
        design = args.out.removesuffix(".toml") + ".json"
        write_if_changed(design, design_text)
    others = [path for path in includes if path not in layouts]
    lines = [f"# Written by scripts/breakdown_configs.py from {args.config}, workload {args.workload}",
             "include = [" + ", ".join(f'"{path}"' for path in others + [layout_out]) + "]",
             f'design = "{design}"']
    # Tables of the configuration itself (files, macros) stay as they are
    with open(args.config) as text:
        body = text.read()
    start = re.search(r"^\[", body, re.M)
    if start:
        tables = body[start.start():].rstrip("\n")
        for old, new in replacements:
            tables = tables.replace(old, new)
        lines.append("")
        lines.append(tables)
    write_if_changed(args.out, "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
