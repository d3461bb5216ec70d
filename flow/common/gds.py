import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the kit's cells")
    parser.add_argument("--blocks", nargs="*", default=[], help="layouts of the hardened blocks")
    parser.add_argument("--empty", default="", help="pattern of the cells that have no layout")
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
    layouts = []
    for path in args.gds:
        cell_layout = db.Layout()
        cell_layout.read(path)
        layouts.append(cell_layout)
    config.macro_layouts = layouts
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"the DEF holds no cell {args.top}")

    # A block's layout fills the cell that the DEF left open for it. Its own
    # copies of the kit's cells are skipped, since the kit's are there already
    # and would otherwise come twice under new names.
    blocks = db.LoadLayoutOptions()
    blocks.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.blocks:
        layout.read(path, blocks)
    renamed = sorted(cell.name for cell in layout.each_cell() if "$" in cell.name)
    if renamed:
        sys.exit(f"{len(renamed)} cells came twice, such as {', '.join(renamed[:5])}")

    # Only the cells that the pattern names may be placed without a layout,
    # and they are written as empty cells rather than left undefined.
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()})
    allowed = [name for name in empty if args.empty and re.fullmatch(args.empty, name)]
    missing = [name for name in empty if name not in allowed]
    if missing:
        sys.exit(f"{len(missing)} cells have no layout, such as {', '.join(missing[:5])}")
    for name in allowed:
        layout.cell(name).ghost_cell = False
    if allowed:
        print(f"placed without a layout: {', '.join(allowed)}")

    # without timestamps, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"wrote {args.out}: {args.top} with {len(list(top.each_child_cell()))} cells, "
          f"{layout.cells()} in the layout")


if __name__ == "__main__":
    main()
