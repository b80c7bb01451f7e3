#!/usr/bin/env python3
import argparse
import re
import sys

# MASTER CLASSES
# The master decides every class but those of plain gates. The platform's tap step only
# cuts rows, so no master maps to tap and that class stays empty.
MASTER_CLASSES = [
    ("fill", r"sg13g2_fill_\d+"),
    ("decap", r"sg13g2_decap_\d+"),
    ("tap", None),
    ("diode", r"sg13g2_antennanp"),
    ("tie", r"sg13g2_tie(hi|lo)"),
    ("flop", r"sg13g2_(s?dfrbpq?|sdfbbp)_\d+"),
    ("sram", r"RM_IHPSG13_\w+"),
    ("gate", r"sg13g2_(inv|buf|dlygate4sd[123]|n?and[234]b?|n?or[234]b?|xn?or2|a21oi?|a221oi|a22oi|o21ai"
             r"|mux[24]|ebufn|einvn|s?lgcp)_\d+"),
]

# GATE CLASSES
# A gate is classed by the name that synthesis or the flow gave it, and exactly one
# pattern must match. Clock gates come from the RTL and count as logic, since the tree
# builder inserts none. Gates of logic cones that setup repair rebuilt (remap) carry the
# design's function and count as logic too.
GATE_CLASSES = [
    ("logic", r"_\d+_"),
    ("logic", r"remap\d+"),
    ("logic", r"[A-Za-z]\w*(\\\[\d+\\\])*\..+"),
    ("clock tree", r"clkbuf_\w+"),
    ("clock tree", r"sram_clock\d*"),
    ("clock tree", r"sram_clock_(root|buffer)_\d+(_\d+)?"),
    ("clock tree", r"\w+_clock_delay\d*"),
    ("port buffer", r"input\d+"),
    ("port buffer", r"input_(?!scan_clk\d)\w+\d+"),
    # The scan clock's pin buffer drives the clock muxes, so it counts with the tree.
    ("clock tree", r"input_scan_clk\d+"),
    ("port buffer", r"output\d+"),
    ("reset tree", r"reset_tree(_core|_axil)?_level\d+_\d+"),
    # The partition's reset pin buffer, which roots its reset tree
    ("reset tree", r"u_reset_buffer"),
    ("repair", r"rebuffer\d+"),
    ("repair", r"fanout\d+"),
    ("repair", r"load_slew\d+"),
    ("repair", r"max_cap\d+"),
    ("repair", r"max_length\d+"),
    ("repair", r"hold\d+"),
    ("wire", r"wire\d+"),
]

# SPARE CELLS
# The spare clusters and groups of the flow are named spare_<cluster>_<role>, whatever
# their master, and form a class of their own, tie cells included.
SPARE = r"spare_[csn]\d{2,}_\w+"

# PIN DIODES
# The top's layout puts a diode on each input pin's net and names it after the pin. These
# form a class of their own, apart from the diodes of antenna repair and the spares.
PIN_DIODE = r"pin_diode_\w+"

# Repair names a buffer on a long wire "wire", on clock nets and on signal nets alike,
# so the net decides for that name. A buffer or delay cell is in the clock tree exactly
# when it sits on a clock net, and a count that breaks this stops.
REPEATER = r"sg13g2_(buf|inv|dlygate4sd[123])_\d+"

ROWS = [
    ("logic", "Logic, clock gates included"),
    ("flop", "Scan flops"),
    ("clock tree", "Clock tree buffers"),
    ("reset tree", "Reset tree buffers"),
    ("repair", "Timing, electrical and hold repair"),
    ("port buffer", "Port buffers"),
    ("tie", "Tie cells"),
    ("spare", "Spare cells"),
    (None, "Cells"),
    ("fill", "Fill"),
    ("tap", "Tap"),
    ("decap", "Decap"),
    ("pin diode", "Pin antenna diodes"),
    ("diode", "Antenna repair diodes"),
    ("sram", "SRAM macros"),
    ("partition", "Partitions"),
]
CELL_CLASSES = ("logic", "flop", "clock tree", "reset tree", "repair", "port buffer", "tie", "spare")


class CountError(Exception):
    pass


