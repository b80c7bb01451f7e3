#!/usr/bin/env python3
import argparse
import os
import sys
import tempfile

import klayout.db as db

WIDE_UM = 5.0          # a line counts as wide above this width
SPACE_UM = 5.0         # least space beside a wide line
RUN_UM = 50.0          # parallel run above which the space applies
GDS_LAYER = (134, 0)   # TopMetal2 drawing in the kit's stream map
DEF_LAYER = "TopMetal2"


def load_top_metal2(path, lef_files):
    layout = db.Layout()
    if path.endswith((".def", ".def.gz")):
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.lef_files = lef_files
        config.read_lef_with_def = False
        config.produce_cell_outlines = False
        # The reader warns once for every cell master that the technology LEF
        # lacks. Cells carry no TopMetal2, so those warnings are kept out of
        # the output.
        sys.stdout.flush()
        with tempfile.TemporaryFile() as sink:
            saved = [os.dup(1), os.dup(2)]
            os.dup2(sink.fileno(), 1)
            os.dup2(sink.fileno(), 2)
            try:
                layout.read(path, options)
            finally:
                for stream, copy in enumerate(saved, 1):
                    os.dup2(copy, stream)
                    os.close(copy)
        names = [DEF_LAYER, DEF_LAYER + ".PIN"]
        layers = [index for index in layout.layer_indexes() if layout.get_info(index).name in names]
    else:
        layout.read(path)
        layers = [index for index in layout.layer_indexes()
                  if (layout.get_info(index).layer, layout.get_info(index).datatype) == GDS_LAYER]
    top = layout.top_cell()
    region = db.Region()
    for layer in layers:
        region.insert(db.Region(top.begin_shapes_rec(layer)))
    return layout.dbu, region.merged()


def main():
    parser = argparse.ArgumentParser(
        description="TopMetal2 lines wider than 5 um must keep 5 um from any other TopMetal2 line "
                    "wherever the two run side by side for more than 50 um.")
    parser.add_argument("layout", help="DEF or GDS of the top")
    parser.add_argument("--lef", action="append", default=[],
                        help="technology LEF, needed to read a DEF (repeat for more)")
    parser.add_argument("--report", help="write the violations to this file as well")
    args = parser.parse_args()

    try:
        dbu, metal = load_top_metal2(args.layout, args.lef)
    except RuntimeError as error:
        print(f"FAIL: cannot read {args.layout}: {error}")
        return 2
    if metal.is_empty():
        print(f"FAIL: no TopMetal2 shapes in {args.layout}")
        return 2

    # Opening by half the width keeps the parts of lines wider than 5 um. Wide
    # parts are checked against each other and against the narrow rest apart,
    # because a separation check between overlapping layers reports nothing.
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    narrow = metal - wide
    space = round(SPACE_UM / dbu)
    run = round(RUN_UM / dbu) + 1
    pairs = wide.space_check(space, False, db.Metrics.Projection, None, run, None)
    pairs += narrow.separation_check(wide, space, False, db.Metrics.Projection, None, run, None)

    lines = []
    for pair in pairs.each():
        box = pair.bbox()
        run = min(pair.first.length(), pair.second.length()) * dbu
        lines.append(f"  space {pair.distance() * dbu:.3f} um over {run:.1f} um at "
                     f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    summary = (f"{args.layout}: {metal.count()} TopMetal2 shapes, {wide.count()} wide, "
               f"{len(lines)} spacing violations")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join([summary] + lines) + "\n")
    for line in lines[:20]:
        print(line)
    if len(lines) > 20:
        print(f"  ... {len(lines) - 20} more")
    print(("FAIL: " if lines else "PASS: ") + summary)
    return 1 if lines else 0


if __name__ == "__main__":
    sys.exit(main())
