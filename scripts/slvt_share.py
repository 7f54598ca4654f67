#!/usr/bin/env python3
"""SLVT share of the cells of each level's last netlist and of the whole design (at most 35%, LVT free)."""

import argparse
import os
import sys

# The shared module is imported without leaving compiled files in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_common as common
from check_common import Failed

LIMIT_PCT = 35.0
MACROS = (common.TILE, "fakeregfile_128x64", "fakeram7_128x64")


def count(netlist, level):
    """Cells by threshold, fill, decap and taps left out, and the tile copies among the macros."""
    mix = {"L": 0, "SL": 0, "R": 0}
    tiles = 0
    modules = common.read_netlist(netlist)
    if level not in modules:
        raise Failed(f"{netlist} has no module {level}")
    for master, _, _ in modules[level].instances:
        if master in MACROS:
            tiles += master == common.TILE
            continue
        if common.PHYSICAL_CELLS.match(master):
            continue
        vt = common.vt_of(master)
        if vt not in mix:
            raise Failed(f"{netlist}: {master} is of no known threshold")
        mix[vt] += 1
    if not sum(mix.values()):
        raise Failed(f"{netlist} holds no logic cell")
    return mix, tiles


def share(mix):
    return 100.0 * mix["SL"] / sum(mix.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="the tile's final netlist")
    parser.add_argument("--top", required=True, help="the top's last netlist")
    parser.add_argument("--name", default="slvt_share")
    args = parser.parse_args()

    def body():
        tile, _ = count(args.tile, common.TILE)
        top, copies = count(args.top, "tseq_top")
        if copies != common.TILE_COPIES:
            raise Failed(f"{args.top} places {copies} tiles, not {common.TILE_COPIES}")
        whole = {vt: top[vt] + copies * tile[vt] for vt in tile}
        rows = [("tseq_tile", args.tile, tile), ("tseq_top own cells", args.top, top),
                (f"design (top and {copies} tiles)", "", whole)]
        lines = []
        over = []
        for label, source, mix in rows:
            line = (f"{label}: {share(mix):.1f}% SLVT of {sum(mix.values())} cells "
                    f"(LVT {mix['L']}, SLVT {mix['SL']}, RVT {mix['R']}) {source}").rstrip()
            lines.append(line)
            if share(mix) > LIMIT_PCT:
                over.append(f"{label} {share(mix):.1f}%")
        with open(os.path.join(common.checks_dir(args.name), "share.txt"), "w") as out:
            out.write("\n".join(lines) + "\n")
        figures = ", ".join(f"{label.split(' (')[0]} {share(mix):.1f}%" for label, _, mix in rows)
        if over:
            return False, f"over {LIMIT_PCT:.0f}% SLVT: {', '.join(over)} ({figures})"
        return True, f"at most {LIMIT_PCT:.0f}% SLVT: {figures}; netlists of {common.source_of(args.tile)} and {common.source_of(args.top)}"

    common.finish(args.name, body)


if __name__ == "__main__":
    main()
