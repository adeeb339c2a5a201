"""Stream a routed DEF to GDS with the cell layouts of the kit."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS files with the cell layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # LEF paths in the technology file count from the DEF's folder, so we
    # give them all as absolute paths.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    # Cells come in empty from the DEF and get their layout from the GDS.
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    placed = {layout.cell(index).name for index in top.called_cells()}

    # kit cells, copied into the empty cells of the same name
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, cell_options)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell is None or cell.is_empty() or cell.bbox().empty():
            if allowed is None or not allowed.fullmatch(name):
                empty.append(name)
    if empty:
        print("cells without layout: " + " ".join(empty), file=sys.stderr)
        return 1

    tops = layout.top_cells()
    if len(tops) != 1:
        # Cells of the kit's GDS that the design never places stay behind as
        # extra top cells, and we drop them.
        for cell in tops:
            if cell.cell_index() != top.cell_index():
                cell.prune_cell()
    layout.write(args.output)
    print(f"{args.output}: {len(placed)} cells placed, top cell {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
