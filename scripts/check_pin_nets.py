#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

DIODE_MASTER = "sg13g2_antennanp"


class LayoutError(Exception):
    pass


def diode_name(pin):
    return "pin_diode_" + re.sub(r"[][]", "_", pin)


def plain(name):
    return name.replace("\\", "")


def section(text, name, path):
    found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.S | re.M)
    if not found:
        raise LayoutError(f"{path}: no {name} section")
    return int(found.group(1)), found.group(2)


def records(body, count, name, path):
    items = [record.split() for record in body.split(";")]
    items = [words for words in items if words]
    for words in items:
        if words[0] != "-" or len(words) < 2:
            raise LayoutError(f"{path}: unparsed {name} record '{' '.join(words)[:80]}'")
    if len(items) != count:
        raise LayoutError(f"{path}: {name} declares {count}, read {len(items)}")
    return items


# LAYOUT
def read_layout(path):
    text = open(path).read()
    if not re.search(r"^DESIGN \S+ ;", text, re.M):
        raise LayoutError(f"{path}: no DESIGN line")

    masters = {}
    count, body = section(text, "COMPONENTS", path)
    for words in records(body, count, "COMPONENTS", path):
        if len(words) < 3:
            raise LayoutError(f"{path}: component {words[1]} has no master")
        masters[plain(words[1])] = words[2]

    inputs = {}
    count, body = section(text, "PINS", path)
    for words in records(body, count, "PINS", path):
        record = " ".join(words)
        net = re.search(r"\+ NET (\S+)", record)
        direction = re.search(r"\+ DIRECTION (\w+)", record)
        use = re.search(r"\+ USE (\w+)", record)
        if not net or not direction:
            raise LayoutError(f"{path}: pin {words[1]} has no NET or DIRECTION")
        if direction.group(1) == "INPUT" and (not use or use.group(1) == "SIGNAL"):
            inputs[plain(words[1])] = plain(net.group(1))

    nets = {}
    clocks = set()
    count, body = section(text, "NETS", path)
    for words in records(body, count, "NETS", path):
        connections, _, options = " ".join(words[2:]).partition(" + ")
        pairs = re.findall(r"\( (\S+) (\S+) \)", connections)
        if re.sub(r"\( \S+ \S+ \)", "", connections).strip():
            raise LayoutError(f"{path}: unparsed connections of net {words[1]}")
        nets[plain(words[1])] = [(plain(inst), pin) for inst, pin in pairs]
        if re.search(r"\bUSE CLOCK\b", "+ " + options):
            clocks.add(plain(words[1]))
    if not inputs:
        raise LayoutError(f"{path}: no input pin")
    return masters, inputs, nets, clocks


# CHECK
# An input pin's net holds the pin, the pin's own diode and one cell input at most, its
# port buffer. A clock pin has no port buffer, so its net (USE CLOCK) may reach several
# cells of the clock. A net that reaches no cell holds the pin and its diode alone.
def check(masters, inputs, nets, clocks):
    net_of_diode = {}
    for net, pairs in nets.items():
        for inst, pin in pairs:
            if inst != "PIN" and inst.startswith("pin_diode_"):
                net_of_diode[inst] = net

    faults = []
    shapes = Counter()
    no_load = []
    other_loads = []
    for pin, net in sorted(inputs.items()):
        pairs = nets.get(net)
        if pairs is None:
            faults.append(f"{pin}: net {net} is not in NETS")
            continue
        ports = [name for inst, name in pairs if inst == "PIN"]
        cells = [(inst, name) for inst, name in pairs if inst != "PIN"]
        diode = diode_name(pin)
        diodes = [(inst, name) for inst, name in cells if masters.get(inst) == DIODE_MASTER]
        loads = [(inst, name) for inst, name in cells if masters.get(inst) != DIODE_MASTER]
        unknown = [inst for inst, _ in cells if inst not in masters]

        found = []
        if ports != [pin]:
            found.append(f"pins {' '.join(ports)} on the net")
        if unknown:
            found.append(f"instances without a component: {' '.join(unknown)}")
        if (diode, "A") not in diodes:
            where = net_of_diode.get(diode)
            if diode in masters and masters[diode] != DIODE_MASTER:
                found.append(f"{diode} is a {masters[diode]}, not a {DIODE_MASTER}")
            elif where and where != net:
                found.append(f"{diode} is on net {where}, not on the pin's net")
            else:
                found.append(f"no {diode} on the net")
        extra = [f"{inst} ({masters.get(inst)})" for inst, name in diodes if (inst, name) != (diode, "A")]
        if extra:
            found.append(f"other diodes on the net: {' '.join(extra)}")
        if len(loads) > 1 and net not in clocks:
            found.append(f"{len(loads)} cell inputs: " + " ".join(f"{inst}/{name} ({masters.get(inst)})"
                                                                 for inst, name in loads[:6]))
        if found:
            faults.append(f"{pin}: " + "; ".join(found))
            continue

        if loads:
            cells = ", ".join(sorted(f"{masters[inst]}/{name}" for inst, name in loads))
            shapes[f"pin, diode, {cells}{' (clock)' if net in clocks else ''}"] += 1
            if net in clocks or not masters[loads[0][0]].startswith("sg13g2_buf_"):
                other_loads.append(f"{pin} ({cells})")
        else:
            shapes["pin, diode, no cell"] += 1
            no_load.append(pin)

    # Every pin diode belongs to an input pin of that name.
    owners = {diode_name(pin) for pin in inputs}
    for inst, master in sorted(masters.items()):
        if inst.startswith("pin_diode_") and inst not in owners:
            faults.append(f"{inst} ({master}): no input pin of that name")
    return faults, shapes, no_load, other_loads


def main():
    parser = argparse.ArgumentParser(description="Nets of the input pins of a routed layout: each holds its pin, "
                                                 "the pin's diode and one cell input at most.")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--report", help="report file, else standard output alone")
    args = parser.parse_args()

    try:
        masters, inputs, nets, clocks = read_layout(args.def_file)
    except (LayoutError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    faults, shapes, no_load, other_loads = check(masters, inputs, nets, clocks)

    lines = [f"Input pin nets of {args.def_file}", f"{len(inputs)} input pins", ""]
    for shape, count in shapes.most_common():
        lines.append(f"{count:6}  {shape}")
    if no_load:
        lines += ["", f"Pins that reach no cell: {' '.join(no_load)}"]
    if other_loads:
        lines += ["", f"Clock pins and pins whose cell is not a buffer: {' '.join(other_loads)}"]
    lines.append("")
    for fault in faults:
        lines.append(f"FAIL: {fault}")
    if faults:
        lines.append(f"{len(faults)} {'fault' if len(faults) == 1 else 'faults'} on the {len(inputs)} input pins "
                     f"and their diodes")
    else:
        lines.append(f"PASS: each of the {len(inputs)} input pins holds its diode and, but for the clocks, one cell "
                     f"input at most")
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
