#!/usr/bin/env python3
"""Each level's GDS, streamed again from the same database, equals the one built, byte for byte.

With --expect, each level's GDS has instead the checksum that a release's record gives it. Several
releases' files may be given, and a level that two of them name must have the same checksum in both."""

import argparse
import hashlib
import os
import sys

# The shared module is imported without leaving compiled files in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_common as common
from check_common import Failed


def checksum(path):
    common.need(path, "GDS")
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", action="append", required=True, metavar="LEVEL=BUILT,AGAIN",
                        help="a level's built GDS and the one streamed again, or with --expect its GDS alone")
    parser.add_argument("--expect", action="append", default=[],
                        help="checksums of a release, a line 'SHA256  LEVEL' each; once for each release")
    parser.add_argument("--name", default="gds_repro")
    args = parser.parse_args()

    def expected():
        sums, sources = {}, {}
        for path in args.expect:
            with open(common.need(path, "release checksums")) as text:
                for line in text:
                    if not line.strip() or line.startswith("#"):
                        continue
                    words = line.split()
                    if len(words) != 2 or len(words[0]) != 64:
                        raise Failed(f"{path}: cannot read the line '{line.strip()}'")
                    if sums.get(words[1], words[0]) != words[0]:
                        raise Failed(f"{sources[words[1]]} and {path} give {words[1]} different checksums")
                    sums[words[1]] = words[0]
                    sources.setdefault(words[1], path)
        lines, differ = [], []
        for pair in args.pair:
            level, _, built = pair.partition("=")
            if level not in sums:
                raise Failed(f"{', '.join(args.expect)} give no checksum of {level}")
            found = checksum(built)
            lines.append(f"{level}: {found} {built}, release {sums[level]} ({sources[level]})")
            if found != sums[level]:
                differ.append(level)
        with open(os.path.join(common.checks_dir(args.name), "checksums.txt"), "w") as out:
            out.write("\n".join(lines) + "\n")
        levels = ", ".join(pair.partition("=")[0] for pair in args.pair)
        if differ:
            return False, f"the GDS differs from the release's for {', '.join(differ)}"
        return True, f"the GDS equals the release's, byte for byte, for {levels} ({', '.join(args.expect)})"

    def body():
        lines = []
        differ = []
        for pair in args.pair:
            level, _, paths = pair.partition("=")
            built, _, again = paths.partition(",")
            if not level or not built or not again:
                raise Failed(f"--pair {pair} is not LEVEL=BUILT,AGAIN")
            first, second = checksum(built), checksum(again)
            lines.append(f"{level}: {first} {built}")
            lines.append(f"{level}: {second} {again}")
            if first != second:
                differ.append(level)
        with open(os.path.join(common.checks_dir(args.name), "checksums.txt"), "w") as out:
            out.write("\n".join(lines) + "\n")
        levels = ", ".join(pair.partition("=")[0] for pair in args.pair)
        if differ:
            return False, f"streamed again, the GDS differs for {', '.join(differ)}"
        return True, f"streamed again, the GDS is byte-identical for {levels}"

    common.finish(args.name, expected if args.expect else body)


if __name__ == "__main__":
    main()
