"""Dauntless-DFT GDS merge"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty (macros with no layout)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the routed DEF with the kit's layer map
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_path}, top cell {top.name}, {layout.cells()} cells")

    # Empty every cell but the top and the vias, then read the cells' own layout into them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)
        print(f"gds: merged {path}")

    # Fail on a used cell that got no layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            missing.append(cell.name)
    if missing:
        print(f"gds: {len(missing)} cells have no layout, such as {missing[:5]}")
        return 1

    # Write the top and what it calls
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top.name)
    result_top.copy_tree(top)
    result.write(args.out)
    print(f"gds: wrote {args.out} with {result.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
