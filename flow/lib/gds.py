# ----------------------------------------------------------------------------
# gds.py : stream a routed DEF and merge the cells' GDS
# ----------------------------------------------------------------------------
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="routed DEF to GDS with the cells' layouts merged")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells and hardened blocks")
    parser.add_argument("--empty", nargs="*", default=[], help="masters that have no layout")
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.cells:
        if not os.path.exists(path):
            sys.exit(f"gds: {path} is missing")

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = [os.path.abspath(path) for path in args.cells]
    # Cells come from their GDS only, never from LEF geometry.
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: {len(tops)} top cells in {args.def_file}")
    top = tops[0]

    # Every placed master must have a layout, unless it is listed as empty.
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and cell.name not in args.empty:
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: {len(missing)} masters have no layout, such as {sorted(missing)[0]}")

    layout.write(args.gds_file)
    print(f"gds: {args.gds_file}, top cell {top.name}, {len(list(top.each_child_cell()))} masters")


if __name__ == "__main__":
    main()
