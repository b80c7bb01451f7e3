#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+|\s+', re.S)
SLEW_VARIABLES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}
LOAD_VARIABLES = {"total_output_net_capacitance"}
DELAY_TABLES = {"cell_rise", "cell_fall"}
TRANSITION_TABLES = {"rise_transition", "fall_transition"}
CONSTRAINT_TABLES = {"rise_constraint", "fall_constraint"}
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
LOAD_UNITS = {"ff": 1e-3, "pf": 1.0}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# LIBERTY READER
def tokens(text, path):
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        count = token.count("\n")
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            line += count
            continue
        yield token, line
        line += count
    if position != len(text):
        if text[position] == '"':
            raise LibertyError(f"{path}:{line}: a string has no end")
        raise LibertyError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == '"' and word[-1] == '"' else word


def parse(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error.strerror}")
    stream = list(tokens(text, path))
    root = Group("file", [], 1)
    stack = [root]
    at = 0

    def take(expected=None):
        nonlocal at
        if at >= len(stream):
            raise LibertyError(f"{path}: ends inside group {stack[-1].kind} of line {stack[-1].line}")
        token, line = stream[at]
        if expected is not None and token != expected:
            raise LibertyError(f"{path}:{line}: '{expected}' expected, found '{token}'")
        at += 1
        return token, line

    while at < len(stream):
        token, line = take()
        if token == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path}:{line}: '}}' without a group")
            stack.pop()
            continue
        if token in "(){}:;,":
            raise LibertyError(f"{path}:{line}: a name expected, found '{token}'")
        following, _ = take()
        if following == ":":
            words = []
            while at < len(stream) and stream[at][0] not in (";", "}"):
                words.append(take()[0])
            if at < len(stream) and stream[at][0] == ";":
                take()
            stack[-1].attributes[token] = unquote(" ".join(words))
        elif following == "(":
            args = []
            word = []
            while True:
                part, part_line = take()
                if part == ")":
                    break
                if part == ",":
                    args.append(" ".join(word))
                    word = []
                elif part in "(){};:":
                    raise LibertyError(f"{path}:{part_line}: '{part}' inside the arguments of {token}")
                else:
                    word.append(unquote(part))
            if word:
                args.append(" ".join(word))
            if at < len(stream) and stream[at][0] == "{":
                take()
                group = Group(token, args, line)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                if at < len(stream) and stream[at][0] == ";":
                    take()
                stack[-1].attributes[token] = args
        else:
            raise LibertyError(f"{path}:{line}: ':' or '(' expected after {token}, found '{following}'")
    if len(stack) != 1:
        raise LibertyError(f"{path}: ends inside group {stack[-1].kind} of line {stack[-1].line}")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups, not one")
    return libraries[0]


def numbers(args, path, line):
    try:
        return [float(value) for arg in args for value in arg.replace(" ", "").split(",") if value]
    except ValueError:
        raise LibertyError(f"{path}:{line}: a table holds a value that is no number")


# TABLES
def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


