#!/usr/bin/env python3
"""Difference between a released top's synthesis and a patched one, as edits of the routed layout."""

import argparse
import hashlib
import json
import math
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")
BUFFER = re.compile(r"^(BUF|HB)[0-9]*x")
SIZE_AND_VT = re.compile(r"x(p\d+|\d+)[a-z]*_ASAP7_75t_(L|SL|R)$")
NEW_PREFIX = "eco1_"


class Failed(Exception):
    pass


def function_of(master):
    """A cell's function without its size and threshold."""
    return SIZE_AND_VT.sub("", master)


def new_name(name):
    """A name of the patched netlist, marked as the ECO's."""
    return NEW_PREFIX + re.sub(r"[^A-Za-z0-9_.]", "_", name).strip("_")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Views

def read_lef(paths):
    """Pin directions and cell sizes, and pin centres of the macros."""
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": (0.0, 0.0), "pins": {}, "shapes": {}}
                elif macro and words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    cells[macro]["pins"][pin] = "INPUT"
                elif macro and pin and words[0] == "DIRECTION":
                    cells[macro]["pins"][pin] = words[1]
                elif macro and pin and words[0] == "RECT" and pin not in cells[macro]["shapes"]:
                    box = [float(value) for value in words[1:5]]
                    cells[macro]["shapes"][pin] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return cells


class Miter:
    """Both netlists in one SAT problem, on shared leaves, to prove nets of the two equal."""

    def __init__(self, designs, functions):
        from pysat.solvers import Minisat22
        self.solver = Minisat22()
        self.count = 0
        self.leaves = {}
        self.designs = designs
        self.functions = functions
        self.variables = [{} for _ in designs]
        self.true = self.fresh()
        self.solver.add_clause([self.true])

    def fresh(self):
        self.count += 1
        return self.count

    def encode(self, node, inputs):
        """Variable of a function's expression tree, with its Tseitin clauses."""
        import ast
        if isinstance(node, ast.Expression):
            return self.encode(node.body, inputs)
        if isinstance(node, ast.Name):
            return inputs[node.id]
        if isinstance(node, ast.Constant):
            return self.true if node.value else -self.true
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return -self.encode(node.operand, inputs)
        if isinstance(node, ast.BinOp):
            left = self.encode(node.left, inputs)
            right = self.encode(node.right, inputs)
            out = self.fresh()
            if isinstance(node.op, ast.BitAnd):
                self.solver.append_formula([[-out, left], [-out, right], [out, -left, -right]])
            elif isinstance(node.op, ast.BitOr):
                self.solver.append_formula([[out, -left], [out, -right], [-out, left, right]])
            elif isinstance(node.op, ast.BitXor):
                self.solver.append_formula([[-out, left, right], [-out, -left, -right],
                                            [out, -left, right], [out, left, -right]])
            else:
                raise Failed(f"operator {type(node.op).__name__} in a cell function")
            return out
        raise Failed(f"expression {ast.dump(node)} in a cell function")

    def variable(self, side, net):
        design = self.designs[side]
        known = self.variables[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in known:
                stack.pop()
                continue
            source = design.driver.get(current)
            if current.startswith("1'b"):
                known[current] = self.true if current.endswith("1") else -self.true
            elif source is None:
                known[current] = -self.true
            elif source[0] == "PIN" or design.is_sequential(source[0]):
                leaf = f"{source[0]}:{source[1]}"
                if leaf not in self.leaves:
                    self.leaves[leaf] = self.fresh()
                known[current] = self.leaves[leaf]
            else:
                name, pin = source
                master, connections = design.flat[name]
                inputs = {p: n for p, n in connections.items() if design.cells[master]["pins"].get(p) != "OUTPUT"}
                missing = [n for n in inputs.values() if n not in known]
                if missing:
                    stack.extend(missing)
                    continue
                import ast
                tree = ast.parse(self.functions.source[master][pin], mode="eval")
                known[current] = self.encode(tree, {p: known[n] for p, n in inputs.items()})
            stack.pop()
        return known[net]

    def equal(self, old_net, new_net):
        first = self.variable(0, old_net)
        second = self.variable(1, new_net)
        differ = self.fresh()
        self.solver.append_formula([[-differ, first, second], [-differ, -first, -second]])
        return not self.solver.solve(assumptions=[differ])


class Functions(dict):
    source = {}


def read_functions(paths):
    """Output functions of the kit's combinational cells, as Python expressions on integers."""
    import gzip
    functions = Functions()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if re.search(r"[^A-Za-z0-9_ ()~&|^]", expression):
                        raise Failed(f"{path}: function of {cell}/{pin} can't be read: {match.group(1)}")
                    functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
                    Functions.source.setdefault(cell, {})[pin] = expression
    return functions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;.:]")


