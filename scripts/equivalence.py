#!/usr/bin/env python3
"""Equivalence of a level's last netlist with its RTL, scan held off and the scan outputs taken off."""

import argparse
import os
import re
import shutil
import sys

# The shared module is imported without leaving compiled files in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_common as common
from check_common import Failed


def without_scan_outputs(netlist, level):
    """The netlist with scan_out turned from a port into a wire, as the reference lacks it."""
    with open(common.need(netlist, "netlist")) as source:
        text = source.read()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(level), text, re.S)
    if not header:
        raise Failed(f"{netlist} has no module {level}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        raise Failed(f"{level} in {netlist} has no port scan_out")
    ports.remove("scan_out")
    declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", re.M)
    body = text[header.end():]
    if len(declaration.findall(body)) != 1:
        raise Failed(f"{netlist}: the declaration of scan_out is not found once")
    body = declaration.sub(r"\1wire\2 scan_out;", body, count=1)
    return text[:header.start()] + f"module {level} ({', '.join(ports)});" + body


def apply_fault(text, fault_file):
    """A fault recipe: an inverter of cell 'cell' is put in front of output port bit 'invert'."""
    recipe = {}
    with open(common.need(fault_file, "fault recipe")) as source:
        for line in source:
            line = line.split("#", 1)[0].strip()
            if line:
                key, value = line.split(None, 1)
                recipe[key] = value.strip()
    port = recipe["invert"]
    pin = re.search(r"\.Y\(%s\)" % re.escape(port), text)
    if not pin:
        raise Failed(f"fault: no cell drives {port} from its Y pin")
    inner = "fault_" + re.sub(r"\W", "_", port)
    header_end = text.index(");", text.index("module ")) + 2
    end = text.rindex("endmodule")
    print(f"fault: {port} leaves through an added {recipe['cell']}")
    return (text[:header_end] + f"\n wire {inner};" + text[header_end:pin.start()] + f".Y({inner})" +
            text[pin.end():end] + f" {recipe['cell']} fault_inverter (.A({inner}), .Y({port}));\n" + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=common.LEVELS, required=True)
    parser.add_argument("--netlist", required=True, help="the level's last netlist")
    parser.add_argument("--design", required=True, help="the level's design description")
    parser.add_argument("--models", nargs="*", default=[], help="models of macros, boxed in the reference")
    parser.add_argument("--hints", required=True, help="synthesis stages of the level")
    parser.add_argument("--reference", required=True, help="reference command template")
    parser.add_argument("--job", required=True, help="job file template")
    parser.add_argument("--prove", required=True, help="proof command template")
    parser.add_argument("--threads", default="3")
    parser.add_argument("--fault", help="fault recipe from tests/cases")
    parser.add_argument("--name", default=None)
    args = parser.parse_args()
    name = args.name or f"equivalence_{args.level}"

    def body():
        # The prover refuses links and inputs in its own folder: it runs in the real folder, with
        # its inputs one folder below.
        folder = os.path.realpath(common.checks_dir(name))
        inputs = os.path.join(folder, "in")
        shutil.rmtree(inputs, ignore_errors=True)
        os.makedirs(inputs)
        for old in ("report.json", "prove.log"):
            if os.path.exists(os.path.join(folder, old)):
                os.remove(os.path.join(folder, old))

        libraries = common.kit_libraries("SS")
        sources = common.design_files(args.design) + [common.need(path, "macro model") for path in args.models]
        log = os.path.join(folder, "reference.log")
        # The RTL instantiates kit cells of RVT alone: the clock gate, and the gates of the reset
        # synchronizer's bypass
        rvt = [path for path in libraries if "_RVT_" in path]
        status = common.run(args.reference, log, 600, sources=sources,
                            sequential_lib=next(path for path in rvt if "_SEQ_" in path),
                            gate_lib=next(path for path in rvt if "_SIMPLE_" in path),
                            reference=os.path.join(inputs, "ref.v"),
                            findings=os.path.join(inputs, "findings.txt"))
        if status != 0 or not os.path.isfile(os.path.join(inputs, "ref.v")):
            return False, f"the reference was not written (exit {status}): {common.tail(log, 2)}"

        netlist = without_scan_outputs(args.netlist, args.level)
        if args.fault:
            netlist = apply_fault(netlist, args.fault)
        with open(os.path.join(inputs, "net.v"), "w") as out:
            out.write(netlist)
        if not os.path.isdir(args.hints):
            raise Failed(f"synthesis stages {args.hints} are missing")
        shutil.copytree(os.path.realpath(args.hints), os.path.join(inputs, "stages"))

        with open(common.need(args.job, "job template")) as template:
            job = template.read()
        job = job.replace("@libs@", ", ".join(f"'{path}'" for path in libraries))
        job = job.replace("@threads@", str(args.threads))
        if re.search(r"^[^#]*@\w+@", job, re.M):
            raise Failed(f"{args.job} has a field that the check does not fill")
        with open(os.path.join(folder, "job.yaml"), "w") as out:
            out.write(job)

        log = os.path.join(folder, "run.log")
        status = common.run(args.prove, log, 2400, cwd=folder, job="job.yaml")
        netlist_name = f"netlist of {common.source_of(args.netlist)}"
        if status != 0:
            return False, f"{netlist_name}: exit {status}, not proved equal ({common.tail(log, 1)[:300]})"
        return True, f"{netlist_name} proved equal to the RTL with scan_en held at 0"

    common.finish(name, body)


if __name__ == "__main__":
    main()