class Library:
    def __init__(self, path, slew_ns, load_pf):
        self.path = path
        group = parse(path)
        self.name = group.args[0] if group.args else "?"
        unit = group.attributes.get("time_unit", "1ns").replace(" ", "").lower()
        if unit not in TIME_UNITS:
            raise LibertyError(f"{path}: time_unit {unit} is not understood")
        self.to_ps = TIME_UNITS[unit]
        load = group.attributes.get("capacitive_load_unit", ["1", "pf"])
        if not isinstance(load, list) or len(load) != 2 or load[1].lower() not in LOAD_UNITS:
            raise LibertyError(f"{path}: capacitive_load_unit {load} is not understood")
        self.load_unit_pf = float(load[0]) * LOAD_UNITS[load[1].lower()]
        self.slew = slew_ns * 1000.0 / self.to_ps
        self.load = load_pf / self.load_unit_pf
        self.templates = {}
        for template in group.children("lu_table_template"):
            variables = [template.attributes.get(f"variable_{index}") for index in (1, 2, 3)]
            indices = [numbers(template.attributes[f"index_{index}"], path, template.line)
                       if f"index_{index}" in template.attributes else None for index in (1, 2, 3)]
            self.templates[template.args[0]] = (variables, indices)
        self.cells = {}
        for cell in group.children("cell"):
            self.cells[cell.args[0]] = self.read_cell(cell)

    def read_cell(self, cell):
        tables = {}
        pins = []
        for bus in cell.children("bus") + cell.children("bundle"):
            pins.extend(bus.children("pin"))
        pins.extend(cell.children("pin"))
        for pin in pins:
            for timing in pin.children("timing"):
                arc = (pin.args[0], timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"),
                       timing.attributes.get("timing_sense", ""),
                       "early" if "sdf_cond" in timing.attributes else "", timing.attributes.get("when", ""))
                for table in timing.groups:
                    if table.kind in DELAY_TABLES | TRANSITION_TABLES | CONSTRAINT_TABLES:
                        key = arc + (table.kind,)
                        while key in tables:
                            key = key[:-1] + (key[-1] + "+",)
                        tables[key] = self.value(table)
        return tables

    def value(self, table):
        template = table.args[0] if table.args else "scalar"
        if template == "scalar":
            return numbers(table.attributes["values"], self.path, table.line)[0] * self.to_ps
        if template not in self.templates:
            raise LibertyError(f"{self.path}:{table.line}: table template {template} is not defined")
        variables, indices = self.templates[template]
        indices = [numbers(table.attributes[f"index_{index + 1}"], self.path, table.line)
                   if f"index_{index + 1}" in table.attributes else indices[index] for index in range(3)]
        if "values" not in table.attributes:
            raise LibertyError(f"{self.path}:{table.line}: table {table.kind} has no values")
        values = numbers(table.attributes["values"], self.path, table.line)
        axes = []
        for variable, index in zip(variables, indices):
            if variable is None:
                break
            if index is None:
                raise LibertyError(f"{self.path}:{table.line}: no index for {variable}")
            if variable in SLEW_VARIABLES:
                point = self.slew
            elif variable in LOAD_VARIABLES:
                point = self.load
            else:
                raise LibertyError(f"{self.path}:{table.line}: table variable {variable} is not understood")
            axes.append((index, point))
        size = 1
        for index, _ in axes:
            size *= len(index)
        if size != len(values):
            raise LibertyError(f"{self.path}:{table.line}: {len(values)} values for a table of {size}")
        if len(axes) > 2:
            raise LibertyError(f"{self.path}:{table.line}: tables of three variables are not compared")
        if len(axes) == 1:
            return interpolate(axes[0][0], values, axes[0][1]) * self.to_ps
        rows, columns = axes[0][0], axes[1][0]
        row_values = [interpolate(columns, values[row * len(columns):(row + 1) * len(columns)], axes[1][1])
                      for row in range(len(rows))]
        return interpolate(rows, row_values, axes[0][1]) * self.to_ps


# COMPARISON
def kind_of(table):
    if table in DELAY_TABLES:
        return "delay"
    if table in TRANSITION_TABLES:
        return "transition"
    return "check"


def describe(key):
    pin, related, timing_type, sense, early, when, table = key
    words = [pin, "from", related or "-", timing_type]
    if sense:
        words.append(sense)
    if early:
        words.append(early)
    if when:
        words.append(f"when {when}")
    words.append(table.rstrip("+"))
    return " ".join(words)


