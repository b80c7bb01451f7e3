#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_classes import MASTER_CLASSES, CountError, classify, read_layout  # noqa: E402

# STEPS
# Every call of log_new_cells in a level's layout scripts, in flow order. Each one writes
# repair_<stage>_<cause>.txt, and a level's breakdown needs all of its files.
STEPS = {
    "puppis_evb": [
        ("3_place", "placement"), ("3_place", "spares"), ("3_place", "spares_by_root"), ("3_place", "reset_tree"),
        ("3_place", "design"), ("3_place", "ties"), ("3_place", "setup"),
        ("4_cts", "ports"), ("4_cts", "pin_diodes"), ("4_cts", "clock_tree"), ("4_cts", "scan_clock"),
        ("4_cts", "scan_clock_port"), ("4_cts", "sram_clock"), ("4_cts", "clock_balance"), ("4_cts", "setup"),
        ("4_cts", "hold"),
        ("5_route", "partition_pins"), ("5_route", "design"), ("5_route", "setup"), ("5_route", "hold"),
        ("5_route", "slew_margin"), ("5_route", "test_inputs"), ("5_route", "antennas"), ("5_route", "decap"),
        ("5_route", "route_antennas"), ("5_3_repair", "hold_buffers_out"),
    ],
    "evb_beam": [
        ("3_place", "placement"), ("3_place", "spares"), ("3_place", "reset_tree"), ("3_place", "design"),
        ("4_cts", "ports"), ("4_cts", "clock_tree"), ("4_cts", "sram_clock"), ("4_cts", "design"),
        ("4_cts", "setup"), ("4_cts", "hold"),
        ("5_route", "design"), ("5_route", "setup"), ("5_route", "hold"), ("5_route", "antennas"),
        ("5_route", "decap"), ("5_route", "route_antennas"),
    ],
}

# The sign-off check that each cause answers to.
NEEDED_BY = {
    "design": "electrical (slew, capacitance, fanout)",
    "ties": "none (one tie per load)",
    "setup": "slack (setup)",
    "hold": "slack (hold)",
    "reset_tree": "none (planned reset tree, not repair)",
    "placement": "slack (timing-driven placement buffers) and scan stitching",
    "spares": "none (spare cells for metal-only changes)",
    "spares_by_root": "none (spare cells on each clock root)",
    "hold_buffers_out": "slack (setup, hold buffers taken out on extracted wires)",
    "slew_margin": "electrical (slew on extracted wires)",
    "ports": "electrical (port buffers)",
    "clock_tree": "clocks",
    "scan_clock": "clocks",
    "scan_clock_port": "electrical (a buffer at each port)",
    "pin_diodes": "none (the pin table's 2,000 um2 of chip metal at each input)",
    "test_inputs": "electrical (slew and capacitance on the held test inputs' nets)",
    "sram_clock": "clocks",
    "clock_balance": "clocks",
    "antennas": "antenna",
    "partition_pins": "antenna (partition pin wire, at every layer)",
    "decap": "none (decap and gap fill ahead of detailed routing)",
    "route_antennas": "antenna",
}

COUNTED = ("repair", "diode")
SRAM_PATTERN = dict(MASTER_CLASSES)["sram"]


# LAYOUT
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = macros.setdefault(words[1], {"class": None, "size": None, "pins": {}})
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1].rstrip(";")
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise CountError(f"{path}:{number}: unparsed SIZE line")
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    return macros


