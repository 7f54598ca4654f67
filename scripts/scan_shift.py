#!/usr/bin/env python3
"""Scan shift through every chain of a level's final netlist, in the simulator with the kit's cell models."""

import argparse
import os
import re
import sys

# The shared module is imported without leaving compiled files in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_common as common
from check_common import Failed

SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
TILE_CHAINS = 2
TOP_CHAINS = 17


class Nets:
    """Loads of each net of one module, with nets joined by assign taken as one."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        self.pins = []
        for cell, name, pins in module.instances:
            bits = common.bit_pins(pins)
            self.pins.append((cell, name, bits))
            for pin, net in bits.items():
                self.loads.setdefault(self.find(net), []).append((len(self.pins) - 1, pin))
        self.members = {}
        for net in list(self.parent) + list(module.ports):
            self.members.setdefault(self.find(net), set()).add(net)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def reaches_port(self, net, port):
        root = self.find(net)
        return root == port or port in self.members.get(root, ())

    def next_element(self, net, end_port):
        """The one scan element or output port that net reaches through buffers and inverters."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            root = self.find(current)
            if root in seen:
                continue
            seen.add(root)
            if self.reaches_port(root, end_port):
                found.append(("port", None, None, inversions))
            for index, pin in self.loads.get(root, ()):
                cell, name, bits = self.pins[index]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", index, None, inversions))
                elif cell == common.TILE and pin.startswith("scan_in["):
                    found.append(("tile", index, int(pin[8:-1]), inversions))
                elif (PASS_THROUGH.match(cell) or INVERTER.match(cell)) and pin == "A":
                    frontier.append((bits["Y"], inversions + (1 if INVERTER.match(cell) else 0)))
        return found


def trace_chain(nets, chain, tile_chains):
    """Walks chain from scan_in to scan_out: own flops in order, flops in tiles, inversions."""
    end_port = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    order, tile_flops, inversions = [], 0, 0
    while True:
        found = nets.next_element(net, end_port)
        if len(found) != 1:
            what = ", ".join(kind if index is None else f"{kind} {nets.pins[index][1]}"
                             for kind, index, _, _ in found) or "nothing"
            after = order[-1] if order else f"scan_in[{chain}]"
            raise Failed(f"chain {chain}: after {after} the chain reaches {what}, not one element")
        kind, index, tile_chain, path_inversions = found[0]
        inversions += path_inversions
        if kind == "port":
            return order, tile_flops, inversions % 2
        cell, name, bits = nets.pins[index]
        if name in order:
            raise Failed(f"chain {chain} comes back to {name}")
        if kind == "flop":
            order.append(name)
            inversions += 1
            net = bits.get("QN")
        else:
            if tile_chains is None:
                raise Failed(f"chain {chain} enters tile {name}, but no tile netlist was given")
            length, tile_inversion = tile_chains[tile_chain]
            order.append(f"{name}/chain{tile_chain}")
            tile_flops += length
            inversions += tile_inversion
            net = bits.get(f"scan_out[{tile_chain}]")
        if net is None:
            raise Failed(f"chain {chain}: {name} has its chain output unconnected")


def trace_level(module, chains, tile_chains=None):
    nets = Nets(module)
    result = []
    used = set()
    for chain in range(chains):
        order, tile_flops, inversion = trace_chain(nets, chain, tile_chains)
        own = [name for name in order if "/chain" not in name]
        if used & set(own):
            raise Failed(f"chain {chain} passes flops of an earlier chain")
        used |= set(own)
        result.append((order, len(own), tile_flops, inversion))
    flops = [name for cell, name, _ in module.instances if SCAN_FLOP.match(cell)]
    left_out = [name for name in flops if name not in used]
    if left_out:
        raise Failed(f"{len(left_out)} scan flops are on no chain, such as {left_out[0]}")
    return result


def stitch_report(log, chains):
    """Own flops of each chain, as the flow's stitch step printed them."""
    counts = {}
    with open(common.need(log, "stitch log")) as text:
        for line in text:
            match = re.match(r"scan: chain (\d+) has (\d+) (?:own )?flops", line)
            if match:
                counts[int(match.group(1))] = int(match.group(2))
    if sorted(counts) != list(range(chains)):
        raise Failed(f"{log} reports chains {sorted(counts)}, not 0 to {chains - 1}")
    return counts


