#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

DIE = (2760.48, 2003.40)        # um, fixed at RTL freeze
CHANNEL_LIMIT = 40.0            # um between the two partitions of a row
PARTITIONS = {                  # instance: row, end, DEF orientation
    "u_beam0": ("north", "west", "N"),
    "u_beam1": ("north", "east", "FN"),
    "u_beam2": ("south", "west", "FS"),
    "u_beam3": ("south", "east", "S"),
}
PARTITION_MASTER = "evb_beam"
HISTOGRAM_SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
FIFO_SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
FIFO_CHANNEL = (90.0, 110.0)    # um between the output FIFO SRAMs' pin edges
PIN_REACH = 20.0                # um in front of an SRAM's pin edge in which rows must start
EDGE = 1.0                      # um from the die edge for a port on that edge
TAPS = 6                        # per rail, half on the north and half on the south edge
TOP_LAYERS = ("Metal2", "TopMetal2")
PARTITION_TOP_LAYER = "TopMetal1"
ROW_HEIGHT = 3.78
ORIENTATION_NAMES = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}

DETECTOR_PORT = re.compile(r"^(det_(?:valid|ready|data))\[(\d+)\]$")
EAST_PORT = re.compile(r"^(m_axis_\w+|s_axil_\w+|clk|rst_n|axil_clk|axil_rst_n)(\[\d+\])?$")
WEST_PORT = re.compile(r"^(det_time|test_mode|scan_en|scan_clk|scan_in|scan_out|mbist_\w+)(\[\d+\])?$")
SUPPLY = ("VDD", "VSS")


# LEF
def read_lefs(paths):
    """Masters {name: {size, pins {name: (layer, box)}, supply {name: [(layer, box)]}, obstructions
    {layer: [box]}}}, routing layers in order, and the layers of each via."""
    masters, routing, vias = {}, [], {}
    for path in paths:
        master = via = pin = layer_name = None
        section = None
        for line in open(path, errors="replace"):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0].upper()
            if key == "MACRO":
                master = {"size": (0.0, 0.0), "pins": {}, "supply": {}, "obstructions": {}}
                masters[words[1]] = master
                section = None
            elif key == "VIA" and master is None and len(words) > 1:
                via = words[1]
                vias[via] = set()
            elif key == "LAYER" and master is None and via is None and len(words) > 1:
                layer_name = words[1]
            elif key == "TYPE" and layer_name and words[1:2] == ["ROUTING"]:
                routing.append(layer_name)
            elif key == "END" and len(words) > 1 and words[1] == layer_name:
                layer_name = None
            elif via and key == "LAYER":
                vias[via].add(words[1])
            elif via and key == "END" and words[1:2] == [via]:
                via = None
            elif master is not None and key == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and key == "PIN":
                pin, use, shapes = words[1], "SIGNAL", []
                section = "pin"
            elif master is not None and section == "pin" and key == "USE":
                use = words[1]
            elif master is not None and key == "OBS":
                section = "obs"
            elif master is not None and key == "LAYER":
                current_layer = words[1]
            elif master is not None and key == "RECT" and section in ("pin", "obs"):
                box = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    shapes.append((current_layer, box))
                else:
                    master["obstructions"].setdefault(current_layer, []).append(box)
            elif master is not None and section == "pin" and key == "END" and words[1:2] == [pin]:
                if use in ("POWER", "GROUND"):
                    master["supply"][pin] = shapes
                elif shapes:
                    master["pins"][pin] = shapes[0]
                section = None
            elif master is not None and section == "obs" and key == "END":
                section = None
            elif master is not None and key == "END" and len(words) > 1 and words[1] in masters \
                    and masters[words[1]] is master:
                master = None
    return masters, routing, vias