def read_places(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not die:
        raise CountError(f"{path}: no UNITS or DIEAREA line")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    die_box = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))

    places = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for record in section.group(1).split(";"):
        words = record.split()
        if not words:
            continue
        found = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
        if not found:
            raise CountError(f"{path}: no place for {words[1]}")
        places[words[1]] = (int(found.group(1)) / scale, int(found.group(2)) / scale, found.group(3))

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    connections = {}
    for record in nets.group(1).split(";"):
        head = record.split(" + ")[0].split("\n+")[0]
        name = re.match(r"\s*- (\S+)", head)
        if name:
            connections[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    return die_box, places, connections


def box_of(place, size):
    x, y, orient = place[:3]
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def distance(point, box):
    x, y = point
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


def third(x, low, high):
    part = (x - low) / (high - low) if high > low else 0.5
    return "west" if part < 1 / 3 else "east" if part >= 2 / 3 else "centre"


# REGIONS
# Cells within the given distance of the die edge belong to that edge, where the pins
# are. Others within that distance of a macro belong to the nearest one: a partition by
# its instance name, an SRAM by the third of the level it stands in. The rest fall in
# thirds of the span of the partitions, the middle strip, or of the die at a level
# without partitions.
class Regions:
    def __init__(self, die, partitions, srams, near):
        self.die = die
        self.near = near
        self.macros = [(name, box) for name, box in partitions]
        span = (min(box[0] for _, box in partitions), max(box[2] for _, box in partitions)) if partitions \
            else (die[0], die[2])
        self.span = span
        self.area_name = "middle strip" if partitions else "core"
        for name, box in srams:
            self.macros.append((f"SRAMs {third((box[0] + box[2]) / 2, *span)}", box))

    def of(self, point):
        x, y = point
        edges = [(y - self.die[1], "south"), (self.die[3] - y, "north"), (x - self.die[0], "west"),
                 (self.die[2] - x, "east")]
        gap, side = min(edges)
        if gap <= self.near:
            return f"die edge {side}"
        nearest = min(((distance(point, box), name) for name, box in self.macros), default=None)
        if nearest and nearest[0] <= self.near:
            return f"beside {nearest[1]}"
        return f"{self.area_name} {third(x, *self.span)}"


# STEP LISTS
def read_lists(directory, steps):
    order = {stage: index for index, stage in enumerate(dict.fromkeys(stage for stage, _ in steps))}
    blocks = []
    errors = []
    for stage, cause in steps:
        path = os.path.join(directory, f"repair_{stage}_{cause}.txt")
        if not os.path.exists(path):
            errors.append(f"{path}: missing list")
            continue
        block = None
        first = len(blocks)
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if len(words) == 4 and words[0] == "step" and words[3].isdigit():
                if (words[1], words[2]) != (stage, cause):
                    errors.append(f"{path}:{number}: step {words[1]} {words[2]} in the list of {stage} {cause}")
                block = {"stage": stage, "cause": cause, "call": int(words[3]), "events": []}
                blocks.append(block)
            elif block and ((words[:1] in (["added"], ["removed"]) and len(words) == 3)
                            or (words[:1] == ["resized"] and len(words) == 4)):
                block["events"].append([words[0], words[1].replace("\\", "")] + words[2:])
            else:
                errors.append(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
        if len(blocks) == first:
            errors.append(f"{path}: no step line")
    blocks.sort(key=lambda block: (order[block["stage"]], block["call"]))
    return blocks, errors


def replay(blocks):
    owner = {}
    resized = {}
    for block in blocks:
        step = (block["stage"], block["cause"])
        for event in block["events"]:
            kind, name = event[0], event[1]
            if kind == "added":
                owner[name] = (step, event[2])
            elif kind == "removed":
                owner.pop(name, None)
            else:
                resized[step] = resized.get(step, 0) + 1
                if name in owner:
                    owner[name] = (owner[name][0], event[3])
                else:
                    owner[name] = (None, event[3])
    return owner, resized


# ANTENNA REPORTS
# The router's antenna check ahead of each antenna repair, on the global and on the
# detailed routes: a block a net, with each gate pin's ratios layer by layer, and the kind
# of each ratio in brackets on its limit's line. Only the top writes them; a level missing
# here has its diodes listed without a rule.
ANTENNA_REPORTS = {"puppis_evb": {"partition_pins": "5_1_pin_antenna.rpt", "antennas": "5_2_grt_antenna.rpt",
                                  "route_antennas": "5_3_drt_antenna.rpt"}}
RATIO_KINDS = {"gate area": "PAR", "cumulative area": "CAR", "side area": "PSR", "cumulative side area": "CSR"}


def read_antenna_report(path):
    violations = {}
    errors = []
    net = pin = layer = ratio = None
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        net_line = re.fullmatch(r"Net: (\S+)", text)
        pin_line = re.fullmatch(r"Pin: +(\S+) \((\S+)\)", text)
        layer_line = re.fullmatch(r"Layer: (\S+)", text)
        ratio_line = re.fullmatch(r"(?:Partial|Cumulative) area ratio: +(-?[\d.]+)", text)
        limit_line = re.fullmatch(r"Required ratio: +(-?[\d.]+) \(([A-Za-z ]+)\)( \(VIOLATED\))?", text)
        if net_line:
            net = net_line.group(1).replace("\\", "")
            violations.setdefault(net, [])
            pin = layer = ratio = None
        elif pin_line and net:
            pin = pin_line.group(1).replace("\\", "")
            layer = ratio = None
        elif layer_line and pin:
            layer = layer_line.group(1)
            ratio = None
        elif ratio_line and layer:
            ratio = float(ratio_line.group(1))
        elif limit_line and ratio is not None and limit_line.group(2).lower() in RATIO_KINDS:
            if limit_line.group(3):
                kind = RATIO_KINDS[limit_line.group(2).lower()]
                violations[net].append({"layer": layer, "kind": kind, "ratio": ratio,
                                        "limit": float(limit_line.group(1)), "pin": pin})
            ratio = None
        else:
            errors.append(f"{path}:{number}: unparsed line '{text[:80]}'")
    return violations, errors


def keep_worst(entry, broken):
    for found in broken:
        if entry["worst"] is None or found["ratio"] / found["limit"] > entry["worst"][0] / entry["worst"][1]:
            entry["worst"] = (found["ratio"], found["limit"])


def diode_rules(rows, connections, reports):
    nets = {}
    for net, pins in connections.items():
        for inst, _ in pins:
            nets.setdefault(inst.replace("\\", ""), set()).add(net.replace("\\", ""))
    groups = {}
    fixed = set()
    for step, _, _, _, name in rows:
        violations = reports[step[1]]
        broken = [found for net in nets.get(name, ()) for found in violations.get(net, ())]
        fixed.update((step[1], net) for net in nets.get(name, ()) if net in violations)
        rules = list(dict.fromkeys(f"{found['layer']} {found['kind']}" for found in broken))
        rule = ", ".join(rules) if rules else "none in the check before repair"
        entry = groups.setdefault((step, rule), {"nets": set(), "diodes": 0, "worst": None})
        entry["nets"].update(nets.get(name, ()))
        entry["diodes"] += 1
        keep_worst(entry, broken)
    for cause, violations in reports.items():
        for net, broken in violations.items():
            if (cause, net) in fixed:
                continue
            rule = ", ".join(dict.fromkeys(f"{found['layer']} {found['kind']}" for found in broken)) or "listed, none over"
            entry = groups.setdefault((("no diode", cause), rule), {"nets": set(), "diodes": 0, "worst": None})
            entry["nets"].add(net)
            keep_worst(entry, broken)
    return groups


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    numeric = lambda cell: re.fullmatch(r"[-\d,.]+", str(cell)) is not None
    line = lambda row: "  ".join(str(cell).rjust(width) if numeric(cell) else str(cell).ljust(width)
                                 for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


# DIODE NETS
# A diode's net is told by the partition pins and ports on it and by the class of its
# driver, with its span over the top's own cells.
def diode_nets(diodes, connections, places, partitions, macros, classes):
    kinds = {}
    for net, pins in connections.items():
        on_net = [inst for inst, _ in pins if inst in diodes]
        if not on_net:
            continue
        roles = set()
        driver = "none"
        for inst, pin in pins:
            pin = pin.replace("\\", "")
            if inst == "PIN":
                roles.add("port")
                driver = "port"
                continue
            direction = macros[places[inst][3]]["pins"].get(pin)
            if inst in partitions:
                roles.add("partition output" if direction == "OUTPUT" else "partition input")
            if direction == "OUTPUT":
                driver = "partition" if inst in partitions else classes[inst]
        joins = " + ".join(sorted(roles)) or "top cells only"
        xs = [places[inst][0] for inst, _ in pins if inst in places and inst not in partitions]
        ys = [places[inst][1] for inst, _ in pins if inst in places and inst not in partitions]
        span = (max(xs) - min(xs)) + (max(ys) - min(ys)) if xs else 0.0
        entry = kinds.setdefault((joins, driver), {"nets": 0, "diodes": 0, "spans": []})
        entry["nets"] += 1
        entry["diodes"] += len(on_net)
        entry["spans"].append(span)
    return kinds


def main():
    parser = argparse.ArgumentParser(description="Repair cells and antenna diodes of a final layout by cause and region.")
    parser.add_argument("def_file", help="final DEF of one level")
    parser.add_argument("--lists", required=True, help="folder with the level's repair_<stage>_<cause>.txt files")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the masters' sizes, once a file")
    parser.add_argument("--near", type=float, default=40.0, help="reach of the edge and macro regions, in um")
    parser.add_argument("--antenna-report", help="one antenna check for every antenna repair, in place of the "
                        "level's own reports in the lists folder")
    parser.add_argument("--out", help="report file, else standard output")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    design, components, on_clock = read_layout(args.def_file)
    if design not in STEPS:
        raise CountError(f"{args.def_file}: no steps are known for design {design}")
    die, places, connections = read_places(args.def_file)
    masters = dict(components)
    for name, master in masters.items():
        places[name] = places[name] + (master,)

    missing = sorted({master for master in masters.values() if master not in macros or not macros[master]["size"]})
    if missing:
        raise CountError(f"no LEF size for {len(missing)} masters: {' '.join(missing[:10])}")
    blocks = {master for master in masters.values()
              if macros[master]["class"] == "BLOCK" and not re.fullmatch(SRAM_PATTERN, master)}
    partitions = sorted((name, box_of(places[name], macros[master]["size"]))
                        for name, master in components if master in blocks)
    srams = sorted((name, box_of(places[name], macros[master]["size"]))
                   for name, master in components if re.fullmatch(SRAM_PATTERN, master))
    regions = Regions(die, partitions, srams, args.near)

    lists, errors = read_lists(args.lists, STEPS[design])
    owner, resized = replay(lists)

    antenna_reports = {cause: os.path.join(args.lists, name) for cause, name in ANTENNA_REPORTS.get(design, {}).items()}
    if args.antenna_report:
        antenna_reports = {cause: args.antenna_report for cause in ANTENNA_REPORTS.get(design, {})}
    reports = {}
    for cause, path in antenna_reports.items():
        if not os.path.exists(path):
            errors.append(f"{path}: missing antenna report")
            continue
        reports[cause], antenna_errors = read_antenna_report(path)
        errors += antenna_errors

    # ATTRIBUTION
    rows = []
    classes = {}
    for name, master in components:
        try:
            kind, _ = classify(name, master, blocks, on_clock)
        except CountError as error:
            errors.append(str(error))
            continue
        classes[name] = kind
        key = name.replace("\\", "")
        step, listed_master = owner.get(key, (None, None))
        if kind in COUNTED and step is None:
            errors.append(f"{name} ({master}, {kind}): no list accounts for it")
            continue
        if kind in COUNTED and listed_master != master:
            errors.append(f"{name}: {master} in the layout, {listed_master} in the lists")
            continue
        if step is None:
            continue
        x, y, _, _ = places[name]
        width, height = macros[master]["size"]
        rows.append((step, kind, regions.of((x + width / 2, y + height / 2)), width * height, name))
    if errors:
        shown = "\n  ".join(errors[:20])
        raise CountError(f"{args.def_file}: {len(errors)} fault(s) with the lists in {args.lists}\n  {shown}")

    # TABLES
    report = [f"{design}: {args.def_file}", f"lists: {args.lists}", f"regions reach {args.near:g} um", ""]
    report.append("By step, cells that the step added and the layout still holds, and every master change it made")
    table = []
    for step in STEPS[design]:
        mine = [row for row in rows if row[0] == step]
        repair = [row for row in mine if row[1] == "repair"]
        diodes = [row for row in mine if row[1] == "diode"]
        others = len(mine) - len(repair) - len(diodes)
        table.append([f"{step[0]} {step[1]}", f"{len(repair):,}", f"{sum(row[3] for row in repair):,.0f}",
                      f"{len(diodes):,}", f"{sum(row[3] for row in diodes):,.0f}", f"{others:,}",
                      f"{resized.get(step, 0):,}", NEEDED_BY[step[1]]])
    counted = [row for row in rows if row[1] in COUNTED]
    table.append(["Total", f"{sum(row[1] == 'repair' for row in counted):,}",
                  f"{sum(row[3] for row in counted if row[1] == 'repair'):,.0f}",
                  f"{sum(row[1] == 'diode' for row in counted):,}",
                  f"{sum(row[3] for row in counted if row[1] == 'diode'):,.0f}",
                  f"{len(rows) - len(counted):,}", f"{sum(resized.values()):,}", ""])
    report.append(rst_table(["Step", "Repair", "Repair um2", "Diodes", "Diode um2", "Other classes", "Resized",
                             "Needed by"], table))

    region_names = sorted({row[2] for row in counted})
    causes = list(dict.fromkeys(step[1] for step in STEPS[design]
                                if any(row[0][1] == step[1] for row in counted)))
    report += ["", "By region, repair cells and diodes"]
    table = []
    for region in region_names:
        here = [row for row in counted if row[2] == region]
        repair = [row for row in here if row[1] == "repair"]
        diodes = [row for row in here if row[1] == "diode"]
        table.append([region, f"{len(repair):,}", f"{sum(row[3] for row in repair):,.0f}", f"{len(diodes):,}",
                      f"{sum(row[3] for row in diodes):,.0f}"])
    report.append(rst_table(["Region", "Repair", "Repair um2", "Diodes", "Diode um2"], table))

    report += ["", "By region and cause, repair cells and diodes (all stages)"]
    table = []
    for region in region_names:
        table.append([region] + [f"{sum(row[2] == region and row[0][1] == cause for row in counted):,}"
                                 for cause in causes])
    table.append(["Total"] + [f"{sum(row[0][1] == cause for row in counted):,}" for cause in causes])
    report.append(rst_table(["Region"] + causes, table))

    diodes = {row[4] for row in counted if row[1] == "diode"}
    kinds = diode_nets(diodes, connections, places, dict(partitions), macros, classes)
    report += ["", "Diode nets by what they join and what drives them (span: half perimeter of the top cells)"]
    table = []
    for (joins, driver), entry in sorted(kinds.items()):
        table.append([joins, driver, f"{entry['nets']:,}", f"{entry['diodes']:,}",
                      f"{statistics.median(entry['spans']):,.0f}", f"{max(entry['spans']):,.0f}"])
    report.append(rst_table(["Net joins", "Driver", "Nets", "Diodes", "Median span um", "Largest span um"], table))

    # RULES
    # Each diode of antenna repair against the violations that the check found on its net
    # before repair: layer and ratio (PAR and CAR of metal or cut area, PSR and CSR of side
    # area). Nets that broke a rule and got no diode were cured without one.
    repair_diodes = [row for row in counted if row[1] == "diode" and row[0][1] in antenna_reports]
    unmatched = [row for row in counted if row[1] == "diode" and row[0][1] not in antenna_reports
                 and "antennas" in row[0][1]]
    if unmatched:
        report += ["", f"Antenna diodes by rule: {design} writes no antenna report ahead of its repairs, so "
                   f"{len(unmatched):,} diodes of antenna repair are not matched to a rule"]
    if antenna_reports:
        groups = diode_rules(repair_diodes, connections, reports)
        report += ["", "Antenna diodes by the rule that their net broke in the check ahead of the repair ("
                   + ", ".join(f"{os.path.basename(path)}: {len(reports[cause]):,} nets"
                               for cause, path in antenna_reports.items()) + ")"]
        table = []
        order = {step: index for index, step in enumerate(STEPS[design])}
        for (step, rule), entry in sorted(groups.items(), key=lambda item: (item[0][0][0] == "no diode",
                                                                            order.get(item[0][0], 0), item[0][1])):
            worst = f"{entry['worst'][0]:,.1f} / {entry['worst'][1]:,.0f}" if entry["worst"] else ""
            label = f"{step[1]}: no diode" if step[0] == "no diode" else f"{step[0]} {step[1]}"
            table.append([label, rule, f"{len(entry['nets']):,}", f"{entry['diodes']:,}", worst])
        report.append(rst_table(["Step", "Rule", "Nets", "Diodes", "Worst ratio / limit"], table))

    # The resizer names a cell after the repair that made it only in part: setup repair
    # also writes hold* buffers, for one.
    report += ["", "Names of the repair cells and diodes by step"]
    names = {}
    for row in counted:
        prefix = re.sub(r"\d+$", "", row[4]).rstrip("_") or row[4]
        names[(row[0], prefix)] = names.get((row[0], prefix), 0) + 1
    order = {step: index for index, step in enumerate(STEPS[design])}
    table = [[f"{step[0]} {step[1]}", prefix, f"{count:,}"]
             for (step, prefix), count in sorted(names.items(), key=lambda item: (order[item[0][0]], item[0][1]))]
    report.append(rst_table(["Step", "Name", "Cells"], table))

    text = "\n".join(report) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except (CountError, OSError) as error:
        sys.exit(f"FAIL: {error}")
