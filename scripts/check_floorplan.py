#!/usr/bin/env python3
"""Holds the placed tile and top, and both levels' flow settings, to the floorplan and scan targets."""

import argparse
import os
import re
import sys

# Targets of the plan
TILE_UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.02
CHANNEL_MAX = 10.0
SPINE_MIN = 20.0
ASPECT = 1.9
ASPECT_TOLERANCE = 0.05
TILE_TOP_LAYER = 6
TOP_TOP_LAYER = 7
UPRIGHT = {"N", "S", "FN", "FS"}
PINS_WEST = {"N", "FS"}
SRAM = "fakeregfile_128x64"
BANK = "fakeram7_128x64"
TILE = "tseq_tile"
KIT_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", SRAM + ".lef", BANK + ".lef"]
# The record SRAM or banks stand 3.56 um east of column 3, and the derivative's pair is centred
# on the spine within a step of the macro grid
SRAM_WEST_GAP = 3.56
PLACE_TOLERANCE = 0.01
CENTRE_TOLERANCE = 0.192
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SOURCES_START = "[power]"
SOURCES_END = "# End of bump sources"
EQUAL_SHARE_SPREAD = 2
SPARE_REACH = 12.0
SPARE_NAME = re.compile(r"spare_(\w+?)_(\d+)$")


class Failed(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise Failed(f"unknown layer {layer}")
    return int(match.group(1))


# Readers

def read_settings(text):
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(text, macros):
    for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        name, body = block.group(1), block.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
            pins[pin.group(1)] = set(re.findall(r"LAYER (\S+) ;", pin.group(2)))
        macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}


def read_def(text):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wire_layers": set()}
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    design["die"] = [int(value) / units for value in die.groups()]
    for row in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["rows"].append([int(value) / units for value in row.groups()[1:3]] + [int(row.group(4)) * int(row.group(5))])

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.search(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)(.*)", statement, re.S)
        if not match or "+ SPECIAL" in match.group(3):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(3))
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", match.group(3))
        design["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for statement in section.split(";\n"):
        match = re.search(r"- (\S+)(.*)", statement, re.S)
        if not match:
            continue
        body = match.group(2)
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body.split(" + ")[0])]
        design["nets"][unescape(match.group(1))] = connections
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", body))
    return design


# Shared measures

def box(design, macros, name):
    component = design["components"][name]
    width, height = macros[component["master"]]["size"]
    if component["orient"] in {"E", "W", "FE", "FW"}:
        width, height = height, width
    x, y = component["at"]
    return x, y, x + width, y + height


def pin_edge(design, name, tolerance=0.2):
    x0, y0, x1, y1 = design["die"]
    x, y = design["pins"][name]["at"]
    edges = [edge for edge, gap in (("west", x - x0), ("east", x1 - x), ("south", y - y0), ("north", y1 - y))
             if gap <= tolerance]
    return edges[0] if edges else "inside"


def tiles_by_index(design):
    tiles = {}
    for name, component in design["components"].items():
        if component["master"] == TILE:
            match = re.fullmatch(r"u_tile_([0-7])", name)
            if not match:
                raise Failed(f"tile instance {name} is not one of u_tile_0 to u_tile_7")
            tiles[int(match.group(1))] = name
    if sorted(tiles) != list(range(8)):
        raise Failed(f"tiles found: {sorted(tiles)}, not 0 to 7")
    return tiles


def columns(design, macros):
    tiles = tiles_by_index(design)
    spans = []
    for column in range(4):
        south = box(design, macros, tiles[2 * column])
        north = box(design, macros, tiles[2 * column + 1])
        spans.append({"west": south[0], "east": south[2], "south": south, "north": north})
    return spans


def spine(design, macros):
    spans = columns(design, macros)
    return max(span["south"][3] for span in spans), min(span["north"][1] for span in spans)


# Checks of the top

def area_goal(limits):
    """The bounds (least or None, most) of a limits file's die_area_um2 goal, or None."""
    match = re.search(r'figure = "die_area_um2"\s*\n((?:(?:min|max) = [\d.]+\s*\n?)+)', limits)
    if not match:
        return None
    bounds = dict(re.findall(r'(min|max) = ([\d.]+)', match.group(1)))
    if "max" not in bounds:
        return None
    return (float(bounds["min"]) if "min" in bounds else None), float(bounds["max"])


