#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def session(command, script, environment, log, may_fail=False):
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(command) + [script], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0 and not may_fail:
        with open(log) as handle:
            print("".join(handle.readlines()[-20:]), end="")
        print(f"FAIL: {script} stopped, see {log}")
        sys.exit(1)
    return result.returncode == 0


# Pins of the change that held metal shuts in, as the router names them.
BLOCKED = re.compile(r"No access point for (\S+/\S+) \(")


def route(command, current, to_route, stem, tries=4):
    """Routes the nets of to_route; pins without access free their neighbours for the next try."""
    blocked = []
    for attempt in range(1, tries + 1):
        environment = dict(os.environ, ECO_ROUTE_INPUT=current, ECO_ROUTE_NETS=to_route,
                           ECO_ROUTE_OUTPUT=stem + "_routed.def", ECO_ROUTE_DRC=stem + "_drc.rpt",
                           ECO_ROUTE_FREED=stem + "_freed.txt", ECO_ROUTE_BLOCKED=" ".join(blocked))
        log = f"{stem}_route{attempt}.log"
        if session(command, "flow/eco/route.tcl", environment, log, may_fail=True):
            return
        with open(log) as handle:
            text = handle.read()
        found = [pin for pin in BLOCKED.findall(text) if pin not in blocked]
        if not found:
            print("".join(text.splitlines(keepends=True)[-20:]), end="")
            print(f"FAIL: flow/eco/route.tcl stopped, see {log}")
            sys.exit(1)
        blocked.extend(found)
        print(f"try {attempt}: {len(found)} pins of the change had no access point: {', '.join(found)}")
    print(f"FAIL: pins of the change stay shut in after {tries} tries, see {stem}_route{tries}.log")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Routes the nets of an ECO with all other nets held, "
                                                 "then repairs antennas with spare diodes and routes again")
    parser.add_argument("--layout-command", required=True, help="the layout tool's command for one script")
    parser.add_argument("--work", required=True, help="the ECO's folder, holding 1_edit.def and 1_edit_nets.txt")
    parser.add_argument("--rounds", type=int, default=3)
    args = parser.parse_args()

    work = args.work
    route_dir = os.path.join(work, "route")
    os.makedirs(route_dir, exist_ok=True)
    changed = os.path.join(work, "2_route_nets.txt")
    shutil.copy(os.path.join(work, "1_edit_nets.txt"), changed)
    to_route = changed
    current = os.path.join(work, "1_edit.def")
    for round_number in range(1, args.rounds + 1):
        stem = os.path.join(route_dir, f"round{round_number}")
        route(args.layout_command, current, to_route, stem)
        with open(stem + "_freed.txt") as handle:
            freed = [line for line in handle if line.strip()]
        if freed:
            with open(changed, "a") as handle:
                handle.writelines(freed)
            with open(to_route) as handle:
                listed = handle.readlines()
            with open(stem + "_spliced_nets.txt", "w") as handle:
                handle.writelines(listed + freed)
            to_route = stem + "_spliced_nets.txt"
        result = subprocess.run([sys.executable, os.path.join(HERE, "eco_splice_def.py"), current, stem + "_routed.def",
                                 "--nets", to_route, "--out", stem + "_spliced.def"])
        if result.returncode != 0:
            sys.exit(1)
        environment = dict(os.environ, ECO_ROUTE_SPLICED=stem + "_spliced.def", ECO_CHANGED_NETS=changed,
                           ECO_ANTENNA_REPORT=stem + "_antenna.rpt", ECO_ANTENNA_NETS=stem + "_diode_nets.txt",
                           ECO_ANTENNA_OUTPUT=stem + "_diodes.def", ECO_ROUTE_ODB=os.path.join(work, "2_route.odb"))
        session(args.layout_command, "flow/eco/antenna.tcl", environment, stem + "_antenna.log")
        with open(stem + "_diode_nets.txt") as handle:
            repaired = [line for line in handle if line.strip()]
        if not repaired:
            shutil.copy(stem + "_spliced.def", os.path.join(work, "2_route.def"))
            shutil.copy(stem + "_antenna.rpt", os.path.join(work, "reports", "2_route_antenna.rpt"))
            with open(changed) as handle:
                names = {line.split("\t")[0] for line in handle if line.strip()}
            print(f"routed in {round_number} rounds, {len(names)} nets changed")
            return 0
        with open(changed, "a") as handle:
            handle.writelines(repaired)
        to_route = stem + "_diode_nets.txt"
        current = stem + "_diodes.def"
        print(f"round {round_number}: {len(repaired) // 2} spare diodes joined failing nets, routing again")
    print(f"FAIL: antenna violations remain after {args.rounds} rounds of repair, see {route_dir}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
