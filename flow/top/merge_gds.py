"""Put the routed layout of each hardened block into the top's stream, in place of its empty abstract cell."""

import argparse
import re
import sys

import klayout.db as db


def signature(layout, cell):
    """What a cell holds itself: shape count and extent on each layer, and its instances."""
    layers = []
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.size():
            layers.append((str(layout.get_info(index)), shapes.size(), str(cell.bbox(index))))
    instances = sorted((layout.cell(inst.cell_index).name, str(inst.cell_inst.trans)) for inst in cell.each_inst())
    return sorted(layers), instances


def merge_block(layout, name, block_gds, faults):
    block = db.Layout()
    block.read(block_gds)
    if block.dbu != layout.dbu:
        faults.append(f"{block_gds} has a database unit of {block.dbu}, the top {layout.dbu}")
        return
    source_top = block.cell(name)
    target = layout.cell(name)
    if source_top is None or target is None:
        faults.append(f"cell {name} is missing from {'the block' if source_top is None else 'the top'}")
        return
    if not target.is_empty():
        faults.append(f"cell {name} in the top is not empty")
        return

    # Same-named cells are taken from the top once shown to hold the same layout, and cells that
    # only the block has are copied with it. The router names a generated via by its rows, columns
    # and pitches alone, so a via of the block that differs from its namesake in the top is copied
    # under the block's name. A kit cell must match.
    mapped = {}

    def copy(cell):
        if cell.name in mapped:
            return mapped[cell.name]
        new_name = cell.name
        existing = layout.cell(cell.name)
        if existing is not None and cell.name != name:
            if signature(block, cell) == signature(layout, existing):
                mapped[cell.name] = existing.cell_index()
                return mapped[cell.name]
            if not cell.name.startswith("VIA_"):
                faults.append(f"cell {cell.name} differs between {block_gds} and the top")
                mapped[cell.name] = existing.cell_index()
                return mapped[cell.name]
            new_name = f"{cell.name}_{name}"
            if layout.cell(new_name) is not None:
                faults.append(f"cell {new_name} is already in the top")
        created = target if cell.name == name else layout.create_cell(new_name)
        mapped[cell.name] = created.cell_index()
        for index in block.layer_indexes():
            if cell.shapes(index).size():
                created.shapes(layout.layer(block.get_info(index))).insert(cell.shapes(index))
        for inst in cell.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = copy(block.cell(inst.cell_index))
            created.insert(array)
        return mapped[cell.name]

    copy(source_top)
    print(f"gds: {name} from {block_gds}, {len(mapped)} cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-gds", required=True, help="the top's stream, with the blocks' cells left empty")
    parser.add_argument("--block", nargs="+", required=True, metavar="NAME=GDS")
    parser.add_argument("--black-box", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top_gds)
    faults = []
    for entry in args.block:
        name, block_gds = entry.split("=", 1)
        merge_block(layout, name, block_gds, faults)

    allowed = re.compile(args.black_box) if args.black_box else None
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        faults.append(f"top cells {tops}, not one")
    for cell in layout.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            faults.append(f"cell {cell.name} has no layout")
    if faults:
        for fault in faults:
            print(f"gds: {fault}")
        sys.exit(f"gds: {len(faults)} faults, {args.out} not written")

    # No date in the stream, so that the same inputs give the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: {args.out}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
