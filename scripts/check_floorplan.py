#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import sys

# The outline is fixed and timing closure may add cells, so utilization is reported and
# only the outline is held.
OUTLINE = (1330.56, 665.28)    # um, core fixed at RTL freeze
DIE = (1340.16, 680.40)        # um, die around that core
CHANNEL = (90.0, 110.0)        # um between the SRAMs' pin edges
LEAST_HALO = 5.0               # um kept free of cells around a macro
CHAINS = 8
LONGEST_CHAIN = 500
RECORD_SHARE = 0.75            # rec_ pins lie in the east quarter of the south edge
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
SETTINGS = {"CORE_WIDTH": f"{OUTLINE[0]:.2f}", "CORE_HEIGHT": f"{OUTLINE[1]:.2f}", "SCAN_CHAINS": str(CHAINS),
            "MIN_ROUTING_LAYER": "Metal2", "MAX_ROUTING_LAYER": "TopMetal1"}
EXCLUDED_CELLS = re.compile(r"sg13g2_(fill|decap)_")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
PLAIN_FLOP = re.compile(r"sg13g2_dfrbpq?_\d+$")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")


def read_lef_sizes(paths):
    """{master: (width, height, class)} in microns."""
    sizes = {}
    for path in paths:
        master = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master, width, height, kind = words[1], 0.0, 0.0, ""
            elif master and words[:1] == ["CLASS"]:
                kind = words[1]
            elif master and words[:1] == ["SIZE"]:
                width, height = float(words[1]), float(words[3])
            elif master and words[:2] == ["END", master]:
                sizes[master] = (width, height, kind)
                master = None
    return sizes


def sections(text):
    """{name: body} of the DEF sections that the checks read."""
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def read_def(path):
    text = open(path, errors="replace").read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) ", text, re.M)]
    parts = sections(text)

    components = {}
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", parts["COMPONENTS"]):
        components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)

    pins = collections.defaultdict(list)
    for block in re.split(r"\n\s*- ", parts["PINS"])[1:]:
        name = block.split()[0]
        layers = re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", block)
        for layer, x0, y0, x1, y1 in layers:
            for px, py in places[:1]:
                centre_x = (float(px) + (float(x0) + float(x1)) / 2) / units
                centre_y = (float(py) + (float(y0) + float(y1)) / 2) / units
                pins[name].append((layer, centre_x, centre_y))

    nets = {}
    for block in re.split(r"\n\s*- ", parts["NETS"])[1:]:
        name = block.split()[0].replace("\\", "")
        nets[name] = [(owner.replace("\\", ""), pin) for owner, pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])]

    special_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", parts["SPECIALNETS"]))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers}


def check_outline(design, sizes, stage, faults):
    rows = design["rows"]
    core_x0 = min(x for x, _, _, _ in rows)
    core_y0 = min(y for _, y, _, _ in rows)
    core_x1 = max(x + count * step for x, _, count, step in rows)
    core_y1 = max(y for _, y, _, _ in rows) + 3.78
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    cell_area = macro_area = 0.0
    for master, _, _, _ in design["components"].values():
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            macro_area += width * height
        elif not EXCLUDED_CELLS.match(master):
            cell_area += width * height
    utilization = 100.0 * cell_area / (core_area - macro_area)
    print(f"{stage} utilization {utilization:.1f}%, reported and not held (cells {cell_area:.0f} um2, "
          f"core less macros {core_area - macro_area:.0f} um2)")

    core_size = (core_x1 - core_x0, core_y1 - core_y0)
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_size = (die_x1 - die_x0, die_y1 - die_y0)
    print(f"core {core_size[0]:.2f} x {core_size[1]:.2f} um, die {die_size[0]:.2f} x {die_size[1]:.2f} um")
    if any(abs(size - frozen) > 0.005 for size, frozen in zip(core_size, OUTLINE)):
        faults.append(f"core {core_size[0]:.2f} x {core_size[1]:.2f} um is not the frozen {OUTLINE[0]:.2f} x {OUTLINE[1]:.2f} um")
    if any(abs(size - frozen) > 0.005 for size, frozen in zip(die_size, DIE)):
        faults.append(f"die {die_size[0]:.2f} x {die_size[1]:.2f} um is not the frozen {DIE[0]:.2f} x {DIE[1]:.2f} um")
    return core_x0, core_y0, core_x1, core_y1


