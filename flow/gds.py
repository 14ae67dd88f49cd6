#!/usr/bin/env python3
"""GDS merge of a routed design"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def log(text):
    print(f"gds: {text}", flush=True)


def lef_files(lists, singles):
    files = []
    for listing in lists:
        files += [line.strip() for line in Path(listing).read_text().splitlines() if line.strip()]
    files += singles
    for name in files:
        if not Path(name).is_file():
            sys.exit(f"gds: no LEF {name}")
    return [str(Path(name).resolve()) for name in files]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-map", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lefs", action="append", default=[], help="file listing LEF files, technology first")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[], help="cell layouts, blocks last")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map, cells as empty shells for their layouts
    technology = db.Technology()
    technology.load(args.layer_map)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files(args.lefs, args.lef)
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"gds: {args.def_file} holds no cell {args.top}")
    log(f"read {args.def_file}: {layout.cells()} cells, dbu {layout.dbu} um")

    # Fill the shells from the cell libraries, then from the blocks
    # A block's GDS holds the kit's cells again, so its copies replace the ones read before, which
    # are the same.
    for path in args.gds:
        gds_options = db.LoadLayoutOptions()
        gds_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
        before = layout.cells()
        layout.read(path, gds_options)
        log(f"merged {path}: {layout.cells() - before} new cells")

    top = layout.cell(args.top)
    keep = set(top.called_cells()) | {top.cell_index()}

    # Refuse a cell of the design that stayed empty, unless it may be
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(
        layout.cell(index).name
        for index in keep
        if layout.cell(index).is_empty() and not (allowed and allowed.fullmatch(layout.cell(index).name))
    )
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {', '.join(empty[:10])}")
    boxes = sorted(layout.cell(index).name for index in keep if layout.cell(index).is_empty())
    if boxes:
        log(f"left without layout: {', '.join(boxes)}")

    # Write the top cell and what it holds
    # No time stamps go into the library and cell headers, since they made two merges of one
    # design differ in every cell header.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.gds2_write_timestamps = False
    top.write(args.out, save)
    log(f"wrote {args.out}: {len(keep)} cells")


if __name__ == "__main__":
    main()