def compare(label, old, new, count):
    shared = sorted(set(old.cells) & set(new.cells))
    if not shared:
        raise LibertyError(f"{old.path} and {new.path} share no cell (cells {sorted(old.cells)} and {sorted(new.cells)})")
    rows = []
    lines = []
    summary = []
    for cell in shared:
        old_tables = old.cells[cell]
        new_tables = new.cells[cell]
        old_arcs = {key[:-1] for key in old_tables}
        new_arcs = {key[:-1] for key in new_tables}
        both = sorted(set(old_tables) & set(new_tables))
        differences = [(new_tables[key] - old_tables[key], key) for key in both]
        if not differences:
            raise LibertyError(f"cell {cell} has no timing table in both {old.path} and {new.path}")
        only_old = sorted(old_arcs - new_arcs)
        only_new = sorted(new_arcs - old_arcs)
        largest = max(differences, key=lambda item: abs(item[0]))
        summary.append((label, cell, len(old_arcs & new_arcs), len(only_old), len(only_new), len(both), largest))
        lines.append(f"{label}: cell {cell}")
        lines.append(f"  old  {old.path}")
        lines.append(f"  new  {new.path}")
        lines.append(f"  {len(old_arcs & new_arcs)} arcs and checks in both files ({len(both)} tables compared), "
                     f"{len(only_old)} only in the old file, {len(only_new)} only in the new file")
        for side, arcs in (("old", only_old), ("new", only_new)):
            for arc in arcs[:5]:
                lines.append(f"    only in the {side} file: {describe(arc + ('',)).rstrip()}")
            if len(arcs) > 5:
                lines.append(f"    and {len(arcs) - 5} more only in the {side} file")
        lines.append(f"  {'tables':<11} {'count':>6} {'mean ps':>8} {'min ps':>8} {'max ps':>8}")
        for kind in ("delay", "transition", "check"):
            values = [difference for difference, key in differences if kind_of(key[-1]) == kind]
            if values:
                lines.append(f"  {kind:<11} {len(values):>6} {sum(values) / len(values):>8.1f} {min(values):>8.1f} {max(values):>8.1f}")
        lines.append(f"  {count} largest differences, new minus old:")
        lines.append(f"  {'old ps':>9} {'new ps':>9} {'diff ps':>8}  arc")
        for difference, key in sorted(differences, key=lambda item: -abs(item[0]))[:count]:
            lines.append(f"  {old_tables[key]:>9.1f} {new_tables[key]:>9.1f} {difference:>+8.1f}  {describe(key)}")
        lines.append("")
    return summary, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", nargs="?")
    parser.add_argument("new", nargs="?")
    parser.add_argument("--pair", nargs=3, action="append", default=[], metavar=("LABEL", "OLD", "NEW"))
    parser.add_argument("--slew-ns", type=float, default=0.0)
    parser.add_argument("--load-ff", type=float, default=10.0)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--out")
    args = parser.parse_args()
    pairs = list(args.pair)
    if args.old or args.new:
        if not (args.old and args.new):
            parser.error("give both OLD.lib and NEW.lib")
        pairs.insert(0, ("views", args.old, args.new))
    if not pairs:
        parser.error("no views to compare")

    summary = []
    details = []
    try:
        for label, old_path, new_path in pairs:
            old = Library(old_path, args.slew_ns, args.load_ff * 1e-3)
            new = Library(new_path, args.slew_ns, args.load_ff * 1e-3)
            rows, lines = compare(label, old, new, args.count)
            summary.extend(rows)
            details.extend(lines)
    except LibertyError as error:
        print(f"FAIL: {error}")
        return 1

    text = [f"Liberty views compared at an input and clock slew of {args.slew_ns:g} ns, which is the first slew index "
            f"of these views, and for delays and transitions at a load of {args.load_ff:g} fF by linear interpolation "
            f"between the load indices. Setup and hold checks are taken at {args.slew_ns:g} ns on both pins. "
            "Groups with an sdf_cond hold the early times. Differences are new minus old.", ""]
    text.append(f"{'views':<26} {'cell':<11} {'arcs':>6} {'only old':>9} {'only new':>9} {'tables':>7} {'largest ps':>11}  arc")
    for label, cell, arcs, only_old, only_new, tables, (difference, key) in summary:
        text.append(f"{label:<26} {cell:<11} {arcs:>6} {only_old:>9} {only_new:>9} {tables:>7} {difference:>+11.1f}  {describe(key)}")
    text.append("")
    text.extend(details)
    output = "\n".join(text).rstrip() + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(output)
    sys.stdout.write(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
