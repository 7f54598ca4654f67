#!/usr/bin/env python3
"""Static IR drop of the tile and the top added per supply net, against 2.4% at full-load power."""

import argparse
import hashlib
import json
import os
import re
import sys

# The shared module is imported without leaving compiled files in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_common as common
from check_common import Failed

# 3% at 1.25 times full-load power, as the specification derives it
LIMIT_PCT = 2.4
NETS = ("VDD", "VSS")


def drops(report_path, layout):
    """Drop in percent of each supply net from one level's sign-off report."""
    with open(common.need(report_path, "sign-off report")) as text:
        report = json.load(text)
    if layout:
        judged = report.get("inputs", {}).get(layout)
        if judged is None:
            raise Failed(f"{report_path} does not name {layout} among its inputs")
        with open(common.need(layout, "layout"), "rb") as data:
            if hashlib.sha256(data.read()).hexdigest() != judged:
                raise Failed(f"{report_path} judged another {layout} than the one built now")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise Failed(f"{report_path} has no IR drop result (status {check and check.get('status')})")
    result = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
        if not value:
            raise Failed(f"{report_path}: cannot read the drop of {match.group(1)} in '{item.get('text')}'")
        result[match.group(1)] = float(value.group(1))
    missing = [net for net in NETS if net not in result]
    if missing:
        raise Failed(f"{report_path} gives no drop for {', '.join(missing)}")
    return report.get("name", report_path), result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="the tile's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--tile-layout", help="the tile's DEF, which the report must have judged")
    parser.add_argument("--top-layout", help="the top's DEF, which the report must have judged")
    parser.add_argument("--name", default="ir_sum")
    args = parser.parse_args()

    def body():
        tile_name, tile = drops(args.tile, args.tile_layout)
        top_name, top = drops(args.top, args.top_layout)
        lines, over = [], []
        for net in NETS:
            total = tile[net] + top[net]
            lines.append(f"{net} {tile[net]:.3f}% + {top[net]:.3f}% = {total:.3f}%")
            if total > LIMIT_PCT:
                over.append(net)
        with open(os.path.join(common.checks_dir(args.name), "sum.txt"), "w") as out:
            out.write(f"{tile_name} + {top_name}\n" + "\n".join(lines) + "\n")
        text = f"{tile_name} + {top_name}: {'; '.join(lines)}, against {LIMIT_PCT}%"
        if over:
            return False, f"over on {', '.join(over)}: {text}"
        return True, text

    common.finish(args.name, body)


if __name__ == "__main__":
    main()
