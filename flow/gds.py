#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def used_cells(layout, top):
    return {layout.cell(index).name for index in top.called_cells()}


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF out to GDS with the layouts of its cells.")
    parser.add_argument("--inputs", required=True, help="file of 'def', 'lef' and 'gds' lines")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    inputs = {"def": [], "lef": [], "gds": []}
    with open(args.inputs) as listing:
        for line in listing:
            if line.strip():
                kind, path = line.split(None, 1)
                inputs[kind].append(path.strip())

    # DEF AND LEF
    # The technology's own list of LEF files is relative to the DEF's folder, so it is
    # replaced by the full paths; a missing LEF loses the vias with a warning only.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = inputs["lef"]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(inputs["def"][0], options)
    top = layout.top_cells()[0]

    # CELL LAYOUTS
    # Every library cell that the DEF places is emptied and filled from the GDS files. A
    # later file overwrites a cell of the same name, so a block's GDS brings its own copy.
    masters = lef_macros(inputs["lef"])
    for name in used_cells(layout, top) & masters:
        layout.cell(name).clear()
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in inputs["gds"]:
        layout.read(path, gds_options)

    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # CHECKS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(
        name for name in used_cells(layout, top) & masters
        if layout.cell(name).bbox().empty() and not (allowed and allowed.fullmatch(name))
    )
    if empty:
        sys.exit(f"gds: no layout for {', '.join(empty)}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"gds: {len(layout.top_cells())} top cells")

    # Without timestamps the same inputs give the same bytes, so a rebuilt GDS matches the
    # one that a sign-off run judged.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"gds: {args.output}, top cell {top.name}, {len(used_cells(layout, top))} cells below it")


if __name__ == "__main__":
    main()
