#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

ROLES = {'slow': 'slow', 'typ': 'typical', 'fast': 'fast'}
VARS_LINE = re.compile(r'^set ::so::vars \[list((?: "[^"]*")*)\]\s*$', re.M)


def corner_of(run, role):
    scripts = sorted(glob.glob(os.path.join(run, 'timing', '*', '*', 'sta.tcl')))
    if not scripts:
        sys.exit(f'FAIL: {run} has no timing/*/*/sta.tcl')
    corners = {}
    for script in scripts:
        with open(script) as handle:
            found = VARS_LINE.findall(handle.read())
        if len(found) != 1:
            sys.exit(f'FAIL: {script} has {len(found)} lines that set ::so::vars, not one')
        words = re.findall(r'"([^"]*)"', found[0])
        if len(words) % 2:
            sys.exit(f'FAIL: {script}: ::so::vars does not pair names with values')
        settings = dict(zip(words[0::2], words[1::2]))
        if 'SIGNOFF_ROLE' not in settings or 'SIGNOFF_CORNER' not in settings:
            sys.exit(f'FAIL: {script}: ::so::vars gives no SIGNOFF_ROLE or no SIGNOFF_CORNER')
        if settings['SIGNOFF_ROLE'] == role:
            corners.setdefault(settings['SIGNOFF_CORNER'], []).append(script)
    if not corners:
        sys.exit(f'FAIL: no timing run of {run} has the role {role}')
    if len(corners) > 1:
        listing = ', '.join(f'{corner} ({len(files)} runs)' for corner, files in sorted(corners.items()))
        sys.exit(f'FAIL: the role {role} is ambiguous in {run}: {listing}')
    return next(iter(corners))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run', help='sign-off run folder')
    parser.add_argument('corner', choices=sorted(ROLES))
    args = parser.parse_args()
    if not os.path.isdir(args.run):
        sys.exit(f'FAIL: no sign-off run folder {args.run}')
    corner = corner_of(args.run, ROLES[args.corner])
    spef = os.path.join(args.run, 'parasitics', f'{corner}.spef')
    if not os.path.isfile(spef):
        sys.exit(f'FAIL: {args.run} names {corner} as its {ROLES[args.corner]} corner, but has no {spef}')
    print(spef)


if __name__ == '__main__':
    main()