def apply_fault(netlist, fault_file, traced, folder):
    """Copies the netlist with one scan pin tied, as the fault file says."""
    recipe = {}
    with open(common.need(fault_file, "fault file")) as text:
        for line in text:
            line = line.split("#", 1)[0].strip()
            if line:
                key, value = line.split(None, 1)
                recipe[key] = value.strip()
    chain, position = int(recipe["chain"]), int(recipe["position"])
    order = [name for name in traced[chain][0] if "/chain" not in name]
    name = order[position]
    with open(netlist) as source:
        text = source.read()
    escaped = "\\" + name + " " if not re.fullmatch(r"\w+", name) else name + " "
    start = text.find(" " + escaped)
    if start < 0:
        raise Failed(f"fault: {name} not found in {netlist}")
    end = text.index(";", start)
    statement = text[start:end]
    changed = re.sub(r"\.%s\([^)]*\)" % recipe["pin"], f".{recipe['pin']}({recipe['value']})", statement)
    if changed == statement:
        raise Failed(f"fault: {name} has no pin {recipe['pin']}")
    copy = os.path.join(folder, "faulted.v")
    with open(copy, "w") as out:
        out.write(text[:start] + changed + text[end:])
    print(f"fault: {recipe['pin']} of {name} (chain {chain}, flop {position}) tied to {recipe['value']}")
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=common.LEVELS, required=True)
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--tile-netlist", help="the tile's final netlist, for the top")
    parser.add_argument("--stitch-log", required=True, help="flow log with the stitched chain lengths")
    parser.add_argument("--tile-stitch-log", help="the tile's, for the top")
    parser.add_argument("--models", nargs="*", default=[], help="models of macros")
    parser.add_argument("--simulate", required=True, help="simulator command template")
    parser.add_argument("--fault", help="fault recipe from tests/cases")
    parser.add_argument("--name", default=None)
    args = parser.parse_args()
    name = args.name or f"scan_shift_{args.level}"

    def body():
        folder = common.checks_dir(name)
        tile_chains = None
        lines = []
        netlists = [os.path.abspath(args.netlist)]
        if args.level == common.TILE:
            chains = TILE_CHAINS
        else:
            chains = TOP_CHAINS
            if not args.tile_netlist or not args.tile_stitch_log:
                raise Failed("the top needs the tile's netlist and stitch log")
            tile_module = common.read_netlist(args.tile_netlist)[common.TILE]
            tile_traced = trace_level(tile_module, TILE_CHAINS)
            check_against_stitch(tile_traced, stitch_report(args.tile_stitch_log, TILE_CHAINS), "tile")
            tile_chains = [(own, inversion) for _, own, _, inversion in tile_traced]
            netlists.append(os.path.abspath(args.tile_netlist))

        module = common.read_netlist(args.netlist)[args.level]
        traced = trace_level(module, chains, tile_chains)
        check_against_stitch(traced, stitch_report(args.stitch_log, chains), args.level)

        with open(os.path.join(folder, "chains.txt"), "w") as out:
            for chain, (order, own, tile_flops, inversion) in enumerate(traced):
                out.write(f"chain {chain}: {own + tile_flops} flops ({own} own, {tile_flops} in tiles), "
                          f"{'inverting' if inversion else 'not inverting'}\n")
                out.write("".join(f"  {element}\n" for element in order))
                lines.append(f"+length_{chain}={own + tile_flops}")
                lines.append(f"+invert_{chain}={inversion}")

        if args.fault:
            netlists[0] = os.path.abspath(apply_fault(args.netlist, args.fault, traced, folder))

        files = os.path.join(folder, "files.f")
        with open(files, "w") as out:
            for path in common.kit_cell_models(os.path.join(folder, "models")):
                out.write(path + "\n")
            for path in args.models + netlists:
                out.write(os.path.abspath(path) + "\n")
            out.write(os.path.abspath(os.path.join(os.path.dirname(__file__), "scan_shift_tb.sv")) + "\n")

        log = os.path.join(folder, "simulation.log")
        defines = "SCAN_TOP" if args.level != common.TILE else "SCAN_TILE"
        status = common.run(args.simulate, log, 3600, files=files, top="scan_shift_tb",
                            define=defines, plusargs=lines)
        with open(log, errors="replace") as text:
            output = text.read()
        failures = re.findall(r"^SCAN FAIL.*$", output, re.M)
        lengths = ", ".join(str(own + tile) for _, own, tile, _ in traced)
        if status != 0 or failures or not re.search(r"^SCAN PASS", output, re.M):
            first = failures[0] if failures else f"no verdict from the harness ({common.tail(log, 2)})"
            return False, f"exit {status}, {len(failures)} failure lines, first: {first}; chain lengths {lengths}"
        return True, (f"{chains} chains of {lengths} flops gave the pattern back, "
                      f"netlist of {common.source_of(args.netlist)}")

    common.finish(name, body)


def check_against_stitch(traced, counts, level):
    for chain, (_, own, _, _) in enumerate(traced):
        if own != counts[chain]:
            raise Failed(f"{level} chain {chain}: {own} flops traced in the netlist, "
                         f"{counts[chain]} stitched by the flow")


if __name__ == "__main__":
    main()
