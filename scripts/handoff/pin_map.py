#!/usr/bin/env python3
"""Pins of a LEF macro by edge, as a reStructuredText table."""
import argparse
import re
import sys


def read_macro(path):
    text = open(path).read()
    macro = re.search(r'^MACRO (\S+)(.*?)^END \1', text, re.S | re.M)
    if not macro:
        sys.exit(f'FAIL: {path}: no MACRO')
    size = re.search(r'^\s*SIZE ([\d.]+) BY ([\d.]+) ;', macro.group(2), re.M)
    if not size:
        sys.exit(f'FAIL: {path}: no SIZE')
    pins = []
    for pin in re.finditer(r'^  PIN (\S+)(.*?)^  END \1', macro.group(2), re.S | re.M):
        direction = re.search(r'DIRECTION (\w+)', pin.group(2))
        use = re.search(r'USE (\w+)', pin.group(2))
        shapes = []
        for layer_block in re.split(r'\bLAYER ', pin.group(2))[1:]:
            layer = layer_block.split()[0]
            for rect in re.finditer(r'RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)', layer_block):
                shapes.append((layer, *map(float, rect.groups())))
        if not shapes:
            sys.exit(f'FAIL: {path}: pin {pin.group(1)} has no shape')
        pins.append((pin.group(1), direction.group(1) if direction else '?', use.group(1) if use else 'SIGNAL', shapes))
    if not pins:
        sys.exit(f'FAIL: {path}: no PIN')
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins


def edge_of(shape, width, height, margin):
    layer, x0, y0, x1, y1 = shape
    sides = []
    if y1 >= height - margin:
        sides.append(('north', (x0 + x1) / 2))
    if y0 <= margin:
        sides.append(('south', (x0 + x1) / 2))
    if x1 >= width - margin:
        sides.append(('east', (y0 + y1) / 2))
    if x0 <= margin:
        sides.append(('west', (y0 + y1) / 2))
    return sides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('lef')
    parser.add_argument('--margin', type=float, default=1.0, help='distance from the edge, um')
    args = parser.parse_args()
    name, width, height, pins = read_macro(args.lef)

    # Group bus bits by edge and layer
    groups = {}
    for pin, direction, use, shapes in pins:
        bus = re.sub(r'\[\d+\]$', '', pin)
        placed = False
        for shape in shapes:
            for side, position in edge_of(shape, width, height, args.margin):
                key = (side, bus, direction, shape[0], use)
                entry = groups.setdefault(key, {'bits': set(), 'shapes': 0, 'low': position, 'high': position})
                entry['bits'].add(pin)
                entry['shapes'] += 1
                entry['low'] = min(entry['low'], position)
                entry['high'] = max(entry['high'], position)
                placed = True
        if not placed:
            sys.exit(f'FAIL: {args.lef}: pin {pin} does not reach an edge')

    order = {'north': 0, 'east': 1, 'south': 2, 'west': 3}
    rows = [('Edge', 'Pins', 'Direction', 'Layer', 'Count', 'From (um)', 'To (um)')]
    for key in sorted(groups, key=lambda k: (order[k[0]], groups[k]['low'], k[1])):
        side, bus, direction, layer, use = key
        entry = groups[key]
        label = bus if use == 'SIGNAL' else f'{bus} (supply taps)'
        count = len(entry['bits']) if use == 'SIGNAL' else entry['shapes']
        rows.append((side, f'``{label}``', direction.lower(), layer, str(count),
                     f"{entry['low']:.2f}", f"{entry['high']:.2f}"))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = '  '.join('=' * w for w in widths)
    print(f'{name}: {width} x {height} um, {len(pins)} pins; positions run along each edge from its west or south end')
    print()
    print(rule)
    for index, row in enumerate(rows):
        print('  '.join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


if __name__ == '__main__':
    main()
