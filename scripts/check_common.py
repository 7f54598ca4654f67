"""Shared parts of the project's own checks: verdicts, tool runs, netlists, views and the pending list."""

import json
import os
import re
import shlex
import signal
import subprocess
import sys

LEVELS = ("tseq_tile", "tseq_top")
TILE = "tseq_tile"
TILE_COPIES = 8
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_OF_CELL = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
KIT_MODEL_FILES = ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                   "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
                   "asap7sc7p5t_SEQ_RVT_TT_220101.v")


class Failed(Exception):
    pass


def checks_dir(name):
    # The own checks of a base for metal-only changes go to a folder of their own
    path = os.path.join(os.environ.get("CHECKS_FOLDER", os.path.join("build", "checks")), name)
    os.makedirs(path, exist_ok=True)
    return path


def platform_dir():
    path = os.environ.get("PLATFORM_DIR")
    if not path or not os.path.isdir(path):
        raise Failed("PLATFORM_DIR does not name the kit's platform folder")
    return path


def need(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failed(f"{what} {path} is missing or empty")
    return path


# Verdicts
# Every check ends in one line, PASS or FAIL, which also goes to verdict.txt in its folder.

def finish(name, body):
    """Runs body() and turns its result or failure into the one-line verdict and the exit code."""
    folder = checks_dir(name)
    try:
        passed, text = body()
    except Failed as fault:
        passed, text = False, str(fault)
    except (OSError, ValueError, KeyError, IndexError) as fault:
        passed, text = False, f"could not run: {type(fault).__name__}: {fault}"
    line = f"{'PASS' if passed else 'FAIL'} {name}: {text}"
    with open(os.path.join(folder, "verdict.txt"), "w") as out:
        out.write(line + "\n")
    print(line)
    sys.exit(0 if passed else 1)


# Tool runs
# Command lines come from the tool layer as templates with {fields}. The check fills the fields
# and reads only the exit status and the lines that its own harness or Tcl prints.

def run(template, log, timeout, cwd=None, env=None, **fields):
    command = template.format(**{key: quote(value) for key, value in fields.items()})
    with open(log, "w") as out:
        out.write(f"# {command}\n")
        out.flush()
        process = subprocess.Popen(command, shell=True, stdout=out, stderr=subprocess.STDOUT, cwd=cwd,
                                   env={**os.environ, **(env or {})}, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # The tool runs under a shell of its own session, which ends with everything it started
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise Failed(f"timed out after {timeout} s, log {log}")


def quote(value):
    if isinstance(value, (list, tuple)):
        return " ".join(shlex.quote(str(item)) for item in value)
    return shlex.quote(str(value))


def tail(path, count=5):
    with open(path, errors="replace") as text:
        lines = [line.rstrip() for line in text if line.strip()]
    return " | ".join(lines[-count:])


# Pending list
# Rows are 'KEY reason'. The project's own checks use keys without a colon.

def read_pending(path="signoff/pending"):
    keys = set()
    if not os.path.exists(path):
        return keys
    with open(path) as text:
        for line in text:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


# Gate-level netlists as the layout tool writes them
# One module per design unit, one statement per cell, ports by name, escaped names allowed.

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


def split_top(text, separator):
    """Splits at separators outside braces and escaped names."""
    parts, depth, current, index = [], 0, [], 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end + 1])
            index = end + 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current))
    return parts


def expand_port(declaration):
    match = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", declaration, re.S)
    if not match:
        raise Failed(f"netlist: cannot read the declaration '{declaration[:80]}'")
    direction, high, low, names = match.groups()
    result = []
    for name in names.split(","):
        name = plain(name)
        if high is None:
            result.append((name, None, direction))
        else:
            step = -1 if int(high) >= int(low) else 1
            for bit in range(int(high), int(low) + step, step):
                result.append((name, bit, direction))
    return result


def connection_bits(value):
    value = value.strip()
    if value.startswith("{"):
        if not value.endswith("}"):
            raise Failed(f"netlist: cannot read the connection '{value[:80]}'")
        return [plain(part) for part in split_top(value[1:-1], ",")]
    return [plain(value)] if value else []


