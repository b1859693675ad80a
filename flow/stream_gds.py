#!/usr/bin/env python3
# =============================================================================
# stream_gds.py
# Streams the final DEF to GDS with the cell layouts
# =============================================================================
"""Usage: stream_gds.py --def FINAL.def --tech PLATFORM.lyt --lef LEF.. --gds CELLS.gds.. \
    [--allow-empty REGEX] --top NAME -o OUT.gds

The DEF is read with the layer map of the platform's KLayout technology file,
each LEF macro as an empty cell, and the standard cells' layouts are then read
into those cells from the kit's GDS files. A cell that is still empty afterwards
stops the run, unless its name matches --allow-empty (the register files, which
the kit ships without a layout). Exits 1 on any fault.
"""

import argparse
import os
import re
import sys

import klayout.db as db


def reader_options(tech_file, lef_files):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config

    # LEF paths are given whole, so nothing depends on the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False

    # Macros are placeholders, to be filled from the cell GDS below
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    return options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"stream_gds: {path} is missing")

    # Design from the DEF
    layout = db.Layout()
    layout.read(args.def_file, reader_options(args.tech, args.lef))
    top_cells = layout.top_cells()
    if len(top_cells) != 1 or top_cells[0].name != args.top:
        sys.exit(f"stream_gds: expected one top cell {args.top}, found {[cell.name for cell in top_cells]}")
    top = top_cells[0]

    # Cell layouts
    for path in args.gds:
        layout.read(path)

    # Every placed cell must now have a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    allowed_empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.bbox().empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            allowed_empty.append(cell.name)
        else:
            empty.append(cell.name)
    if empty:
        sys.exit(f"stream_gds: {len(empty)} cells have no layout, such as {sorted(empty)[:5]}")

    # Cells that the kit's GDS brought in but the design does not place
    used = set(top.called_cells()) | {top.cell_index()}
    unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
    layout.delete_cells(unused)

    # No timestamps, so that the same DEF streams to the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"stream_gds: {args.output}: {len(used) - 1} cells under {args.top}, "
          f"without a layout as allowed: {', '.join(sorted(allowed_empty)) or 'none'}")


if __name__ == "__main__":
    main()
