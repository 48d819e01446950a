import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True, help="design name, the top cell of the stream")
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layout of cells, macros and blocks")
    parser.add_argument("--allow-empty", default="", help="masters that may stay without a layout (regex)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file names its LEFs relative to the DEF's folder, so they are given here in full. Streamed
    # from elsewhere, the GDS would lose its vias with no more than a warning.
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()

    # Cells come from the LEF abstracts at first, and are emptied so that only their layout fills them. Vias
    # that the DEF reader made from the LEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()

    # A block's stream holds the kit's cells again, and its copy replaces the earlier one instead of adding to it.
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.gds:
        layout.read(path, gds_options)

    stream = db.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(args.top).copy_tree(layout.cell(args.top))

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in stream.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty() and not cell.name.startswith("VIA_"):
            if allowed and allowed.fullmatch(cell.name):
                print(f"{cell.name}: no layout, kept as an empty cell")
            else:
                print(f"error: {cell.name} has no layout", file=sys.stderr)
                errors += 1
        if cell.parent_cells() == 0:
            print(f"error: {cell.name} is not placed in {args.top}", file=sys.stderr)
            errors += 1
    if errors:
        sys.exit(f"{errors} errors, no stream written")

    stream.write(args.out)
    print(f"{args.out}: {stream.cells()} cells")


if __name__ == "__main__":
    main()
