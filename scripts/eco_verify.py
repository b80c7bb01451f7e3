#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402
import eco_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Compares the netlist of an ECO's layout with the changed RTL's "
                                                 "netlist, register by register, the spares under the names they took")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the changed layout")
    parser.add_argument("--rename", required=True, help="spare instance and the register or clock gate it stands for")
    parser.add_argument("--ignore-port", action="append", default=[], help="output port that scan wiring drives")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    cells = eco_netlist.read_liberty(args.liberty)
    reference = eco_cones.Design("reference", eco_netlist.read_netlist(args.reference, cells, args.top), cells)
    netlist = eco_netlist.read_netlist(args.layout, cells, args.top)

    # SPARES
    # A used spare flop takes its register's name, and its clock gate that of the new
    # gate it stands for. Otherwise the spare gate stands for an old gate, whose enable
    # and clock it must share, or it is always enabled, with its clock on the root.
    renamed = 0
    aliases = {}
    pairs = []
    enabled = []
    with open(args.rename) as handle:
        for line in handle:
            if not line.strip():
                continue
            kind, spare, name = line.rstrip("\n").split("\t")
            if kind in ("flop", "gate"):
                instance = netlist.instances.pop(spare, None)
                if instance is None:
                    print(f"FAIL: the layout netlist has no {spare}")
                    return 1
                instance.name = name
                netlist.instances[name] = instance
                renamed += 1
            elif kind == "alias":
                aliases[f"{spare}/GCLK"] = f"{name}/GCLK"
                pairs += [(f"{name}/GATE", f"{spare}/GATE"), (f"{name}/CLK", f"{spare}/CLK")]
            elif kind == "enabled":
                aliases[f"{spare}/GCLK"] = name
                enabled.append((spare, name))
            else:
                print(f"FAIL: {args.rename} has a line of kind {kind}")
                return 1
    layout = eco_cones.Design("layout", netlist, cells, aliases)
    faults = []
    for spare, root in enabled:
        pins = netlist.instances[spare].pins
        if layout.structure(pins.get("GATE", "1'b0")) != ("const", 1):
            faults.append(f"{spare} stands for an open gate, but its enable is not held high")
        if layout.structure(pins.get("CLK", "1'b0")) != ("boundary", root):
            faults.append(f"{spare} stands for an open gate on {root}, but its clock comes from elsewhere")

    # The RTL ties the scan outputs, which the chains drive in layout. A point that only
    # the layout has belongs to a spare, a scan pin or a buffer, and is not compared.
    reference_points = {key: net for key, net in reference.points().items()
                        if not any(key.startswith(f"port:{port}") for port in args.ignore_port)}
    layout_points = layout.points()
    missing = sorted(key for key in reference_points if key not in layout_points)
    comparisons = [(key, key) for key in sorted(reference_points) if key in layout_points]
    comparisons += [(reference_key, layout_key) for reference_key, layout_key in pairs
                    if reference_key in reference_points and layout_key in layout_points]
    differ = []
    unsure = []
    same_structure = 0
    for reference_key, layout_key in comparisons:
        net, placed = reference_points[reference_key], layout_points[layout_key]
        if reference.structure(net) == layout.structure(placed):
            same_structure += 1
        elif reference.signature(net) != layout.signature(placed):
            differ.append(layout_key)
        else:
            unsure.append((reference_key, layout_key))
    try:
        proved = eco_cones.prove([(reference_points[first], layout_points[second], False) for first, second in unsure],
                                 reference, layout, args.work, args.yosys, args.abc, "verify")
    except eco_cones.Failure as error:
        print(f"FAIL: {error}")
        return 1
    differ += [second for index, (first, second) in enumerate(unsure) if index not in proved]

    compared = len(comparisons)
    lines = [f"{args.layout} against {args.reference}, {renamed} spares under the names they took",
             f"points compared: {compared}, equal by structure: {same_structure}, "
             f"proved equal: {len(proved)}, different: {len(differ)}, missing from the layout: {len(missing)}"]
    lines += [f"  different: {key}" for key in sorted(differ)]
    lines += [f"  missing: {key}" for key in missing]
    lines += [f"  {fault}" for fault in faults]
    failed = differ or missing or faults
    lines.append("FAIL" if failed else "PASS")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
