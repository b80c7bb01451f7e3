#!/usr/bin/env python3
import argparse
import heapq
import re
import shlex
import sys

RESISTANCE_UNITS = {"ohm": 1.0, "kohm": 1e3, "mohm": 1e6}
CAPACITANCE_UNITS = {"ff": 1e-3, "pf": 1.0, "nf": 1e3}
SPEF_R_UNITS = {"OHM": 1.0, "KOHM": 1e3}
SPEF_C_UNITS = {"FF": 1e-3, "PF": 1.0}
SKIPPED_BLOCKS = {"VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# FLOW'S ESTIMATING RC
def read_set_rc(path):
    layers = {}
    vias = {}
    wires = {}
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = shlex.split(line)
        options = {}
        flags = []
        at = 1
        while at < len(words):
            if words[at] in ("-resistance", "-capacitance", "-layer", "-via"):
                if at + 1 >= len(words):
                    raise InputError(f"{path}:{number}: {words[at]} without a value")
                options[words[at]] = words[at + 1]
                at += 2
            elif words[at] in ("-signal", "-clock"):
                flags.append(words[at])
                at += 1
            else:
                raise InputError(f"{path}:{number}: '{words[at]}' is not understood")
        try:
            values = {key: float(options[key]) for key in ("-resistance", "-capacitance") if key in options}
        except ValueError:
            raise InputError(f"{path}:{number}: a value is no number")
        if words[0] == "set_layer_rc" and "-layer" in options and "-resistance" in values:
            layers[options["-layer"]] = values
        elif words[0] == "set_layer_rc" and "-via" in options and set(values) == {"-resistance"}:
            vias[options["-via"]] = values["-resistance"]
        elif words[0] == "set_wire_rc" and len(flags) == 1 and set(values) == {"-resistance", "-capacitance"}:
            wires[flags[0][1:]] = values
        else:
            raise InputError(f"{path}:{number}: '{line}' is not understood")
    if not layers or not vias:
        raise InputError(f"{path}: no layer or no via values")
    return layers, vias, wires


def liberty_units(path):
    text = read_text(path)
    resistance = re.search(r'pulling_resistance_unit\s*:\s*"?\s*([0-9.]+)\s*([a-zA-Z]+)', text)
    capacitance = re.search(r'capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*([a-zA-Z]+)\s*\)', text)
    if not resistance or not capacitance or resistance.group(2).lower() not in RESISTANCE_UNITS \
            or capacitance.group(2).lower() not in CAPACITANCE_UNITS:
        raise InputError(f"{path}: no resistance or capacitance unit that is understood")
    ohms = float(resistance.group(1)) * RESISTANCE_UNITS[resistance.group(2).lower()]
    picofarads = float(capacitance.group(1)) * CAPACITANCE_UNITS[capacitance.group(2).lower()]
    return ohms, picofarads, f"{resistance.group(1)} {resistance.group(2)}", f"{capacitance.group(1)} {capacitance.group(2)}"


# KIT'S VALUES
def read_lef_layers(path):
    layers = {}
    layer = None
    skipped = None
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        words = raw.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if skipped is not None:
            if words[0].upper() == "END" and words[1:2] == [skipped]:
                skipped = None
            continue
        if layer is None and words[0].upper() in SKIPPED_BLOCKS and len(words) > 1:
            skipped = words[1]
        elif layer is None and words[0].upper() in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            skipped = words[0]
        elif words[0] == "LAYER" and layer is None and len(words) == 2:
            layer = {"name": words[1], "line": number}
        elif layer is None:
            continue
        elif words[0] == "END" and len(words) == 2 and words[1] == layer["name"]:
            layers[layer["name"]] = layer
            layer = None
        elif words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "WIDTH" and len(words) == 2:
            layer["width"] = float(words[1])
        elif words[0] == "RESISTANCE" and len(words) == 3 and words[1] == "RPERSQ":
            layer["rpersq"] = float(words[2])
        elif words[0] == "RESISTANCE" and len(words) == 2:
            layer["cut"] = float(words[1])
        elif words[0] == "CAPACITANCE" and len(words) == 3 and words[1] == "CPERSQDIST":
            layer["cpersq"] = float(words[2])
        elif words[0] == "EDGECAPACITANCE":
            layer["edge"] = float(words[1])
    if layer is not None or skipped is not None:
        raise InputError(f"{path}: {layer['name'] if layer else skipped} has no END")
    routing = [name for name, layer in layers.items() if layer.get("type") == "ROUTING"]
    if not routing:
        raise InputError(f"{path}: no routing layer")
    for name in routing:
        for key in ("width", "rpersq"):
            if key not in layers[name]:
                raise InputError(f"{path}: routing layer {name} has no {key.upper()}")
    return layers


def signoff_cuts(path):
    match = re.search(r"cuts\s+\[list\s+([^\]]*)\]", read_text(path))
    if not match:
        raise InputError(f"{path}: no via resistances (cuts) in the extraction script")
    words = shlex.split(match.group(1))
    if len(words) % 2 or not words:
        raise InputError(f"{path}: the via resistances are not pairs of layer and value")
    try:
        return {words[at]: float(words[at + 1]) for at in range(0, len(words), 2)}
    except ValueError:
        raise InputError(f"{path}: a via resistance is no number")


# SPEF
class Spef:
    def __init__(self, path):
        self.path = path
        self.r_unit = None
        self.c_unit = None
        self.c_unit_text = ""
        names = {}
        self.nets = {}
        section = None
        net = None
        in_map = False
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        with handle:
            for number, raw in enumerate(handle, 1):
                words = raw.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword.startswith("*") and not keyword[1:2].isdigit() and not (section == "*CONN" and keyword in ("*I", "*P")):
                    in_map = keyword == "*NAME_MAP"
                    if keyword == "*R_UNIT":
                        self.r_unit = float(words[1]) * SPEF_R_UNITS.get(words[2].upper(), float("nan"))
                    elif keyword == "*C_UNIT":
                        self.c_unit = float(words[1]) * SPEF_C_UNITS.get(words[2].upper(), float("nan"))
                        self.c_unit_text = f"{words[1]} {words[2]}"
                    elif keyword == "*D_NET":
                        name = names.get(words[1], words[1])
                        net = {"cap": float(words[2]), "conn": [], "res": []}
                        self.nets[name] = net
                        section = None
                    elif keyword in ("*CONN", "*CAP", "*RES"):
                        if net is None:
                            raise InputError(f"{path}:{number}: {keyword} outside a net")
                        section = keyword
                    elif keyword == "*END":
                        net = None
                        section = None
                    continue
                if in_map:
                    names[keyword] = words[1]
                elif section == "*CONN":
                    if len(words) < 3:
                        raise InputError(f"{path}:{number}: a connection line is not understood")
                    net["conn"].append((self.node(words[1], names), words[2]))
                elif section == "*RES":
                    if len(words) < 4:
                        raise InputError(f"{path}:{number}: a resistor line is not understood")
                    net["res"].append((self.node(words[1], names), self.node(words[2], names), float(words[3])))
        if self.r_unit is None or self.c_unit is None or self.r_unit != self.r_unit or self.c_unit != self.c_unit:
            raise InputError(f"{path}: no R_UNIT or C_UNIT that is understood")
        if not self.nets:
            raise InputError(f"{path}: no nets")
        self.names = names

    @staticmethod
    def node(word, names):
        head, colon, tail = word.partition(":")
        return names.get(head, head) + colon + tail

    def driver(self, name):
        for node, direction in self.nets[name]["conn"]:
            if direction == "O" and ":" in node or direction == "I" and ":" not in node:
                return node
        raise InputError(f"{self.path}: net {name} has no driver in its *CONN")

    def loads(self, name):
        driver = self.driver(name)
        return [node for node, _ in self.nets[name]["conn"] if node != driver]

    def total_resistance(self, name):
        return sum(value for _, _, value in self.nets[name]["res"]) * self.r_unit

    def capacitance_ff(self, name):
        return self.nets[name]["cap"] * self.c_unit * 1e3

    def path_resistance(self, name):
        graph = {}
        for first, second, value in self.nets[name]["res"]:
            graph.setdefault(first, []).append((second, value))
            graph.setdefault(second, []).append((first, value))
        start = self.driver(name)
        distance = {start: 0.0}
        queue = [(0.0, start)]
        while queue:
            reached, node = heapq.heappop(queue)
            if reached > distance.get(node, float("inf")):
                continue
            for other, value in graph.get(node, []):
                if reached + value < distance.get(other, float("inf")):
                    distance[other] = reached + value
                    heapq.heappush(queue, (reached + value, other))
        return {load: distance[load] * self.r_unit for load in self.loads(name) if load in distance}


def net_rows(signoff, flow, sink, extra, count):
    feeding = [name for name, net in signoff.nets.items() if any(node == sink for node, _ in net["conn"])]
    if len(feeding) != 1:
        raise InputError(f"{signoff.path}: {len(feeding)} nets reach {sink}, not one")
    chosen = [(feeding[0], sink, f"the net that reaches {sink}")]
    named = list(extra)
    if not named:
        candidates = sorted((name for name in signoff.nets if name in flow.nets and name != feeding[0]),
                            key=lambda name: -signoff.capacitance_ff(name))
        named = candidates[:count]
    for name in named:
        if name not in signoff.nets or name not in flow.nets:
            raise InputError(f"net {name} is not in both {signoff.path} and {flow.path}")
        chosen.append((name, None, "named" if extra else "largest wire capacitance in the sign-off SPEF"))
    rows = []
    for name, load, reason in chosen:
        if name not in flow.nets:
            raise InputError(f"net {name} is not in {flow.path}")
        paths = [spef.path_resistance(name) for spef in (signoff, flow)]
        if load is None:
            load = max(paths[0], key=paths[0].get)
        for spef, path in zip((signoff, flow), paths):
            if load not in path:
                raise InputError(f"{spef.path}: no resistor path from the driver of {name} to {load}")
        rows.append({"net": name, "reason": reason, "load": load, "loads": len(signoff.loads(name)),
                     "driver": signoff.driver(name),
                     "total": [spef.total_resistance(name) for spef in (signoff, flow)],
                     "to_load": [path[load] for path in paths],
                     "cap": [spef.capacitance_ff(name) for spef in (signoff, flow)],
                     "resistors": [len(spef.nets[name]["res"]) for spef in (signoff, flow)]})
    return rows


def ratio(first, second):
    return first / second if first is not None and second else None


def shown(value, digits=2, missing="-"):
    return missing if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--set-rc", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--extraction", required=True)
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--sink", default="u_beam0:clk")
    parser.add_argument("--net", action="append", default=[])
    parser.add_argument("--long-nets", type=int, default=2)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        layers, vias, wires = read_set_rc(args.set_rc)
        ohms, picofarads, ohm_text, farad_text = liberty_units(args.liberty)
        lef = read_lef_layers(args.lef)
        cuts = signoff_cuts(args.extraction)
        for name in list(layers) + list(vias):
            if name not in lef:
                raise InputError(f"{args.set_rc} names layer {name}, which {args.lef} does not define")
        for name in cuts:
            if name not in lef or lef[name].get("type") != "CUT":
                raise InputError(f"{args.extraction} sets cut layer {name}, which {args.lef} does not define")
        signoff = Spef(args.signoff_spef)
        flow = Spef(args.flow_spef)
        rows = net_rows(signoff, flow, args.sink, args.net, args.long_nets)
    except InputError as error:
        print(f"FAIL: {error}")
        return 1

    text = []
    text.append(f"Flow's estimating RC ({args.set_rc}, in the units of {args.liberty}: "
                f"resistance {ohm_text}, capacitance {farad_text}) against the kit's, layer by layer up the stack. "
                f"For a routing layer the kit's resistance is the technology LEF's ({args.lef}) RESISTANCE RPERSQ over "
                "the layer's minimum WIDTH, and its capacitance is CAPACITANCE CPERSQDIST times WIDTH plus twice "
                "EDGECAPACITANCE, the area and both edges to the substrate that the LEF states, with no coupling to "
                "neighbours. For a via the kit's resistance is the one per cut that sign-off's extraction sets "
                f"({args.extraction}), with the LEF's cut RESISTANCE beside it. Ratio is flow over kit.")
    text.append("")
    text.append(f"{'layer':<11} {'R unit':<8} {'flow R':>8} {'kit R':>8} {'ratio':>6} {'flow fF/um':>10} {'kit fF/um':>9} "
                f"{'ratio':>6}  {'width um':>8} {'LEF cut':>8}")
    for name, layer in lef.items():
        if layer.get("type") == "ROUTING":
            kit_r = layer["rpersq"] / layer["width"]
            kit_c = None
            if "cpersq" in layer and "edge" in layer:
                kit_c = (layer["cpersq"] * layer["width"] + 2 * layer["edge"]) * 1e3
            flow_r = layers[name]["-resistance"] * ohms if name in layers else None
            flow_c = layers[name].get("-capacitance", 0) * picofarads * 1e3 if name in layers else None
            text.append(f"{name:<11} {'ohm/um':<8} {shown(flow_r, 3, 'not set'):>8} {kit_r:>8.3f} "
                        f"{shown(ratio(flow_r, kit_r)):>6} {shown(flow_c, 4, 'not set'):>10} {shown(kit_c, 4, 'none'):>9} "
                        f"{shown(ratio(flow_c, kit_c)):>6}  {layer['width']:>8.2f}")
        elif layer.get("type") == "CUT":
            flow_via = vias[name] * ohms if name in vias else None
            kit_via = cuts.get(name)
            text.append(f"{name:<11} {'ohm/cut':<8} {shown(flow_via, 2, 'not set'):>8} {shown(kit_via, 2, 'not set'):>8} "
                        f"{shown(ratio(flow_via, kit_via)):>6} {'':>10} {'':>9} {'':>6}  {'':>8} "
                        f"{shown(layer.get('cut'), 2, 'none'):>8}")
    for kind, values in sorted(wires.items()):
        text.append(f"{'wire ' + kind:<11} {'ohm/um':<8} {values['-resistance'] * ohms:>8.3f} {'':>8} {'':>6} "
                    f"{values['-capacitance'] * picofarads * 1e3:>10.4f}")
    text.append("")
    text.append(f"Nets in sign-off's SPEF ({args.signoff_spef}, C_UNIT {signoff.c_unit_text}) against the flow's "
                f"extraction ({args.flow_spef}, C_UNIT {flow.c_unit_text}). Resistance is the sum of the net's "
                "resistors and, to the load, along the resistor network from the driver. Capacitance is the net's "
                "total in its file's C_UNIT, without pin capacitance.")
    text.append("")
    text.append(f"{'net':<34} {'':<9} {'sign-off':>9} {'flow':>9} {'ratio':>6}")
    for row in rows:
        loads = f"{row['loads']} load" + ("s" if row["loads"] != 1 else "")
        text.append(f"{row['net']:<34} ({row['reason']}; driver {row['driver']}, {loads})")
        for label, key, unit in (("total R", "total", "ohm"), (f"R to load", "to_load", "ohm"), ("C", "cap", "fF")):
            first, second = row[key]
            text.append(f"  {label + ' ' + unit:<41} {first:>9.1f} {second:>9.1f} {shown(ratio(first, second)):>6}")
        text.append(f"  {'resistors':<41} {row['resistors'][0]:>9} {row['resistors'][1]:>9}")
        text.append(f"  load {row['load']}")
    output = "\n".join(text) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(output)
    sys.stdout.write(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
