#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream the top's routed DEF with the cells' and the partition's GDS")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and block layouts")
    parser.add_argument("--empty", nargs="*", default=[], help="masters that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH THE PLATFORM'S LAYER MAP
    # Every master comes from its GDS, never from its LEF abstract.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.layout, options)
    top = layout.top_cell()

    # CELL AND BLOCK LAYOUTS
    # A cell that is already there keeps its first layout, so the partition's
    # copy of a kit cell never doubles the kit's own.
    for path in args.gds:
        merge = db.LoadLayoutOptions()
        merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
        layout.read(path, merge)

    # Cells of the libraries that the design does not place
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    missing = sorted(layout.cell(index).name for index in used
                     if layout.cell(index).is_ghost_cell() and layout.cell(index).name not in args.empty)
    if missing:
        print(f"FAIL no layout for {len(missing)} masters: {', '.join(missing[:10])}")
        return 1

    layout.write(args.out)
    print(f"{args.out}: top {top.name}, {len(used)} cells, black boxes: {', '.join(args.empty) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
