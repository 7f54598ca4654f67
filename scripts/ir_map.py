#!/usr/bin/env python3
"""Static drop maps of VDD and VSS of one level, side by side in one PNG."""

import argparse
import csv
import math
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy

NETS = ("VDD", "VSS")
PANEL_PIXELS = 400
GAP_UM = 1.5
MARGIN = 12
SCALE_WIDTH = 16
TEXT_SIZE = 2

# Palette of the colour scale from no drop to the largest (dark blue through cyan and yellow to red),
# then the plain colours
SHADES = 200
COLOUR_STOPS = ((0, 0, 110), (0, 90, 255), (0, 215, 215), (250, 225, 0), (215, 0, 0))
BACKGROUND, EMPTY, INK = SHADES, SHADES + 1, SHADES + 2
PLAIN_COLOURS = ((255, 255, 255), (224, 224, 224), (0, 0, 0))

# Glyphs of 5 by 9 pixels, rows from the top, with the baseline under row 7
GLYPHS = {
    " ": ".....",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.",
    "D": "###.. #..#. #...# #...# #...# #..#. ###..",
    "E": "##### #.... #.... ####. #.... #.... #####",
    "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####",
    "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "J": "..### ...#. ...#. ...#. ...#. #..#. .##..",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#",
    "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#",
    "N": "#...# #...# ##..# #.#.# #..## #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "Q": ".###. #...# #...# #...# #.#.# #..#. .##.#",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.",
    "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..",
    "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... #.##. ##..# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# #...# .#### ....# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "j": "...#. ..... ..##. ...#. ...#. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #.#.# #.#.#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# #...# ####. #.... #....",
    "q": "..... ..... .#### #...# #...# #...# .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .###. #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... ..... .##.. ..#.. .#...",
    "-": "..... ..... ..... .###. ..... ..... .....",
    "_": "..... ..... ..... ..... ..... ..... ..... #####",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    "/": "..... ....# ...#. ..#.. .#... #.... .....",
    "+": "..... ..#.. ..#.. ##### ..#.. ..#.. .....",
    "=": "..... ..... ##### ..... ##### ..... .....",
    "#": ".#.#. .#.#. ##### .#.#. ##### .#.#. .#.#.",
    "'": "..#.. ..#.. .#... ..... ..... ..... .....",
}
GLYPH_WIDTH = 5
GLYPH_HEIGHT = 9


class Unreadable(Exception):
    pass


def read_drops(path, net, supply):
    """Points of one net as x, y in um and drop in V: below the supply on VDD, above ground on VSS."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path, newline="") as text:
        rows = csv.reader(text)
        header = next(rows, None)
        if header is None:
            raise Unreadable(f"{path} is empty")
        try:
            columns = [header.index(name) for name in ("X location", "Y location", "Voltage")]
        except ValueError:
            raise Unreadable(f"{path}: the header '{','.join(header)}' lacks X location, Y location or Voltage")
        points = []
        for number, row in enumerate(rows, start=2):
            if len(row) != len(header):
                raise Unreadable(f"{path} line {number}: {len(row)} fields, the header has {len(header)}")
            try:
                x, y, volts = (float(row[column]) for column in columns)
            except ValueError:
                raise Unreadable(f"{path} line {number}: cannot read '{','.join(row)}'")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise Unreadable(f"{path} line {number}: a value is not finite")
            if not -0.1 * supply <= volts <= 1.1 * supply:
                raise Unreadable(f"{path} line {number}: {volts} V is far outside 0 to {supply} V")
            points.append((x, y, supply - volts if net == "VDD" else volts))
    if not points:
        raise Unreadable(f"{path} holds no point")
    return numpy.array(points)


def read_die(path):
    """Die box in um from the DIEAREA of a DEF, which comes before the long sections."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    units = None
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if re.match(r"\s*DIEAREA\b", line):
                corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(corners) < 2:
                    raise Unreadable(f"{path}: cannot read '{line.strip()}' with the units before it")
                xs = [x / units for x, _ in corners]
                ys = [y / units for _, y in corners]
                return min(xs), min(ys), max(xs), max(ys)
            if re.match(r"\s*(COMPONENTS|NETS)\b", line):
                break
    raise Unreadable(f"{path} gives no DIEAREA")


