#!/usr/bin/env python3
"""Flat timing of a level's final netlist with every copy's parasitics, each mode at SS and FF."""

import argparse
import os
import re
import sys

# The shared module is imported without leaving compiled files in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_common as common
from check_common import Failed

MODES = {
    "tseq_tile": [("func", "constraints/tseq_tile_func.sdc"), ("shift", "constraints/tseq_tile_shift.sdc")],
    "tseq_top": [("func", "constraints/tseq_top_func.sdc"), ("twotile", "constraints/tseq_top_twotile.sdc"),
                 ("shift", "constraints/tseq_top_shift.sdc")],
}
CORNERS = ("SS", "FF")
RESULT = re.compile(r"^FLAT (\w+) (\w+) setup (\S+) tns (\S+) hold (\S+) tns (\S+) endpoints (\d+)$", re.M)
PORTS = re.compile(r"^FLAT_PORTS \w+ \w+ setup (\S+) hold (\S+)$", re.M)
CLOCK = re.compile(r"^FLAT_CLOCK \w+ \w+ period ([\d.]+)$", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=common.LEVELS, required=True)
    parser.add_argument("--views", required=True, help="folder of the exported views of both levels")
    parser.add_argument("--timer", required=True, help="timing session command template")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints in place of a mode's default ones, for a speed grade or a fault case")
    parser.add_argument("--name", default=None)
    args = parser.parse_args()
    name = args.name or f"flat_timing_{args.level}"

    def body():
        folder = os.path.abspath(common.checks_dir(name))
        netlist, spef, _ = common.views(args.views, args.level, routed=True)
        netlists = [os.path.abspath(netlist)]
        tile_spef, tiles = "", []
        if args.level != common.TILE:
            module = common.read_netlist(netlist)[args.level]
            tiles = [name for cell, name, _ in module.instances if cell == common.TILE]
            if len(tiles) != common.TILE_COPIES:
                raise Failed(f"{netlist} holds {len(tiles)} tiles, not {common.TILE_COPIES}")
            tile_netlist, tile_spef, _ = common.views(args.views, common.TILE, routed=True)
            netlists.insert(0, os.path.abspath(tile_netlist))
            tile_spef = os.path.abspath(tile_spef)
        replaced = dict(item.split("=", 1) for item in args.sdc)
        unknown = set(replaced) - {mode for mode, _ in MODES[args.level]}
        if unknown:
            raise Failed(f"--sdc names modes that {args.level} does not have: {', '.join(sorted(unknown))}")
        modes = [(mode, replaced.get(mode, sdc)) for mode, sdc in MODES[args.level]]

        rows, misses, setups, holds, periods = [], [], [], [], {}
        for mode, sdc in modes:
            for corner in CORNERS:
                log = os.path.join(folder, f"{mode}_{corner}.log")
                env = {"FLAT_DESIGN": args.level, "FLAT_NETLISTS": " ".join(netlists),
                       "FLAT_SPEF": os.path.abspath(spef), "FLAT_TILE_SPEF": tile_spef, "FLAT_TILES": " ".join(tiles),
                       "FLAT_CORNER": corner, "FLAT_MODE": mode, "FLAT_SDC": os.path.abspath(common.need(sdc, "SDC")),
                       "FLAT_OUT": folder}
                status = common.run(args.timer, log, 1800, env=env,
                                    script=os.path.join(os.path.dirname(__file__), "flat_timing.tcl"))
                with open(log, errors="replace") as text:
                    output = text.read()
                found = RESULT.findall(output)
                ports = PORTS.findall(output)
                clock = CLOCK.findall(output)
                if status != 0 or len(found) != 1 or len(ports) != 1 or len(clock) != 1:
                    return False, f"{mode} at {corner}: exit {status}, no result line ({common.tail(log, 1)[:200]})"
                _, _, setup, setup_tns, hold, hold_tns, endpoints = found[0]
                setup, hold = float(setup), float(hold)
                setups.append(setup)
                holds.append(hold)
                if int(endpoints) == 0:
                    return False, f"{mode} at {corner}: no register endpoint was timed"
                periods.setdefault(mode, float(clock[0]))
                rows.append(f"{mode} {corner} ({sdc}, clk {float(clock[0]):g} ps): "
                            f"setup {setup:.2f} ps (TNS {setup_tns}), hold {hold:.2f} ps (TNS {hold_tns}); "
                            f"with the top's ports, not judged: setup {ports[0][0]} ps, hold {ports[0][1]} ps")
                if setup < 0:
                    misses.append(f"{mode} {corner} setup {setup:.2f} ps")
                if hold < 0:
                    misses.append(f"{mode} {corner} hold {hold:.2f} ps")

        with open(os.path.join(folder, "slack.txt"), "w") as out:
            out.write("\n".join(rows) + "\n")
        clocks = ", ".join(f"{mode} {period:g}" for mode, period in periods.items())
        summary = (f"worst setup {min(setups):.2f} ps, worst hold {min(holds):.2f} ps over {len(rows)} mode and "
                   f"corner runs (clk in ps: {clocks}), the top's port paths left to sign-off")
        if misses:
            return False, f"negative slack: {', '.join(misses)}; {summary}"
        return True, summary

    common.finish(name, body)


if __name__ == "__main__":
    main()
