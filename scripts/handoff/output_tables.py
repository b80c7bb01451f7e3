#!/usr/bin/env python3
"""Output delay tables of a timing view, timed on the layout at the writer's full load grid.

The router's timing-model writer characterizes each clock-to-output arc on a grid of
output loads, keeps a few of its points, and raises the late table above every point of
the grid. Where the delay bends at small loads, the late table then stands more than the
view check's bar above the layout at the chip's load. This script serves the view's
session in two steps:

  grid VIEW GRID          writes, for every output, its clock, the clock transitions of
                          its delay tables and the full load grid of its transition
                          tables, which the writer keeps whole
  rewrite VIEW GRID MEASURED OUT REPORT
                          writes VIEW again as OUT, with the early and the late delay
                          tables of every output replaced by the layout's earliest and
                          latest arrival at each point of that grid, as the session
                          measured them (MEASURED), and a report of the change

Anything in the view that this script does not expect stops it, naming the place.
"""
import argparse
import os
import re
import sys

TOLERANCE = 1e-6


class ViewError(Exception):
    pass


def block_end(text, start):
    """Index just past the brace that closes the group whose '{' is at start."""
    depth = 0
    quoted = False
    for index in range(start, len(text)):
        char = text[index]
        if char == '"':
            quoted = not quoted
        elif quoted:
            continue
        elif char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
            if depth == 0:
                return index + 1
    raise ViewError(f'the group opened at character {start} is never closed')


def numbers(text, where):
    values = []
    for word in text.replace('\\', ' ').replace('"', ' ').replace(',', ' ').split():
        try:
            values.append(float(word))
        except ValueError:
            raise ViewError(f'{where}: "{word}" is not a number')
    return values