def check_macros(design, sizes, core, halo, faults):
    macros = sorted(((x, y, name, master, orient) for name, (master, x, y, orient) in design["components"].items()
                     if sizes[master][2] == "BLOCK"), key=lambda item: item[1])
    if len(macros) != 2:
        faults.append(f"{len(macros)} macros found, the plan has two SRAMs")
        return macros
    (south_x, south_y, south, master, south_orient), (north_x, north_y, north, _, north_orient) = macros
    width, height, _ = sizes[master]
    # A macro's pins lie on its bottom edge, so the south one is flipped (FS) and the north one upright (N).
    if south_orient != "FS" or north_orient != "N":
        faults.append(f"SRAM orientations {south_orient} (south) and {north_orient} (north) do not face the pins to the channel")
    for x, name in ((south_x, south), (north_x, north)):
        if x - core[0] > halo + 1.0:
            faults.append(f"{name} stands {x - core[0]:.1f} um from the west edge of the core")
    channel = north_y - (south_y + height)
    print(f"SRAM channel {channel:.1f} um, halo {halo:g} um")
    if not CHANNEL[0] <= channel <= CHANNEL[1]:
        faults.append(f"channel between the SRAMs is {channel:.1f} um, not {CHANNEL[0]:g} to {CHANNEL[1]:g}")
    if halo < LEAST_HALO:
        faults.append(f"macro halo {halo:g} um is under {LEAST_HALO:g} um")
    for x, y, name, master, _ in macros:
        x0, y0, x1, y1 = x - halo, y - halo, x + width + halo, y + height + halo
        inside = [cell for cell, (cell_master, cx, cy, _) in design["components"].items()
                  if sizes[cell_master][2] != "BLOCK"
                  and cx < x1 and cx + sizes[cell_master][0] > x0 and cy < y1 and cy + sizes[cell_master][1] > y0]
        if inside:
            faults.append(f"{len(inside)} cells lie inside the keep-out of {name}, such as {inside[0]}")
    return macros


def check_pins(design, faults):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    wrong, layers = [], set()
    for name, shapes in design["pins"].items():
        for layer, x, y in shapes:
            layers.add(layer)
            if name in ("VDD", "VSS"):
                continue
            if name.startswith("det_"):
                side_ok = abs(y - die_y1) < 1.0
            else:
                side_ok = abs(y - die_y0) < 1.0
            if name.startswith("rec_"):
                side_ok = side_ok and x >= die_x0 + RECORD_SHARE * (die_x1 - die_x0)
            if not side_ok:
                wrong.append(f"{name} at ({x:.1f}, {y:.1f})")
    if wrong:
        faults.append(f"{len(wrong)} pins on the wrong side or stretch, such as {wrong[0]}")
    for name in ("VDD", "VSS"):
        supply_layers = {layer for layer, _, _ in design["pins"].get(name, [])}
        if supply_layers != {"TopMetal1"}:
            faults.append(f"supply pins of {name} are on {sorted(supply_layers) or 'no layer'}, not TopMetal1 alone")
    if stray := layers - set(SIGNAL_LAYERS):
        faults.append(f"pins on layers outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}: {sorted(stray)}")
    if stray := design["special_layers"] - set(("Metal1",) + SIGNAL_LAYERS):
        faults.append(f"supply wires above TopMetal1: {sorted(stray)}")


def check_supply_symmetry(design, faults):
    die_x0, _, die_x1, _ = design["die"]
    centre = (die_x0 + die_x1) / 2
    for name in ("VDD", "VSS"):
        xs = sorted(round(x, 2) for layer, x, _ in design["pins"].get(name, []) if layer == "TopMetal1")
        mirrored = sorted(round(2 * centre - x, 2) for x in xs)
        if xs != mirrored:
            faults.append(f"TopMetal1 straps of {name} are not symmetric about x = {centre:.2f} um")
    vdd = {round(x, 2) for _, x, _ in design["pins"].get("VDD", [])}
    vss = {round(x, 2) for _, x, _ in design["pins"].get("VSS", [])}
    if vdd & vss:
        faults.append("a VDD and a VSS strap share an x position")


