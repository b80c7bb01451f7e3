#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time


def entries(path, section):
    """The entries of a DEF section as name -> text, each from '- name' to its ';'."""
    found = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(rf"\s*{section}\s+\d+\s*;", line):
                    inside = True
                continue
            if re.match(rf"\s*END\s+{section}\b", line):
                break
            if current is None:
                match = re.match(r"\s*-\s+(\S+)", line)
                if not match:
                    continue
                current = [match.group(1), []]
            current[1].append(line.strip())
            if line.rstrip().endswith(";"):
                found[current[0]] = " ".join(current[1])
                current = None
    if not found:
        raise SystemExit(f"FAIL: {path} has no {section} entries")
    return found


def component(text):
    match = re.match(r"-\s+\S+\s+(\S+).*?\+\s*(PLACED|FIXED|FIRM|COVER|UNPLACED)\s*(\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", text)
    if not match:
        raise SystemExit(f"FAIL: cannot read the component {text[:80]}")
    return match.group(1), (match.group(4), match.group(5), match.group(6))


def net(text):
    parts = re.split(r"\+\s*(?=ROUTED|FIXED|COVER|NOSHIELD)", text, maxsplit=1)
    pins = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0]))
    wiring = " ".join(parts[1].split()) if len(parts) > 1 else ""
    return pins, wiring


def timing(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 9:
                rows[fields[0]] = (float(fields[2]), float(fields[6]))
    if not rows:
        raise SystemExit(f"FAIL: no timing lines in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Figures of an ECO against its released layout")
    parser.add_argument("--name", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--kind", required=True)
    parser.add_argument("--released", required=True, help="DEF of the released layout")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--work", required=True, help="the ECO's folder")
    parser.add_argument("--timing-before", required=True)
    parser.add_argument("--timing-after", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    lines = [f"ECO {args.name}: {args.kind} change of {args.level}",
             f"released layout {args.released}, changed layout {args.final}", ""]

    # CELLS
    before = {name: component(text) for name, text in entries(args.released, "COMPONENTS").items()}
    after = {name: component(text) for name, text in entries(args.final, "COMPONENTS").items()}
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])
    lines.append("Cells")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        lines.append(f"  {label:8s} {len(names)}" + (f": {', '.join(names[:10])}" if names else ""))
        if names:
            faults.append(f"{len(names)} cells {label}")

    # NETS
    old_nets = {name: net(text) for name, text in entries(args.released, "NETS").items()}
    new_nets = {name: net(text) for name, text in entries(args.final, "NETS").items()}
    created = sorted(set(new_nets) - set(old_nets))
    deleted = sorted(set(old_nets) - set(new_nets))
    joined = sorted(name for name in set(old_nets) & set(new_nets) if old_nets[name][0] != new_nets[name][0])
    rerouted = sorted(name for name in set(old_nets) & set(new_nets) if old_nets[name][1] != new_nets[name][1])
    changed = set(joined) | set(created)
    freed = set()
    with open(os.path.join(args.work, "2_route_nets.txt")) as handle:
        for line in handle:
            name, _, why = line.rstrip("\n").partition("\t")
            if why.startswith("freed"):
                freed.add(name)
    freed -= changed
    stray = sorted(set(rerouted) - changed - freed)
    lines.append("Nets")
    lines.append(f"  new nets {len(created)}, nets whose pins changed {len(joined)}, nets removed {len(deleted)}")
    lines.append(f"  nets rerouted {len(rerouted) + len(created)} ({len(rerouted)} released nets, {len(created)} new), "
                 f"of them freed beside a blocked pin of the change {len(freed)}" +
                 (f" ({', '.join(sorted(freed)[:10])})" if freed else "") +
                 f", elsewhere {len(stray)}" + (f": {', '.join(stray[:10])}" if stray else ""))
    if stray:
        faults.append(f"{len(stray)} nets outside the change were rerouted")
    if deleted:
        faults.append(f"{len(deleted)} nets removed")
    unrouted = sorted(name for name in changed if not new_nets[name][1] and len(new_nets[name][0]) > 1)
    if unrouted:
        faults.append(f"{len(unrouted)} changed nets have no wiring: {', '.join(unrouted[:10])}")

    # SPARES
    report = os.path.join(args.work, "1_edit_report.txt")
    with open(report) as handle:
        edit = handle.read().splitlines()
    used = [line.split()[0] for line in edit[2:] if line.strip()]
    diodes = set()
    nets_file = os.path.join(args.work, "2_route_nets.txt")
    with open(nets_file) as handle:
        for line in handle:
            match = re.search(r"joined by (spare_\S+_diode)/A", line)
            if match:
                diodes.add(match.group(1))
    lines.append("Spares")
    lines.append(f"  used {len(used) + len(diodes)}: {len(used)} in the edit, {len(diodes)} diodes for antennas")
    lines.extend("  " + line for line in edit[1:])

    # CHECKS
    checks = {}
    with open(os.path.join(args.work, "reports", "3_finish_checks.txt")) as handle:
        for line in handle:
            key, value = line.split()
            checks[key] = int(value)
    lines.append("Checks on the changed layout")
    lines.append(f"  antenna violations {checks['antenna_violations']}, router DRC markers {checks['router_drc_markers']}, "
                 f"unplaced instances {checks['unplaced_instances']}")
    if any(checks.values()):
        faults.append("the final checks found faults")

    # TIMING
    old_timing = timing(args.timing_before)
    new_timing = timing(args.timing_after)
    lines.append("Timing on extracted wires, worst slack in ns")
    lines.append(f"  {'scene':12s} {'setup before':>12s} {'after':>8s} {'hold before':>12s} {'after':>8s}")
    for scene in sorted(old_timing):
        if scene not in new_timing:
            faults.append(f"scene {scene} is not timed on the changed layout")
            continue
        (setup_before, hold_before), (setup_after, hold_after) = old_timing[scene], new_timing[scene]
        lines.append(f"  {scene:12s} {setup_before:12.3f} {setup_after:8.3f} {hold_before:12.3f} {hold_after:8.3f}")

    started = os.path.join(args.work, "change", "started.txt")
    if os.path.exists(started):
        with open(started) as handle:
            seconds = time.time() - float(handle.read())
        lines.append(f"Run time of the last make eco: {seconds:.0f} s (steps already up to date were not run again)")
    lines.append("")
    lines.append(f"FAIL: {'; '.join(faults)}" if faults else "PASS: metal-only, no cell added, moved, resized or removed")
    with open(args.out + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if faults:
        print("\n".join(lines))
        os.remove(args.out + ".new")
        return 1
    os.replace(args.out + ".new", args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
