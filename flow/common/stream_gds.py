"""Stream a routed DEF to GDS, with the kit's cell layouts in place of the LEF abstracts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
    args = parser.parse_args()

    # The technology's own LEF list counts from the DEF's folder, so the LEFs are given here in
    # full. Without them the DEF's vias would be lost with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Cells from the LEF abstracts are emptied and filled again from the kit's GDS. Vias stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # Only the tile's own tree is written
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    faults = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print(f"gds: cell {cell.name} has no layout")
            faults += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is placed nowhere")
            faults += 1
    if faults:
        sys.exit(f"gds: {faults} faults, {args.out} not written")

    # No date in the stream, so that the same database gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"gds: {args.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
