#!/usr/bin/env python3
"""Record of one make signoff: commit, wall time, threads, each level's verdict, the project's own
checks and the hand-off GDS checksums. Anything missing is written as missing and fails the record."""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def git(*words):
    try:
        return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return ""


def last_line(path):
    if not os.path.isfile(path):
        return None
    with open(path, errors="replace") as text:
        lines = [line.rstrip() for line in text if line.strip()]
    return lines[-1] if lines else None


def checksum(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", type=int, required=True, help="start of the run, in seconds since 1970")
    parser.add_argument("--status", type=int, required=True, help="exit status of the run's steps")
    parser.add_argument("--command", required=True)
    parser.add_argument("--threads", required=True, help="thread settings, as text")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=LOG")
    parser.add_argument("--verdicts", required=True, help="folder of the own checks' verdicts")
    parser.add_argument("--check", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--base", help="name of the base with spare cells whose own checks run too")
    parser.add_argument("--base-verdicts", help="folder of the base's own checks' verdicts")
    parser.add_argument("--base-gds", help="GDS of the base, whose checksum goes beside the hand-off's")
    args = parser.parse_args()

    faults = 0
    commit = git("rev-parse", "--short=7", "HEAD") or "unknown"
    dirty = git("status", "--porcelain", "--untracked-files=no")
    wall = int(time.time()) - args.start
    lines = [
        f"commit: {commit}{' with uncommitted changes' if dirty else ''}",
        f"started: {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime(args.start))}",
        f"wall time: {wall // 3600} h {wall % 3600 // 60:02d} min",
        f"command: {args.command}",
        f"threads: {args.threads}",
        "",
        "sign-off verdicts:",
    ]
    for level in args.level:
        name, _, log = level.partition("=")
        verdict = last_line(log)
        if not verdict or not verdict.startswith("SIGNOFF "):
            verdict = f"no verdict in {log}"
            faults += 1
        elif verdict.split()[:2] != ["SIGNOFF", "PASS"]:
            faults += 1
        lines.append(f"  {name}: {verdict}")

    lines += ["", "own checks:"]
    for name in args.check:
        verdict = last_line(os.path.join(args.verdicts, name, "verdict.txt"))
        if not verdict:
            verdict = f"FAIL {name}: no verdict"
        if not verdict.startswith("PASS "):
            faults += 1
        lines.append(f"  {verdict}")

    if args.base:
        lines += ["", f"own checks on the base, {args.base}:"]
        for name in args.check:
            verdict = last_line(os.path.join(args.base_verdicts, name, "verdict.txt"))
            if not verdict:
                verdict = f"FAIL {name}: no verdict"
            if not verdict.startswith("PASS "):
                faults += 1
            lines.append(f"  {verdict}")

    lines += ["", "hand-off GDS (sha256):"]
    for path in args.gds:
        if os.path.isfile(path):
            lines.append(f"  {checksum(path)}  {path}")
        else:
            lines.append(f"  missing  {path}")
            faults += 1
    if args.base_gds:
        lines += ["", f"base GDS, {args.base} (sha256):"]
        if os.path.isfile(args.base_gds):
            lines.append(f"  {checksum(args.base_gds)}  {args.base_gds}")
        else:
            lines.append(f"  missing  {args.base_gds}")
            faults += 1

    passed = args.status == 0 and faults == 0
    lines += ["", f"make signoff: {'PASS' if passed else 'FAIL'} (steps exit {args.status}, {faults} faults in the record)"]
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
