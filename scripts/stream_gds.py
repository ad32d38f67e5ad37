#!/usr/bin/env python3
# DEF to GDS merge

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts as instances.")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--out", required=True, help="the GDS to write")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt), for its layer map")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="the cell libraries' GDS")
    parser.add_argument("--black-box", default=r"^fakeram", help="cells allowed to stay empty, as a regular expression")
    parser.add_argument("lefs", nargs="+", help="cell and macro LEFs")
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # The technology's LEF paths count from the DEF's folder, so they are
    # replaced by the full paths given here.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [args.tech_lef] + args.lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"stream: read {args.def_file}, top cell {top.name}, {layout.cells()} cells")

    # Empty the cells that the LEFs gave
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # Merge the cell layouts
    for path in args.gds:
        layout.read(path)
        print(f"stream: merged {path}")

    # Keep only the top cell's tree
    final = db.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(top.name)
    final_top.copy_tree(top)

    # Check for cells without layout
    black_box = re.compile(args.black_box)
    missing = []
    for cell in final.each_cell():
        if cell.cell_index() != final_top.cell_index() and cell.is_empty():
            if black_box.match(cell.name):
                print(f"stream: {cell.name} has no layout and stays a black box")
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"stream: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:10])}")

    final.write(args.out)
    print(f"stream: wrote {args.out} with {final.cells()} cells")


if __name__ == "__main__":
    main()