def read_netlist(path):
    """Modules of a structural netlist: ports, instances and each instance pin's bits."""
    with open(path) as text:
        tokens = TOKEN.findall(re.sub(r"//[^\n]*", "", text.read()))
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        """A connection as a list of bits, MSB first."""
        bits = []
        token = take()
        if token == "{":
            while True:
                bits.extend(expression())
                token = take()
                if token == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
        name = unescape(token[1:] if token.startswith("\\") else token)
        if tokens[position] == "[":
            take()
            high = int(take())
            low = high
            if tokens[position] == ":":
                take()
                low = int(take())
            take()
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        if take() != "module":
            continue
        name = unescape(take())
        module = {"ports": [], "widths": {}, "directions": {}, "instances": []}
        modules[name] = module
        while tokens[position] != ";":
            token = take()
            if token not in "(),":
                module["ports"].append(unescape(token))
        take()
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                while True:
                    signal = unescape(take_name(take()))
                    module["widths"][signal] = width
                    if token != "wire":
                        module["directions"][signal] = token
                    if take() == ";":
                        break
                continue
            master = unescape(token)
            instance = take()
            instance = unescape(instance[1:] if instance.startswith("\\") else instance)
            take()
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                pin = take()
                take()
                pins[pin] = [] if tokens[position] == ")" else expression()
                take()
            take()
            module["instances"].append((master, instance, pins))
    return modules


def take_name(token):
    return token[1:] if token.startswith("\\") else token


def bits_of(module, signal):
    width = module["widths"].get(signal)
    if width is None:
        return [signal]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{signal}[{index}]" for index in range(high, low + step, step)]


def flatten(modules, top, cells):
    """Flat cells of the top, kept modules' cells named with the layout's divider."""
    flat = {}

    def walk(name, prefix, aliases):
        module = modules[name]
        for master, instance, pins in module["instances"]:
            full = f"{prefix}{instance}"
            if master in modules:
                child = modules[master]
                inner = {}
                for port, bits in pins.items():
                    for port_bit, net in zip(bits_of(child, port), bits):
                        inner[port_bit] = aliases.get(net, net)
                walk(master, f"{full}/", {**inner, "__prefix__": f"{full}/"})
                continue
            if master not in cells:
                raise Failed(f"netlist cell {full} has master {master}, which no LEF holds")
            connections = {}
            for pin, bits in pins.items():
                names = [pin] if len(bits) == 1 and pin in cells[master]["pins"] else \
                    [f"{pin}[{index}]" for index in reversed(range(len(bits)))]
                for pin_bit, net in zip(names, bits):
                    if net in aliases:
                        connections[pin_bit] = aliases[net]
                    elif net.startswith("1'b"):
                        connections[pin_bit] = net
                    else:
                        connections[pin_bit] = aliases.get("__prefix__", "") + net
            flat[full] = (master, connections)

    walk(top, "", {})
    return flat


