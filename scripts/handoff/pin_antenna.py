#!/usr/bin/env python3
import argparse
import csv
import hashlib
import io
import json
import os
import re
import sys

DESCRIPTION = """\
Load and antenna allowance of every signal pin of a macro, from its LEF, its typical
Liberty view, the technology LEF and the rule values of the kit's DRC deck.

A pin whose net reaches gate area G in the block, where the block's worst cumulative
ratio is CAR, lets the chip add (R - CAR) x G of metal, R being the kit's
ANTENNACUMAREARATIO of 200, or its ANTENNACUMDIFFAREARATIO PWL at the diffusion D that
the block holds on the net. Every routing layer has the same R, so the figure covers the
chip's metal on all layers together, and it is also given as minimum-width wire on the
pin's layer. An output pin reaches no gate in the block, and its driver's diffusion
raises R for the chip's own gates on the net to the PWL at D. Each via layer allows
ANTENNAAREARATIO (20) x G of cut, less the block's own cut on that layer.

The kit's DRC deck has no curve: R is Ant.b (200) on a net without a diode and Ant.e
(20,000) on a net with more than Ant.g (0.16 um2) of diffusion, which gives the deck's
allowance in the same way. Every input pin that reaches a gate must allow the chip at
least --min-metal by the technology LEF's rule.
"""

DECK_RULES = ("Ant_b", "Ant_e", "Ant_g")
LEAST_ROWS = 10
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "POLYGON", "CLASS"}
PIN_ANTENNA = {
    "ANTENNAPARTIALMETALAREA": "metal",
    "ANTENNAPARTIALCUTAREA": "cut",
    "ANTENNAGATEAREA": "gate",
    "ANTENNADIFFAREA": "diff",
    "ANTENNAMAXAREACAR": "car",
    "ANTENNAMAXCUTCAR": "cut_car",
}
# Side-area figures are read and left alone, because the kit has no side-area rule.
PIN_SIDE = {"ANTENNAPARTIALMETALSIDEAREA", "ANTENNAMAXSIDEAREACAR"}
LAYER_RULES = {
    "ANTENNAAREARATIO": "par",
    "ANTENNADIFFAREARATIO": "diff_par",
    "ANTENNACUMAREARATIO": "car",
    "ANTENNACUMDIFFAREARATIO": "diff_car",
}
UNMODELLED_RULES = re.compile(r"ANTENNA(SIDE|CUMSIDE|DIFFSIDE|CUMDIFFSIDE|AREAFACTOR|SIDEAREAFACTOR|"
                              r"CUMROUTINGPLUSCUT|GATEPLUSDIFF|AREAMINUSDIFF|AREADIFFREDUCEPWL)")


class InputError(Exception):
    pass


def statements(path):
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if line:
                yield number, line.rstrip(";").split()


# TECHNOLOGY RULES
def ratio(words, path, number):
    if words[0] != "PWL":
        return [(0.0, float(words[0]))]
    points = re.findall(r"\(\s*([-0-9.eE]+)\s+([-0-9.eE]+)\s*\)", " ".join(words[1:]))
    if len(points) < 2:
        raise InputError(f"{path}:{number}: PWL with fewer than two points")
    return sorted((float(x), float(y)) for x, y in points)


def pwl(points, value):
    if value <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if value <= x1:
            return y0 + (y1 - y0) * (value - x0) / (x1 - x0)
    return points[-1][1]


