#!/usr/bin/env python3
import argparse
import concurrent.futures
import sys

CORNERS = ('slow', 'typ', 'fast')
CAP_SCALE = {'FF': 1e-3, 'PF': 1.0}
RES_SCALE = {'OHM': 1.0, 'KOHM': 1e3}
HEADER = {'*SPEF', '*DESIGN', '*DATE', '*VENDOR', '*PROGRAM', '*VERSION', '*DESIGN_FLOW', '*DIVIDER',
          '*DELIMITER', '*BUS_DELIMITER', '*T_UNIT', '*C_UNIT', '*R_UNIT', '*L_UNIT'}
SECTION_AFTER = {'*CONN': ('net',), '*CAP': ('net', 'conn'), '*RES': ('net', 'conn', 'cap')}
LISTED = 10


class SpefError(Exception):
    pass


def unit(path, header, key, scales):
    if key not in header:
        raise SpefError(f'{path}: the header has no {key}')
    words = header[key]
    if len(words) != 2 or words[1].upper() not in scales:
        raise SpefError(f'{path}: {key} {" ".join(words)} is not understood')
    try:
        return float(words[0]) * scales[words[1].upper()]
    except ValueError:
        raise SpefError(f'{path}: {key} {" ".join(words)} is not understood') from None


# Units, and each net's total capacitance in pF and resistance in ohm
def read_spef(path):
    with open(path) as handle:
        lines = handle.read().split('\n')
    header = {}
    names = {}
    nets = {}
    section = 'header'
    net = None
    cap = res = 0.0
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith('//'):
            continue
        key = words[0]
        try:
            # Parasitics of one net
            if section == 'cap' and not key.startswith('*'):
                if len(words) not in (3, 4):
                    raise ValueError
                cap += float(words[-1])
                continue
            if section == 'res' and not key.startswith('*'):
                if len(words) != 4:
                    raise ValueError
                res += float(words[3])
                continue
            if section == 'conn' and key in ('*P', '*I'):
                if len(words) < 3 or words[2] not in ('I', 'O', 'B'):
                    raise ValueError
                continue
            if key == '*D_NET':
                if section not in ('header', 'names', 'ports', 'between') or len(words) != 3:
                    raise ValueError
                float(words[2])
                net = words[1]
                if net.startswith('*'):
                    if net not in names:
                        raise SpefError(f'{path} line {number}: net {net} is not in the name map')
                    net = names[net]
                if net in nets:
                    raise SpefError(f'{path} line {number}: net {net} appears twice')
                section = 'net'
                cap = res = 0.0
                continue
            if key in SECTION_AFTER and len(words) == 1:
                if section not in SECTION_AFTER[key]:
                    raise ValueError
                section = key[1:].lower()
                continue
            if key == '*END' and len(words) == 1 and section in ('net', 'conn', 'cap', 'res'):
                nets[net] = (cap, res)
                section = 'between'
                continue

            # Header, name map and ports
            if section == 'header' and key in HEADER:
                header[key] = [word.strip('"') for word in words[1:]]
                continue
            if section in ('header', 'names', 'ports') and key == '*NAME_MAP' and len(words) == 1:
                section = 'names'
                continue
            if section == 'names' and key.startswith('*') and key[1:].isdigit() and len(words) == 2:
                names[key] = words[1]
                continue
            if section in ('header', 'names') and key == '*PORTS' and len(words) == 1:
                section = 'ports'
                continue
            if section == 'ports' and not key.startswith('*') and len(words) >= 2 and words[1] in ('I', 'O', 'B'):
                continue
        except ValueError:
            pass
        raise SpefError(f'{path} line {number}: not understood: {line.strip()}')
    if not nets:
        raise SpefError(f'{path}: no net')
    if section != 'between':
        raise SpefError(f'{path}: ends inside net {net}')
    cap_unit = unit(path, header, '*C_UNIT', CAP_SCALE)
    res_unit = unit(path, header, '*R_UNIT', RES_SCALE)
    totals = {name: (cap * cap_unit, res * res_unit) for name, (cap, res) in nets.items()}
    return {'cap_unit': ' '.join(header['*C_UNIT']), 'res_unit': ' '.join(header['*R_UNIT']), 'nets': totals}


def main():
    parser = argparse.ArgumentParser()
    for corner in CORNERS:
        parser.add_argument(f'--{corner}', required=True, help=f'SPEF of the {corner} corner')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()
    paths = {corner: getattr(args, corner) for corner in CORNERS}

    with concurrent.futures.ProcessPoolExecutor(len(CORNERS)) as pool:
        futures = {corner: pool.submit(read_spef, paths[corner]) for corner in CORNERS}
        try:
            spefs = {corner: futures[corner].result() for corner in CORNERS}
        except (OSError, SpefError) as error:
            with open(args.report, 'w') as report:
                report.write(f'FAIL: {error}\n')
            sys.exit(f'FAIL: {error}')

    # CORNER ORDER
    names = set()
    for corner in CORNERS:
        names.update(spefs[corner]['nets'])
    missing = []
    cap_order = []
    res_order = []
    equal_res = 0
    for name in sorted(names):
        values = [spefs[corner]['nets'].get(name) for corner in CORNERS]
        if None in values:
            present = [corner for corner, value in zip(CORNERS, values) if value is not None]
            absent = [corner for corner, value in zip(CORNERS, values) if value is None]
            missing.append(f'net {name} is in {" and ".join(present)}, not in {" and ".join(absent)}')
            continue
        (cap_slow, res_slow), (cap_typ, res_typ), (cap_fast, res_fast) = values
        if not cap_slow > cap_typ > cap_fast:
            cap_order.append(f'net {name}: capacitance slow {cap_slow:.6g} typ {cap_typ:.6g} fast {cap_fast:.6g} pF')
        if not res_slow >= res_typ >= res_fast:
            res_order.append(f'net {name}: resistance slow {res_slow:.6g} typ {res_typ:.6g} fast {res_fast:.6g} ohm')
        if res_slow == res_typ == res_fast:
            equal_res += 1
    compared = len(names) - len(missing)
    faults = missing + cap_order + res_order

    lines = [f'SPEF corner order of {compared} nets']
    for corner in CORNERS:
        spef = spefs[corner]
        lines.append(f'{corner}: {paths[corner]} ({len(spef["nets"])} nets, *C_UNIT {spef["cap_unit"]}, '
                     f'*R_UNIT {spef["res_unit"]})')
    lines.append('')
    lines.append(f'capacitance slow > typ > fast: {compared - len(cap_order)} nets in order, {len(cap_order)} out of order')
    lines.append(f'resistance slow >= typ >= fast: {compared - len(res_order)} nets in order, {len(res_order)} out of order')
    lines.append(f'equal resistance at all three corners: {equal_res} nets')
    lines.append(f'nets missing from a corner: {len(missing)}')
    if faults:
        lines.append(f'FAIL: {len(faults)} faults')
        for group in (missing, cap_order, res_order):
            lines.extend(f'  {fault}' for fault in group[:LISTED])
            if len(group) > LISTED:
                lines.append(f'  and {len(group) - LISTED} more of this kind')
    else:
        lines.append('PASS')
    with open(args.report, 'w') as report:
        report.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
