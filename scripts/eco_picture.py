#!/usr/bin/env python3
"""Picture of a top after an ECO: its cells in grey, the ECO's new cells in red, removed ones in blue."""

import argparse
import json
import re
import struct
import sys
import zlib

import numpy

# Palette: background, macro outline, cell, removed cell, new cell, frame of the close view
COLOURS = ((255, 255, 255), (60, 60, 60), (200, 200, 200), (0, 90, 255), (220, 0, 0), (0, 150, 0))
BACKGROUND, MACRO, CELL, REMOVED, ADDED, FRAME = range(len(COLOURS))
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_cells(path):
    """Die box and placed cells (name, master, x, y) of a DEF, in um."""
    units, die, cells = None, None, []
    with open(path) as text:
        section = False
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                die = (corners[0][0] / units, corners[0][1] / units, corners[-1][0] / units, corners[-1][1] / units)
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section and line.lstrip().startswith("- "):
                words = line.split()
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = re.sub(r"\\(.)", r"\1", words[1])
                    cells.append((name, words[2], int(match.group(1)) / units, int(match.group(2)) / units))
    if units is None or die is None:
        raise SystemExit(f"eco picture: {path} has no units or die area")
    return die, cells


def draw(die, cells, sizes, added, removed, window, pixels_across):
    left, bottom, right, top = window
    scale = pixels_across / (right - left)
    width, height = pixels_across, int((top - bottom) * scale) + 1
    canvas = numpy.full((height, width), BACKGROUND, dtype=numpy.uint8)

    def paint(x0, y0, x1, y1, colour, outline=False, least=1):
        a = int((x0 - left) * scale)
        b = int((x1 - left) * scale)
        c = height - 1 - int((y1 - bottom) * scale)
        d = height - 1 - int((y0 - bottom) * scale)
        b, d = max(b, a + least - 1), max(d, c + least - 1)
        if b < 0 or a >= width or d < 0 or c >= height:
            return
        a, c = max(a, 0), max(c, 0)
        b, d = min(b, width - 1), min(d, height - 1)
        if outline:
            canvas[c, a:b + 1] = colour
            canvas[d, a:b + 1] = colour
            canvas[c:d + 1, a] = colour
            canvas[c:d + 1, b] = colour
        else:
            canvas[c:d + 1, a:b + 1] = colour

    marked = []
    for name, master, x, y in cells:
        w, h = sizes.get(master, (0.2, 0.27))
        if w > 5:
            paint(x, y, x + w, y + h, MACRO, outline=True)
        elif name in added:
            marked.append((x, y, w, h))
        elif not PHYSICAL.match(master):
            paint(x, y, x + w, y + h, CELL)
    dot = 2 if scale < 4 else 1
    for x, y, w, h in marked:
        paint(x, y, x + w, y + h, ADDED, least=dot)
    for x, y, w, h in removed:
        paint(x, y, x + w, y + h, REMOVED, outline=True, least=dot)
    paint(*die, MACRO, outline=True)
    return canvas


def write_png(canvas, path, notes):
    height, width = canvas.shape
    rows = b"".join(b"\x00" + canvas[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    data += chunk(b"PLTE", bytes(value for colour in COLOURS for value in colour))
    for key, value in notes.items():
        data += chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
    data += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as out:
        out.write(data)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="DEF of the top after the ECO")
    parser.add_argument("--start", required=True, help="DEF of the top before it")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--run", required=True, help="the run that made the layout, for the picture's notes")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_cells(args.layout)
    _, before = read_cells(args.start)
    kept = {name for name, *_ in before}
    now = {name for name, *_ in cells}
    added = {name for name, master, *_ in cells if name not in kept and not PHYSICAL.match(master)}
    removed = [(x, y, *sizes.get(master, (0.2, 0.27))) for name, master, x, y in before
               if name not in now and not PHYSICAL.match(master)]
    if not added:
        raise SystemExit("eco picture: the layout has no cell that its start lacks")

    # The whole top, and beside it a close view of the ECO's cells
    xs = [x for name, _, x, _ in cells if name in added] + [x for x, *_ in removed]
    ys = [y for name, _, _, y in cells if name in added] + [y for _, y, *_ in removed]
    # The close view takes the middle 90% of them, since repair puts a few buffers by far drivers
    margin = 5.0
    low_x, high_x = numpy.percentile(xs, [5, 95])
    low_y, high_y = numpy.percentile(ys, [5, 95])
    window = (max(die[0], low_x - margin), max(die[1], low_y - margin),
              min(die[2], high_x + margin), min(die[3], high_y + margin))
    whole = draw(die, cells, sizes, added, removed, die, 640)
    close = draw(die, cells, sizes, added, removed, window, 640)
    a = int((window[0] - die[0]) / (die[2] - die[0]) * 639)
    b = int((window[2] - die[0]) / (die[2] - die[0]) * 639)
    h = whole.shape[0]
    c = h - 1 - int((window[3] - die[1]) / (die[3] - die[1]) * (h - 1))
    d = h - 1 - int((window[1] - die[1]) / (die[3] - die[1]) * (h - 1))
    whole[c, a:b + 1] = whole[d, a:b + 1] = FRAME
    whole[c:d + 1, a] = whole[c:d + 1, b] = FRAME
    gap = numpy.full((8, 640), BACKGROUND, dtype=numpy.uint8)
    write_png(numpy.vstack([whole, gap, close]), args.output, {
        "Title": "ECO cells on the top",
        "Description": f"new cells red ({len(added)}), removed cells blue ({len(removed)}); close view of "
                       f"x {window[0]:.0f} to {window[2]:.0f} um, y {window[1]:.0f} to {window[3]:.0f} um",
        "Source": args.run})
    print(f"eco picture: {len(added)} new and {len(removed)} removed cells, close view x {window[0]:.0f} to "
          f"{window[2]:.0f} um, y {window[1]:.0f} to {window[3]:.0f} um, written to {args.output}")


if __name__ == "__main__":
    sys.exit(main())