def check_top_outline(context):
    x0, y0, x1, y1 = context["top"]["die"]
    ratio = (x1 - x0) / (y1 - y0)
    if abs(ratio - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        raise Failed(f"outline {x1 - x0:.1f} x {y1 - y0:.1f} um is {ratio:.3f}:1, not about {ASPECT}:1")
    area = (x1 - x0) * (y1 - y0)
    bounds = area_goal(context["limits"])
    if bounds is None:
        raise Failed("the limits give no die_area_um2 goal")
    least, goal = bounds
    if area > goal:
        raise Failed(f"die of {area:.0f} um2, over the goal of {goal:.0f} um2")
    if least is not None and area < least:
        raise Failed(f"die of {area:.0f} um2, under the goal's least {least:.0f} um2")
    return (f"{x1 - x0:.2f} x {y1 - y0:.2f} um, {ratio:.3f}:1, {area:.0f} um2 of "
            + (f"{least:.0f} to {goal:.0f}" if least is not None else f"at most {goal:.0f}"))


def check_top_tiles(context):
    design, macros = context["top"], context["macros"]
    tiles = tiles_by_index(design)
    orients = {design["components"][name]["orient"] for name in tiles.values()}
    if len(orients) != 1:
        raise Failed(f"tiles stand in several orientations: {sorted(orients)}")
    spans = columns(design, macros)
    for column, span in enumerate(spans):
        if abs(span["south"][0] - span["north"][0]) > 0.001:
            raise Failed(f"column {column}: tiles {2 * column} and {2 * column + 1} are not above each other")
        if span["south"][3] > span["north"][1]:
            raise Failed(f"column {column}: tile {2 * column} is not in the south row")
        if column and span["west"] <= spans[column - 1]["east"]:
            raise Failed(f"column {column} is not east of column {column - 1}")
    return f"two rows of four, all {orients.pop()}"


def check_top_channels(context):
    spans = columns(context["top"], context["macros"])
    widths = [spans[c + 1]["west"] - spans[c]["east"] for c in range(3)]
    if max(widths) > CHANNEL_MAX + 0.001:
        raise Failed(f"channels of {', '.join(f'{w:.3f}' for w in widths)} um, over {CHANNEL_MAX} um")
    return f"channels {', '.join(f'{w:.3f}' for w in widths)} um"


def check_top_spine(context):
    bottom, top = spine(context["top"], context["macros"])
    if top - bottom < SPINE_MIN:
        raise Failed(f"spine of {top - bottom:.3f} um, under {SPINE_MIN} um")
    return f"spine {top - bottom:.3f} um"


def check_top_sram(context):
    if "bank_instances" in context["top_settings"]:
        return check_top_banks(context)
    design, macros = context["top"], context["macros"]
    srams = [name for name, component in design["components"].items() if component["master"] == SRAM]
    if len(srams) != 1:
        raise Failed(f"{len(srams)} instances of {SRAM}")
    component = design["components"][srams[0]]
    if component["orient"] not in UPRIGHT:
        raise Failed(f"{srams[0]} stands {component['orient']}, not upright")
    if component["orient"] not in PINS_WEST:
        raise Failed(f"{srams[0]} stands {component['orient']}, with its pins away from the record logic")
    x0, y0, x1, y1 = box(design, macros, srams[0])
    die = design["die"]
    bottom, top = spine(design, macros)
    east = columns(design, macros)[3]["east"]
    if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
        raise Failed(f"{srams[0]} lies outside the die")
    if x0 < east or not (y0 < (bottom + top) / 2 < y1):
        raise Failed(f"{srams[0]} is not east of column 3 at the spine's height")
    return f"{component['orient']} at {x0:.2f}, {y0:.2f}, pins west"


def check_top_banks(context):
    """The derivative's two record banks: upright with pins west, one above the other in the strip
    east of column 3, the pair centred on the spine."""
    design, macros = context["top"], context["macros"]
    master = context["top_settings"]["sram_master"]
    names = context["top_settings"]["bank_instances"].split()
    found = sorted(name for name, component in design["components"].items() if component["master"] == master)
    if found != sorted(names):
        raise Failed(f"instances of {master} are {found}, the settings name {names}")
    for pin, layers in macros[master]["pins"].items():
        if pin not in ("VDD", "VSS") and layers != {"M4"}:
            raise Failed(f"{master} pin {pin} is on {sorted(layers)}, not M4")
    die = design["die"]
    bottom, top = spine(design, macros)
    east = columns(design, macros)[3]["east"]
    boxes = []
    for name in names:
        component = design["components"][name]
        if component["orient"] not in UPRIGHT:
            raise Failed(f"{name} stands {component['orient']}, not upright")
        if component["orient"] not in PINS_WEST:
            raise Failed(f"{name} stands {component['orient']}, with its pins away from the record logic")
        x0, y0, x1, y1 = box(design, macros, name)
        if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
            raise Failed(f"{name} lies outside the die")
        if abs(x0 - east - SRAM_WEST_GAP) > PLACE_TOLERANCE:
            raise Failed(f"{name} stands {x0 - east:.3f} um east of column 3, not {SRAM_WEST_GAP} um")
        boxes.append((y0, y1, name))
    boxes.sort()
    (low_bottom, low_top, low), (high_bottom, high_top, high) = boxes
    if high_bottom < low_top:
        raise Failed(f"{low} and {high} overlap, not one above the other")
    halo = float(context["top_settings"]["tile_halo"])
    if high_bottom - low_top > 2 * halo:
        raise Failed(f"{high_bottom - low_top:.3f} um between {low} and {high}, over two halos")
    middle = (low_bottom + high_top) / 2
    if abs(middle - (bottom + top) / 2) > CENTRE_TOLERANCE:
        raise Failed(f"the banks' middle at y = {middle:.3f} um is off the spine's middle at {(bottom + top) / 2:.3f} um")
    if low_bottom >= bottom or high_top <= top:
        raise Failed("the banks do not reach beyond the spine on both sides")
    orients = ", ".join(design["components"][name]["orient"] for name in names)
    return (f"{len(names)} banks ({orients}) at x = {design['components'][names[0]]['at'][0]:.3f} um, "
            f"{low_bottom:.3f} to {high_top:.3f} um up, {bottom - low_bottom:.2f} and {high_top - top:.2f} um beyond the spine")


def check_top_keepout(context):
    design, macros = context["top"], context["macros"]
    halo = float(context["top_settings"]["tile_halo"]) - 0.001
    sram = context["top_settings"].get("sram_master", SRAM)
    blocks = [box(design, macros, name) for name, component in design["components"].items()
              if component["master"] in (TILE, sram)]
    faults = []
    for name, component in design["components"].items():
        if component["master"] in (TILE, sram) or component["master"] not in macros or not component["at"]:
            continue
        x0, y0, x1, y1 = box(design, macros, name)
        for bx0, by0, bx1, by1 in blocks:
            if x0 < bx1 + halo and x1 > bx0 - halo and y0 < by1 + halo and y1 > by0 - halo:
                faults.append(name)
    if faults:
        raise Failed(f"{len(faults)} cells inside a macro's halo, such as {faults[0]}")
    return f"no cell within {halo + 0.001:.2f} um of a macro"


def module_spread(design, module):
    """The median place of a module's cells, named by their hierarchy."""
    if "modules" not in design:
        design["modules"] = {}
        for name, component in design["components"].items():
            match = re.match(r"([^./]+)[./]", name)
            if match and component["at"]:
                design["modules"].setdefault(match.group(1), []).append(component["at"])
    places = design["modules"].get(module, [])
    if not places:
        raise Failed(f"no cells of {module}")
    xs = sorted(x for x, y in places)
    ys = sorted(y for x, y in places)
    return xs[len(xs) // 2], ys[len(ys) // 2]


def check_top_arrangement(context):
    design, macros = context["top"], context["macros"]
    spans = columns(design, macros)
    bottom, top = spine(design, macros)
    middle = (spans[1]["east"] + spans[2]["west"]) / 2
    width = spans[0]["east"] - spans[0]["west"]
    plan = {f"u_compose_1_{column}": (spans[column]["west"], spans[column]["east"]) for column in range(4)}
    plan["u_compose_2_0"] = (spans[1]["west"], spans[1]["east"])
    plan["u_compose_2_1"] = (spans[2]["west"], spans[2]["east"])
    plan["u_compose_3"] = plan["u_resolve"] = (middle - width / 2, middle + width / 2)
    for module in ("u_record", "u_timestamp", "u_mbist", "u_ahb", "u_regs"):
        plan[module] = (spans[3]["west"], design["die"][2])
    for module, (west, east) in plan.items():
        x, y = module_spread(design, module)
        if not (west <= x <= east and bottom <= y <= top):
            raise Failed(f"{module} lies about {x:.1f}, {y:.1f}, outside its place on the spine")
    tiles = tiles_by_index(design)
    for index, name in tiles.items():
        column = index // 2
        west = spans[column - 1]["east"] if column else design["die"][0]
        tile_box = box(design, macros, name)
        x, y = module_spread(design, f"u_tile_gate_{index}")
        if not (west <= x <= spans[column]["west"] and tile_box[1] <= y <= tile_box[3]):
            raise Failed(f"u_tile_gate_{index} is not in the channel west of its tile")
    return "composers, resolve loop, east-end logic and tile gates in their places"


def bits(design, bus):
    found = {}
    for name in design["pins"]:
        match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
        if match:
            found[int(match.group(1))] = name
    return [found[index] for index in sorted(found)]


def check_top_samples(context):
    design, macros = context["top"], context["macros"]
    spans = columns(design, macros)
    data = bits(design, "smp_data")
    if len(data) != 1024:
        raise Failed(f"{len(data)} smp_data pins, not 1024")
    last = -1.0
    for index, name in enumerate(data):
        x = design["pins"][name]["at"][0]
        span = spans[index // 256]
        if pin_edge(design, name) != "south" or not span["west"] <= x <= span["east"]:
            raise Failed(f"{name} is not on the south edge under column {index // 256}")
        if x <= last:
            raise Failed(f"{name} is out of sample order")
        last = x
    for index, name in enumerate(bits(design, "smp_valid")):
        span = spans[index // 2]
        if pin_edge(design, name) != "south" or not span["west"] <= design["pins"][name]["at"][0] <= span["east"]:
            raise Failed(f"{name} is not on the south edge under column {index // 2}")
    return "south edge, each column's 256 bits under it in sample order"


def check_top_north(context):
    design, macros = context["top"], context["macros"]
    spans = columns(design, macros)
    names = ["clk", "rst_n"] + [name for name in design["pins"] if name.startswith("xtr_")]
    for name in names:
        if pin_edge(design, name) != "north" or not spans[1]["east"] <= design["pins"][name]["at"][0] <= spans[2]["west"]:
            raise Failed(f"{name} is not on the north edge above the channel between columns 1 and 2")
    return f"{len(names)} pins above the middle channel"


def check_side_at_spine(context, edge, names):
    design = context["top"]
    bottom, top = spine(design, context["macros"])
    for name in names:
        if pin_edge(design, name) != edge or not bottom <= design["pins"][name]["at"][1] <= top:
            raise Failed(f"{name} is not on the {edge} edge at the spine's height")
    return f"{len(names)} pins on the {edge} edge at the spine's height"


def check_top_east(context):
    names = [name for name in context["top"]["pins"] if re.match(r"(h|rec_)", name)]
    return check_side_at_spine(context, "east", names)


def check_top_west(context):
    names = [name for name in context["top"]["pins"] if re.match(r"(scan_|test_mode)", name)]
    return check_side_at_spine(context, "west", names)


def check_layers(design, settings, highest):
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if layer_number(high) > highest:
            raise Failed(f"{key} reach {high}, above M{highest}")
    layers = {pin["layer"] for pin in design["pins"].values() if pin["layer"]} | design["wire_layers"]
    above = sorted(layer for layer in layers if layer_number(layer) > highest)
    if above:
        raise Failed(f"pins or wires on {', '.join(above)}, above M{highest}")
    return f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, nothing above M{highest}"


def check_top_layers(context):
    return check_layers(context["top"], context["top_settings"], TOP_TOP_LAYER)


def check_top_settings(context):
    settings = context["top_settings"]
    if float(settings["tile_channel"]) > CHANNEL_MAX:
        raise Failed(f"tile_channel {settings['tile_channel']} um, over {CHANNEL_MAX} um")
    if abs(float(settings["die_aspect"]) - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        raise Failed(f"die_aspect {settings['die_aspect']}, not about {ASPECT}")
    if settings["sram_orientation"] not in ("R0", "MX"):
        raise Failed(f"sram_orientation {settings['sram_orientation']} is not upright with pins west")
    for orientation in settings.get("bank_orientations", "").split():
        if orientation not in ("R0", "MX"):
            raise Failed(f"bank_orientations holds {orientation}, not upright with pins west")
    if float(settings["tile_halo"]) <= 0:
        raise Failed("no halo around the macros")
    return f"channel {settings['tile_channel']} um, aspect {settings['die_aspect']}, SRAM {settings['sram_orientation']}"


def check_top_utilization(context):
    """The top's own cells over the rows' area, on the whole die and at the east end, whose logic
    has no region and settles in the part of column 3 that level 1 leaves, up to the SRAM's halo."""
    design, macros, settings = context["top"], context["macros"], context["top_settings"]
    site_width, row_height = 0.054, 0.27
    density = float(settings["place_density"])
    spans = columns(design, macros)
    bottom, top = spine(design, macros)
    share = float(settings.get("column3_level1_share", "0.5"))
    sram = settings.get("sram_master", SRAM)
    west = spans[3]["west"] + share * (spans[3]["east"] - spans[3]["west"])
    east = min(box(design, macros, name)[0] for name, c in design["components"].items() if c["master"] == sram)
    east -= float(settings["tile_halo"])
    end = (west, bottom, east, top)

    def overlap(a, b):
        return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))

    core = end_rows = 0.0
    for x, y, sites in design["rows"]:
        row = (x, y, x + sites * site_width, y + row_height)
        core += sites * site_width * row_height
        end_rows += overlap(row, end)
    cells = end_cells = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master in (TILE, sram) or master not in macros or not component["at"] or re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        width, height = macros[master]["size"]
        x, y = component["at"]
        cells += width * height
        end_cells += overlap((x, y, x + width, y + height), end)
    if not end_rows:
        raise Failed(f"no rows at the east end, x {west:.1f} to {east:.1f} um")
    if end_cells / end_rows > density:
        raise Failed(f"the east end's cells fill {100 * end_cells / end_rows:.1f}% of its rows, "
                     f"over the placement density of {100 * density:.0f}%")
    return (f"own cells {100 * cells / core:.1f}% of {core:.0f} um2 of rows; east end (x {west:.1f} to {east:.1f} um) "
            f"{100 * end_cells / end_rows:.1f}% of {end_rows:.0f} um2")


def check_top_sources(context):
    built = " ".join(context["sources"].split())
    text = context["layout"]
    start = text.find(SOURCES_START)
    end = text.find(SOURCES_END)
    if start < 0 or end < 0:
        raise Failed("the layout configuration has no bump sources block")
    if " ".join(text[start:end].split()) != built:
        raise Failed("the layout configuration's bump sources differ from the last power grid's")
    return f"{built.count('M9')} source points as built"


# Checks of the tile

def check_tile_outline(context):
    x0, y0, x1, y1 = context["tile"]["die"]
    if abs((x1 - x0) - (y1 - y0)) > 0.001:
        raise Failed(f"tile is {x1 - x0:.3f} x {y1 - y0:.3f} um, not square")
    return f"{x1 - x0:.3f} um square"


def check_tile_abstract(context):
    x0, y0, x1, y1 = context["tile"]["die"]
    width, height = context["macros"][TILE]["size"]
    if abs(width - (x1 - x0)) > 0.001 or abs(height - (y1 - y0)) > 0.001:
        raise Failed(f"abstract is {width} x {height} um, the placed tile {x1 - x0:.3f} x {y1 - y0:.3f} um")
    for net in ("VDD", "VSS"):
        if context["macros"][TILE]["pins"].get(net) != {"M6"}:
            raise Failed(f"abstract's {net} pins are not the M6 straps")
    return "abstract matches the placed tile, supply pins on M6"


def check_tile_utilization(context):
    design, macros = context["tile"], context["macros"]
    site_area = 0.054 * 0.27
    core = sum(row[2] for row in design["rows"]) * site_area
    cells = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
                for c in design["components"].values())
    utilization = cells / core
    if abs(utilization - TILE_UTILIZATION) > UTILIZATION_TOLERANCE:
        raise Failed(f"cells and taps fill {100 * utilization:.1f}% of the core, not {100 * TILE_UTILIZATION:.0f}%")
    return f"{100 * utilization:.1f}% of {core:.0f} um2"


def check_tile_pins(context):
    design = context["tile"]
    sides = {"south": r"smp_", "north": r"(map_out|cfg_|rst_n)", "west": r"(clk|scan_|test_mode)"}
    for name in design["pins"]:
        for edge, pattern in sides.items():
            if re.match(pattern, name) and pin_edge(design, name) != edge:
                raise Failed(f"{name} is not on the {edge} edge")
    y0, y1 = design["die"][1], design["die"][3]
    if abs(design["pins"]["clk"]["at"][1] - (y0 + y1) / 2) > 2.0:
        raise Failed("clk is not at the middle of the west edge")
    return "samples south, map and configuration north, clock mid-west"


def check_tile_layers(context):
    return check_layers(context["tile"], context["tile_settings"], TILE_TOP_LAYER)


def check_tile_settings(context):
    utilization = float(context["tile_settings"]["utilization"])
    if abs(utilization - TILE_UTILIZATION) > 0.001:
        raise Failed(f"tile utilization set to {utilization}, not {TILE_UTILIZATION}")
    return f"utilization {utilization}"


# Scan chains

def chain_walk(design, macros, chain):
    """The flops of one chain from scan_in to scan_out, through buffers, inverters and tiles."""
    if "pins_of" not in design:
        design["pins_of"] = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                design["pins_of"].setdefault(inst, {})[pin] = net
    pins_of = design["pins_of"]
    net = design["pins"][f"scan_in[{chain}]"]["net"]
    flops, tiles, seen = [], [], set()
    while True:
        reached, frontier = [], [net]
        while frontier:
            current = frontier.pop()
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    if pin == f"scan_out[{chain}]":
                        reached.append(("end", None))
                    continue
                master = design["components"][inst]["master"]
                if master.startswith("SDFH") and pin == "SI":
                    reached.append(("flop", inst))
                elif master == TILE and pin.startswith("scan_in"):
                    reached.append(("tile", (inst, pin)))
                elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                    frontier.append(pins_of[inst]["Y"])
        if len(reached) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            raise Failed(f"chain {chain} {'forks' if reached else 'stops'} after {where}")
        kind, what = reached[0]
        if kind == "end":
            if flops and re.search(r"first_stage", flops[-1]):
                raise Failed(f"chain {chain} ends on the synchronizer stage {flops[-1]}")
            return flops, tiles
        if what in seen:
            raise Failed(f"chain {chain} loops at {what}")
        if kind == "flop":
            if flops and re.search(r"first_stage", flops[-1]) and not what.startswith(flops[-1].split("first_stage")[0]):
                raise Failed(f"chain {chain} leaves the synchronizer stage {flops[-1]}")
            seen.add(what)
            flops.append(what)
            net = pins_of[what].get("QN") or pins_of[what].get("Q")
        else:
            inst, pin = what
            seen.add(what)
            tiles.append((inst, pin))
            net = pins_of[inst][pin.replace("scan_in", "scan_out")]


def tied_low(design, chain):
    """Whether a scan output is still driven, through buffers, by a tie cell."""
    net = design["pins"][f"scan_out[{chain}]"]["net"]
    for _ in range(20):
        drivers = [inst for inst, pin in design["nets"].get(net, [])
                   if inst != "PIN" and (pin in OUTPUTS or pin.startswith("scan_out"))]
        if not drivers:
            return True
        master = design["components"][drivers[0]]["master"]
        if master.startswith("TIE"):
            return True
        if not re.match(r"(BUF|HB)", master):
            return False
        net = [n for n, connections in design["nets"].items() if (drivers[0], "A") in connections][0]
    return False


def check_chains(design, macros, count, level, tile_chains=0):
    if len(bits(design, "scan_in")) != count or len(bits(design, "scan_out")) != count:
        raise Failed(f"{level} has not {count} scan inputs and outputs")
    flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    tied = [chain for chain in range(count) if tied_low(design, chain)]
    if tied and flops:
        raise Failed(f"{len(flops)} scan flops, but scan outputs {tied} are still tied low")
    on_chains, lengths = set(), []
    for chain in range(count):
        if chain in tied:
            continue
        chain_flops, chain_tiles = chain_walk(design, macros, chain)
        tile, tile_chain = divmod(chain, tile_chains or 1)
        if chain < count - 1 and tile_chains and chain_tiles != [(f"u_tile_{tile}", f"scan_in[{tile_chain}]")]:
            raise Failed(f"chain {chain} does not pass through chain {tile_chain} of tile {tile}")
        on_chains.update(chain_flops)
        lengths.append(len(chain_flops))
    if on_chains != flops:
        raise Failed(f"{len(flops - on_chains)} scan flops are on no chain")
    if tied:
        return (f"SKIP: no scan flops yet and outputs {tied} tied low; "
                f"{count - len(tied)} chains pass only through their tiles")
    return f"{count} chains of {min(lengths)} to {max(lengths)} own flops"


def package_value(context, name):
    match = re.search(rf"localparam int {name} = (.+?);", context["package"])
    if not match:
        raise Failed(f"the RTL package has no {name}")
    expression = match.group(1)
    for other in re.findall(r"[A-Z_]{3,}", expression):
        expression = expression.replace(other, str(package_value(context, other)))
    return int(eval(expression, {"__builtins__": {}}))


def check_tile_chains(context):
    result = check_chains(context["tile"], context["macros"], package_value(context, "TILE_SCAN_CHAINS"), "tile")
    if result.startswith("SKIP"):
        raise Failed("the placed tile's chains are not stitched")
    return result


def clock_root(design, inst):
    """The port that clocks a flop, through buffers, inverters and clock gates."""
    pins_of = design["pins_of"]
    net = pins_of[inst].get("CLK")
    for _ in range(100):
        drivers = [(name, pin) for name, pin in design["nets"].get(net, []) if name == "PIN" or pin in OUTPUTS]
        if not drivers:
            return None
        name, pin = drivers[0]
        if name == "PIN":
            return pin
        master = design["components"][name]["master"]
        if master.startswith("ICG"):
            net = pins_of[name].get("CLK")
        elif re.match(r"(BUF|INV|HB)", master):
            net = pins_of[name].get("A")
        else:
            return None
    return None


def check_top_chains(context):
    design = context["top"]
    count = package_value(context, "TOP_SCAN_CHAINS")
    tile_chains = package_value(context, "TILE_SCAN_CHAINS")
    # Reset synchronizers keep their flops with asynchronous reset, out of every chain
    for name, component in design["components"].items():
        if re.search(r"reset_sync[./]", name) and component["master"].startswith("SDFH"):
            raise Failed(f"reset synchronizer flop {name} is a scan flop")

    result = check_chains(design, context["macros"], count, "top", tile_chains)
    if result.startswith("SKIP"):
        return result

    # One clock domain a chain: the tiles' chains carry clk flops, the last chain the hclk ones.
    # With equal shares the top's clk flops are cut in order of x into runs of one size, so the
    # chains' own flop counts differ by a flop or two and their runs follow the columns from west
    # to east; otherwise each chain's own flops lie near its tile's column.
    spans = columns(design, context["macros"])
    equal_shares = context["top_settings"].get("scan_equal_shares", "0") == "1"
    own_counts, middles = [], []
    for chain in range(count):
        flops, tiles = chain_walk(design, context["macros"], chain)
        clock = "clk" if chain < count - 1 else "hclk"
        if chain == count - 1 and tiles:
            raise Failed(f"chain {chain} passes through {tiles[0][0]}")
        others = sorted({clock_root(design, flop) for flop in flops} - {clock}, key=str)
        if others:
            raise Failed(f"chain {chain} holds flops clocked by {others[0]}, not only {clock}")
        if chain < count - 1 and equal_shares:
            xs = sorted(design["components"][flop]["at"][0] for flop in flops)
            own_counts.append(len(flops))
            middles.append(xs[len(xs) // 2])
        elif chain < count - 1:
            # The top's flops of a tile's chain lie near that tile's column
            xs = sorted(design["components"][flop]["at"][0] for flop in flops)
            span = spans[chain // tile_chains // 2]
            step = spans[1]["west"] - spans[0]["west"]
            if not span["west"] - step / 2 <= xs[len(xs) // 2] <= span["east"] + step / 2:
                raise Failed(f"chain {chain}'s own flops lie about x = {xs[len(xs) // 2]:.1f} um, "
                             f"away from column {chain // tile_chains // 2}")
    if equal_shares:
        if max(own_counts) - min(own_counts) > EQUAL_SHARE_SPREAD:
            raise Failed(f"equal shares, but the core chains hold {min(own_counts)} to {max(own_counts)} own flops")
        per_column = 2 * tile_chains
        column_middles = [sorted(middles[c * per_column:(c + 1) * per_column])[per_column // 2]
                          for c in range(len(middles) // per_column)]
        for column in range(1, len(column_middles)):
            if column_middles[column] <= column_middles[column - 1]:
                raise Failed(f"equal shares, but column {column}'s chains lie about x = {column_middles[column]:.1f} um, "
                             f"not east of column {column - 1}'s at {column_middles[column - 1]:.1f} um")
        result += f", equal shares of {min(own_counts)} to {max(own_counts)} own flops"
    return result


# Spare cells of a base for metal-only changes

def spare_plan(text):
    """The spare mix and clusters of the top's settings: {cluster: (clock, {master: count})}."""
    common = re.search(r"^set spare_common \{(.*?)^\}", text, re.M | re.S)
    clusters = re.search(r"^set spare_clusters \{(.*?)^\}", text, re.M | re.S)
    if not common or not clusters:
        return None
    words = common.group(1).split()
    mix = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
    plan = {}
    for name, clock, _, extra in re.findall(r"^\s*(\w+)\s+(\w+)\s+\{([^}]*)\}\s*\{([^}]*)\}", clusters.group(1), re.M):
        counts = dict(mix)
        words = extra.split()
        for i in range(0, len(words), 2):
            counts[words[i]] = counts.get(words[i], 0) + int(words[i + 1])
        plan[name] = (clock, counts)
    return plan


def clock_gated(design, inst):
    """Whether a clock gate lies between a flop and its clock port."""
    pins_of = design["pins_of"]
    net = pins_of[inst].get("CLK")
    for _ in range(100):
        drivers = [(name, pin) for name, pin in design["nets"].get(net, []) if name == "PIN" or pin in OUTPUTS]
        if not drivers or drivers[0][0] == "PIN":
            return False
        name = drivers[0][0]
        master = design["components"][name]["master"]
        if master.startswith("ICG"):
            return True
        net = pins_of[name].get("A")
    return True


def check_top_spares(context):
    plan = spare_plan(context["top_settings_text"])
    if plan is None:
        return "SKIP: the top carries no spare cells"
    design = context["top"]
    if "pins_of" not in design:
        chain_walk(design, context["macros"], 0)
    found = {}
    for name, component in design["components"].items():
        match = SPARE_NAME.match(name)
        if match and not name.startswith(f"spare_{match.group(1).removesuffix('_tie')}_tie_"):
            found.setdefault(match.group(1), []).append(name)
    if sorted(found) != sorted(plan):
        raise Failed(f"spare clusters {sorted(found)}, the settings name {sorted(plan)}")
    total = 0
    for cluster, (clock, counts) in plan.items():
        masters = {}
        for name in found[cluster]:
            masters[design["components"][name]["master"]] = masters.get(design["components"][name]["master"], 0) + 1
        if masters != counts:
            raise Failed(f"cluster {cluster} holds {masters}, the settings give {counts}")
        places = [design["components"][name]["at"] for name in found[cluster]]
        middle = (sorted(x for x, _ in places)[len(places) // 2], sorted(y for _, y in places)[len(places) // 2])
        for name, (x, y) in zip(found[cluster], places):
            if abs(x - middle[0]) + abs(y - middle[1]) > SPARE_REACH:
                raise Failed(f"spare {name} lies {abs(x - middle[0]) + abs(y - middle[1]):.1f} um from the middle "
                             f"of cluster {cluster}, beyond {SPARE_REACH} um")
        for name in found[cluster]:
            pins = design["pins_of"].get(name, {})
            if design["components"][name]["master"].startswith("SDFH"):
                root = clock_root(design, name)
                if root != clock or clock_gated(design, name):
                    raise Failed(f"spare flop {name} is clocked by {root}{' through a gate' if root == clock else ''}, "
                                 f"not by an ungated leaf of {clock}")
                inputs = {"D": pins.get("D")}
            else:
                lef_pins = context["macros"][design["components"][name]["master"]]["pins"]
                inputs = {pin: pins.get(pin) for pin in lef_pins if pin not in OUTPUTS | {"VDD", "VSS"}}
            for pin, net in inputs.items():
                drivers = [inst for inst, p in design["nets"].get(net, []) if inst != "PIN" and p in OUTPUTS]
                if not drivers or not design["components"][drivers[0]]["master"].startswith("TIE"):
                    raise Failed(f"spare {name}/{pin} is not tied")
        total += len(found[cluster])
    own = sum(1 for name, c in design["components"].items()
              if not re.match(r"(TAPCELL|FILLER|DECAP|TIE)", c["master"])
              and c["master"] not in (context["top_settings"].get("sram_master", SRAM), TILE))
    return f"{total} spares in {len(plan)} clusters, {100 * total / own:.1f}% of the {own} own cells, all tied and in place"


CHECKS = [
    ("top.outline", check_top_outline), ("top.tiles", check_top_tiles), ("top.channels", check_top_channels),
    ("top.spine", check_top_spine), ("top.sram", check_top_sram), ("top.keepout", check_top_keepout),
    ("top.arrangement", check_top_arrangement),
    ("top.pins.samples", check_top_samples), ("top.pins.north", check_top_north),
    ("top.pins.east", check_top_east), ("top.pins.west", check_top_west), ("top.layers", check_top_layers),
    ("top.settings", check_top_settings), ("top.utilization", check_top_utilization),
    ("top.sources", check_top_sources), ("top.chains", check_top_chains),
    ("top.spares", check_top_spares),
    ("tile.outline", check_tile_outline), ("tile.abstract", check_tile_abstract),
    ("tile.utilization", check_tile_utilization), ("tile.pins", check_tile_pins),
    ("tile.layers", check_tile_layers), ("tile.settings", check_tile_settings), ("tile.chains", check_tile_chains),
]

INPUTS = {"top_def": "top", "tile_def": "tile", "tile_lef": "tile_lef", "top_settings": "top_settings",
          "tile_settings": "tile_settings", "layout": "layout", "sources": "sources", "package": "package",
          "limits": "limits"}


def parse(key, text, macros):
    if key in ("top_def", "tile_def"):
        return read_def(text)
    if key in ("top_settings", "tile_settings"):
        return read_settings(text)
    if key == "tile_lef":
        read_lef(text, macros)
    return text


def load(texts, cache=None):
    """The parsed inputs. The first run fills the cache, and later runs take from it each input
    whose text is unchanged."""
    context = {"macros": {}}
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    for name in KIT_LEFS:
        with open(os.path.join(platform, "lef", name)) as stream:
            read_lef(stream.read(), context["macros"])
    context["top_settings_text"] = texts.get("top_settings", "")
    for key, text in texts.items():
        if cache is not None and key != "tile_lef" and cache.get(key, (None,))[0] == text:
            context[INPUTS[key]] = cache[key][1]
            continue
        context[INPUTS[key]] = parse(key, text, context["macros"])
        if cache is not None and key not in cache:
            cache[key] = (text, context[INPUTS[key]])
    return context


def run(texts, quiet=False, cache=None):
    failed, passed, skipped = set(), 0, 0
    try:
        context = load(texts, cache)
    except (AttributeError, KeyError, ValueError, Failed) as error:
        print(f"FAIL inputs: cannot read them ({error!r})")
        return {"inputs"}, 0, 0
    for name, check in CHECKS:
        try:
            result = check(context)
            skip = result.startswith("SKIP: ")
            skipped += skip
            passed += not skip
            if not quiet:
                print(f"{'SKIP' if skip else 'PASS'} {name}: {result.removeprefix('SKIP: ')}")
        except (Failed, KeyError, IndexError, TypeError, ValueError) as error:
            failed.add(name)
            if not quiet:
                print(f"FAIL {name}: {error if isinstance(error, Failed) else 'cannot judge: ' + repr(error)}")
    return failed, passed, skipped


def read_inputs(arguments):
    """The text of each input. Settings may come in several files, read in order, so that a speed
    grade's own file replaces the shared values that it names."""
    texts = {}
    for key in INPUTS:
        paths = getattr(arguments, key)
        parts = []
        for path in paths if isinstance(paths, list) else [paths]:
            with open(path) as stream:
                parts.append(stream.read())
        texts[key] = "\n".join(parts)
    return texts


def run_faults(arguments):
    """Each fault of the list, applied to one input, must fail its named check."""
    clean = read_inputs(arguments)
    cache = {}
    failed, _, _ = run(clean, quiet=True, cache=cache)
    if failed:
        print(f"FAIL the clean inputs already fail {', '.join(sorted(failed))}")
        return 1
    missed = 0
    with open(arguments.faults) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream if line.strip() and not line.startswith("#")]
    for name, target, pattern, replacement, expected in rows:
        texts = dict(clean)
        texts[target], count = re.subn(pattern, replacement, texts[target], count=1, flags=re.M | re.S)
        if not count:
            print(f"FAIL fault {name}: its pattern matches nothing in {target}")
            missed += 1
            continue
        failed, _, _ = run(texts, quiet=True, cache=cache)
        if expected in failed:
            print(f"PASS fault {name}: caught by {expected}")
        else:
            print(f"FAIL fault {name}: {expected} did not fail (failed: {', '.join(sorted(failed)) or 'nothing'})")
            missed += 1
    print(f"{len(rows) - missed} passed, {missed} failed")
    return 1 if missed else 0


def write_sources(built, layout):
    with open(built) as stream:
        block = stream.read()
    with open(layout) as stream:
        text = stream.read()
    start, end = text.find(SOURCES_START), text.find(SOURCES_END)
    if start < 0 or end < 0:
        sys.exit(f"{layout} has no bump sources block")
    with open(layout, "w") as stream:
        stream.write(text[:start] + block + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", default="build/tseq_top/place.def")
    parser.add_argument("--tile-def", default="build/tseq_tile/place.def")
    parser.add_argument("--tile-lef", default="build/tseq_tile/abstract/tseq_tile.lef")
    parser.add_argument("--top-settings", nargs="+", default=["flow/top/settings.tcl"])
    parser.add_argument("--tile-settings", nargs="+", default=["flow/tile/settings.tcl"])
    parser.add_argument("--layout", default="signoff/tseq_top.layout.toml")
    parser.add_argument("--sources", default="build/tseq_top/bump_sources.toml")
    parser.add_argument("--package", default="rtl/common/tseq_pkg.sv")
    parser.add_argument("--limits", default="signoff/tseq_top.limits.toml", help="the top's limits, for the die area goal")
    parser.add_argument("--faults", help="a list of faults, each of which must fail its check")
    parser.add_argument("--write-sources", action="store_true", help="copy the built bump sources into the layout configuration")
    arguments = parser.parse_args()
    if arguments.write_sources:
        write_sources(arguments.sources, arguments.layout)
        return 0
    if arguments.faults:
        return run_faults(arguments)
    failed, passed, skipped = run(read_inputs(arguments))
    print(f"{passed} passed, {len(failed)} failed, {skipped} skipped")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
