"""Stream a routed DEF to GDS with the kit's cell layouts merged in."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology file, for its layer map")
    parser.add_argument("--black-box", nargs="*", default=[], help="masters without a layout, kept as empty cells")
    args = parser.parse_args()

    for path in [args.def_file, args.technology, *args.lef, *args.cells]:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: no file {path}")

    # The technology's LEF paths count from the DEF's folder, so the LEFs are named here in full.
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in args.cells]
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)

    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: {len(tops)} top cells in {args.def_file}")

    # Every master must have come with its layout, but for the black boxes, which stay empty cells
    # under their own names.
    missing = []
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == tops[0].cell_index():
            continue
        boxed = any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.black_box)
        if cell.is_ghost_cell():
            if not boxed:
                missing.append(cell.name)
                continue
            cell.ghost_cell = False
        if boxed:
            empty.append(cell.name)
        elif cell.is_empty() and cell.child_cells() == 0:
            missing.append(cell.name)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} masters: {' '.join(sorted(missing)[:20])}")

    layout.write(args.gds_file)
    print(f"merge_gds: {args.gds_file}, top {tops[0].name}, {layout.cells() - 1} masters, "
          f"{len(empty)} black boxes ({' '.join(sorted(empty))})")


if __name__ == "__main__":
    main()