# DEF
def read_def(path, vias, masters):
    """Die, rows, placed instances of the masters asked for, pins, the layers of routed wires
    and of special wires. Every line is read once, so a routed top stays quick."""
    design = {"die": None, "units": 1000.0, "rows": [], "components": {}, "pins": {}, "wire_layers": set(),
              "via_layers": set(), "special_layers": set(), "routed": False}
    section = None
    entry = []
    wire = re.compile(r"^\s*\+?\s*(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(.*)$")
    with open(path, errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                words = stripped.split()
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) / design["units"] for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    units = design["units"]
                    design["rows"].append((float(words[3]) / units, float(words[4]) / units,
                                           int(words[7]) * float(words[11]) / units))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS") and words[-1] == ";":
                    section = words[0]
                continue
            if stripped.startswith(f"END {section}"):
                section = None
                continue
            if section == "VIAS":
                found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", stripped)
                if stripped.startswith("- ") and found:
                    vias[stripped.split()[1]] = set(found.groups())
                elif stripped.startswith("- "):
                    vias[stripped.split()[1]] = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", stripped))
                continue
            if section == "COMPONENTS":
                entry.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(entry)
                    entry = []
                    found = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", text)
                    if found and found.group(2) in masters:
                        name, master, x, y, orient = found.groups()
                        design["components"][name.replace("\\", "")] = (
                            master, float(x) / design["units"], float(y) / design["units"], orient)
                continue
            if section == "PINS":
                entry.append(stripped)
                if stripped.endswith(";"):
                    read_pin(" ".join(entry), design)
                    entry = []
                continue
            found = wire.match(stripped)
            if not found:
                continue
            layer, rest = found.groups()
            if section == "SPECIALNETS":
                design["special_layers"].add(layer)
                continue
            design["routed"] = True
            if "RECT" in rest or rest.count("(") >= 2:
                design["wire_layers"].add(layer)
            tail = rest.rsplit(")", 1)[-1].split()
            if tail and tail[0] not in ("RECT", ";", "+") and not tail[0].startswith("+"):
                design["via_layers"].add((tail[0], layer))
    if design["die"] is None:
        sys.exit(f"FAIL: {path} has no DIEAREA")
    return design


def read_pin(text, design):
    units = design["units"]
    name = text.split()[1].replace("\\", "")
    shapes = []
    for port in re.split(r"\+ PORT", text) if "+ PORT" in text else [text]:
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", port)
        if layer and place:
            x0, y0, x1, y1 = (float(value) for value in layer.groups()[1:])
            x, y = float(place.group(1)), float(place.group(2))
            box = ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)
            shapes.append((layer.group(1), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, box))
    design["pins"].setdefault(name, []).extend(shapes)


# GEOMETRY
def placed_box(x, y, size):
    """Outline of an unrotated instance, which keeps its size in every orientation used here."""
    return (x, y, x + size[0], y + size[1])


def place_point(px, py, x, y, size, orient):
    """A point of a master, in die coordinates, for the unrotated orientations."""
    width, height = size
    if orient == "N":
        return x + px, y + py
    if orient == "FN":
        return x + width - px, y + py
    if orient == "FS":
        return x + px, y + height - py
    if orient == "S":
        return x + width - px, y + height - py
    raise ValueError(orient)


def edge_of(points, box):
    """The side of the box (north, south, east, west) on which all points lie, or None."""
    x0, y0, x1, y1 = box
    for side, test in (("south", lambda p: abs(p[1] - y0) < EDGE), ("north", lambda p: abs(p[1] - y1) < EDGE),
                       ("west", lambda p: abs(p[0] - x0) < EDGE), ("east", lambda p: abs(p[0] - x1) < EDGE)):
        if points and all(test(point) for point in points):
            return side
    return None