class Design:
    """Drivers, loads and a structural key of every net of a flat netlist."""

    def __init__(self, flat, cells, ports):
        self.flat = flat
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in flat.items():
            for pin, net in connections.items():
                if cells[master]["pins"].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("PIN", port)
        self.keys = {}

    def is_sequential(self, name):
        master = self.flat[name][0]
        return bool(SEQUENTIAL.match(master)) or master not in self.cells or not master.endswith(
            ("_L", "_R", "_SL"))

    def key(self, net):
        """Structure behind a net, up to registers, macros and ports."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.keys[current] = current
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.keys[current] = f"undriven:{current}"
                stack.pop()
                continue
            name, pin = source
            if name == "PIN":
                self.keys[current] = f"port:{pin}"
                stack.pop()
                continue
            if self.is_sequential(name):
                self.keys[current] = f"reg:{name}:{pin}"
                stack.pop()
                continue
            master, connections = self.flat[name]
            inputs = sorted((p, n) for p, n in connections.items() if self.cells[master]["pins"].get(p) != "OUTPUT")
            missing = [n for _, n in inputs if n not in self.keys]
            if missing:
                stack.extend(missing)
                continue
            text = master + ":" + pin + ":" + ",".join(f"{p}={self.keys[n]}" for p, n in inputs)
            self.keys[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.keys[net]


WIDTH = 4096
MASK = (1 << WIDTH) - 1


def random_word(name, bias=0):
    """The same random values for a leaf of the same name in both netlists. A bias of -n makes a
    one as rare as 1 in 2**n, and +n a zero, so that wide ANDs and ORs show both values too."""
    words = []
    for draw in range(abs(bias) or 1):
        data = b""
        seed = f"{name}:{draw}".encode()
        while len(data) < WIDTH // 8:
            seed = hashlib.sha512(seed).digest()
            data += seed
        words.append(int.from_bytes(data[:WIDTH // 8], "little"))
    value = words[0]
    for word in words[1:]:
        value = value & word if bias < 0 else value | word
    return value


def simulate(design, functions, bias=0):
    """Values of every net on random leaves: registers, macros and input ports."""
    values = {}
    for net in design.driver:
        if net in values:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            source = design.driver.get(current)
            if source is None:
                values[current] = 0
                stack.pop()
                continue
            name, pin = source
            if name == "PIN" or design.is_sequential(name):
                values[current] = random_word(f"{name}:{pin}", bias)
                stack.pop()
                continue
            master, connections = design.flat[name]
            inputs = {p: n for p, n in connections.items() if design.cells[master]["pins"].get(p) != "OUTPUT"}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            if master not in functions or pin not in functions[master]:
                raise Failed(f"no function for {master}/{pin}")
            arguments = {p: values[n] for p, n in inputs.items()}
            values[current] = eval(functions[master][pin], {}, arguments) & MASK
            stack.pop()
    return values


def rich(value):
    """A value that random leaves can tell apart from others: enough ones and enough zeros."""
    ones = bin(value).count("1")
    return 16 <= ones <= WIDTH - 16


def read_def(path):
    """Placed cells and each net's pins of a layout."""
    units = 1000.0
    places = {}
    nets = {}
    section = None
    current = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and line.lstrip().startswith("- "):
                words = line.split()
                name, master = unescape(words[1]), words[2]
                match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                location = (int(match.group(2)) / units, int(match.group(3)) / units, match.group(4)) if match else None
                places[name] = (master, location)
            elif section == "nets":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    current = unescape(stripped.split()[1])
                    nets[current] = []
                if current is not None and not stripped.startswith(("+ ROUTED", "NEW", "+ FIXED")):
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        if not re.match(r"^-?\d+$", inst):
                            nets[current].append((unescape(inst), unescape(pin)))
                if "+ ROUTED" in line or "+ USE" in line or stripped.endswith(";"):
                    current = None if ("+ ROUTED" in line or stripped.endswith(";")) else current
    return units, places, nets