def read_sources(path, net):
    """Source points of one net, x and y in um, from the [power] table of a layout description."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    try:
        with open(path, "rb") as text:
            table = tomllib.load(text)
        points = [(float(x), float(y)) for _, x, y in table["power"]["sources"][net]]
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as fault:
        raise Unreadable(f"{path}: cannot read the {net} sources ({type(fault).__name__}: {fault})")
    if not points:
        raise Unreadable(f"{path} lists no {net} source")
    return points


# Picture of palette indices

class Canvas:
    def __init__(self, width, height):
        self.pixels = numpy.full((height, width), BACKGROUND, dtype=numpy.uint8)

    def text(self, left, top, words, size=TEXT_SIZE):
        for character in words:
            if character not in GLYPHS:
                raise Unreadable(f"no glyph for '{character}' in '{words}'")
            for row, bits in enumerate(GLYPHS[character].split()):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        y = top + row * size
                        x = left + column * size
                        self.pixels[y:y + size, x:x + size] = INK
            left += (GLYPH_WIDTH + 1) * size

    def box(self, left, top, width, height):
        self.pixels[top, left:left + width] = INK
        self.pixels[top + height - 1, left:left + width] = INK
        self.pixels[top:top + height, left] = INK
        self.pixels[top:top + height, left + width - 1] = INK

    def png(self, path, notes):
        height, width = self.pixels.shape
        palette = numpy.vstack([shade_colours(numpy.linspace(0, 1, SHADES)), PLAIN_COLOURS]).astype(numpy.uint8)
        rows = b"".join(b"\x00" + self.pixels[row].tobytes() for row in range(height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
        data += chunk(b"PLTE", palette.tobytes())
        for key, value in notes.items():
            data += chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
        data += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
        with open(path, "wb") as out:
            out.write(data)


def text_width(words, size=TEXT_SIZE):
    return len(words) * (GLYPH_WIDTH + 1) * size


def shade_colours(fraction):
    stops = numpy.array(COLOUR_STOPS, dtype=float)
    position = numpy.clip(fraction, 0, 1) * (len(stops) - 1)
    lower = numpy.minimum(position.astype(int), len(stops) - 2)
    weight = (position - lower)[..., None]
    return (stops[lower] * (1 - weight) + stops[lower + 1] * weight).round()


def shades(fraction):
    return (numpy.clip(fraction, 0, 1) * (SHADES - 1)).round().astype(numpy.uint8)


def drop_raster(net, points, die, width, height, reach):
    """Mean drop of the points in each pixel. Empty pixels within reach pixels of a point take the mean of
    their filled neighbours, which closes the gaps between cells, and the rest stay NaN."""
    left, bottom, right, top = die
    columns = ((points[:, 0] - left) / (right - left) * width).astype(int)
    rows = ((top - points[:, 1]) / (top - bottom) * height).astype(int)
    outside = (columns < -1) | (columns > width) | (rows < -1) | (rows > height)
    if outside.any():
        x, y, _ = points[outside][0]
        raise Unreadable(f"{net}: {outside.sum()} points lie outside the die, the first at ({x}, {y}) um")
    columns = numpy.clip(columns, 0, width - 1)
    rows = numpy.clip(rows, 0, height - 1)
    total = numpy.zeros((height, width))
    count = numpy.zeros((height, width))
    numpy.add.at(total, (rows, columns), points[:, 2])
    numpy.add.at(count, (rows, columns), 1)

    for _ in range(reach):
        filled = count > 0
        near_total = numpy.zeros_like(total)
        near_count = numpy.zeros_like(count)
        padded_mean = numpy.pad(numpy.where(filled, total / numpy.maximum(count, 1), 0), 1)
        padded_filled = numpy.pad(filled, 1)
        for dy in range(3):
            for dx in range(3):
                near_total += padded_mean[dy:dy + height, dx:dx + width]
                near_count += padded_filled[dy:dy + height, dx:dx + width]
        grow = ~filled & (near_count > 0)
        total[grow] = near_total[grow] / near_count[grow]
        count[grow] = 1
    return numpy.where(count > 0, total / numpy.maximum(count, 1), numpy.nan)


def tick_step(top):
    for step in (0.1, 0.2, 0.5, 1, 2, 5, 10):
        if top / step <= 6:
            return step
    return 20


def draw(args, die, drops, sources):
    left, bottom, right, top = die
    die_width, die_height = right - left, top - bottom
    um_per_pixel = max(die_width, die_height) / PANEL_PIXELS
    width = max(1, round(die_width / um_per_pixel))
    height = max(1, round(die_height / um_per_pixel))

    # One scale for both nets, so that their maps compare
    worst_mv = {net: 1000 * drops[net][:, 2].max() for net in NETS}
    step = tick_step(max(worst_mv.values()))
    scale_top = step * max(1, math.ceil(max(worst_mv.values()) / step))
    labels = [f"{scale_top - step * index:g}" for index in range(round(scale_top / step) + 1)]

    line = (GLYPH_HEIGHT + 3) * TEXT_SIZE
    title = f"{args.level} static IR drop, {args.run}"
    footer = f"die {die_width:.2f} x {die_height:.2f} um, grey: no cell within {GAP_UM:g} um"
    if sources:
        footer += ", black: bump sources"
    panel_top = MARGIN + 2 * line
    scale_left = MARGIN + 2 * (width + MARGIN) + MARGIN
    image_width = max(scale_left + SCALE_WIDTH + 6 + max(text_width(label) for label in labels) + MARGIN,
                      2 * MARGIN + text_width(title), 2 * MARGIN + text_width(footer))
    image_height = panel_top + height + 2 + line + MARGIN
    canvas = Canvas(image_width, image_height)
    canvas.text(MARGIN, MARGIN, title)
    canvas.text(MARGIN, panel_top + height + 2 + 2 * TEXT_SIZE, footer)

    # Maps with the die outline
    for index, net in enumerate(NETS):
        panel_left = MARGIN + index * (width + MARGIN)
        raster = drop_raster(net, drops[net], die, width, height, math.ceil(GAP_UM / um_per_pixel))
        picture = shades(numpy.nan_to_num(raster) * 1000 / scale_top)
        picture[numpy.isnan(raster)] = EMPTY
        for x, y in sources.get(net, []):
            if not (left <= x <= right and bottom <= y <= top):
                raise Unreadable(f"{net} source at ({x}, {y}) um lies outside the die")
            column = min(width - 2, int((x - left) / um_per_pixel))
            row = min(height - 2, int((top - y) / um_per_pixel))
            picture[row:row + 2, column:column + 2] = INK
        canvas.pixels[panel_top:panel_top + height, panel_left:panel_left + width] = picture
        canvas.box(panel_left - 1, panel_top - 1, width + 2, height + 2)
        worst = worst_mv[net]
        canvas.text(panel_left, MARGIN + line, f"{net} worst {worst:.2f} mV ({worst / 10 / args.supply:.2f}%)")

    # Colour scale in mV
    canvas.pixels[panel_top:panel_top + height, scale_left:scale_left + SCALE_WIDTH] = \
        shades(numpy.linspace(1, 0, height))[:, None]
    canvas.box(scale_left - 1, panel_top - 1, SCALE_WIDTH + 2, height + 2)
    canvas.text(scale_left, MARGIN + line, "mV")
    for index, label in enumerate(labels):
        y = panel_top + round(index * step / scale_top * (height - 1))
        canvas.pixels[y, scale_left + SCALE_WIDTH:scale_left + SCALE_WIDTH + 4] = INK
        text_top = min(max(y - 3 * TEXT_SIZE, panel_top - TEXT_SIZE), panel_top + height - 7 * TEXT_SIZE)
        canvas.text(scale_left + SCALE_WIDTH + 6, text_top, label)

    canvas.png(args.output, {"Title": title, "Software": "scripts/ir_map.py"})
    print(f"{args.output}: {image_width} x {image_height} px, {os.path.getsize(args.output)} bytes, "
          f"VDD {worst_mv['VDD']:.2f} mV, VSS {worst_mv['VSS']:.2f} mV")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="design name for the title, such as tseq_top")
    parser.add_argument("--ir", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--layout", required=True, help="DEF of the level, for the die outline")
    parser.add_argument("--run", required=True, help="the run that the maps came from, for the title")
    parser.add_argument("--sources", help="layout description whose [power] table lists the bump sources")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        die = read_die(args.layout)
        drops = {net: read_drops(os.path.join(args.ir, f"{net}.voltage.csv"), net, args.supply) for net in NETS}
        sources = {net: read_sources(args.sources, net) for net in NETS} if args.sources else {}
        draw(args, die, drops, sources)
    except (Unreadable, OSError) as fault:
        print(f"ir_map: {fault}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