def pin_points(master, names, x, y, orient):
    points = []
    for name in names:
        _, (bx0, by0, bx1, by1) = master["pins"][name]
        points.append(place_point((bx0 + bx1) / 2, (by0 + by1) / 2, x, y, master["size"], orient))
    return points


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# CHECKS
def check_partitions(design, masters, faults):
    """{instance: box} of the partitions, held to their rows, ends, orientations and channels."""
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_size = (die_x1 - die_x0, die_y1 - die_y0)
    print(f"die {die_size[0]:.2f} x {die_size[1]:.2f} um")
    if any(abs(size - frozen) > 0.005 for size, frozen in zip(die_size, DIE)):
        faults.append(f"die {die_size[0]:.2f} x {die_size[1]:.2f} um is not the frozen {DIE[0]:.2f} x {DIE[1]:.2f} um")
    centre_x, centre_y = (die_x0 + die_x1) / 2, (die_y0 + die_y1) / 2
    master = masters[PARTITION_MASTER]
    boxes = {}
    found = sorted(name for name, (kind, _, _, _) in design["components"].items() if kind == PARTITION_MASTER)
    if found != sorted(PARTITIONS):
        faults.append(f"partition instances are {found}, the plan has {sorted(PARTITIONS)}")
    for name, (row, end, wanted) in PARTITIONS.items():
        if name not in design["components"]:
            continue
        _, x, y, orient = design["components"][name]
        box = placed_box(x, y, master["size"])
        boxes[name] = box
        placed_row = "north" if (box[1] + box[3]) / 2 > centre_y else "south"
        placed_end = "east" if (box[0] + box[2]) / 2 > centre_x else "west"
        print(f"{name} at ({x:.2f}, {y:.2f}) {ORIENTATION_NAMES.get(orient, orient)}, {placed_row} row, {placed_end} end")
        if (placed_row, placed_end) != (row, end):
            faults.append(f"{name} sits at the {placed_row}-{placed_end}, the plan puts it {row}-{end}")
        if orient != wanted:
            faults.append(f"{name} is placed {ORIENTATION_NAMES.get(orient, orient)}, the plan wants "
                          f"{ORIENTATION_NAMES[wanted]}")
            continue

        # The orientation brings the detector pins to the die edge and the record pins
        # to the middle strip.
        outer = edge_of(pin_points(master, [pin for pin in master["pins"] if pin.startswith("det_")], x, y, orient), box)
        inner = edge_of(pin_points(master, [pin for pin in master["pins"] if pin.startswith("rec_")], x, y, orient), box)
        print(f"  detector pins on its {outer or 'mixed'} side, record pins on its {inner or 'mixed'} side")
        if outer != row:
            faults.append(f"{name} has its detector pins on its {outer or 'mixed'} side, not the {row} (outer) side")
        if inner != ("south" if row == "north" else "north"):
            faults.append(f"{name} has its record pins on its {inner or 'mixed'} side, not toward the middle strip")

    for row, west, east in (("north", "u_beam0", "u_beam1"), ("south", "u_beam2", "u_beam3")):
        if west in boxes and east in boxes:
            channel = boxes[east][0] - boxes[west][2]
            print(f"{row} row channel {channel:.2f} um")
            if not 0 < channel < CHANNEL_LIMIT:
                faults.append(f"{row} row channel is {channel:.2f} um, the plan keeps it under {CHANNEL_LIMIT:g} um")
    return boxes


