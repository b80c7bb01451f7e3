#!/usr/bin/env python3
import argparse
import re
import sys
import time

import numpy
import klayout.db as db

import layout_image

# DRAWING
# The base goes to grey and towards the background, so that the changed nets are the only
# colour. A wire is drawn at least LINE_PIXELS wide, since a minimum-width wire is a
# fraction of a pixel.
FADE = 0.4
LINE_PIXELS = 2.0
VIA_PIXELS = 4.0
TEXT_PIXELS = 12
CHANGE_COLOURS = ["#ffb000", "#ff3fd2", "#52e5ff"]
TEXT = "#ffffff"
LABEL_BACKGROUND = "#000000"
SCALE_STEPS = (10, 20, 50, 100, 200, 500)


def unescape(name):
    return name.replace("\\", "")


# NET LISTS
# One net a line, its name first and what the change did after a tab.
def read_net_list(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            name, _, remark = line.rstrip("\n").partition("\t")
            if not name or " " in name:
                raise SystemExit(f"{path}:{number}: no net name at the start of the line")
            nets[name] = re.findall(r"joined by (?:the diode of \S+ \()?([^/\s()]+)/", remark)
    if not nets:
        raise SystemExit(f"{path}: no nets")
    return nets


# DEF
def read_def(path, wanted, instances):
    wires = {}
    places = {}
    pins = {}
    dbu = None
    die = None
    section = None
    statement = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = 1.0 / float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:] == [section]:
                section = None
                continue
            if words[0] == "-":
                statement = [] if unescape(words[1]) in (instances if section == "COMPONENTS" else wanted) else None
            if statement is None:
                continue
            statement += words
            if words[-1] == ";":
                name = unescape(statement[1])
                if section == "NETS":
                    wires[name] = net_shapes(statement, path)
                elif section == "PINS":
                    pins[name] = component_place(statement, path)[1]
                else:
                    places[name] = component_place(statement, path)
                statement = None
    if dbu is None or die is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    return dbu, die, wires, places, pins