def read_netlist(path):
    need(path, "netlist")
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    modules = {}
    for body in re.split(r"\bendmodule\b", text):
        body = body.strip()
        if not body:
            continue
        statements = split_top(body, ";")
        head = re.match(r"module\s+(\S+)\s*\(", statements[0].strip())
        if not head:
            raise Failed(f"netlist {path}: cannot read the module header '{statements[0][:80]}'")
        module = Module(plain(head.group(1)))
        for statement in statements[1:]:
            statement = " ".join(statement.split())
            if not statement:
                continue
            word = statement.split(" ", 1)[0]
            if word in ("input", "output", "inout"):
                for name, bit, direction in expand_port(statement):
                    key = name if bit is None else f"{name}[{bit}]"
                    module.ports[key] = direction
                    module.widths[name] = module.widths.get(name, 0) + 1
            elif word == "wire":
                continue
            elif word == "assign":
                match = re.fullmatch(r"assign (.+?) = (.+)", statement)
                if not match:
                    raise Failed(f"netlist {path}: cannot read '{statement[:80]}'")
                left = connection_bits(match.group(1))
                right = connection_bits(match.group(2))
                if len(left) != len(right):
                    raise Failed(f"netlist {path}: widths differ in '{statement[:80]}'")
                module.assigns.extend(zip(left, right))
            else:
                module.instances.append(read_instance(path, statement))
        modules[module.name] = module
    if not modules:
        raise Failed(f"netlist {path} holds no module")
    return modules


def read_instance(path, statement):
    match = re.match(r"(\S+) (\\\S+ |[^\s(]+)\s*\((.*)\)$", statement, re.S)
    if not match:
        raise Failed(f"netlist {path}: cannot read '{statement[:80]}'")
    cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
    pins = {}
    for part in split_top(body, ","):
        part = part.strip()
        if not part:
            continue
        pin = re.fullmatch(r"\.(\\\S+ |\w+)\s*\((.*)\)", part, re.S)
        if not pin:
            raise Failed(f"netlist {path}: cannot read the pin '{part[:80]}' of {name}")
        pins[plain(pin.group(1))] = connection_bits(pin.group(2))
    return cell, name, pins


def bit_pins(pins):
    """Pin bits of an instance: a bus pin of width n is given MSB first, as n-1 down to 0."""
    result = {}
    for pin, nets in pins.items():
        if len(nets) == 1:
            result[pin] = nets[0]
        else:
            for offset, net in enumerate(nets):
                result[f"{pin}[{len(nets) - 1 - offset}]"] = net
    return result


def vt_of(cell):
    match = VT_OF_CELL.search(cell)
    return match.group(1) if match else None


# Kit cell models
# The kit ships Verilog models of its RVT cells only. The LVT and SLVT cells have the same
# functions, so run-time copies with their names are written beside the check's output.

def kit_cell_models(folder):
    source = os.path.join(platform_dir(), "verilog", "stdcell")
    os.makedirs(folder, exist_ok=True)
    written = []
    for name in KIT_MODEL_FILES:
        path = need(os.path.join(source, name), "kit cell model")
        with open(path) as model:
            text = model.read()
        for vt in ("R", "L", "SL"):
            target = os.path.join(folder, name.replace("_RVT_", f"_{vt}VT_"))
            with open(target, "w") as out:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            written.append(os.path.abspath(target))
    return written


# Kit Liberty of one corner, every group of the three thresholds that the netlists hold, LVT first

def kit_libraries(corner):
    nldm = os.path.join(platform_dir(), "lib", "NLDM")
    names = []
    for vt in ("LVT", "SLVT", "RVT"):
        names += [f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                  f"asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"]
    return [need(os.path.join(nldm, name), "kit Liberty") for name in names]


def design_files(path):
    with open(need(path, "design description")) as text:
        files = json.load(text)["files"]
    for name in files:
        need(name, "RTL source")
    return files


def functional_sdc(design, path):
    """The functional constraints that a design description names first, those of its grade."""
    names = design.get("flow", {}).get("sdc") or []
    if not names:
        raise Failed(f"{path} names no constraints under flow.sdc")
    return need(names[0], "constraints")


# Views that the check exports from a level's last database: netlist, parasitics once routed, and
# the database they came from

def source_of(netlist):
    """The database that an exported netlist came from, or the netlist itself."""
    path = os.path.join(os.path.dirname(netlist), "source.txt")
    if os.path.isfile(path):
        with open(path) as text:
            return text.read().strip()
    return os.path.relpath(netlist)


def views(folder, level, routed):
    netlist = need(os.path.join(folder, level, "netlist.v"), f"netlist of {level}")
    with open(need(os.path.join(folder, level, "source.txt"), f"view source of {level}")) as text:
        source = text.read().strip()
    if not routed:
        return netlist, None, source
    if not source.endswith("/final.odb"):
        raise Failed(f"{level} has no final database yet (its last is {source})")
    return netlist, need(os.path.join(folder, level, "parasitics.spef"), f"parasitics of {level}"), source
