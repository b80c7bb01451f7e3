#!/usr/bin/env python3
import argparse
import fnmatch
import multiprocessing
import struct
import sys
import time
import xml.etree.ElementTree as ElementTree
import zlib

import numpy
import klayout.db as db

# LAYERS
# Drawn in this order, each blended over the ones below with an opacity that grows with
# the share of the pixel it covers. Colours come from the kit's layer properties, and
# "cells" stands for the placement boxes of the standard cells other than fill.
LAYERS = [
    ("cells", None, "#2f6f8f", 0.7),
    ("Metal2", (10, 0), None, 2.5),
    ("Metal3", (30, 0), None, 2.5),
    ("Metal4", (50, 0), None, 2.0),
    ("Metal5", (67, 0), None, 1.0),
    ("TopMetal1", (126, 0), None, 0.7),
    ("TopMetal2", (134, 0), None, 0.6),
]
BACKGROUND = "#101418"
OUTLINE = "#ffffff"
CELL_PATTERN = "sg13g2_*"
NOT_CELLS = ("sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_antennanp")


def kit_colours(path):
    colours = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = (properties.findtext("source") or "").split("@")[0].strip()
        colour = properties.findtext("fill-color")
        if "/" in source and colour and source not in colours:
            colours[source] = colour
    return colours


def rgb(colour):
    value = int(colour.lstrip("#"), 16)
    return numpy.array([(value >> 16) & 255, (value >> 8) & 255, value & 255], dtype=float)


def open_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path}: expected one top cell, found {len(tops)}")
    return layout, tops[0]


def raster(region, grid):
    origin, pitch, columns, rows = grid
    areas = region.rasterize(db.Point(*origin), db.Vector(pitch, pitch), columns, rows)
    coverage = numpy.array([list(row) for row in areas], dtype=float) / (pitch * pitch)
    return numpy.clip(coverage[::-1], 0.0, 1.0)


def cell_boxes(layout, top, window=None):
    boxes = db.Region()
    instances = top.begin_instances_rec() if window is None else top.begin_instances_rec_touching(db.Box(*window))
    instances.targets = CELL_PATTERN
    while not instances.at_end():
        cell = instances.inst_cell()
        if not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in NOT_CELLS):
            boxes.insert(cell.bbox().transformed(instances.trans() * instances.inst_trans()))
        instances.next()
    return boxes


def coverage(job):
    path, name, layer, grid, window = job
    layout, top = open_layout(path)
    if layer is None:
        region = cell_boxes(layout, top, window)
        if region.is_empty() and window is None:
            raise SystemExit(f"{path}: no standard cells ({CELL_PATTERN})")
    else:
        index = layout.find_layer(*layer)
        if index is None:
            return name, None
        shapes = top.begin_shapes_rec(index) if window is None else top.begin_shapes_rec_touching(index, db.Box(*window))
        region = db.Region(shapes)
    return name, raster(region, grid)


def outline_boxes(layout, top, patterns):
    boxes = []
    instances = top.begin_instances_rec()
    instances.targets = "{" + ",".join(patterns) + "}"
    while not instances.at_end():
        boxes.append(instances.inst_cell().bbox().transformed(instances.trans() * instances.inst_trans()))
        instances.next()
    return boxes


