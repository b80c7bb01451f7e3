#!/usr/bin/env python3
import argparse
import re
import sys


def read_lef(path):
    macros = {}
    macro = None
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            if keyword == "MACRO":
                macro = {"size": None, "pins": {}, "obstructions": {}, "line": number}
                macros[words[1]] = macro
                section = None
            elif macro is None:
                continue
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"use": "SIGNAL", "direction": None, "shapes": {}}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
                layer = None
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    raise ValueError(f"{path}:{number}: a shape before any LAYER")
                target = pin["shapes"] if section == "pin" else macro["obstructions"] if section == "obs" else None
                if target is None:
                    raise ValueError(f"{path}:{number}: a shape outside a pin or OBS")
                numbers = [float(value) for value in words[1:] if re.fullmatch(r"-?[0-9.]+", value)]
                target.setdefault(layer, []).append(numbers)
            elif keyword == "END" and len(words) > 1 and words[1] in macros:
                macro = None
                section = None
            elif keyword == "END" and section == "pin" and len(words) > 1 and words[1] in macro["pins"]:
                section = None
            elif keyword == "END" and section == "obs" and len(words) == 1:
                section = None
    return macros


def netlist_ports(path, module):
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise ValueError(f"{path}: no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{index}]")
            else:
                ports.add(name)
    return ports


def covers(rectangles, width, height):
    # A full-size obstruction is what the router's bloated abstract writes on a used layer.
    for numbers in rectangles:
        if len(numbers) == 4:
            x1, y1, x2, y2 = numbers
            if min(x1, x2) <= 0 and min(y1, y2) <= 0 and max(x1, x2) >= width and max(y1, y2) >= height:
                return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Checks the pins, supply pins and obstructions of a block's LEF.")
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layer", action="append", required=True, help="a layer that the block routes")
    parser.add_argument("--power", action="append", default=[], help="a supply pin with USE POWER")
    parser.add_argument("--ground", action="append", default=[], help="a supply pin with USE GROUND")
    parser.add_argument("--netlist", help="Verilog netlist whose module ports must all be pins")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"Abstract {args.lef} of {args.macro}"]
    faults = []
    try:
        macros = read_lef(args.lef)
        ports = netlist_ports(args.netlist, args.macro) if args.netlist else None
    except (OSError, ValueError) as error:
        macros = {}
        faults.append(f"cannot read the inputs: {error}")
        ports = None

    macro = macros.get(args.macro)
    if macros and macro is None:
        faults.append(f"no macro {args.macro} (found {', '.join(sorted(macros)) or 'none'})")
    if macro is not None:
        if macro["size"] is None:
            faults.append("the macro has no SIZE")
            width = height = float("inf")
        else:
            width, height = macro["size"]
            lines.append(f"size {width} x {height} um, {len(macro['pins'])} pins")

        lines.append("")
        lines.append("obstructions:")
        for layer in args.layer:
            rectangles = macro["obstructions"].get(layer, [])
            if not rectangles:
                state = "none"
                faults.append(f"no obstruction on {layer}")
            elif covers(rectangles, width, height):
                state = f"{len(rectangles)} shapes, the whole block"
            else:
                state = f"{len(rectangles)} shapes"
            lines.append(f"  {layer:<10} {state}")
        for layer in sorted(set(macro["obstructions"]) - set(args.layer)):
            lines.append(f"  {layer:<10} {len(macro['obstructions'][layer])} shapes, on a layer the block does not route")

        lines.append("")
        lines.append("supply pins:")
        for name, use in [(name, "POWER") for name in args.power] + [(name, "GROUND") for name in args.ground]:
            pin = macro["pins"].get(name)
            if pin is None:
                faults.append(f"no supply pin {name}")
                lines.append(f"  {name:<10} missing")
                continue
            shapes = sum(len(rectangles) for rectangles in pin["shapes"].values())
            layers = ", ".join(sorted(pin["shapes"])) or "no layer"
            lines.append(f"  {name:<10} USE {pin['use']}, {shapes} shapes on {layers}")
            if pin["use"] != use:
                faults.append(f"supply pin {name} has USE {pin['use']}, not {use}")
            if shapes == 0:
                faults.append(f"supply pin {name} has no shapes")

        if ports is not None:
            signal_pins = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
            missing = sorted(ports - signal_pins)
            extra = sorted(signal_pins - ports)
            empty = sorted(name for name in signal_pins & ports if not macro["pins"][name]["shapes"])
            lines.append("")
            lines.append(f"signal pins: {len(signal_pins)}, netlist ports: {len(ports)}")
            for name in missing[:10]:
                faults.append(f"netlist port {name} has no pin")
            if len(missing) > 10:
                faults.append(f"and {len(missing) - 10} more netlist ports without a pin")
            for name in extra[:10]:
                faults.append(f"pin {name} is no port of the netlist")
            for name in empty[:10]:
                faults.append(f"pin {name} has no shapes")

    lines.append("")
    if faults:
        lines.append(f"FAIL: {len(faults)} faults")
        lines.extend(f"  {fault}" for fault in faults)
    else:
        lines.append("PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(args.report, "w") as handle:
        handle.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