def read_layout(path):
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not design or not section:
        raise CountError(f"{path}: no DESIGN line or COMPONENTS section")

    components = []
    for record in section.group(2).split(";"):
        words = record.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CountError(f"{path}: unparsed component record '{' '.join(words)[:80]}'")
        status = [word for word in words[3:] if word in ("PLACED", "FIXED", "COVER", "UNPLACED")]
        if status[:1] not in (["PLACED"], ["FIXED"], ["COVER"]):
            raise CountError(f"{path}: {words[1]} ({words[2]}) is not placed")
        components.append((words[1], words[2]))

    if len(components) != int(section.group(1)):
        raise CountError(f"{path}: COMPONENTS declares {section.group(1)}, read {len(components)}")

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        raise CountError(f"{path}: no NETS section")
    on_clock = set()
    for record in nets.group(1).split(";"):
        connections, _, options = record.partition(" + ")
        if re.search(r"\+ USE CLOCK\b", " + " + options):
            on_clock.update(inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", connections) if inst != "PIN")
    return design.group(1), components, on_clock


def classify(name, master, blocks, on_clock):
    if master in blocks:
        return "partition", "master " + master
    kinds = [kind for kind, pattern in MASTER_CLASSES if pattern and re.fullmatch(pattern, master)]
    if len(kinds) != 1:
        raise CountError(f"{name}: master {master} matches {len(kinds)} master classes")
    if re.fullmatch(SPARE, name):
        if kinds[0] not in ("tie", "diode", "flop", "gate"):
            raise CountError(f"{name}: spare of master {master}, class {kinds[0]}")
        return "spare", "name " + SPARE
    if re.fullmatch(PIN_DIODE, name):
        if kinds[0] != "diode":
            raise CountError(f"{name}: pin diode of master {master}, class {kinds[0]}")
        return "pin diode", "name " + PIN_DIODE
    if kinds[0] != "gate":
        return kinds[0], "master " + dict(MASTER_CLASSES)[kinds[0]]
    found = [(kind, pattern) for kind, pattern in GATE_CLASSES if re.fullmatch(pattern, name)]
    if len(found) != 1:
        raise CountError(f"{name}: gate {master} matches {len(found)} name patterns")
    kind, pattern = found[0]
    if kind == "wire":
        kind = "clock tree" if name in on_clock else "repair"
        pattern += " on a clock net" if name in on_clock else " on a signal net"
    if re.fullmatch(REPEATER, master) and (name in on_clock) != (kind == "clock tree"):
        raise CountError(f"{name}: {master} classed {kind} but {'on' if name in on_clock else 'off'} the clock nets")
    return kind, "name " + pattern


def count_level(path, components, on_clock, blocks):
    counts = dict.fromkeys([kind for kind, _ in ROWS if kind], 0)
    patterns = {}
    errors = []
    instances = {}
    for name, master in components:
        try:
            kind, pattern = classify(name, master, blocks, on_clock)
        except CountError as error:
            errors.append(str(error))
            continue
        counts[kind] += 1
        patterns[(kind, pattern)] = patterns.get((kind, pattern), 0) + 1
        if kind == "partition":
            instances[master] = instances.get(master, 0) + 1
    if errors:
        shown = "\n  ".join(errors[:20])
        raise CountError(f"{path}: {len(errors)} instances fall in no single class\n  {shown}")
    return counts, patterns, instances


def copies(design, nested, top):
    if design == top:
        return 1
    return sum(count * copies(parent, nested, top)
               for parent, children in nested.items() for child, count in children.items() if child == design)


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                                 for column, (cell, width) in enumerate(zip(row, widths))).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description="Placed instances of final layouts by class.")
    parser.add_argument("defs", nargs="+", help="final DEF of each level, in the order of the table's columns")
    parser.add_argument("--out", help="report file, else standard output")
    args = parser.parse_args()

    layouts = [read_layout(path) for path in args.defs]
    designs = [design for design, _, _ in layouts]
    if len(set(designs)) != len(designs):
        raise CountError(f"a level is given twice: {designs}")
    levels = {}
    for path, (design, components, on_clock) in zip(args.defs, layouts):
        levels[design] = count_level(path, components, on_clock, set(designs))

    # LEVEL MULTIPLICITY
    nested = {design: levels[design][2] for design in designs}
    tops = [design for design in designs if not any(design in children for children in nested.values())]
    if len(tops) != 1:
        raise CountError(f"expected one top level among {designs}, found {tops}")
    multiplicity = {design: copies(design, nested, tops[0]) for design in designs}
    if any(count == 0 for count in multiplicity.values()):
        raise CountError(f"a level is placed nowhere: {multiplicity}")

    # TABLES
    total_title = " + ".join(f"{multiplicity[design]} x {design}" if multiplicity[design] > 1 else design
                             for design in designs)
    header = ["Class"] + designs + [total_title]
    rows = []
    for kind, title in ROWS:
        values = []
        for design in designs:
            counts = levels[design][0]
            values.append(sum(counts[cell] for cell in CELL_CLASSES) if kind is None else counts[kind])
        total = sum(value * multiplicity[design] for value, design in zip(values, designs))
        rows.append([title] + [f"{value:,}" for value in values] + [f"{total:,}"])

    report = []
    for design, path in zip(designs, args.defs):
        report.append(f"{design}: {path}, placed {multiplicity[design]} time(s)")
    report += ["", rst_table(header, rows), "", "Instances per pattern"]
    for design in designs:
        for (kind, pattern), count in sorted(levels[design][1].items()):
            report.append(f"  {design:12} {kind:12} {count:7,}  {pattern}")

    text = "\n".join(report) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except (CountError, OSError) as error:
        sys.exit(f"FAIL: {error}")
