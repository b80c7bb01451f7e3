#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

import numpy

CORNERS = ("slow", "fast")


class FitError(Exception):
    pass


# TECHNOLOGY LEF

def read_tech_lef(path):
    routing, cuts, vias, sheet = [], {}, {}, {}
    block = kind = name = layer_type = current = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0].upper()
        if block is None:
            if key in ("LAYER", "VIA") and len(words) > 1:
                block, kind, name, layer_type = words[1], key, words[1], None
                if kind == "VIA":
                    vias[name] = {}
            elif key in ("PROPERTYDEFINITIONS", "UNITS", "SITE", "VIARULE", "NONDEFAULTRULE"):
                block, kind = (words[1] if key in ("SITE", "VIARULE", "NONDEFAULTRULE") else key), key
            continue
        if key == "END" and len(words) > 1 and words[1] == block:
            block = None
        elif kind == "LAYER" and key == "TYPE":
            layer_type = words[1].upper()
            if layer_type == "ROUTING":
                routing.append(name)
        elif kind == "LAYER" and key == "RESISTANCE" and layer_type == "CUT":
            cuts[name] = float(words[1])
        elif kind == "LAYER" and layer_type == "ROUTING" and key in ("WIDTH", "RESISTANCE", "CAPACITANCE", "EDGECAPACITANCE"):
            if key == "WIDTH" and len(words) == 2:
                sheet.setdefault(name, {})["width"] = float(words[1])
            elif key in ("RESISTANCE", "CAPACITANCE") and len(words) == 3:
                sheet.setdefault(name, {})[key.lower()] = float(words[2])
            elif key == "EDGECAPACITANCE":
                sheet.setdefault(name, {})["edge"] = float(words[1])
        elif kind == "VIA" and key == "LAYER":
            current = words[1]
        elif kind == "VIA" and key in ("RECT", "POLYGON"):
            vias[name][current] = vias[name].get(current, 0) + 1
    if not routing or not cuts:
        raise FitError(f"{path}: no routing or cut layers found")
    fixed = {}
    for name, shapes in vias.items():
        cut_layers = [name for name in shapes if name in cuts]
        if len(cut_layers) == 1:
            fixed[name] = (cut_layers[0], shapes[cut_layers[0]])
    # Per um of a wire of default width: ohm and pF.
    drawn = {}
    for layer in routing:
        values = sheet.get(layer, {})
        if {"width", "resistance", "capacitance", "edge"} <= set(values):
            drawn[layer] = (values["resistance"] / values["width"], values["capacitance"] * values["width"] + 2 * values["edge"])
    return routing, cuts, fixed, drawn


# DEF

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path, routing, cuts, fixed_vias):
    # Per net: its USE, wire length in um by layer and vias by cut layer, a via of n cuts
    # counting 1/n, as its resistance does.
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise FitError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    vias = dict(fixed_vias)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            layers = re.search(r"\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
            if not name:
                continue
            if not layers:
                raise FitError(f"{path}: via {name.group(1)} has no + LAYERS")
            rowcol = re.search(r"\+ ROWCOL\s+(\d+)\s+(\d+)", entry)
            count = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            vias[name.group(1)] = (layers.group(2), count)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise FitError(f"{path}: no NETS section")
    nets = {}
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1].replace("\\", "")
        use = re.search(r"\+ USE\s+(\S+)", entry)
        lengths = dict.fromkeys(routing, 0.0)
        via_ohms = 0.0
        via_counts = dict.fromkeys(cuts, 0.0)
        routed = re.search(r"\+ (?:ROUTED|FIXED|COVER)\s(.*)", entry, re.S)
        if routed:
            for statement in re.split(r"\bNEW\b", routed.group(1)):
                statement = re.sub(r"\+ (?:USE|SHAPE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\s+\S+", " ", statement)
                statement = re.sub(r"RECT\s*\([^)]*\)", " ", statement)
                words = statement.split()
                if not words:
                    continue
                layer = words[0]
                if layer not in lengths:
                    raise FitError(f"{path}: net {name} is routed on {layer}, which is no routing layer")
                points = []
                last = None
                for match in POINT.finditer(statement):
                    x = last[0] if match.group(1) == "*" else float(match.group(1))
                    y = last[1] if match.group(2) == "*" else float(match.group(2))
                    points.append((x, y))
                    last = (x, y)
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / scale
                tail = POINT.sub(" ", statement).split()[1:]
                for word in tail:
                    if word in ("TAPER", "TAPERRULE", "MASK", "VIRTUAL", "STYLE") or word.isdigit():
                        continue
                    if word not in vias:
                        raise FitError(f"{path}: net {name} uses via {word}, which neither the LEF nor the DEF defines")
                    cut_layer, count = vias[word]
                    via_counts[cut_layer] += 1.0 / count
        nets[name] = {"use": use.group(1) if use else "SIGNAL", "lengths": lengths, "vias": via_counts}
    if not nets:
        raise FitError(f"{path}: no nets")
    return nets


# SPEF