def read_rules(path):
    layers = {}
    layer = None
    for number, words in statements(path):
        keyword = words[0]
        if keyword == "LAYER" and layer is None and len(words) == 2:
            layer = {"name": words[1], "type": None, "width": None, "model": "OXIDE1"}
            layers[words[1]] = layer
        elif layer is None:
            continue
        elif keyword == "END" and words[1:] == [layer["name"]]:
            layer = None
        elif keyword == "TYPE":
            layer["type"] = words[1]
        elif keyword == "WIDTH" and len(words) == 2:
            layer["width"] = float(words[1])
        elif keyword == "ANTENNAMODEL":
            layer["model"] = words[1]
        elif keyword in LAYER_RULES:
            if layer["model"] != "OXIDE1":
                raise InputError(f"{path}:{number}: antenna rule of {layer['model']}, only OXIDE1 is modelled")
            layer[LAYER_RULES[keyword]] = ratio(words[1:], path, number)
        elif UNMODELLED_RULES.match(keyword):
            raise InputError(f"{path}:{number}: {keyword} on {layer['name']} is not modelled here")
    routing = [name for name, layer in layers.items() if layer["type"] == "ROUTING"]
    if not routing:
        raise InputError(f"{path}: no routing layer")
    for name in routing:
        if "car" not in layers[name] or layers[name]["width"] is None:
            raise InputError(f"{path}: routing layer {name} has no ANTENNACUMAREARATIO or no WIDTH")
        if "par" in layers[name]:
            raise InputError(f"{path}: routing layer {name} has a partial ratio, which is not modelled here")

    # Contacts belong to the cells, so only the cut layers between routing layers count.
    names = list(layers)
    first, last = names.index(routing[0]), names.index(routing[-1])
    vias = [name for name in names[first:last] if layers[name]["type"] == "CUT" and "par" in layers[name]]
    return layers, routing, vias


def cumulative_limit(rule, diffusion):
    if diffusion > 0 and "diff_car" in rule:
        return pwl(rule["diff_car"], diffusion)
    return pwl(rule["car"], 0.0)


def partial_limit(rule, diffusion):
    if diffusion > 0 and "diff_par" in rule:
        return pwl(rule["diff_par"], diffusion)
    return pwl(rule["par"], 0.0)


def read_deck(path):
    try:
        rules = json.load(open(path))["drc_rules"]
        return {name: float(rules[name]) for name in DECK_RULES}
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: no value of {', '.join(DECK_RULES)} under drc_rules ({error})")


def deck_limit(deck, diffusion):
    return deck["Ant_e"] if diffusion > deck["Ant_g"] else deck["Ant_b"]


# MACRO PINS
def read_pins(path):
    pins = {}
    pin = None
    macros = 0
    for number, words in statements(path):
        keyword = words[0]
        if keyword == "MACRO":
            macros += 1
        elif keyword == "PIN" and pin is None:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "layers": [], "line": number,
                   **{field: [] for field in PIN_ANTENNA.values()}}
            pins[words[1]] = pin
        elif pin is None:
            continue
        elif keyword == "END" and words[1:] == [pin["name"]]:
            pin = None
        elif keyword == "END" and len(words) == 1:
            continue
        elif keyword in PIN_ANTENNA:
            if len(words) != 4 or words[2] != "LAYER":
                raise InputError(f"{path}:{number}: {keyword} without one value and a LAYER")
            pin[PIN_ANTENNA[keyword]].append((float(words[1]), words[3]))
        elif keyword == "ANTENNAMODEL":
            if words[1] != "OXIDE1":
                raise InputError(f"{path}:{number}: pin {pin['name']} has {words[1]}, only OXIDE1 is modelled")
        elif keyword in PIN_SIDE:
            continue
        elif keyword in PIN_STATEMENTS:
            if keyword == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                pin["layers"].append(words[1])
        else:
            raise InputError(f"{path}:{number}: unexpected statement {keyword} in pin {pin['name']}")
    if macros != 1:
        raise InputError(f"{path}: {macros} macros, expected one")
    if pin is not None:
        raise InputError(f"{path}: pin {pin['name']} is not closed")
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if not signals:
        raise InputError(f"{path}: no signal pin")
    for pin in signals.values():
        if pin["direction"] not in ("input", "output", "inout"):
            raise InputError(f"{path}:{pin['line']}: pin {pin['name']} has no direction")
        if len(set(pin["layers"])) != 1:
            raise InputError(f"{path}:{pin['line']}: pin {pin['name']} has shapes on {len(set(pin['layers']))} layers")
        if pin["gate"] and not pin["car"]:
            raise InputError(f"{path}:{pin['line']}: pin {pin['name']} has gate area but no ANTENNAMAXAREACAR")
    return signals


