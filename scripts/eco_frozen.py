#!/usr/bin/env python3
"""Writes the cells that an ECO removes into its sign-off configuration's [frozen] except list."""

import argparse
import json
import re
import sys

BEGIN = "  # Removed cells, written by make eco1-frozen-list from the difference's account\n"
END = "  # End of removed cells\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--difference", required=True, help="JSON account of scripts/eco_diff.py")
    parser.add_argument("--config", required=True, help="sign-off configuration with the two markers")
    args = parser.parse_args()

    with open(args.difference) as text:
        removed = json.load(text)["removed"]
    with open(args.config) as text:
        config = text.read()
    if config.count(BEGIN) != 1 or config.count(END) != 1:
        sys.exit(f"eco frozen list: {args.config} must hold each marker once")
    head, rest = config.split(BEGIN)
    _, tail = rest.split(END)
    for name in removed:
        if '"' in name or "\\" in name:
            sys.exit(f"eco frozen list: cannot quote {name}")
    block = "".join(f'  "{name}",\n' for name in removed)
    with open(args.config, "w") as out:
        out.write(head + BEGIN + block + END + tail)
    print(f"eco frozen list: {len(removed)} removed cells written to {args.config}")


if __name__ == "__main__":
    main()