def check_srams(design, masters, boxes, faults):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width = die_x1 - die_x0
    strip = (max((box[3] for name, box in boxes.items() if PARTITIONS[name][0] == "south"), default=die_y0),
             min((box[1] for name, box in boxes.items() if PARTITIONS[name][0] == "north"), default=die_y1))
    blocks = list(boxes.values())
    srams = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master in (HISTOGRAM_SRAM, FIFO_SRAM):
            if orient not in ("N", "FS"):
                faults.append(f"{name} is placed {ORIENTATION_NAMES.get(orient, orient)}, so its pin edge is not "
                              f"horizontal (R0 or MX)")
                continue
            srams[name] = (master, orient, placed_box(x, y, masters[master]["size"]))
            blocks.append(srams[name][2])
    histograms = sorted((box[1], name) for name, (master, _, box) in srams.items() if master == HISTOGRAM_SRAM)
    fifos = sorted((box[1], name) for name, (master, _, box) in srams.items() if master == FIFO_SRAM)
    print(f"middle strip {strip[0]:.2f} to {strip[1]:.2f} um, {len(histograms)} histogram and {len(fifos)} "
          f"output FIFO SRAMs")
    if len(histograms) != 3 or len(fifos) != 2:
        faults.append(f"{len(histograms)} histogram and {len(fifos)} output FIFO SRAMs, the plan has 3 and 2")

    for name, (master, orient, box) in srams.items():
        if box[1] < strip[0] - EDGE or box[3] > strip[1] + EDGE:
            faults.append(f"{name} leaves the middle strip")
        if master == HISTOGRAM_SRAM and box[0] > die_x0 + width / 4:
            faults.append(f"histogram SRAM {name} is not at the west end")
        if master == FIFO_SRAM and box[2] < die_x1 - width / 4:
            faults.append(f"output FIFO SRAM {name} is not at the east end")

        # Pins face the logic when core rows start within reach of the pin edge, over
        # the whole span of the pins.
        points = pin_points(masters[master], masters[master]["pins"], box[0], box[1], orient)
        side = edge_of(points, box)
        low, high = min(point[0] for point in points), max(point[0] for point in points)
        front = (low, box[3], high, box[3] + PIN_REACH) if side == "north" else (low, box[1] - PIN_REACH, high, box[1])
        rows = [(x, y, x + length, y + ROW_HEIGHT) for x, y, length in design["rows"]]
        covered = [row for row in rows if overlaps(row, front)]
        print(f"{name} {ORIENTATION_NAMES[orient]} at ({box[0]:.2f}, {box[1]:.2f}), pins on its {side or 'mixed'} "
              f"side, {len(covered)} rows in front")
        if side not in ("north", "south") or not covered:
            faults.append(f"{name} faces its pins {side or 'both ways'} onto no core rows within {PIN_REACH:g} um")
        elif min(row[0] for row in covered) > low + 1.0 or max(row[2] for row in covered) < high - 1.0:
            faults.append(f"{name}: core rows in front of its pins cover only part of their span")
        if any(overlaps(box, other) for other in blocks if other != box):
            faults.append(f"{name} overlaps another macro or a partition")

    if len(histograms) == 3:
        columns = {round(srams[name][2][0], 1) for _, name in histograms}
        if len(columns) != 1:
            faults.append(f"histogram SRAMs stand at x = {sorted(columns)} um, not in one column")
    if len(fifos) == 2:
        (_, lower), (_, upper) = fifos
        lower_box, upper_box = srams[lower][2], srams[upper][2]
        channel = upper_box[1] - lower_box[3]
        print(f"output FIFO channel {channel:.2f} um")
        if (srams[lower][1], srams[upper][1]) != ("FS", "N"):
            faults.append(f"output FIFO SRAMs are {ORIENTATION_NAMES[srams[lower][1]]} (lower) and "
                          f"{ORIENTATION_NAMES[srams[upper][1]]} (upper), so their pins do not face the channel")
        if not FIFO_CHANNEL[0] <= channel <= FIFO_CHANNEL[1]:
            faults.append(f"output FIFO channel is {channel:.2f} um, not {FIFO_CHANNEL[0]:g} to {FIFO_CHANNEL[1]:g}")
        stream = [y for name, shapes in design["pins"].items() if name.startswith("m_axis_") for _, _, y, _ in shapes]
        if stream and not lower_box[1] <= sum(stream) / len(stream) <= upper_box[3]:
            faults.append("the stream port is not beside the output FIFO SRAMs")
    return strip


