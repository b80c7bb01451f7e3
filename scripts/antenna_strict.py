#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from datetime import datetime

# RATIOS
# The cumulative ratio that each metal and via rule of the deck judges, by layer.
METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
        "TopVia2": "sum_v1_tv2"}


class ReportError(Exception):
    pass


def ratio_name(rule):
    found = re.fullmatch(r"Ant\.[be]_(\w+)", rule)
    if found:
        return METALS.get(found.group(1), "")
    found = re.fullmatch(r"Ant\.[df]_(\w+)", rule)
    if found:
        return VIAS.get(found.group(1), "")
    return None


# REPORT
# A rule's limit closes its description. An item holds a gate polygon and, for the metal
# and via rules, the ratios of the gate's net as values named [#name].
def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise ReportError(f"{path}: not a report database ({error})")
    categories = root.find("categories")
    items = root.find("items")
    if root.tag != "report-database" or categories is None or items is None:
        raise ReportError(f"{path}: no categories or items")

    rules = {}
    for category in categories.iter("category"):
        name = category.findtext("name", "").strip()
        description = category.findtext("description", "")
        limit = re.search(r"[=:] *([\d.]+?)\.?$", description.strip())
        if not name:
            raise ReportError(f"{path}: a category without a name")
        expected = ratio_name(name)
        if expected == "":
            raise ReportError(f"{path}: rule {name} names an unknown layer")
        if expected and not limit:
            raise ReportError(f"{path}: rule {name} gives no limit in '{description}'")
        rules[name] = {"limit": float(limit.group(1)) if limit else None, "ratio": expected, "items": []}
    if not rules:
        raise ReportError(f"{path}: the deck ran no rule")

    errors = []
    for number, item in enumerate(items.iter("item"), 1):
        rule = item.findtext("category", "").strip().strip("'")
        cell = item.findtext("cell", "").strip()
        if rule not in rules:
            errors.append(f"item {number}: rule '{rule}' is not in the report's categories")
            continue
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            shape = re.fullmatch(r"(?:polygon|box): \(([-\d.eE+,;/]*)\)", text)
            named = re.fullmatch(r"\[#(\w+)\] float: (-?[\d.eE+-]+)", text)
            if shape and polygon is None:
                polygon = [(float(x), float(y)) for x, y in re.findall(r"([-\d.eE+]+),([-\d.eE+]+)", shape.group(1))]
            elif named:
                values[named.group(1)] = float(named.group(2))
            else:
                errors.append(f"item {number} ({rule}): unparsed value '{text[:80]}'")
        if polygon is None:
            errors.append(f"item {number} ({rule}): no shape")
            continue
        wanted = rules[rule]["ratio"]
        if wanted and wanted not in values:
            errors.append(f"item {number} ({rule}): no value {wanted}")
            continue
        rules[rule]["items"].append({"cell": cell, "polygon": polygon, "values": values})
    if errors:
        shown = "\n  ".join(errors[:20])
        raise ReportError(f"{path}: {len(errors)} item(s) could not be read\n  {shown}")
    return rules


def run_time(path):
    stamps = []
    for line in open(path, errors="replace"):
        found = re.match(r"(\d{4}-\d\d-\d\d \d\d:\d\d:\d\d) [+-]\d{4}: ", line)
        if found:
            stamps.append(datetime.strptime(found.group(1), "%Y-%m-%d %H:%M:%S"))
    if len(stamps) < 2:
        raise ReportError(f"{path}: no time stamps of the deck")
    return (stamps[-1] - stamps[0]).total_seconds()


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


# NETS
# The report names no nets, but every gate of a net carries the same ratio of each layer,
# so a net is told by its cell and those ratios, and located by its first gate. The
# cumulative sums are left out of the key, since each rule adds one. A shape of a rule
# without ratios stands for itself.
def net_key(item):
    ratios = tuple(sorted((name, value) for name, value in item["values"].items() if not name.startswith("sum_")))
    return item["cell"], ratios or tuple(item["polygon"])


def nets_of(rules):
    nets = {}
    for rule, entry in rules.items():
        for item in entry["items"]:
            key = net_key(item)
            net = nets.setdefault(key, {"cell": item["cell"], "gates": set(), "rules": {}, "at": item["polygon"][0]})
            net["gates"].add(tuple(item["polygon"]))
            if entry["ratio"]:
                net["rules"][rule] = (item["values"][entry["ratio"]], entry["limit"])
            else:
                net["rules"].setdefault(rule, None)
    return list(nets.values())


def worst_of(net, order):
    worst = (0, None, None, None)
    for rule in sorted(net["rules"], key=order.index):
        value = net["rules"][rule]
        if value and value[0] / value[1] > worst[0]:
            worst = (value[0] / value[1], rule) + value
    return worst


def main():
    parser = argparse.ArgumentParser(description="Findings of the strict antenna deck, by rule and by net.")
    parser.add_argument("report", help="report database of the deck")
    parser.add_argument("--level", required=True, help="level name for the heading")
    parser.add_argument("--gds", required=True, help="layout that the deck read")
    parser.add_argument("--log", required=True, help="the deck's output, for its run time")
    parser.add_argument("--out", help="findings file, else standard output")
    args = parser.parse_args()

    rules = read_report(args.report)
    seconds = run_time(args.log)
    nets = nets_of(rules)
    found = {rule: entry for rule, entry in rules.items() if entry["items"]}

    lines = [f"{args.level}: strict antenna deck on {args.gds}", f"report: {args.report}",
             f"run time: {seconds / 60:.1f} min", "",
             f"{len(rules)} rules run, {len(found)} with findings, "
             f"{sum(len(entry['items']) for entry in rules.values())} gates flagged on {len(nets)} nets", ""]

    lines.append("By rule")
    table = []
    for rule, entry in rules.items():
        worst = max((item["values"][entry["ratio"]] for item in entry["items"]), default=None) if entry["ratio"] else None
        flagged = {net_key(item) for item in entry["items"]}
        table.append([rule, f"{len(entry['items'])}", f"{len(flagged)}", f"{worst:.1f}" if worst is not None else "",
                      f"{entry['limit']:g}" if entry["limit"] is not None else ""])
    lines.append(rst_table(["Rule", "Gates", "Nets", "Worst ratio", "Limit"], table))

    lines += ["", "By net, worst ratio first (location of the net's first gate, in the cell's own coordinates)"]
    table = []
    order = list(rules)
    for net in sorted(nets, key=lambda net: worst_of(net, order)[0], reverse=True):
        _, rule, ratio, limit = worst_of(net, order)
        flagged = sorted(net["rules"], key=order.index)
        table.append([net["cell"], f"{net['at'][0]:.2f} {net['at'][1]:.2f}", f"{len(net['gates'])}", flagged[0],
                      rule or "", f"{ratio:.1f}" if ratio is not None else "", f"{limit:g}" if limit is not None else "",
                      f"{len(flagged)}"])
    if table:
        lines.append(rst_table(["Cell", "Gate at um", "Gates", "First rule", "Worst rule", "Ratio", "Limit", "Rules"],
                               table))
    else:
        lines.append("none")

    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError) as error:
        sys.exit(f"FAIL: {error}")
