import argparse
import os
import re
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the layouts of its cells and macros.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--top", required=True, help="design name, the top cell of the GDS")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="layer map of the LEF/DEF reader")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS of cells and macros")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def main():
    args = parse_args()

    # DEF
    # The LEF files are given with full paths, because the reader would otherwise look
    # for them beside the DEF and drop the vias with a warning alone.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: {args.def_file} has no design {args.top}")

    # CELL LAYOUTS
    # Each macro cell made from its LEF is emptied and then filled from the GDS files. A
    # cell found in more than one file (a kit cell inside a partition's GDS) is taken
    # from the last, as the copies are the same.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for gds in args.gds:
        layout.read(gds, gds_options)

    # Only the design's own tree is written, without the libraries' unused cells.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    faults = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            print(f"error: cell {cell.name} has no layout")
            faults += 1
    if faults:
        sys.exit(f"error: {faults} empty cells, no GDS written")

    # Without the time stamps, an unchanged layout streams to the same file.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    merged.write(args.out, save_options)
    print(f"wrote {args.out}: {merged.cells()} cells under {args.top}")


if __name__ == "__main__":
    main()
