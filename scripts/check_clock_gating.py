#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

FLOP_CELL = re.compile(r"^sg13g2_s?df\w+$")
BUFFER_CELL = re.compile(r"^sg13g2_buf_\d+$")
# The top's clock tree builder also drives clock nets with pairs of inverters.
INVERTER_CELL = re.compile(r"^sg13g2_inv_\d+$")

# Escaped names run to the next white space and may hold any other character.
PIECE = re.compile(r"\\\S*\s|;|[^;\\]+")
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s*(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def bits(text):
    """Nets of a connection, most significant bit first."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


def statements(text):
    current = []
    for piece in PIECE.finditer(text):
        if piece.group(0) == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(piece.group(0))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name: (direction, msb, lsb)
        self.instances = []   # (cell, name, {pin: connection text})
        self.assigns = []     # (target, source)

    def port_bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, re.S):
        module = Module(net_name(match.group(1)))
        body = match.group(2)
        header_end = body.find(";")
        for line in statements(body[header_end + 1:]):
            if not line:
                continue
            declaration = DECLARATION.match(line)
            if declaration:
                direction, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    module.ports[net_name(name)] = (direction, None if msb is None else int(msb),
                                                    None if lsb is None else int(lsb))
                continue
            if re.match(r"^(wire|reg|supply0|supply1)\b", line):
                continue
            assign = ASSIGN.match(line)
            if assign:
                module.assigns.append((net_name(assign.group(1)), net_name(assign.group(2))))
                continue
            instance = INSTANCE.match(line)
            if not instance:
                raise ValueError(f"{path}: statement not understood: {line[:80]}")
            pins = dict(CONNECTION.findall(instance.group(3)))
            module.instances.append((net_name(instance.group(1)), net_name(instance.group(2)), pins))
        modules[module.name] = module
    return modules


def flops_by_gates(module, gate_cell):
    """Flop names of the module by the number of clock gates ahead of them (0 for none)."""
    drivers = {}
    for cell, name, pins in module.instances:
        if re.fullmatch(gate_cell, cell) and "GCLK" in pins:
            drivers[net_name(pins["GCLK"])] = ("gate", net_name(pins["CLK"]) if "CLK" in pins else None)
        elif BUFFER_CELL.match(cell) and "X" in pins and "A" in pins:
            drivers[net_name(pins["X"])] = ("buffer", net_name(pins["A"]))
        elif INVERTER_CELL.match(cell) and "Y" in pins and "A" in pins:
            drivers[net_name(pins["Y"])] = ("buffer", net_name(pins["A"]))
    for target, source in module.assigns:
        drivers[target] = ("buffer", source)

    def gates_ahead(net):
        count = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            kind, source = drivers.get(net, (None, None))
            count += kind == "gate"
            net = source
        return count

    depths = {}
    for cell, name, pins in module.instances:
        if FLOP_CELL.match(cell):
            depths.setdefault(gates_ahead(net_name(pins["CLK"]) if "CLK" in pins else None), []).append(name)
    return depths


def unit_of(name):
    return re.split(r"[.$\[]", name, maxsplit=1)[0]


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind clock gates, per level.")
    parser.add_argument("--level", nargs=2, action="append", metavar=("MODULE", "NETLIST"), required=True)
    parser.add_argument("--gate-cell", default=r"sg13g2_slgcp_\d+", help="clock-gate cell, a pattern")
    parser.add_argument("--limit", type=float, default=92.0, help="lowest share of gated flops, percent")
    parser.add_argument("--report", help="copy of the results")
    args = parser.parse_args()

    lines = []
    failed = False
    for module_name, path in args.level:
        try:
            modules = read_netlist(path)
        except (OSError, ValueError) as error:
            lines.append(f"FAIL {module_name}: cannot read {path}: {error}")
            failed = True
            continue
        if module_name not in modules:
            lines.append(f"FAIL {module_name}: no such module in {path}")
            failed = True
            continue
        depths = flops_by_gates(modules[module_name], args.gate_cell)
        ungated = depths.pop(0, [])
        gated = sum(len(names) for names in depths.values())
        total = gated + len(ungated)
        if total == 0:
            lines.append(f"FAIL {module_name}: no flops in {path}")
            failed = True
            continue
        share = 100.0 * gated / total
        verdict = "PASS" if share >= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{verdict} {module_name}: {gated} of {total} flops behind clock gates, "
                     f"{share:.1f}% (limit {args.limit:g}%), {path}")
        for depth in sorted(depths):
            lines.append(f"  {len(depths[depth]):5d} behind {depth} gate{'s' if depth > 1 else ''}")
        for unit, count in sorted(Counter(unit_of(name) for name in ungated).items(),
                                  key=lambda item: (-item[1], item[0])):
            lines.append(f"  {count:5d} ungated in {unit}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
