#!/usr/bin/env python3
"""Picture of a top with spare cells: its cells in grey, the spare clusters in orange, and after a
metal-only change the spares that it takes in red and the wires of its changed nets in blue."""

import argparse
import re
import sys

import numpy

import eco_picture

# Palette: background, macro outline, cell, spare, taken spare, changed wire, cluster frame
eco_picture.COLOURS = ((255, 255, 255), (60, 60, 60), (200, 200, 200), (240, 140, 0), (220, 0, 0), (0, 90, 255),
                       (0, 150, 0))
BACKGROUND, MACRO, CELL, SPARE, TAKEN, WIRE, FRAME = range(len(eco_picture.COLOURS))
SPARE_NAME = re.compile(r"^spare_(\w+?)_(\d+|tie_\d+)$")


def changed_wires(path, nets):
    """Wire segments (x0, y0, x1, y1) of the named nets in a DEF, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    segments = []
    for entry in re.finditer(r"^\s*- (\S+) (.*?);\n", body, re.M | re.S):
        if entry.group(1) not in nets:
            continue
        for path_text in re.split(r"\+ ROUTED|NEW", entry.group(2))[1:]:
            points, last = [], None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path_text):
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                points.append((x, y))
                last = (x, y)
            segments += [(a[0], a[1], b[0], b[1]) for a, b in zip(points, points[1:])]
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--taken", help="spares_taken.txt of a change on the base")
    parser.add_argument("--changed", help="changed_nets.txt of that change")
    parser.add_argument("--run", required=True, help="the run that made the layout, for the picture's notes")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = eco_picture.read_sizes(args.lef)
    die, cells = eco_picture.read_cells(args.layout)
    taken = set()
    if args.taken:
        taken = {line.split()[0] for line in open(args.taken) if line.strip()}
    nets = set(open(args.changed).read().split()) if args.changed else set()
    spares = [(name, master, x, y) for name, master, x, y in cells if SPARE_NAME.match(name)]
    if not spares:
        raise SystemExit("spare picture: the layout has no spare cells")
    missing = taken - {name for name, *_ in spares}
    if missing:
        raise SystemExit(f"spare picture: taken spares not in the layout: {sorted(missing)}")
    wires = changed_wires(args.layout, nets) if nets else []
    if nets and not wires:
        raise SystemExit("spare picture: the changed nets have no wires in the layout")

    left, bottom, right, top = die
    width = 960
    scale = width / (right - left)
    height = int((top - bottom) * scale) + 1
    canvas = numpy.full((height, width), BACKGROUND, dtype=numpy.uint8)

    def box(x0, y0, x1, y1, colour, outline=False, least=2):
        a, b = int((x0 - left) * scale), int((x1 - left) * scale)
        c, d = height - 1 - int((y1 - bottom) * scale), height - 1 - int((y0 - bottom) * scale)
        b, d = min(max(b, a + least - 1), width - 1), min(max(d, c + least - 1), height - 1)
        a, c = max(a, 0), max(c, 0)
        if outline:
            canvas[c, a:b + 1] = canvas[d, a:b + 1] = colour
            canvas[c:d + 1, a] = canvas[c:d + 1, b] = colour
        else:
            canvas[c:d + 1, a:b + 1] = colour

    for name, master, x, y in cells:
        w, h = sizes.get(master, (0.2, 0.27))
        if w > 5:
            box(x, y, x + w, y + h, MACRO, outline=True)
        elif not eco_picture.PHYSICAL.match(master) and not SPARE_NAME.match(name):
            box(x, y, x + w, y + h, CELL, least=1)

    # Each cluster framed, its spares filled
    clusters = {}
    for name, master, x, y in spares:
        w, h = sizes.get(master, (0.2, 0.27))
        clusters.setdefault(SPARE_NAME.match(name).group(1), []).append((x, y, x + w, y + h))
        box(x, y, x + w, y + h, TAKEN if name in taken else SPARE)
    for boxes in clusters.values():
        box(min(b[0] for b in boxes) - 1.5, min(b[1] for b in boxes) - 1.5,
            max(b[2] for b in boxes) + 1.5, max(b[3] for b in boxes) + 1.5, FRAME, outline=True)
    for x0, y0, x1, y1 in wires:
        box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), WIRE, least=2)
    for name, master, x, y in spares:
        if name in taken:
            w, h = sizes.get(master, (0.2, 0.27))
            box(x - 1, y - 1, x + w + 1, y + h + 1, TAKEN, outline=True)
    box(*die, MACRO, outline=True)

    eco_picture.write_png(canvas, args.output, {
        "Title": "Spare cells of the top",
        "Description": f"{len(spares)} spare and tie cells in {len(clusters)} clusters (orange, framed in green)"
                       + (f"; {len(taken)} spares taken (red) and the wires of {len(nets)} changed nets (blue)"
                          if taken else ""),
        "Source": args.run})
    print(f"spare picture: {len(spares)} spare and tie cells in {len(clusters)} clusters, {len(taken)} taken, "
          f"{len(wires)} wire segments, written to {args.output}")


if __name__ == "__main__":
    sys.exit(main())