def follow_chain(design, start):
    """The scan flops from PIN start to the scan output that ends the chain, through the
    buffers and inverters that repair puts on scan nets; (flops, end pin)."""
    loads = collections.defaultdict(list)
    output_net = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            loads[net].append((owner, pin))
            if pin in ("Q", "X", "Y"):
                output_net[owner] = net
    net = next((name for name, pins in design["nets"].items() if ("PIN", start) in pins), None)
    flops, seen = [], set()
    while net:
        reached, frontier = None, [net]
        while frontier and not reached:
            next_frontier = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                pins = loads[current]
                scan_inputs = [owner for owner, pin in pins if pin == "SCD"]
                ends = [pin for owner, pin in pins if owner == "PIN" and pin.startswith("scan_out")]
                if scan_inputs:
                    reached = ("flop", scan_inputs[0])
                    break
                if ends:
                    reached = ("end", ends[0])
                    break
                next_frontier += [output_net[owner] for owner, pin in pins if pin == "A" and owner in output_net
                                  and REPEATER.match(design["components"].get(owner, ("",))[0])]
            frontier = next_frontier
        if not reached:
            return flops, None
        kind, name = reached
        if kind == "end":
            return flops, name
        flops.append(name)
        net = output_net.get(name)
    return flops, None


def check_scan(design, first_stage, faults):
    masters = collections.Counter(master for master, _, _, _ in design["components"].values())
    plain = sum(count for master, count in masters.items() if PLAIN_FLOP.match(master))
    scan = sum(count for master, count in masters.items() if SCAN_FLOP.match(master))
    if plain:
        faults.append(f"{plain} flops are not swapped for scan flops")
    lengths, chained = [], set()
    for chain in range(CHAINS):
        flops, end = follow_chain(design, f"scan_in[{chain}]")
        lengths.append(len(flops))
        chained.update(flops)
        if end != f"scan_out[{chain}]":
            faults.append(f"chain {chain} from scan_in[{chain}] ends at {end or 'no scan output'}")
        if len(flops) > LONGEST_CHAIN:
            faults.append(f"chain {chain} holds {len(flops)} flops, over {LONGEST_CHAIN}")
        if flops and fnmatch.fnmatchcase(flops[-1], first_stage):
            faults.append(f"chain {chain} ends on the synchronizer stage {flops[-1]}")
    print(f"scan flops {scan}, plain flops {plain}, chains {', '.join(map(str, lengths))}")
    if len(chained) != scan:
        faults.append(f"{scan - len(chained)} scan flops are on no chain")


def check_settings(faults):
    for name, wanted in SETTINGS.items():
        value = os.environ.get(name)
        if value != wanted:
            faults.append(f"flow setting {name} is {value!r}, the plan wants {wanted}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed partition (DEF) and the flow's "
                                     "settings to the frozen outline and the scan targets, and reports its "
                                     "utilization.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--routed", action="store_true", help="the DEF is the routed partition")
    parser.add_argument("--halo", type=float, default=float(os.environ.get("MACRO_HALO", "0")))
    parser.add_argument("--first-stage", default=os.environ.get("SCAN_FIRST_STAGE", "*.stage1*"),
                        help="name pattern of a synchronizer's first stage")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    unknown = {master for master, _, _, _ in design["components"].values()} - sizes.keys()
    if unknown:
        sys.exit(f"FAIL: no LEF for {sorted(unknown)[:3]}")
    faults = []
    check_settings(faults)
    core = check_outline(design, sizes, "routed" if args.routed else "placed", faults)
    check_macros(design, sizes, core, args.halo, faults)
    check_pins(design, faults)
    check_supply_symmetry(design, faults)
    check_scan(design, args.first_stage, faults)
    for fault in faults:
        print(f"fault: {fault}")
    print(f"{'FAIL' if faults else 'PASS'}: {len(faults)} faults in {args.def_file}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
