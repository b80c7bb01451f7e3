#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def taken(report):
    """Spare instances that one ECO pass's edit report names, in its order."""
    names = []
    with open(report) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("ECO "):
        raise ValueError(f"{report} is not an ECO edit report")
    for line in lines[2:]:
        words = line.split()
        if not words:
            continue
        found = [word for word in words if re.fullmatch(r"spare_[csn]\d\d_\w+", word)]
        if not found:
            raise ValueError(f"{report}: no spare in the line '{line}'")
        names.append(found[0])
    return names


def main():
    parser = argparse.ArgumentParser(description="Adds to a spare inventory the ECO pass that took each spare, "
                                                 "from the passes' edit reports, and checks that the inventory "
                                                 "marks exactly those spares used.")
    parser.add_argument("inventory", help="CSV of the spare check, one line a spare cell")
    parser.add_argument("--pass", dest="passes", action="append", required=True, metavar="NAME=REPORT",
                        help="a pass and its edit report, oldest first")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    owner = {}
    for entry in args.passes:
        name, _, report = entry.partition("=")
        try:
            for spare in taken(report):
                if spare in owner:
                    faults.append(f"{spare} is taken by both {owner[spare]} and {name}")
                owner[spare] = name
        except (OSError, ValueError) as error:
            faults.append(str(error))
    with open(args.inventory) as stream:
        rows = list(csv.DictReader(stream))
    if not rows or "state" not in rows[0]:
        faults.append(f"{args.inventory} has no state column")
        rows = []
    seen = set()
    for row in rows:
        spare = f"{row['cluster']}_{row['role']}"
        row["pass"] = owner.get(spare, "")
        seen.add(spare)
        if row["state"] == "used" and not row["pass"]:
            faults.append(f"{spare} is used in the layout, but no pass took it")
        if row["pass"] and row["state"] != "used":
            faults.append(f"{spare} was taken by {row['pass']}, but the layout has it {row['state']}")
    faults += [f"{spare}, taken by {name}, is not in {args.inventory}" for spare, name in owner.items()
               if spare not in seen]
    if faults:
        for fault in faults:
            print(f"fault: {fault}")
        print(f"FAIL: {len(faults)} faults")
        return 1
    with open(args.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)
    for entry in args.passes:
        name = entry.partition("=")[0]
        print(f"{name}: {sum(1 for row in rows if row['pass'] == name)} spares taken")
    print(f"{sum(1 for row in rows if not row['pass'])} of {len(rows)} spares free, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
