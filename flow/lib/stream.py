# ----------------------------------------------------------------------------
# stream.py : GDS of a routed level from its DEF
# ----------------------------------------------------------------------------
import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"stream: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so they are
    # replaced by the given ones.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False

    cell_layouts = []
    drawn = set()
    for path in args.cells:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
        drawn.update(cell.name for cell in layout.each_cell())
    config.macro_layouts = cell_layouts

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Black boxes keep their name and lose the LEF's shapes.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    macros = set()
    for path in args.lef:
        with open(path) as stream:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.M))
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        name = cell.name
        if name in drawn or name not in macros:
            continue
        if allowed and allowed.fullmatch(name):
            cell.clear_shapes()
            print(f"stream: {name} kept empty as a black box")
        else:
            missing.append(name)
    if missing:
        fail(f"{len(missing)} cells have no layout: {', '.join(sorted(missing)[:10])}")

    layout.write(args.gds_file)
    print(f"stream: {top.name} written to {args.gds_file}, {len(list(top.each_child_cell()))} cells")


if __name__ == "__main__":
    main()