def templates(text):
    found = {}
    for match in re.finditer(r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{', text):
        body = text[match.end() - 1:block_end(text, match.end() - 1)]
        variables = dict(re.findall(r'variable_([12])\s*:\s*(\w+)\s*;', body))
        indices = {number: numbers(values, f'template {match.group(1)} index_{number}')
                   for number, values in re.findall(r'index_([12])\s*\(([^)]*)\)', body)}
        found[match.group(1)] = (variables, indices)
    if not found:
        raise ViewError('the view has no table templates')
    return found


def table(body, name, where):
    """(start, end, template) of the one group NAME(template) { } in body."""
    matches = list(re.finditer(r'\b' + name + r'\s*\(\s*(\w+)\s*\)\s*\{', body))
    if len(matches) != 1:
        raise ViewError(f'{where} has {len(matches)} {name} tables, not one')
    start = matches[0].start()
    return start, block_end(body, matches[0].end() - 1), matches[0].group(1)


def table_values(body, where):
    match = re.search(r'values\s*\(([^)]*)\)', body)
    if not match:
        raise ViewError(f'{where} has no values')
    return numbers(match.group(1), where)


def output_pins(text):
    """Each output pin as (name, start, end, capacitance, arcs), where arcs lists
    (start, end, related pin, timing type) of its timing groups, offsets in text."""
    pins = []
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        start = match.start()
        end = block_end(text, match.end() - 1)
        body = text[start:end]
        if not re.search(r'\bdirection\s*:\s*output\s*;', body):
            continue
        name = match.group(1)
        capacitance = re.search(r'\brise_capacitance\s*:\s*([0-9.eE+-]+)\s*;', body)
        if not capacitance:
            raise ViewError(f'output {name} gives no rise_capacitance')
        arcs = []
        for arc in re.finditer(r'\btiming\s*\(\s*\)\s*\{', body):
            arc_end = block_end(body, arc.end() - 1)
            arc_body = body[arc.start():arc_end]
            related = re.search(r'\brelated_pin\s*:\s*"([^"]+)"\s*;', arc_body)
            kind = re.search(r'\btiming_type\s*:\s*(\w+)\s*;', arc_body)
            if not related or not kind:
                raise ViewError(f'a timing group of output {name} has no related_pin or timing_type')
            arcs.append((start + arc.start(), start + arc_end, related.group(1), kind.group(1)))
        pins.append((name, start, end, float(capacitance.group(1)), arcs))
    if not pins:
        raise ViewError('the view has no output pins')
    return pins


def arc_grids(text, lookup, pin, arc):
    """Clock transitions and loads that one timing group's delay and transition tables are
    indexed by, with their templates checked."""
    name, _, _, capacitance, _ = pin
    start, end, related, kind = arc
    body = text[start:end]
    where = f'output {name} from {related}'
    slews = set()
    loads = set()
    for edge in ('rise', 'fall'):
        _, _, delay_template = table(body, f'cell_{edge}', where)
        _, _, slew_template = table(body, f'{edge}_transition', where)
        for template in (delay_template, slew_template):
            if template not in lookup:
                raise ViewError(f'{where}: no template {template}')
        variables, indices = lookup[delay_template]
        if variables != {'1': 'input_net_transition', '2': 'total_output_net_capacitance'} or set(indices) != {'1', '2'}:
            raise ViewError(f'{where}: cell_{edge} template {delay_template} is not indexed by clock transition and load')
        slew_variables, slew_indices = lookup[slew_template]
        if slew_variables != {'1': 'total_output_net_capacitance'} or set(slew_indices) != {'1'}:
            raise ViewError(f'{where}: {edge}_transition template {slew_template} is not indexed by load alone')
        slews.update(indices['1'])
        loads.update(indices['2'])
        loads.update(slew_indices['1'])
    smallest = min(loads)
    if abs(smallest - capacitance) > TOLERANCE:
        raise ViewError(f'{where}: the load grid starts at {smallest}, not at the pin capacitance {capacitance}')
    return slews, loads


def load_grid(loads, capacitance, where):
    """The writer's loads, continued below its smallest load above the pin's own capacitance
    by the ratio between its two largest loads, down to one and a half times that
    capacitance."""
    ordered = sorted(loads)
    if len(ordered) < 3:
        raise ViewError(f'{where}: {len(ordered)} loads are too few to read the grid from')
    ratio = ordered[-2] / ordered[-1]
    if not 0.2 < ratio < 0.9:
        raise ViewError(f'{where}: the two largest loads {ordered[-2:]} give no grid ratio')
    extended = set(ordered)
    load = ordered[1]
    while load * ratio >= 1.5 * capacitance:
        load *= ratio
        extended.add(load)
    return sorted(extended)


def first_delay(text, arc, edge, lookup):
    start, end, _, _ = arc
    body = text[start:end]
    table_start, table_end, _ = table(body, f'cell_{edge}', 'timing group')
    return table_values(body[table_start:table_end], 'timing group')[0]


def grid_entries(text):
    """(pin, early arc, late arc, clock, slews, loads) for every output with arcs."""
    lookup = templates(text)
    entries = []
    view_slews = set()
    for pin in output_pins(text):
        name, _, _, _, arcs = pin
        if not arcs:
            continue
        if len(arcs) != 2 or arcs[0][2:] != arcs[1][2:] or arcs[0][3] != 'rising_edge':
            raise ViewError(f'output {name} has timing groups {[arc[2:] for arc in arcs]}, '
                            'not one early and one late group of a rising clock edge')
        first = [first_delay(text, arc, 'rise', lookup) for arc in arcs]
        second = [first_delay(text, arc, 'fall', lookup) for arc in arcs]
        if first[0] < first[1] and second[0] < second[1]:
            early, late = arcs
        elif first[0] > first[1] and second[0] > second[1]:
            late, early = arcs
        else:
            raise ViewError(f'output {name}: neither timing group is below the other in both edges')
        found = [arc_grids(text, lookup, pin, arc) for arc in (early, late)]
        view_slews.update(found[0][0] | found[1][0])
        loads = load_grid(found[0][1] | found[1][1], pin[3], f'output {name}')
        entries.append([pin, early, late, early[2], None, loads])
    # The clock transitions are those of every output's tables in the view.
    for entry in entries:
        entry[4] = sorted(view_slews)
    entries = [tuple(entry) for entry in entries]
    if not entries:
        raise ViewError('no output of the view has a clock-to-output arc')
    return entries


def write_grid(view, grid_path):
    text = open(view).read()
    entries = grid_entries(text)
    with open(grid_path, 'w') as handle:
        handle.write(f'# view {view}\n')
        for pin, _, _, clock, slews, loads in entries:
            handle.write('\t'.join([pin[0], clock, ','.join(f'{value:.7g}' for value in slews),
                                    ','.join(f'{value:.7g}' for value in loads)]) + '\n')
    print(f'{len(entries)} outputs with clock-to-output arcs in {view}')


def read_measured(path, entries):
    measured = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith('#') or not line.strip():
            continue
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 7:
            raise ViewError(f'{path} line {number} is not understood: {line.strip()}')
        port, clock, kind, edge, slew, load, value = fields
        if kind not in ('early', 'late') or edge not in ('rise', 'fall'):
            raise ViewError(f'{path} line {number} is not understood: {line.strip()}')
        try:
            key = (port, clock, kind, edge, int(slew), int(load))
            number_value = float(value)
        except ValueError:
            raise ViewError(f'{path} line {number} is not understood: {line.strip()}')
        if key in measured:
            raise ViewError(f'{path} line {number} repeats a point: {line.strip()}')
        measured[key] = number_value
    for pin, _, _, clock, slews, loads in entries:
        for kind in ('early', 'late'):
            for edge in ('rise', 'fall'):
                for slew in range(len(slews)):
                    for load in range(len(loads)):
                        if (pin[0], clock, kind, edge, slew, load) not in measured:
                            raise ViewError(f'{path} has no {kind} {edge} arrival at output {pin[0]} '
                                            f'for transition {slews[slew]:g} and load {loads[load]:g}')
    expected = sum(4 * len(slews) * len(loads) for _, _, _, _, slews, loads in entries)
    if len(measured) != expected:
        raise ViewError(f'{path} holds {len(measured)} points where the view has {expected}')
    return measured


def new_table(name, template, slews, loads, rows, indent):
    lines = [f'{indent}{name}({template}) {{',
             f'{indent}  index_1("{",".join(f"{value:.7g}" for value in slews)}");',
             f'{indent}  index_2("{",".join(f"{value:.7g}" for value in loads)}");']
    formatted = [','.join(f'{value:.5f}' for value in row) for row in rows]
    rows_text = (',\\\n' + indent + '         ').join(f'"{row}"' for row in formatted)
    lines.append(f'{indent}  values({rows_text});')
    lines.append(f'{indent}}}')
    return '\n'.join(lines)


def rewrite(view, grid_path, measured_path, out, report_path):
    text = open(view).read()
    entries = grid_entries(text)
    listed = [line.split('\t')[0] for line in open(grid_path) if not line.startswith('#') and line.strip()]
    if listed != [entry[0][0] for entry in entries]:
        raise ViewError(f'{grid_path} does not list the outputs of {view}')
    measured = read_measured(measured_path, entries)
    edits = []
    changes = []
    for pin, early, late, clock, slews, loads in entries:
        for kind, arc in (('early', early), ('late', late)):
            start, end, _, _ = arc
            body = text[start:end]
            for edge in ('rise', 'fall'):
                table_start, table_end, template = table(body, f'cell_{edge}', f'output {pin[0]}')
                old = body[table_start:table_end]
                old_values = table_values(old, f'output {pin[0]} {kind} cell_{edge}')
                rows = [[measured[(pin[0], clock, kind, edge, slew, load)] for load in range(len(loads))]
                        for slew in range(len(slews))]
                for slew in range(len(slews)):
                    for load in range(len(loads)):
                        if kind == 'late' and rows[slew][load] < measured[(pin[0], clock, 'early', edge, slew, load)]:
                            raise ViewError(f'output {pin[0]}: late {edge} below early at point {slew}, {load}')
                line_start = text.rfind('\n', 0, start + table_start) + 1
                indent = text[line_start:start + table_start]
                if indent.strip():
                    indent = ' ' * len(indent)
                edits.append((start + table_start, start + table_end,
                              new_table(f'cell_{edge}', template, slews, loads, rows, indent).lstrip()))
                kept = len(old_values) // len(slews)
                changes.append((rows[0][0] - old_values[0], pin[0], kind, edge, kept, len(loads)))
    edits.sort()
    pieces = []
    position = 0
    for start, end, replacement in edits:
        if start < position:
            raise ViewError('two tables overlap')
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    with open(out + '.new', 'w') as handle:
        handle.write(''.join(pieces))
    os.replace(out + '.new', out)
    compressed = [change for change in changes if change[4] < change[5]]
    with open(report_path, 'w') as report:
        report.write(f'Output delay tables of {out}, timed on the layout at the load grid of the '
                     f'transition tables; the writer\'s tables are in {view}\n')
        report.write(f'{len(entries)} outputs, {len(changes)} tables replaced; '
                     f'{len(compressed)} of them had kept fewer loads than the grid\n')
        report.write('change at the smallest transition and load, new minus the writer\'s, ps:\n')
        for kind in ('early', 'late'):
            values = [change for change in changes if change[2] == kind]
            low = min(values)
            high = max(values)
            report.write(f'  {kind}: from {low[0] * 1000:.1f} ({low[1]} {low[3]}) '
                         f'to {high[0] * 1000:.1f} ({high[1]} {high[3]})\n')
    print(open(report_path).read(), end='')


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    commands = parser.add_subparsers(dest='command', required=True)
    grid = commands.add_parser('grid')
    grid.add_argument('view')
    grid.add_argument('grid')
    change = commands.add_parser('rewrite')
    change.add_argument('view')
    change.add_argument('grid')
    change.add_argument('measured')
    change.add_argument('out')
    change.add_argument('report')
    args = parser.parse_args()
    try:
        if args.command == 'grid':
            write_grid(args.view, args.grid)
        else:
            rewrite(args.view, args.grid, args.measured, args.out, args.report)
    except (ViewError, OSError) as error:
        sys.exit(f'FAIL: {error}')


if __name__ == '__main__':
    main()