def read_spef(path):
    # Per net: total capacitance in pF (ground and coupling) and the sum of its resistors in ohm.
    names, nets = {}, {}
    c_scale = r_scale = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                c_scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif key == "*R_UNIT":
                r_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                if c_scale is None or r_scale is None:
                    raise FitError(f"{path}: *D_NET before *C_UNIT and *R_UNIT")
                name = names.get(words[1], words[1]).replace("\\", "")
                net = nets[name] = {"c": float(words[2]) * c_scale, "r": 0.0}
                section = None
            elif key in ("*CONN", "*CAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = key
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                net, section = None, None
            elif section == "map":
                if len(words) != 2:
                    raise FitError(f"{path}: unread name map line: {line.strip()}")
                names[key] = words[1]
            elif section == "res":
                if len(words) != 4:
                    raise FitError(f"{path}: unread resistor line: {line.strip()}")
                net["r"] += float(words[3]) * r_scale
    if not nets:
        raise FitError(f"{path}: no *D_NET")
    return {"nets": nets, "scale": c_scale}


# FIT

def least_squares(lengths, targets, layers):
    solution, _, rank, _ = numpy.linalg.lstsq(lengths, targets, rcond=None)
    if rank < len(layers):
        raise FitError(f"the fit is underdetermined (rank {rank} of {len(layers)} layers)")
    return solution


def residuals(lengths, targets, values):
    fitted = lengths @ values
    error = fitted - targets
    relative = error / numpy.where(targets > 0, targets, 1)
    return {
        "nets": len(targets),
        "rms_relative": float(numpy.sqrt(numpy.mean(relative ** 2))),
        "median_abs_relative": float(numpy.median(numpy.abs(relative))),
        "p95_abs_relative": float(numpy.percentile(numpy.abs(relative), 95)),
        "total_ratio": float(fitted.sum() / targets.sum()),
    }


def fit(layouts, routing, cuts, drawn, kinds, least_share):
    # A layer with less than least_share of the wire length can't be fitted. It is held at
    # its LEF value, with capacitance scaled as the corner's SPEF scales it.
    results = {}
    for corner in CORNERS:
        scales = {layout["spef"][corner]["scale"] for layout in layouts}
        if len(scales) != 1:
            raise FitError(f"the {corner} SPEF files scale capacitance differently: {sorted(scales)}")
        scale = scales.pop()
        for kind in kinds:
            rows, r_targets, c_targets = [], [], []
            for layout in layouts:
                spef = layout["spef"][corner]["nets"]
                for name, net in layout["def"].items():
                    if (net["use"] == "CLOCK") != (kind == "clock") or net["use"] in ("POWER", "GROUND"):
                        continue
                    if sum(net["lengths"].values()) <= 0:
                        continue
                    if name not in spef:
                        raise FitError(f"{layout['name']}: routed net {name} is not in the {corner} SPEF")
                    via_ohms = sum(count * cuts[layer] for layer, count in net["vias"].items())
                    rows.append([net["lengths"][layer] for layer in routing])
                    r_targets.append(spef[name]["r"] - via_ohms)
                    c_targets.append(spef[name]["c"])
            if not rows:
                raise FitError(f"no routed {kind} nets to fit at the {corner} corner")
            matrix = numpy.array(rows)
            r_targets = numpy.array(r_targets)
            c_targets = numpy.array(c_targets)
            share = matrix.sum(axis=0) / matrix.sum()
            held = [layer for index, layer in enumerate(routing) if share[index] < least_share]
            missing = [layer for layer in held if layer not in drawn]
            if missing:
                raise FitError(f"{corner} {kind}: {', '.join(missing)} too short to fit and without LEF values")
            r_held = numpy.zeros(len(r_targets))
            c_held = numpy.zeros(len(c_targets))
            for layer in held:
                index = routing.index(layer)
                r_held += matrix[:, index] * drawn[layer][0]
                c_held += matrix[:, index] * drawn[layer][1] * scale
            used = [index for index, layer in enumerate(routing) if share[index] >= least_share]
            layers = [routing[index] for index in used]
            fitted = matrix[:, used]
            r_values = least_squares(fitted, r_targets - r_held, layers)
            c_values = least_squares(fitted, c_targets - c_held, layers)
            negative = [layer for layer, r, c in zip(layers, r_values, c_values) if r <= 0 or c <= 0]
            if negative:
                raise FitError(f"{corner} {kind}: the fit gives no positive R or C on {', '.join(negative)}")
            r_all = dict(zip(layers, r_values))
            c_all = dict(zip(layers, c_values))
            for layer in held:
                r_all[layer] = drawn[layer][0]
                c_all[layer] = drawn[layer][1] * scale
            every = [layer for layer in routing if layer in r_all]
            columns = [routing.index(layer) for layer in every]
            results[corner, kind] = {
                "layers": every,
                "held": held,
                "scale": scale,
                "r": r_all,
                "c": c_all,
                "share": {layer: float(share[routing.index(layer)]) for layer in every},
                "length_um": float(matrix.sum()),
                "r_fit": residuals(matrix[:, columns], r_targets, numpy.array([r_all[layer] for layer in every])),
                "c_fit": residuals(matrix[:, columns], c_targets, numpy.array([c_all[layer] for layer in every])),
            }
    return results


# OUTPUT
# The router takes ohm and pF in kohm and pF per um, the session's units with IHP's Liberty.

def write_tcl(path, results, cuts, sources, command):
    scales = {corner: results[corner, "signal"]["scale"] for corner in CORNERS}
    lines = [
        "# Generated by scripts/fit_layer_rc.py; do not edit. Made with:",
        f"#   {command}",
        "# Fitted on these routed layouts and their sign-off extractions:",
    ]
    lines += [f"#   {source}" for source in sources]
    lines += [
        "# Layers in kohm and pF per um and vias in kohm, the session's units with IHP's Liberty.",
        "# Layers held at the LEF's values, too short to fit: "
        + ", ".join(results["slow", "signal"]["held"]) + ".",
        "",
        "namespace eval kit_rc {",
        "  variable cut_ohms {" + " ".join(f"{layer} {ohms:g}" for layer, ohms in cuts.items()) + "}",
        "  variable capacitance_scale {slow " + f"{scales['slow']:g} typ 1 fast {scales['fast']:g}" + "}",
        "}",
    ]
    for corner in CORNERS:
        signal = results[corner, "signal"]
        lines += ["", f"proc kit_rc::estimate_{corner} {{args}} {{"]
        for layer in signal["layers"]:
            lines.append(
                f"  set_layer_rc {{*}}$args -layer {layer} -resistance {signal['r'][layer] / 1e3:.5e} "
                f"-capacitance {signal['c'][layer]:.5e}"
            )
        for layer, ohms in cuts.items():
            if layer != "Cont":
                lines.append(f"  set_layer_rc {{*}}$args -via {layer} -resistance {ohms / 1e3:.5e}")
        for kind in ("signal", "clock"):
            values = results[corner, kind]
            r = sum(values["share"][layer] * values["r"][layer] for layer in values["layers"])
            c = sum(values["share"][layer] * values["c"][layer] for layer in values["layers"])
            lines.append(f"  set_wire_rc {{*}}$args -{kind} -resistance {r / 1e3:.5e} -capacitance {c:.5e}")
        lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_report(path, results, cuts):
    out = []
    for (corner, kind), values in results.items():
        out.append(f"{corner} {kind}: {values['r_fit']['nets']} nets, {values['length_um']:.0f} um of wire")
        out.append(f"  {'layer':<10} {'share':>6} {'R ohm/um':>10} {'C fF/um':>9}")
        for layer in values["layers"]:
            out.append(
                f"  {layer:<10} {values['share'][layer]:6.3f} {values['r'][layer]:10.4f} {values['c'][layer] * 1e3:9.4f}"
            )
        for label in ("r_fit", "c_fit"):
            fit_values = values[label]
            out.append(
                f"  {label[0].upper()} residual: rms {fit_values['rms_relative']:.3f}, median {fit_values['median_abs_relative']:.3f},"
                f" 95th percentile {fit_values['p95_abs_relative']:.3f} of each net's value; fitted total / extracted"
                f" {fit_values['total_ratio']:.4f}"
            )
    for corner in CORNERS:
        out.append(f"{corner} SPEF capacitance scale: {results[corner, 'signal']['scale']:g}")
    out.append("cut resistances held at (ohm): " + " ".join(f"{layer} {ohms:g}" for layer, ohms in cuts.items()))
    text = "\n".join(out) + "\n"
    Path(path).write_text(text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Fits per-layer wire RC to sign-off's extraction of routed layouts.")
    parser.add_argument("--lef", required=True, help="technology LEF (cut resistances and fixed vias)")
    parser.add_argument("--layout", nargs=4, action="append", required=True, metavar=("NAME", "DEF", "SLOW_SPEF", "FAST_SPEF"))
    parser.add_argument("--tcl", required=True, help="Tcl file to write")
    parser.add_argument("--report", required=True, help="residual report to write")
    parser.add_argument("--least-share", type=float, default=0.005,
                        help="share of wire length below which a layer keeps its LEF values (default 0.005)")
    parser.add_argument("--command", default=None, help="command line recorded in the Tcl header")
    args = parser.parse_args()
    try:
        routing, cuts, fixed, drawn = read_tech_lef(args.lef)
        layouts, sources = [], []
        for name, def_path, slow, fast in args.layout:
            for path in (def_path, slow, fast):
                if not Path(path).is_file():
                    raise FitError(f"{path}: no such file")
            layouts.append({
                "name": name,
                "def": read_def(def_path, routing, cuts, fixed),
                "spef": {"slow": read_spef(slow), "fast": read_spef(fast)},
            })
            sources.append(f"{name}: {Path(def_path).name}, {Path(slow).name}, {Path(fast).name}")
        results = fit(layouts, routing, cuts, drawn, ("signal", "clock"), args.least_share)
    except FitError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    command = args.command or " ".join(sys.argv)
    write_tcl(args.tcl, results, cuts, sources, command)
    print(write_report(args.report, results, cuts), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