# LIBERTY PINS
def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
    if not unit:
        raise InputError(f"{path}: no capacitive_load_unit")
    scale = {"pf": 1000.0, "ff": 1.0}.get(unit.group(2).lower())
    if scale is None:
        raise InputError(f"{path}: capacitive load unit {unit.group(2)} is not known here")
    scale *= float(unit.group(1))

    pins = {}
    stack = []
    cells = 0
    for token in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);', text):
        if token.group(1):
            stack.append((token.group(1), token.group(2).strip().strip('"')))
            cells += token.group(1) == "cell"
            if token.group(1) == "pin" and stack[-2][0] in ("cell", "bus"):
                pins[stack[-1][1]] = {"direction": None, "capacitance": None, "rise": None, "fall": None}
        elif token.group(0) == "}":
            if not stack:
                raise InputError(f"{path}: unbalanced braces")
            stack.pop()
        elif stack and stack[-1][0] == "pin" and len(stack) >= 2 and stack[-2][0] in ("cell", "bus"):
            entry = pins[stack[-1][1]]
            name, value = token.group(3), token.group(4).strip().strip('"')
            if name == "direction":
                entry["direction"] = value
            elif name in ("capacitance", "rise_capacitance", "fall_capacitance"):
                entry[{"capacitance": "capacitance", "rise_capacitance": "rise",
                       "fall_capacitance": "fall"}[name]] = float(value) * scale
    if stack:
        raise InputError(f"{path}: unbalanced braces")
    if cells != 1 or not pins:
        raise InputError(f"{path}: {cells} cells and {len(pins)} pins, expected one cell with pins")
    loads = {}
    for name, entry in pins.items():
        edges = [value for value in (entry["rise"], entry["fall"]) if value is not None]
        load = max(edges) if edges else entry["capacitance"]
        if load is None:
            raise InputError(f"{path}: pin {name} has no capacitance")
        loads[name] = (entry["direction"], load)
    return loads


# ALLOWANCES
def allowance(pin, load, layers, routing, vias, deck):
    gate = max((value for value, _ in pin["gate"]), default=0.0)
    diffusion = max((value for value, _ in pin["diff"]), default=0.0)
    car, car_layer = max(pin["car"], default=(0.0, ""))
    pin_layer = pin["layers"][0]
    limit = min(cumulative_limit(layers[name], diffusion) for name in routing)
    row = {
        "pin": pin["name"],
        "bus": re.sub(r"\[\d+\]$", "", pin["name"]),
        "direction": pin["direction"],
        "layer": pin_layer,
        "load_ff": load,
        "gate_um2": gate,
        "diff_um2": diffusion,
        "car": car if gate else None,
        "car_layer": car_layer,
        "ratio_limit": limit,
        "metal_um2": None,
        "wire_um": None,
        "cut_um2": None,
        "cut_layer": "",
        "deck_limit": deck_limit(deck, diffusion),
        "deck_metal_um2": None,
        "note": "",
    }
    if not gate:
        row["note"] = ("no gate in the block, its diffusion sets the ratio limit" if diffusion
                       else "no gate or diffusion in the block")
        return row

    metal = max(0.0, (limit - car) * gate)
    row["metal_um2"] = metal
    row["deck_metal_um2"] = max(0.0, (row["deck_limit"] - car) * gate)
    row["wire_um"] = metal / layers[pin_layer]["width"]
    block_cut = {layer: value for value, layer in pin["cut"]}
    cuts = [(partial_limit(layers[name], diffusion) * gate - block_cut.get(name, 0.0), name) for name in vias]
    for value, name in pin["cut_car"]:
        rule = layers.get(name)
        if rule is None:
            raise InputError(f"pin {pin['name']}: ANTENNAMAXCUTCAR on unknown layer {name}")
        if "car" in rule:
            cuts.append(((cumulative_limit(rule, diffusion) - value) * gate, name))
    if cuts:
        row["cut_um2"], row["cut_layer"] = min(cuts)
    if car >= limit:
        row["note"] = "the block's own ratio is at the limit"
    return row


# REPORTS
def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def bus_label(bus, names):
    bits = sorted(bit(name) for name in names)
    if bits == [-1]:
        return bus
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"{bus}[{bits[-1]}:{bits[0]}]"
    return f"{bus} ({len(bits)} bits)"