class Layout:
    """Connectivity and places of the routed top."""

    def __init__(self, path, cells):
        self.units, self.places, nets = read_def(path)
        self.cells = cells
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, pins in nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    continue
                master = self.places[inst][0]
                if cells[master]["pins"].get(pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
            for inst, pin in pins:
                if inst == "PIN" and net not in self.driver:
                    self.driver[net] = ("PIN", pin)

    def centre(self, inst, pin=None):
        master, (x, y, orient) = self.places[inst]
        width, height = self.cells[master]["size"]
        if pin and pin in self.cells[master]["shapes"] and width > 5:
            px, py = self.cells[master]["shapes"][pin]
            if orient in ("FN", "S", "MY"):
                px = width - px
            if orient in ("FS", "S", "MX"):
                py = height - py
            return (x + px, y + py)
        return (x + width / 2, y + height / 2)

    def buffered(self, net):
        """The net and every net that buffers drive from it, as (net, driver place)."""
        found = [net]
        index = 0
        while index < len(found):
            for inst, pin in self.loads[found[index]]:
                master = self.places[inst][0]
                if BUFFER.match(master) and not found[index].startswith("clknet"):
                    out = self.pin_net.get((inst, "Y"))
                    if out and out not in found:
                        found.append(out)
            index += 1
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="synthesized netlist of the released top")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched top")
    parser.add_argument("--layout", required=True, help="routed DEF of the released top")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's combinational Liberty files")
    parser.add_argument("--stitch-log", required=True, help="log of the released top's scan stitch")
    parser.add_argument("--top", default="tseq_top")
    parser.add_argument("--clock", default="clk", help="clock port whose leaf nets the new gates join")
    parser.add_argument("--scan-enable", default="scan_en", help="scan-enable port of the new scan flops")
    parser.add_argument("--copy-loads", type=int, default=16,
                        help="new loads on one buffered copy of a signal before the next nearest takes them")
    parser.add_argument("--group-offset", type=float, default=2.0,
                        help="um from a leaf's buffer toward its group's logic, where the group starts")
    parser.add_argument("--edits", required=True, help="edits for the layout stage")
    parser.add_argument("--report", required=True, help="JSON account of the difference")
    args = parser.parse_args()

    cells = read_lef(args.lef)
    released_modules = read_netlist(args.released)
    patched_modules = read_netlist(args.patched)
    ports = released_modules[args.top]["directions"]
    port_bits = {}
    for port, direction in ports.items():
        for bit in bits_of(released_modules[args.top], port):
            port_bits[bit] = direction
    old = Design(flatten(released_modules, args.top, cells), cells, port_bits)
    new = Design(flatten(patched_modules, args.top, cells), cells, port_bits)
    layout = Layout(args.layout, cells)
    functions = read_functions(args.liberty)
    old_values = simulate(old, functions)
    new_values = simulate(new, functions)
    old_skewed = [simulate(old, functions, bias) for bias in (-4, 4)]
    new_skewed = [simulate(new, functions, bias) for bias in (-4, 4)]

    def signature(values, skewed, net):
        return (values.get(net),) + tuple(table.get(net) for table in skewed)
    miter = Miter([old, new], functions)
    proved = {"equal": 0, "different": 0}

    def same(old_net, new_net):
        """Equal on the random leaves, and proved so."""
        if signature(old_values, old_skewed, old_net) != signature(new_values, new_skewed, new_net):
            return False
        result = miter.equal(old_net, new_net)
        proved["equal" if result else "different"] += 1
        return result

    # Keys of the released design, by the layout's surviving cells
    old_by_key = {}
    old_by_value = {}
    for net, (name, pin) in old.driver.items():
        key = old.key(net)
        if name == "PIN" or key in old_by_key:
            continue
        if name not in layout.places:
            continue
        if function_of(layout.places[name][0]).replace("SDFH", "DFFHQN") != function_of(old.flat[name][0]):
            continue
        layout_net = layout.pin_net.get((name, pin))
        if layout_net:
            old_by_key[key] = layout_net
            value = signature(old_values, old_skewed, net)
            if any(rich(part) for part in value) and not old.is_sequential(name):
                old_by_value.setdefault(value, (net, layout_net))

    # Registers, gates and macros: new ones, and inputs whose logic changed
    changed = []
    new_cells = []
    for name, (master, connections) in new.flat.items():
        if not new.is_sequential(name):
            continue
        if name not in old.flat:
            new_cells.append(name)
            continue
        if name not in layout.places:
            raise Failed(f"register {name} of both netlists is not in the layout")
        old_connections = old.flat[name][1]
        for pin, net in connections.items():
            if cells[master]["pins"].get(pin) == "OUTPUT":
                continue
            old_net = old_connections.get(pin, "")
            if new.key(net) != old.key(old_net) and not same(old_net, net):
                changed.append((name, pin, net))
    for bit, direction in port_bits.items():
        if direction == "output" and new.key(bit) != old.key(bit) and not same(bit, bit):
            raise Failed(f"output {bit} changed its logic, which this difference does not edit")

    # Logic that the layout lacks, from the changed inputs back to what it has
    resolved = {}
    wanted = [net for _, _, net in changed]
    for name in new_cells:
        master, connections = new.flat[name]
        wanted.extend(connections.values())
    created = set(new_cells)
    while wanted:
        net = wanted.pop()
        if net in resolved:
            continue
        key = new.key(net)
        source = new.driver.get(net)
        if net.startswith("1'b"):
            resolved[net] = ("constant", net)
        elif source and source[0] == "PIN":
            resolved[net] = ("port", source[1])
        elif key in old_by_key:
            resolved[net] = ("layout", old_by_key[key])
        elif signature(new_values, new_skewed, net) in old_by_value and \
                same(old_by_value[signature(new_values, new_skewed, net)][0], net):
            resolved[net] = ("layout", old_by_value[signature(new_values, new_skewed, net)][1])
        elif source and source[0] in old.flat and new.is_sequential(source[0]):
            layout_net = layout.pin_net.get(source)
            if not layout_net:
                raise Failed(f"{source[0]}/{source[1]} drives no net in the layout")
            resolved[net] = ("layout", layout_net)
        elif source:
            resolved[net] = ("new", new_name(net))
            if source[0] not in created:
                created.add(source[0])
                master, connections = new.flat[source[0]]
                wanted.extend(n for p, n in connections.items() if cells[master]["pins"].get(p) != "OUTPUT")
                wanted.extend(n for p, n in connections.items() if cells[master]["pins"].get(p) == "OUTPUT")
        else:
            raise Failed(f"net {net} of the patched netlist has no driver")

    # New cells, registers under their own names and gates under a prefix, flops as scan flops
    names = {}
    masters = {}
    for name in sorted(created):
        master = new.flat[name][0]
        if new.is_sequential(name):
            names[name] = name
            master = re.sub(r"^DFFHQN", "SDFH", master)
        else:
            names[name] = new_name(name)
        if names[name] in layout.places:
            raise Failed(f"new cell {names[name]} is already in the layout")
        masters[name] = master

    # Places: each new cell at the mean of what it joins, the gates' flops close around their gate
    fixed_points = defaultdict(list)
    links = defaultdict(set)
    for name in created:
        master, connections = new.flat[name]
        for pin, net in connections.items():
            kind, target = resolved.get(net, (None, None))
            if cells[master]["pins"].get(pin) == "OUTPUT":
                for load, load_pin in new.loads[net]:
                    if load in created:
                        links[name].add(load)
                for endpoint, endpoint_pin, endpoint_net in changed:
                    if endpoint_net == net:
                        fixed_points[name].append(layout.centre(endpoint, endpoint_pin))
                continue
            if kind == "layout" and target in layout.driver and layout.driver[target][0] != "PIN" and \
                    len(layout.buffered(target)) == 1 and len(layout.loads[target]) <= 16:
                driver = layout.driver[target]
                fixed_points[name].append(layout.centre(*driver))
            elif kind == "new":
                links[name].add(new.driver[net][0])
    for name in list(links):
        for other in links[name]:
            links[other].add(name)
    everything = [layout.centre(inst) for inst in layout.places if layout.places[inst][1]]
    middle = (sum(p[0] for p in everything) / len(everything), sum(p[1] for p in everything) / len(everything))
    place = {}
    for name in created:
        points = fixed_points[name]
        place[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
            if points else middle
    for _ in range(50):
        for name in sorted(created):
            points = list(fixed_points[name]) + [place[other] for other in links[name]]
            if points:
                place[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Clock gates: each on a leaf of its own, the nearest free one, with its flops gathered beside
    # that leaf's buffer. Groups on one spot would mix when they are legalized.
    leaves = [(net, layout.centre(*layout.driver[net])) for net in layout.driver
              if re.match(rf"^clknet_leaf_\d+_{args.clock}$", net) and layout.driver[net][0] != "PIN"]
    gates = []
    gate_clock = {}
    for name in sorted(created):
        master, connections = new.flat[name]
        if not master.startswith("ICG"):
            continue
        flops = [load for load, _ in new.loads[connections["GCLK"]]]
        centre = (sum(place[f][0] for f in flops) / len(flops), sum(place[f][1] for f in flops) / len(flops))
        free = [item for item in leaves if item[0] not in gate_clock.values()]
        if not free:
            raise Failed("every leaf of the clock tree already has a new gate")
        leaf, leaf_place = min(free, key=lambda item: abs(item[1][0] - centre[0]) + abs(item[1][1] - centre[1]))
        toward = math.dist(leaf_place, centre)
        step = min(args.group_offset, toward)
        spot = (leaf_place[0] + (centre[0] - leaf_place[0]) * step / toward,
                leaf_place[1] + (centre[1] - leaf_place[1]) * step / toward) if toward else leaf_place
        place[name] = spot
        for flop in flops:
            place[flop] = spot
        gate_clock[name] = leaf
        gates.append({"gate": names[name], "leaf": leaf, "flops": len(flops),
                      "data_centre_to_leaf_um": round(abs(leaf_place[0] - centre[0]) + abs(leaf_place[1] - centre[1]), 1)})

    # Layout nets for the new cells: ports and buffered signals at their nearest copy
    def layout_net(kind, target, near):
        if kind == "constant":
            return None
        if kind == "port":
            net = layout.pin_net.get(("PIN", target))
            if net is None:
                raise Failed(f"port {target} has no net in the layout")
            target = net
        copies = layout.buffered(target)
        if len(copies) == 1:
            return target
        nearest = sorted(copies, key=lambda net: math.dist(layout.centre(*layout.driver[net]), near)
                         if layout.driver.get(net, ("PIN",))[0] != "PIN" else 1e9)
        chosen = next((net for net in nearest if new_loads[net] < args.copy_loads), nearest[0])
        new_loads[chosen] += 1
        return chosen

    new_loads = defaultdict(int)
    edits = []
    added_nets = set()
    for name in sorted(created):
        master, connections = new.flat[name]
        x, y = place[name]
        edits.append(f"cell {names[name]} {masters[name]} {x:.3f} {y:.3f}")
    for name in sorted(created):
        master, connections = new.flat[name]
        for pin, net in sorted(connections.items()):
            kind, target = resolved[net]
            output = cells[master]["pins"].get(pin) == "OUTPUT"
            if name in gate_clock and pin == "CLK":
                edits.append(f"connect {names[name]} {pin} {gate_clock[name]}")
            elif output and kind != "new":
                continue
            elif kind == "new":
                if target not in added_nets:
                    added_nets.add(target)
                    edits.append(f"net {target}")
                edits.append(f"connect {names[name]} {pin} {target}")
            elif kind == "constant":
                edits.append(f"tie {names[name]} {pin} {net[-1]}")
            else:
                edits.append(f"connect {names[name]} {pin} {layout_net(kind, target, place[name])}")
    for name, pin, net in changed:
        kind, target = resolved[net]
        near = layout.centre(name, pin)
        target = target if kind == "new" else layout_net(kind, target, near)
        edits.append(f"connect {name} {pin} {target}")

    # Scan: the new flops join the chain of the BIST's flops, between the two neighbours that cost least
    flops = [name for name in sorted(created) if masters[name].startswith("SDFH")]
    scan_in_of = {}
    for (inst, pin), net in layout.pin_net.items():
        if pin == "SI":
            scan_in_of[inst] = net
    bist = [inst for inst in scan_in_of if inst.startswith("u_mbist.")]
    chain_links = []
    for inst in bist:
        net = scan_in_of[inst]
        chain_links.append((net, inst))
    order = []
    best = None
    for net, successor in chain_links:
        source = layout.driver.get(net)
        if not source or source[0] == "PIN":
            continue
        start = layout.centre(source[0])
        left = list(flops)
        walk = []
        here = start
        while left:
            nearest = min(left, key=lambda f: math.dist(place[f], here))
            walk.append(nearest)
            left.remove(nearest)
            here = place[nearest]
        cost = math.dist(start, place[walk[0]]) + math.dist(place[walk[-1]], layout.centre(successor)) + \
            sum(math.dist(place[a], place[b]) for a, b in zip(walk, walk[1:])) - \
            math.dist(start, layout.centre(successor))
        if best is None or cost < best[0]:
            best = (cost, net, successor, walk)
    if flops:
        if best is None:
            raise Failed("no scan link between the BIST's flops to join")
        _, net, successor, order = best
        previous = net
        for flop in order:
            edits.append(f"connect {flop} SI {previous}")
            edits.append(f"connect {flop} SE {layout_net('port', args.scan_enable, place[flop])}")
            previous = resolved[new.flat[flop][1]["QN"]][1]
        edits.append(f"connect {successor} SI {previous}")

    # Layout cells left without loads once the edits are made: swept. Every connection of the edits
    # counts, so that a cell whose output the new logic takes stays.
    load_count = {net: len(loads) for net, loads in layout.loads.items()}
    port_nets = {net for (inst, pin), net in layout.pin_net.items() if inst == "PIN"}
    candidates = set()
    for edit in edits:
        words = edit.split()
        if words[0] != "connect":
            continue
        inst, pin, net = words[1:]
        if inst in layout.places:
            old_net = layout.pin_net.get((inst, pin))
            if old_net:
                load_count[old_net] -= 1
                if old_net in layout.driver:
                    candidates.add(layout.driver[old_net][0])
        if net not in added_nets:
            load_count[net] = load_count.get(net, 0) + 1
    removed = []
    while candidates:
        inst = candidates.pop()
        if inst == "PIN" or inst in removed:
            continue
        master = layout.places[inst][0]
        if SEQUENTIAL.match(master) or PHYSICAL.match(master) or master not in cells or \
                not master.endswith(("_L", "_R", "_SL")):
            continue
        outputs = [layout.pin_net.get((inst, pin)) for pin, direction in cells[master]["pins"].items()
                   if direction == "OUTPUT"]
        if any(net and (load_count.get(net, 0) > 0 or net in port_nets) for net in outputs):
            continue
        removed.append(inst)
        for pin, direction in cells[master]["pins"].items():
            net = layout.pin_net.get((inst, pin))
            if direction != "OUTPUT" and net:
                load_count[net] -= 1
                if net in layout.driver:
                    candidates.add(layout.driver[net][0])
    removed.sort()
    edits = [f"remove {inst}" for inst in removed] + edits

    # Chain lengths as the released stitch printed them, with the new flops counted
    lengths = {}
    with open(args.stitch_log) as text:
        for line in text:
            match = re.match(r"scan: chain (\d+) has (\d+) own flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise Failed(f"{args.stitch_log} reports no chain lengths")
    joined = None
    if flops:
        joined = chain_of(layout, best[2], lengths)
        lengths[joined] += len(flops)
    for chain, length in sorted(lengths.items()):
        edits.append(f"chain {chain} {length}")

    with open(args.edits, "w") as out:
        out.write(f"# Edits of the released layout, written by scripts/eco_diff.py from {args.released} and "
                  f"{args.patched}\n")
        out.write("\n".join(edits) + "\n")
    report = {
        "released": args.released, "patched": args.patched, "layout": args.layout,
        "cells_added": len(created), "cells_removed": len(removed),
        "registers_added": sum(1 for name in created if new.is_sequential(name)),
        "inputs_changed": [f"{name}/{pin}" for name, pin, _ in changed],
        "removed": sorted(removed), "added": sorted(names[name] for name in created),
        "gates": gates, "scan_chain": joined, "scan_order": order,
        "chain_lengths": lengths,
    }
    with open(args.report, "w") as out:
        json.dump(report, out, indent=1)
    report["proofs"] = proved
    with open(args.report, "w") as out:
        json.dump(report, out, indent=1)
    print(f"eco difference: {proved['equal']} nets of the patched netlist proved equal to the release's, "
          f"{proved['different']} found different")
    print(f"eco difference: {len(created)} cells to add ({report['registers_added']} registers and gates), "
          f"{len(removed)} to remove, {len(changed)} inputs changed")


def chain_of(layout, flop, lengths):
    """Chain number of a flop, followed through the scan inputs to the scan-out port."""
    scan_out = {}
    for (inst, pin), net in layout.pin_net.items():
        if inst == "PIN" and pin.startswith("scan_out"):
            scan_out[net] = int(re.search(r"\[(\d+)\]", pin).group(1))
    successor = {}
    for (inst, pin), net in layout.pin_net.items():
        if pin == "SI":
            successor.setdefault(net, []).append(inst)
    current = flop
    for _ in range(100000):
        out = layout.pin_net.get((current, "QN"))
        buffered = layout.buffered(out)
        for net in buffered:
            if net in scan_out:
                return scan_out[net]
        nexts = [inst for net in buffered for inst in successor.get(net, [])]
        if len(nexts) != 1:
            raise Failed(f"the chain after {current} goes on to {nexts}, not one flop")
        current = nexts[0]
    raise Failed(f"the chain through {flop} does not end")


if __name__ == "__main__":
    try:
        main()
    except Failed as fault:
        print(f"eco difference: {fault}", file=sys.stderr)
        sys.exit(1)
