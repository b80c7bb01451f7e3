#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="The mapped cone of an ECO as one line a gate")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--allow", action="append", required=True, help="cell that a spare provides")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = eco_netlist.read_liberty([args.liberty])
    netlist = eco_netlist.read_netlist(args.netlist, cells, "eco_cone")
    lines = []
    counts = {}
    for instance in sorted(netlist.instances.values(), key=lambda inst: inst.name):
        cell = cells[instance.cell]
        if instance.cell not in args.allow:
            print(f"FAIL: the mapped cone uses {instance.cell} ({instance.name}), which no spare provides")
            return 1
        outputs = [pin for pin in cell.outputs if pin in instance.pins]
        if len(outputs) != 1:
            print(f"FAIL: {instance.name} drives {len(outputs)} nets")
            return 1
        fields = [instance.name, instance.cell, outputs[0], instance.pins[outputs[0]]]
        fields += [pin + "=" + instance.pins.get(pin, "1'b0") for pin in cell.inputs]
        lines.append("\t".join(fields))
        counts[instance.cell] = counts.get(instance.cell, 0) + 1
    for target, source in netlist.assigns:
        lines.append("\t".join(["-", "assign", "", target, f"A={source}"]))
    with open(args.out, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    print("mapped cone: " + (", ".join(f"{count} {cell}" for cell, count in sorted(counts.items())) or "no gates") +
          f", {len(netlist.assigns)} direct connections")
    return 0


if __name__ == "__main__":
    sys.exit(main())