def table(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def fixed(value, digits):
    return "" if value is None else f"{value:.{digits}f}"


def pin_check(rows, bar):
    inputs = [row for row in rows if row["direction"] == "input"]
    if not inputs:
        raise InputError("no input pin")
    gated = [row for row in inputs if row["metal_um2"] is not None]
    short = [row for row in gated if row["metal_um2"] < bar]
    return inputs, gated, short


def source_note(args):
    def described(path):
        digest = hashlib.sha256(open(path, "rb").read()).hexdigest()[:12]
        return f"{path} (sha256 {digest})"
    return (f"generated by scripts/handoff/pin_antenna.py (make pin-antenna) from {described(args.lef)}, "
            f"{described(args.lib)}, {described(args.tech_lef)} and {described(args.deck_rules)}")


def write_csv(path, rows, note):
    fields = ["pin", "bus", "direction", "layer", "load_ff", "gate_um2", "diff_um2", "car", "car_layer",
              "ratio_limit", "metal_um2", "wire_um", "cut_um2", "cut_layer", "deck_limit", "deck_metal_um2", "note"]
    formats = {"load_ff": 2, "gate_um2": 4, "diff_um2": 4, "car": 2, "ratio_limit": 0, "metal_um2": 2,
               "wire_um": 1, "cut_um2": 3, "deck_limit": 0, "deck_metal_um2": 2}
    buffer = io.StringIO()
    buffer.write(f"# {note}\n")
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerow(fields)
    for row in rows:
        writer.writerow([fixed(row[field], formats[field]) if field in formats else row[field] for field in fields])
    with open(path, "w") as out:
        out.write(buffer.getvalue())


def write_rst(path, rows, note, run, lef, bar, gated, short):
    source = f"run {run}" if run else f"``{os.path.basename(lef)}``"
    lines = [f".. {note}", "",
             f"Pin loads (typical corner) and the chip metal that each pin allows by the technology LEF's rule and "
             f"by the kit's DRC deck, from the macro's LEF and typical Liberty view of {source}. A bus is one row, "
             f"with the least allowance of its bits.", ""]

    groups = {}
    for row in rows:
        groups.setdefault((row["direction"], row["bus"]), []).append(row)
    header = ("Pins", "Direction", "Load, typ (fF)", "Chip metal by LEF (um2)", "Chip metal by deck (um2)",
              "Least at")
    body = [header]
    for (direction, bus), members in sorted(groups.items()):
        loads = [row["load_ff"] for row in members]
        low, high = f"{min(loads):.1f}", f"{max(loads):.1f}"
        load = low if low == high else f"{low} to {high}"
        gated_bits = [row for row in members if row["metal_um2"] is not None]
        if gated_bits:
            worst = min(gated_bits, key=lambda row: (row["metal_um2"], bit(row["pin"])))
            deck = min(row["deck_metal_um2"] for row in gated_bits)
            allowed, by_deck, where = f"{worst['metal_um2']:.1f}", f"{deck:.1f}", f"``{worst['pin']}``"
            if len(gated_bits) < len(members):
                where += f", {len(members) - len(gated_bits)} bits without gate"
        elif any(row["diff_um2"] for row in members):
            diffusion = min(row["diff_um2"] for row in members)
            allowed, by_deck, where = "no limit", "no limit", f"no gate, diffusion {diffusion:.2f} um2 or more"
        else:
            allowed, by_deck, where = "no limit", "no limit", "no gate, no diffusion"
        body.append((f"``{bus_label(bus, [row['pin'] for row in members])}``", direction, load, allowed, by_deck,
                     where))
    lines += [table(body), ""]

    header = ("Pin", "Load, typ (fF)", "Gate area (um2)", "Diffusion (um2)", "Block's ratio", "Ratio by LEF",
              "Chip metal by LEF (um2)", "As wire (um)", "Ratio by deck", "Chip metal by deck (um2)")
    body = [header]
    least = sorted(gated, key=lambda row: (row["metal_um2"], row["pin"]))[:LEAST_ROWS]
    for row in least:
        ratio_text = f"{row['car']:.1f} on {row['car_layer']}" if row["car"] is not None else "none"
        body.append((f"``{row['pin']}``", f"{row['load_ff']:.1f}", f"{row['gate_um2']:.4f}", f"{row['diff_um2']:.4f}",
                     ratio_text, f"{row['ratio_limit']:.0f}", fixed(row["metal_um2"], 1),
                     f"{fixed(row['wire_um'], 0)} on {row['layer']}", f"{row['deck_limit']:.0f}",
                     fixed(row["deck_metal_um2"], 1)))
    lines += ["The input pins with the least allowance by the LEF's rule:", "", table(body), ""]

    if short:
        names = ", ".join(f"``{row['pin']}`` ({row['metal_um2']:.1f})" for row in short[:LEAST_ROWS])
        more = f" and {len(short) - LEAST_ROWS} more" if len(short) > LEAST_ROWS else ""
        verdict = f"FAIL, {names}{more} {'allows' if len(short) == 1 else 'allow'} less"
    elif least:
        verdict = f"PASS, the least allows {least[0]['metal_um2']:.1f} um2"
    else:
        verdict = "PASS, no input reaches a gate"
    lines += [f"Pin check: every input pin that reaches a gate must allow {bar:,.0f} um2 of chip metal by the "
              f"technology LEF's rule. {verdict}.", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True, help="the macro's hand-off LEF")
    parser.add_argument("--lib", required=True, help="the macro's typical Liberty view")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--deck-rules", required=True, help="the rule values of the kit's DRC deck (JSON)")
    parser.add_argument("--min-metal", required=True, type=float,
                        help="chip metal in um2 that every input pin reaching a gate must allow by the LEF's rule")
    parser.add_argument("--csv", required=True, help="every pin, one a row")
    parser.add_argument("--rst", required=True, help="table by bus and the least inputs, for the integration notes")
    parser.add_argument("--run", help="run that made the views, named in the table's text")
    args = parser.parse_args()

    try:
        layers, routing, vias = read_rules(args.tech_lef)
        deck = read_deck(args.deck_rules)
        pins = read_pins(args.lef)
        loads = read_liberty(args.lib)
        missing = sorted(set(pins) - set(loads))
        extra = sorted(set(loads) - set(pins))
        if missing or extra:
            raise InputError(f"pins in the LEF only: {' '.join(missing[:10]) or 'none'}; "
                             f"in the Liberty view only: {' '.join(extra[:10]) or 'none'}")
        rows = []
        for name in sorted(pins, key=lambda name: (re.sub(r"\[\d+\]$", "", name), bit(name))):
            direction, load = loads[name]
            if direction != pins[name]["direction"]:
                raise InputError(f"pin {name} is {pins[name]['direction']} in the LEF, {direction} in the Liberty view")
            rows.append(allowance(pins[name], load, layers, routing, vias, deck))
        inputs, gated, short = pin_check(rows, args.min_metal)
        note = source_note(args)
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    write_csv(args.csv, rows, note)
    write_rst(args.rst, rows, note, args.run, args.lef, args.min_metal, gated, short)

    print(f"{len(rows)} signal pins, {len(inputs)} inputs, {len(gated)} of them reach a gate; written {args.csv} "
          f"and {args.rst}")
    if gated:
        worst = min(gated, key=lambda row: (row["metal_um2"], row["pin"]))
        deck_worst = min(gated, key=lambda row: (row["deck_metal_um2"], row["pin"]))
        print(f"least allowance by the LEF's rule {worst['metal_um2']:.1f} um2 at {worst['pin']} (gate "
              f"{worst['gate_um2']:.4f} um2, diffusion {worst['diff_um2']:.4f} um2, ratio {fixed(worst['car'], 1)} "
              f"against {worst['ratio_limit']:.0f}), by the deck {deck_worst['deck_metal_um2']:.1f} um2 at "
              f"{deck_worst['pin']}")
    for row in short:
        print(f"FAIL: {row['pin']} allows {row['metal_um2']:.1f} um2 of chip metal, less than {args.min_metal:,.0f}")
    if short:
        print(f"{len(short)} of {len(gated)} input pins allow less than {args.min_metal:,.0f} um2")
        return 1
    print(f"PASS: every input pin that reaches a gate allows at least {args.min_metal:,.0f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
