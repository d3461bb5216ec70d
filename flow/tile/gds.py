import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology file names its LEF relative to the DEF's folder, and a
    # DEF read from elsewhere would then lose its vias with only a warning.
    # The LEFs are named in full, and no other LEF beside the DEF is read.
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # cells take their layout from the kit's GDS, never from the LEF
    cells = []
    for path in args.gds:
        cell_layout = db.Layout()
        cell_layout.read(path)
        cells.append(cell_layout)
    config.macro_layouts = cells
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"the DEF holds no cell {args.top}")

    # every placed cell must have come with its layout
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()})
    if empty:
        sys.exit(f"{len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

    layout.write(args.out, db.SaveLayoutOptions())
    print(f"wrote {args.out}: {args.top} with {len(list(top.each_child_cell()))} cells, "
          f"{layout.cells()} in the layout")


if __name__ == "__main__":
    main()
