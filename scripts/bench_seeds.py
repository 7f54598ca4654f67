#!/usr/bin/env python3
"""Run every bench run on a range of seeds and record the counts of each part."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

RUNS = [
    "workload", "idle+hold_release", "twotile+hold_twotile", "ahb+hold_write", "stream",
    "bist+bist_fail+bist_log", "core_reset+hold_reset", "bus_reset+hold_bus_reset",
    "rearm+hold_pipeline", "valid+saturation", "quiescent", "tables",
]

COUNTS_LINE = re.compile(r"^COUNTS run=(\S+) part=(\S+)((?: \w+=-?\d+)*)\s*$")
ERROR_LINE = re.compile(r"^(%Error|%Fatal|Error|ERROR|Fatal|FATAL)\b|assertion failed|Assertion failed")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*",
                        help="runs to sweep (default: $BENCH_RUNS, or else the twelve of the shipped top)")
    parser.add_argument("--command", default=os.environ.get("BENCH_COMMAND"),
                        help="bench command, with {run} and {seed} in it (default: $BENCH_COMMAND)")
    parser.add_argument("--directory", default=os.environ.get("BENCH_DIRECTORY", "."),
                        help="directory that the command runs in (default: $BENCH_DIRECTORY or .)")
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--seeds", type=int, default=32, help="number of seeds (default 32)")
    parser.add_argument("--seed-list", help="comma-separated seeds, in place of a range")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once (default 4)")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for one simulation")
    parser.add_argument("--record", help="file for the record (default: standard output only)")
    parser.add_argument("--logs", help="directory for the log of every failing simulation")
    parser.add_argument("--raw", help="file for every COUNTS line, with its seed")
    parser.add_argument("--label", default="the bench", help="what the record says was run, in place of the command")
    args = parser.parse_args()
    if not args.command:
        parser.error("no bench command: give --command or set BENCH_COMMAND")
    if "{run}" not in args.command or "{seed}" not in args.command:
        parser.error("the bench command needs {run} and {seed}")
    if args.seeds < 1 or args.jobs < 1:
        parser.error("--seeds and --jobs must be positive")
    return args


def simulate(command, directory, run, seed, timeout):
    text = command.replace("{run}", shlex.quote(run)).replace("{seed}", str(seed))
    start = time.monotonic()
    try:
        done = subprocess.run(text, shell=True, cwd=directory, stdout=subprocess.PIPE,
                              stderr=subprocess.STDOUT, timeout=timeout)
        output = done.stdout.decode("utf-8", "replace")
        status = done.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode("utf-8", "replace") + "\n(time-out)\n"
        status = None
    return run, seed, status, output, time.monotonic() - start


def judge(run, status, output):
    """Verdict and counts of one simulation; any doubt is a failure."""
    lines = [line.rstrip() for line in output.splitlines()]
    # A simulator's own closing report ("- ..." lines) may follow the bench's last line
    nonempty = [line for line in lines if line.strip() and not line.startswith("- ")]
    reasons = []
    if status is None:
        reasons.append("time-out")
    elif status != 0:
        reasons.append(f"exit status {status}")
    if not nonempty or nonempty[-1] != "BENCH PASS":
        reasons.append("last line is not BENCH PASS")
    if any("BENCH FAIL" in line for line in lines):
        reasons.append("BENCH FAIL")
    if any(ERROR_LINE.search(line) for line in lines):
        reasons.append("error or failed assertion")

    parts = {}
    for line in lines:
        if not line.startswith("COUNTS "):
            continue
        match = COUNTS_LINE.match(line)
        if not match or match.group(1) != run:
            reasons.append(f"unparsed COUNTS line: {line}")
            continue
        values = {}
        for item in match.group(3).split():
            name, value = item.split("=")
            values[name] = int(value)
        parts[match.group(2)] = values
    expected_parts = run.split("+")
    if not reasons and list(parts) != expected_parts:
        reasons.append(f"COUNTS lines for {list(parts)}, expected {expected_parts}")
    return reasons, parts


def main():
    args = parse_args()
    runs = args.runs or os.environ.get("BENCH_RUNS", "").split() or RUNS
    if args.seed_list:
        seeds = sorted({int(seed) for seed in args.seed_list.split(",")})
    else:
        seeds = list(range(args.first_seed, args.first_seed + args.seeds))
    passes = {run: 0 for run in runs}
    failures = []
    minimum = {run: {} for run in runs}
    nonzero = {run: set() for run in runs}
    raw = []
    slowest = {run: 0.0 for run in runs}

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(simulate, args.command, args.directory, run, seed, args.timeout)
                   for run in runs for seed in seeds]
        for future in concurrent.futures.as_completed(futures):
            run, seed, status, output, seconds = future.result()
            slowest[run] = max(slowest[run], seconds)
            reasons, parts = judge(run, status, output)
            if reasons:
                failures.append((run, seed, reasons))
                print(f"FAIL {run} seed {seed}: {'; '.join(reasons)}", flush=True)
                if args.logs:
                    os.makedirs(args.logs, exist_ok=True)
                    with open(os.path.join(args.logs, f"{run}.seed{seed}.log"), "w") as log:
                        log.write(output)
            else:
                passes[run] += 1
            for part, values in parts.items():
                raw.append((run, seed, part, values))
                for name, value in values.items():
                    if value != 0:
                        nonzero[run].add((part, name))
                    known = minimum[run].setdefault(part, {}).get(name)
                    if known is None or value < known[0] or (value == known[0] and seed < known[1]):
                        minimum[run][part][name] = (value, seed)

    if seeds == list(range(seeds[0], seeds[-1] + 1)):
        seed_text = f"seeds {seeds[0]} to {seeds[-1]}"
    else:
        seed_text = "seeds " + ", ".join(str(seed) for seed in seeds)
    record = [f"Seed sweep, {seed_text}: {args.label}", ""]
    record.append(f"{'run':34} {'passed':>7} {'slowest':>8}  minimum count over the seeds (seed), "
                  "counts that are 0 on every seed left out")
    for run in runs:
        counts = []
        for part in run.split("+"):
            values = minimum[run].get(part)
            if values is None:
                counts.append(f"{part}: none")
                continue
            items = " ".join(f"{name}={value}({seed})" for name, (value, seed) in values.items()
                             if (part, name) in nonzero[run])
            counts.append(f"{part}: {items or 'every count 0'}")
        record.append(f"{run:34} {passes[run]:>4}/{len(seeds):<2} {slowest[run]:7.1f}s  " + " | ".join(counts))
    record.append("")
    for run, seed, reasons in sorted(failures):
        record.append(f"failed: {run} seed {seed}: {'; '.join(reasons)}")
    total = len(runs) * len(seeds)
    record.append(f"{total - len(failures)} passed, {len(failures)} failed")
    text = "\n".join(record) + "\n"
    print(text, end="")
    if args.raw:
        with open(args.raw, "w") as file:
            for run, seed, part, values in sorted(raw, key=lambda item: (item[0], item[1])):
                items = " ".join(f"{name}={value}" for name, value in values.items())
                file.write(f"seed={seed} run={run} part={part} {items}\n")
    if args.record:
        with open(args.record, "w") as file:
            file.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
