#!/usr/bin/env python3
import argparse
import re
import sys


def net_entries(lines):
    """The NETS section's entries as name -> (first line, last line), and the section's bounds."""
    start = next(index for index, line in enumerate(lines) if re.match(r"\s*NETS\s+\d+\s*;", line))
    end = next(index for index in range(start, len(lines)) if re.match(r"\s*END\s+NETS\b", lines[index]))
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*-\s+(\S+)", lines[index])
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index)
        index += 1
    return entries, start, end


def main():
    parser = argparse.ArgumentParser(description="Puts the wiring of the named nets from a routed DEF into another DEF")
    parser.add_argument("base")
    parser.add_argument("routed")
    parser.add_argument("--nets", required=True, help="file with one net name first on each line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.split("\t")[0].split()[0] for line in handle if line.strip()]
    with open(args.base) as handle:
        base = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    base_entries, _, _ = net_entries(base)
    routed_entries, _, _ = net_entries(routed)

    replacements = {}
    for name in names:
        if name not in base_entries or name not in routed_entries:
            print(f"FAIL: net {name} is missing from {args.base if name not in base_entries else args.routed}")
            return 1
        first, last = routed_entries[name]
        replacements[base_entries[name][0]] = (base_entries[name][1], routed[first:last + 1])

    out = []
    index = 0
    while index < len(base):
        if index in replacements:
            last, text = replacements[index]
            out.extend(text)
            index = last + 1
        else:
            out.append(base[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"spliced the wiring of {len(replacements)} nets into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