def check_ports(design, masters, boxes, strip, faults):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    widths = {}
    for pin in masters[PARTITION_MASTER]["pins"]:
        found = DETECTOR_PORT.match(pin)
        if found:
            widths[found.group(1)] = max(widths.get(found.group(1), 0), int(found.group(2)) + 1)
    wrong, counts = [], {"north": 0, "south": 0, "east": 0, "west": 0}
    for name, shapes in sorted(design["pins"].items()):
        if name in SUPPLY:
            continue
        for layer, x, y, _ in shapes:
            detector = DETECTOR_PORT.match(name)
            if detector and detector.group(1) in widths:
                instance = f"u_beam{int(detector.group(2)) // widths[detector.group(1)]}"
                row = PARTITIONS.get(instance, ("none",))[0]
                box = boxes.get(instance)
                on_edge = abs(y - (die_y1 if row == "north" else die_y0)) < EDGE
                above = box is not None and box[0] <= x <= box[2]
                side, good = row, on_edge and above
            elif EAST_PORT.match(name):
                side, good = "east", abs(x - die_x1) < EDGE and strip[0] <= y <= strip[1]
            elif WEST_PORT.match(name):
                side, good = "west", abs(x - die_x0) < EDGE and strip[0] <= y <= strip[1]
            else:
                wrong.append(f"{name} at ({x:.1f}, {y:.1f}), a port the plan places nowhere")
                continue
            if layer not in layer_range(design["layer_order"], *TOP_LAYERS):
                wrong.append(f"{name} on {layer}, outside {TOP_LAYERS[0]} to {TOP_LAYERS[1]}")
                continue
            if good:
                counts[side] += 1
            else:
                wrong.append(f"{name} at ({x:.1f}, {y:.1f}), not on the {side} edge"
                             + (" over its partition" if detector else " within the middle strip"))
    print("ports on the north, south, east and west edges: " + ", ".join(str(counts[side]) for side in counts))
    if wrong:
        faults.append(f"{len(wrong)} ports out of place, such as {wrong[0]}")


def check_taps(design, faults):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    edges = {"north": [], "south": []}
    for rail in SUPPLY:
        shapes = design["pins"].get(rail, [])
        layers = sorted({layer for layer, _, _, _ in shapes})
        taps = {"north": 0, "south": 0}
        for layer, x, y, box in shapes:
            side = "north" if abs(box[3] - die_y1) < EDGE else "south" if abs(box[1] - die_y0) < EDGE else None
            if side and layer == "TopMetal2":
                taps[side] += 1
                edges[side].append((x, rail))
            else:
                faults.append(f"{rail} pin at ({x:.1f}, {y:.1f}) on {layer} is no TopMetal2 tap on the north or "
                              f"south edge")
        print(f"{rail}: {taps['north']} taps on the north edge, {taps['south']} on the south edge, on {layers}")
        if taps["north"] + taps["south"] != TAPS or taps["north"] != taps["south"]:
            faults.append(f"{rail} has {taps['north']} taps north and {taps['south']} south, the plan has "
                          f"{TAPS // 2} and {TAPS // 2}")
    for side, taps in edges.items():
        order = [rail for _, rail in sorted(taps)]
        if any(first == second for first, second in zip(order, order[1:])):
            faults.append(f"VDD and VSS taps do not alternate along the {side} edge: {' '.join(order)}")


def layer_range(order, low, high):
    return order[order.index(low):order.index(high) + 1]


