#!/usr/bin/env python3
"""Compares a block's LEF abstract with a reference abstract for the things that a drop-in
replacement must keep: the macro's name, class, origin and size, and every pin with its direction,
use and shapes (layer and rectangle). Obstructions are left out, since they follow the routing
inside. Prints one verdict line; exits 1 on any difference, on a file that has no macro or no pin,
and on a line inside a pin that it cannot read."""

import argparse
import re
import sys


class Unread(Exception):
    pass


def read_lef(path):
    macro = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    with open(path) as text:
        for number, raw in enumerate(text, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            if words[0] == "MACRO":
                if macro is not None:
                    raise Unread(f"{path}:{number}: a second macro")
                macro = {"name": words[1]}
            elif macro is None:
                continue
            elif words[0] == "OBS":
                in_obs = True
            elif in_obs:
                if words[0] == "END" and len(words) == 1:
                    in_obs = False
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
                layer = None
            elif pin is not None:
                if words[0] == "END" and len(words) == 2 and words[1] in pins:
                    pin = None
                elif words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None or len(words) != 5:
                        raise Unread(f"{path}:{number}: unread shape: {line}")
                    pin["shapes"].append((layer,) + tuple(round(float(value), 4) for value in words[1:]))
                elif words[0] in ("PORT", "END", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                                  "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
                    pass
                else:
                    raise Unread(f"{path}:{number}: unread line in a pin: {line}")
            elif words[0] in ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY", "SITE"):
                macro[words[0].lower()] = " ".join(words[1:])
    if macro is None:
        raise Unread(f"{path}: no macro")
    if not pins:
        raise Unread(f"{path}: no pins")
    for name, item in pins.items():
        item["shapes"].sort()
        if not item["shapes"]:
            raise Unread(f"{path}: pin {name} has no shape")
    return macro, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="the abstract that the block replaces")
    parser.add_argument("--lef", required=True, help="the new abstract")
    parser.add_argument("--name", default="lef_compare")
    args = parser.parse_args()
    try:
        ref_macro, ref_pins = read_lef(args.reference)
        new_macro, new_pins = read_lef(args.lef)
    except (Unread, OSError) as error:
        print(f"FAIL {args.name}: {error}")
        sys.exit(1)
    differences = []
    for key in ("name", "class", "origin", "size", "foreign", "symmetry"):
        if ref_macro.get(key) != new_macro.get(key):
            differences.append(f"{key} {new_macro.get(key)!r}, the reference has {ref_macro.get(key)!r}")
    for name in sorted(set(ref_pins) - set(new_pins)):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(new_pins) - set(ref_pins)):
        differences.append(f"pin {name} is new")
    for name in sorted(set(ref_pins) & set(new_pins)):
        for key in ("direction", "use", "shapes"):
            if ref_pins[name][key] != new_pins[name][key]:
                differences.append(f"pin {name}: {key} {new_pins[name][key]}, the reference has {ref_pins[name][key]}")
    if differences:
        print(f"FAIL {args.name}: {len(differences)} differences from {args.reference}: " + "; ".join(differences[:5]))
        sys.exit(1)
    print(f"PASS {args.name}: {new_macro['name']} of {new_macro.get('size')} with {len(new_pins)} pins, their "
          f"directions, layers and shapes as in {args.reference}")


if __name__ == "__main__":
    main()