# Median cut: the box of colours with the widest channel is split at its median until
# the palette is full. The wiring makes every pixel a colour of its own, and in full
# colour the pictures do not compress below 400 kB.
def palette_image(image, colours):
    pixels = image.reshape(-1, 3)
    span = lambda box: numpy.ptp(pixels[box], axis=0)
    boxes = [numpy.arange(len(pixels))]
    spans = [span(boxes[0])]
    while len(boxes) < colours:
        widest = int(numpy.argmax([box_span.max() for box_span in spans]))
        if spans[widest].max() == 0:
            break
        box = boxes.pop(widest)
        channel = int(numpy.argmax(spans.pop(widest)))
        order = box[numpy.argsort(pixels[box, channel], kind="stable")]
        for half in (order[:len(order) // 2], order[len(order) // 2:]):
            boxes.append(half)
            spans.append(span(half))

    index = numpy.zeros(len(pixels), dtype=numpy.uint8)
    palette = numpy.zeros((len(boxes), 3))
    for number, box in enumerate(boxes):
        index[box] = number
        palette[number] = pixels[box].mean(axis=0)
    return index.reshape(image.shape[:2]), numpy.round(palette).astype(numpy.uint8)


def write_png(path, index, palette):
    height, width = index.shape
    rows = numpy.hstack([numpy.zeros((height, 1), dtype=numpy.uint8), index])

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", palette.tobytes()))
        out.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        out.write(chunk(b"IEND", b""))


# A window is (left, bottom, right, top) in database units; without one the whole layout
# is drawn.
def layer_picture(path, lyp, width, threads, window=None):
    layout, top = open_layout(path)
    box = top.bbox() if window is None else db.Box(*window)
    pitch = -(-box.width() // width)
    rows = -(-box.height() // pitch)
    grid = ((box.left, box.bottom), pitch, width, rows)
    colours = kit_colours(lyp)

    # COVERAGE
    # One layer a process, since each flattens its layer of the whole layout.
    jobs = [(path, name, layer, grid, window) for name, layer, _, _ in LAYERS]
    with multiprocessing.Pool(threads) as pool:
        covered = dict(pool.map(coverage, jobs))

    # BLENDING
    image = numpy.tile(rgb(BACKGROUND), (rows, width, 1))
    drawn = []
    for name, layer, colour, gain in LAYERS:
        if covered[name] is None:
            continue
        if colour is None:
            colour = colours.get(f"{layer[0]}/{layer[1]}")
            if colour is None:
                raise SystemExit(f"{lyp}: no colour for {name} ({layer[0]}/{layer[1]})")
        alpha = numpy.clip(covered[name] * gain, 0.0, 1.0)[:, :, None]
        image = image * (1.0 - alpha) + rgb(colour) * alpha
        drawn.append(name)
    return layout, top, grid, image, drawn


def main():
    parser = argparse.ArgumentParser(description="Picture of a routed layout from its GDS.")
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, for the colours")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--outline", action="append", default=[], help="cells whose instances are outlined (glob)")
    parser.add_argument("--colours", type=int, default=128, help="palette size, at most 256")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--window", type=float, nargs=4, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                        help="draw only this box, in um")
    args = parser.parse_args()
    start = time.time()

    window = None
    if args.window:
        left, bottom, right, top_edge = args.window
        if right <= left or top_edge <= bottom:
            raise SystemExit(f"window {' '.join(map(str, args.window))}: empty box")
        dbu = open_layout(args.gds)[0].dbu
        window = tuple(round(value / dbu) for value in args.window)
    layout, top, grid, image, drawn = layer_picture(args.gds, args.lyp, args.width, args.threads, window)
    (box_left, box_bottom), pitch, _, rows = grid

    # OUTLINES
    outlined = outline_boxes(layout, top, args.outline) if args.outline else []
    if window is not None:
        outlined = [outline for outline in outlined if outline.overlaps(db.Box(*window))]
    if args.outline and not outlined:
        raise SystemExit(f"{args.gds}: no instance of {' '.join(args.outline)}")
    for outline in outlined:
        left, right = [min(args.width - 1, max(0, (x - box_left) // pitch)) for x in (outline.left, outline.right)]
        bottom, top_row = [rows - 1 - min(rows - 1, max(0, (y - box_bottom) // pitch)) for y in (outline.bottom, outline.top)]
        image[top_row:bottom + 1, [left, right]] = rgb(OUTLINE)
        image[[top_row, bottom], left:right + 1] = rgb(OUTLINE)

    write_png(args.out, *palette_image(numpy.round(image), args.colours))
    print(f"{args.out}: {args.width} x {rows} px, {pitch * layout.dbu:.3f} um a pixel, layers {' '.join(drawn)}, "
          f"{len(outlined)} outlines, {time.time() - start:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