def check_layers(design, masters, vias, settings, partition_def, faults):
    order = design["layer_order"]
    for key, wanted in (("top MIN_ROUTING_LAYER", TOP_LAYERS[0]), ("top MAX_ROUTING_LAYER", TOP_LAYERS[1]),
                        ("partition MAX_ROUTING_LAYER", PARTITION_TOP_LAYER)):
        if settings.get(key) != wanted:
            faults.append(f"flow setting {key} is {settings.get(key)!r}, the plan wants {wanted}")

    allowed = set(layer_range(order, TOP_LAYERS[0], TOP_LAYERS[1]))
    if design["routed"]:
        stray = design["wire_layers"] - allowed
        unknown = {via for via, _ in design["via_layers"] if via not in vias}
        print(f"top signal wires on {', '.join(layer for layer in order if layer in design['wire_layers'])}")
        if stray:
            faults.append(f"top signal wires on {sorted(stray)}, outside {TOP_LAYERS[0]} to {TOP_LAYERS[1]}")
        if unknown:
            faults.append(f"top vias of unknown layers: {sorted(unknown)[:3]}")
    else:
        print("top signal wires: none routed yet")

    # The partition's abstract: pins up to TopMetal1 and an obstruction over its whole
    # outline on every layer up to TopMetal1, so the top crosses it on TopMetal2 alone.
    master = masters[PARTITION_MASTER]
    partition_layers = set(layer_range(order, order[0], PARTITION_TOP_LAYER))
    pin_layers = {layer for layer, _ in master["pins"].values()}
    supply_layers = {layer for shapes in master["supply"].values() for layer, _ in shapes}
    if not pin_layers | supply_layers <= partition_layers:
        faults.append(f"partition pins on {sorted((pin_layers | supply_layers) - partition_layers)}, above "
                      f"{PARTITION_TOP_LAYER}")
    if supply_layers != {PARTITION_TOP_LAYER}:
        faults.append(f"partition supply pins on {sorted(supply_layers)}, not {PARTITION_TOP_LAYER} alone")
    width, height = master["size"]
    for layer in partition_layers:
        if not any(box[0] <= 0.0 and box[1] <= 0.0 and box[2] >= width and box[3] >= height
                   for box in master["obstructions"].get(layer, [])):
            faults.append(f"the partition's abstract leaves {layer} open over part of its outline")
    if stray := set(master["obstructions"]) - partition_layers:
        faults.append(f"the partition's abstract blocks {sorted(stray)}, above {PARTITION_TOP_LAYER}")

    if partition_def:
        if not partition_def["routed"]:
            faults.append("the partition's DEF holds no routed wires")
        used = partition_def["wire_layers"] | partition_def["special_layers"]
        used |= {layer for via, _ in partition_def["via_layers"] for layer in vias.get(via, set())}
        print(f"partition wires and vias on {', '.join(layer for layer in order if layer in used)}")
        if stray := {layer for layer in used if layer in order} - partition_layers:
            faults.append(f"partition wires or vias on {sorted(stray)}, above {PARTITION_TOP_LAYER}")
        if unknown := {via for via, _ in partition_def["via_layers"] if via not in vias}:
            faults.append(f"partition vias of unknown layers: {sorted(unknown)[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Holds the top's floorplan (DEF) and the flow's settings to the "
                                     "plan: partitions, channels, SRAMs, port sides, supply taps and routing layers.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology, partition and SRAM LEFs")
    parser.add_argument("--partition-def", help="the partition's routed DEF, for its wiring layers")
    parser.add_argument("--partition-setting", action="append", default=[], metavar="NAME=VALUE",
                        help="a flow setting of the partition, such as MAX_ROUTING_LAYER=TopMetal1")
    args = parser.parse_args()
    start = time.time()

    for path in args.lef + [args.def_file] + ([args.partition_def] if args.partition_def else []):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"FAIL: missing {path}")
    masters, order, vias = read_lefs(args.lef)
    missing = [name for name in (PARTITION_MASTER, HISTOGRAM_SRAM, FIFO_SRAM) if name not in masters]
    if missing or not order:
        sys.exit(f"FAIL: no LEF for {missing or 'the routing layers'}")
    settings = {f"top {name}": os.environ.get(name) for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER")}
    for setting in args.partition_setting:
        name, _, value = setting.partition("=")
        settings[f"partition {name}"] = value

    design = read_def(args.def_file, vias, set(masters))
    design["layer_order"] = order
    partition_def = read_def(args.partition_def, vias, set()) if args.partition_def else None

    faults = []
    boxes = check_partitions(design, masters, faults)
    strip = check_srams(design, masters, boxes, faults)
    check_ports(design, masters, boxes, strip, faults)
    check_taps(design, faults)
    check_layers(design, masters, vias, settings, partition_def, faults)
    for fault in faults:
        print(f"fault: {fault}")
    print(f"{'FAIL' if faults else 'PASS'}: {len(faults)} faults in {args.def_file} ({time.time() - start:.1f} s)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
