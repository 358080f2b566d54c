#!/usr/bin/env python3
"""GDS merge of the routed layout with the cell layouts"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("output", help="GDS to write")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True, help="name of the top cell")
    args = parser.parse_args()

    # Read the DEF with the LEF views and the technology's layer map
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    print(f"reading {args.layout}", flush=True)
    layout.read(args.layout, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: no cell {args.top} in {args.layout}")

    # Keep the cell names that the DEF places and drop their LEF shapes, which the cell layouts replace. Via cells
    # come from the DEF itself and stay.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    used = {layout.cell(index).name for index in top.each_child_cell()} & macros
    for name in used:
        layout.cell(name).clear()
    print(f"{len(used)} cells placed in {args.top}")

    # Load each cell layout into the cell of the same name
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        print(f"merging {path}", flush=True)
        layout.read(path, merge)

    # Every placed cell needs a layout unless it may stay empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in empty:
        print(f"{'kept empty' if name not in missing else 'no layout'}: {name}")
    if missing:
        sys.exit(f"error: {len(missing)} placed cells have no layout")

    # Drop the top cells that the cell libraries bring along
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            cell.prune_cell()

    layout.write(args.output)
    print(f"wrote {args.output} with {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