def net_shapes(words, path):
    segments = []
    vias = []
    if "ROUTED" not in words:
        return segments, vias
    index = words.index("ROUTED") + 1
    layer = None
    points = []

    def finish():
        for start, end in zip(points, points[1:]):
            segments.append((layer, start, end))

    while index < len(words):
        word = words[index]
        if word in ("NEW", ";", "+"):
            finish()
            points = []
            if word == "NEW":
                layer = words[index + 1]
                index += 2
                continue
            break
        if layer is None:
            layer = word
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            previous = points[-1] if points else (None, None)
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if x is None or y is None:
                raise SystemExit(f"{path}: net {words[1]}: '*' in its first point")
            points.append((x, y))
            index = close
        elif word == "RECT":
            close = words.index(")", index)
            left, bottom, right, top = (int(value) for value in words[index + 2:close])
            x, y = points[-1]
            segments.append((layer, (x + left, y + (bottom + top) // 2), (x + right, y + (bottom + top) // 2)))
            index = close
        elif word in ("TAPER", "VIRTUAL"):
            pass
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 1
        elif points:
            vias.append(points[-1])
        else:
            raise SystemExit(f"{path}: net {words[1]}: {word} before any point")
        index += 1
    finish()
    return segments, vias


def component_place(words, path):
    for keyword in ("PLACED", "FIXED"):
        if keyword in words:
            index = words.index(keyword)
            return words[2], (int(words[index + 2]), int(words[index + 3])), words[index + 5]
    raise SystemExit(f"{path}: {words[1]} is not placed")


def macro_sizes(path):
    sizes = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# RASTER
def blend(image, region, grid, colour, opacity=1.0):
    if region.is_empty():
        return image
    alpha = layout_image.raster(region, grid)[:, :, None] * opacity
    return image * (1.0 - alpha) + layout_image.rgb(colour) * alpha


# The kit-independent font of the layout library, 0.7 units high at magnification 1.
def text_region(text, height, left, bottom):
    glyphs = db.TextGenerator.default_generator().text(text, 1.0, height / 0.7)
    return glyphs.moved(left - glyphs.bbox().left, bottom - glyphs.bbox().bottom)


# A label is white on a dark box, placed by its left or right end, and moved down past
# the labels already placed.
def put_label(image, grid, taken, text, x, y, anchor="left"):
    pitch = grid[1]
    glyphs = text_region(text, round(0.8 * TEXT_PIXELS * pitch), 0, 0)
    shift = x if anchor == "left" else x - glyphs.bbox().width()
    glyphs = glyphs.moved(shift, y - glyphs.bbox().height() // 2)
    frame = glyphs.bbox().enlarged(round(2 * pitch), round(2 * pitch))
    while any(frame.overlaps(other) for other in taken):
        step = frame.height() + round(pitch)
        frame = frame.moved(0, -step)
        glyphs = glyphs.moved(0, -step)
    taken.append(frame)
    image = blend(image, db.Region(frame), grid, LABEL_BACKGROUND, 0.75)
    return blend(image, glyphs, grid, TEXT)


def main():
    parser = argparse.ArgumentParser(description="Picture of an ECO's region: the base layout faint, and the nets "
                                                 "of each change over it in a colour of its own.")
    parser.add_argument("--def", dest="def_file", required=True, help="the changed top's DEF, for the wires")
    parser.add_argument("--gds", required=True, help="the changed top's GDS, for the base")
    parser.add_argument("--lef", required=True, help="the cell LEF, for the size of the spare cells")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, for the colours")
    parser.add_argument("--nets", action="append", required=True, metavar="LABEL=FILE",
                        help="a change's rerouted nets, as the ECO stage lists them; later changes are drawn on top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--margin", type=float, default=20.0, help="around the changed nets, um")
    parser.add_argument("--colours", type=int, default=128, help="palette size, at most 256")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    start = time.time()
    if len(args.nets) > len(CHANGE_COLOURS):
        raise SystemExit(f"at most {len(CHANGE_COLOURS)} changes")

    # CHANGES
    changes = []
    for entry in args.nets:
        label, separator, path = entry.partition("=")
        if not separator or not label or not path:
            raise SystemExit(f"--nets {entry}: expected LABEL=FILE")
        changes.append((label, read_net_list(path)))
    wanted = set().union(*(nets for _, nets in changes))
    joined = set().union(*(cells for _, nets in changes for cells in nets.values()))
    dbu, die, wires, places, pins = read_def(args.def_file, wanted, joined)
    missing = sorted(wanted - set(wires)) + sorted(joined - set(places))
    if missing:
        raise SystemExit(f"{args.def_file}: no net or instance {' '.join(missing[:10])}")
    unrouted = sorted(name for name in wanted if not wires[name][0])
    sizes = macro_sizes(args.lef)

    def cell_box(name):
        master, (x, y), orientation = places[name]
        if master not in sizes:
            raise SystemExit(f"{args.lef}: no MACRO {master} (instance {name})")
        width, height = (round(size / dbu) for size in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.Box(x, y, x + width, y + height)

    # WINDOW
    # Every changed wire and joined cell with a margin, within the die.
    extent = db.Box()
    for name in wanted:
        for _, start_point, end_point in wires[name][0]:
            extent += db.Point(*start_point)
            extent += db.Point(*end_point)
    for name in joined:
        extent += cell_box(name)
    margin = round(args.margin / dbu)
    window = extent.enlarged(margin, margin) & db.Box(*die)
    window = (window.left, window.bottom, window.right, window.top)

    # BASE
    _, _, grid, image, drawn = layout_image.layer_picture(args.gds, args.lyp, args.width, args.threads, window)
    (left, bottom), pitch, columns, rows = grid
    background = layout_image.rgb(layout_image.BACKGROUND)
    grey = image @ numpy.array([0.299, 0.587, 0.114])
    image = background + (grey[:, :, None] - background) * FADE

    # CHANGED NETS
    line = max(round(LINE_PIXELS * pitch), 1)
    via = round(VIA_PIXELS * pitch / 2)
    counts = []
    for (label, nets), colour in zip(changes, CHANGE_COLOURS):
        wire_region = db.Region()
        for name in nets:
            segments, vias = wires[name]
            for _, start_point, end_point in segments:
                wire_region.insert(db.Path([db.Point(*start_point), db.Point(*end_point)], line, line // 2, line // 2))
            for x, y in vias:
                wire_region.insert(db.Box(x - via, y - via, x + via, y + via))
        cells = {cell for cells_joined in nets.values() for cell in cells_joined}
        cell_region = db.Region()
        for name in cells:
            box = cell_box(name)
            cell_region.insert(box.enlarged(line, line))
        image = blend(image, cell_region - cell_region.sized(-line), grid, colour)
        image = blend(image, cell_region.sized(-line), grid, colour, 0.45)
        image = blend(image, wire_region, grid, colour)
        counts.append((label, colour, len(nets), len(cells)))

    # LABELS
    # Each spare cluster that a change joined, any other cell it joined, and each pin of a
    # changed net.
    groups = {}
    for name in joined:
        match = re.match(r"spare_([a-z]\d+)_", name)
        group = match.group(1) if match else name
        groups[group] = groups.get(group, db.Box()) + cell_box(name)
    taken = []
    for group, box in sorted(groups.items()):
        image = put_label(image, grid, taken, group, box.left, box.top + round(10 * pitch))
    for name in sorted(set(pins) & wanted, key=lambda name: -pins[name][1]):
        x, y = pins[name]
        image = put_label(image, grid, taken, name, x - round(8 * pitch), y, anchor="right")

    # LEGEND
    # A strip under the picture: one entry a change, then the scale bar.
    height = round(TEXT_PIXELS * pitch)
    gap = height // 2
    strip_rows = -(-(4 * height + 3 * gap) // pitch)
    strip_grid = ((left, bottom - strip_rows * pitch), pitch, columns, strip_rows)
    strip = numpy.tile(background, (strip_rows, columns, 1))
    texts = db.Region()
    x = left + gap
    y = bottom - gap - height
    for label_text, colour, net_count, cell_count in counts:
        swatch = db.Box(x, y, x + height, y + height)
        strip = blend(strip, db.Region(swatch), strip_grid, colour)
        entry = text_region(f"{label_text}: {net_count} nets, {cell_count} cells joined", round(0.8 * height),
                            swatch.right + gap, y + height // 10)
        texts += entry
        x = entry.bbox().right + 2 * height
    y -= height + gap
    texts += text_region("base: the changed top, faint", round(0.8 * height), left + gap + height + gap, y + height // 10)
    y -= height + gap
    scale = max((step for step in SCALE_STEPS if step / dbu <= columns * pitch / 4), default=SCALE_STEPS[0])
    bar = db.Box(left + gap, y + height // 3, left + gap + round(scale / dbu), y + height // 3 + max(line, height // 4))
    texts += db.Region(bar)
    texts += text_region(f"{scale} um", round(0.8 * height), bar.right + gap, y + height // 10)
    strip = blend(strip, texts, strip_grid, TEXT)
    image = numpy.vstack([image, strip])

    layout_image.write_png(args.out, *layout_image.palette_image(numpy.round(image), args.colours))
    window_um = " ".join(f"{value * dbu:.1f}" for value in window)
    print(f"{args.out}: {columns} x {rows + strip_rows} px, {pitch * dbu:.3f} um a pixel, window {window_um} um, base layers "
          f"{' '.join(drawn)}, {time.time() - start:.0f} s")
    for label, _, net_count, cell_count in counts:
        print(f"{label}: {net_count} nets, {cell_count} cells joined")
    if unrouted:
        print(f"nets without wires in the DEF: {' '.join(unrouted)}")


if __name__ == "__main__":
    sys.exit(main())
