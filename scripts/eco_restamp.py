#!/usr/bin/env python3
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Points the stage stamps of a copied build folder at the copy, "
                                                 "keeping every content hash and every file date")
    parser.add_argument("folder", help="the copy, which make reads as BUILD")
    parser.add_argument("--level", action="append", required=True, help="a level whose stamps name its netlist")
    args = parser.parse_args()

    # The folder that the stamps were written for, from the netlist that each floorplan read.
    old = set()
    for level in args.level:
        stamp = os.path.join(args.folder, level, "1_floorplan.sha")
        if not os.path.exists(stamp):
            continue
        with open(stamp) as handle:
            match = re.search(rf"NETLIST=(\S+)/synth/{level}/{level}\.v", handle.read())
        if not match:
            print(f"FAIL: {stamp} names no netlist")
            return 1
        old.add(match.group(1))
    if len(old) != 1:
        print(f"FAIL: the stamps in {args.folder} were written for {len(old)} build folders: {', '.join(sorted(old))}")
        return 1
    old = old.pop()
    new = args.folder.rstrip("/")
    path = re.compile(rf"(?<![\w./-]){re.escape(old)}/")

    count = 0
    for root, _, files in os.walk(args.folder):
        for name in files:
            if not name.endswith(".sha"):
                continue
            stamp = os.path.join(root, name)
            with open(stamp) as handle:
                lines = handle.read().splitlines()
            hashes = [line for line in lines if re.match(r"[0-9a-f]{64}  ", line)]
            rest = lines[len(hashes):]
            hashes = [path.sub(new + "/", line) for line in hashes]
            # sha256sum lists the files in the order of make's sort, by bytes.
            hashes.sort(key=lambda line: line[66:].encode())
            text = "\n".join(hashes + [path.sub(new + "/", line) for line in rest]) + "\n"
            times = os.stat(stamp)
            with open(stamp, "w") as handle:
                handle.write(text)
            os.utime(stamp, ns=(times.st_atime_ns, times.st_mtime_ns))
            count += 1
    print(f"{count} stamps in {args.folder} now name it in place of {old}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
