#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SIDES = {"max": "setup", "min": "hold"}
STAGES = ("3_place", "4_cts", "5_1_grt", "detailed_route")
HERE = Path(__file__).resolve().parent


class CorrelationError(Exception):
    pass


# SLACK FILES
# One line per endpoint: side, check, slack in ns, pin; then one line "worst side slack".

def read_slacks(path, sides=("max", "min")):
    path = Path(path)
    if not path.is_file():
        raise CorrelationError(f"{path}: no such slack file")
    slacks = {"max": {}, "min": {}}
    worst = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) == 3 and fields[0] == "worst" and fields[1] in slacks:
            worst[fields[1]] = float(fields[2])
        elif len(fields) == 4 and fields[0] in slacks:
            try:
                slack = float(fields[2])
            except ValueError:
                raise CorrelationError(f"{path}:{number}: unread slack: {line}") from None
            endpoint = fields[3]
            if endpoint in slacks[fields[0]]:
                slack = min(slack, slacks[fields[0]][endpoint][0])
            slacks[fields[0]][endpoint] = (slack, fields[1])
        else:
            raise CorrelationError(f"{path}:{number}: unread line: {line}")
    for side in sides:
        if not slacks[side]:
            raise CorrelationError(f"{path}: no {SIDES[side]} endpoint")
        if side not in worst:
            raise CorrelationError(f"{path}: no worst {SIDES[side]} slack line")
    return slacks, worst


# SIGN-OFF'S SLACK

def run_settings(run, mode, corner):
    script = run / "timing" / mode / corner / "sta.tcl"
    if not script.is_file():
        raise CorrelationError(f"{script}: no such file")
    text = script.read_text()
    settings = {}
    for key in ("odb", "spef"):
        match = re.search(rf'^set ::so::{key} "([^"]*)"$', text, re.M)
        if not match:
            raise CorrelationError(f"{script}: no ::so::{key}")
        settings[key] = match.group(1)
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise CorrelationError(f"{script}: no ::so::libs")
    settings["libs"] = re.findall(r'"([^"]*)"', match.group(1))
    settings["sdc"] = str(script.parent / "effective.sdc")
    return settings


def moved(path, moves):
    for old, new in moves:
        if path.startswith(old):
            return new + path[len(old):]
    return path


def signoff_slacks(args, out):
    # The worst of each side must be the run's own figure in report.json.
    run = Path(args.signoff_run)
    report = run / "report.json"
    if not report.is_file():
        raise CorrelationError(f"{report}: no such file")
    figures = json.loads(report.read_text()).get("figures", {})
    period = figures.get("period_ns")
    if period is None:
        raise CorrelationError(f"{report}: no figure period_ns")
    moves = [tuple(move.split("=", 1)) for move in args.move]
    results = {}
    for side, corner in (("max", args.slow_corner), ("min", args.fast_corner)):
        settings = run_settings(run, "func", corner)
        libs = [moved(lib, moves) for lib in settings["libs"]]
        for path in libs + [settings["odb"], settings["spef"], settings["sdc"]]:
            if not Path(path).is_file():
                raise CorrelationError(f"{path}: no such file (sign-off run {run.name}, {corner})")
        slack_file = out / f"signoff_{SIDES[side]}.tsv"
        environment = dict(os.environ, SIGNOFF_LIBS=" ".join(libs), SIGNOFF_ODB=settings["odb"],
                           SIGNOFF_SPEF=settings["spef"], SIGNOFF_SDC=settings["sdc"], SIGNOFF_SIDE=side,
                           SLACK_FILE=str(slack_file))
        command = shlex.split(args.sta) + [str(HERE / "signoff_slack.tcl")]
        logged(command, environment, out / f"signoff_{SIDES[side]}.log")
        slacks, worst = read_slacks(slack_file, (side,))
        figure = f"{SIDES[side]}_slack_func_{corner}_ns"
        if figure not in figures:
            raise CorrelationError(f"{report}: no figure {figure}")
        if abs(worst[side] - figures[figure]) > 0.001:
            raise CorrelationError(
                f"sign-off's worst {SIDES[side]} slack timed here is {worst[side]:.6f} ns, and {figure} in {report} "
                f"is {figures[figure]:.6f} ns: more than 1 ps apart"
            )
        print(f"sign-off {SIDES[side]} at {corner}: worst {worst[side]:.6f} ns, {figure} {figures[figure]:.6f} ns")
        results[side] = slacks[side]
    with open(out / "signoff.tsv", "w") as combined:
        for side in SIDES:
            combined.write((out / f"signoff_{SIDES[side]}.tsv").read_text())
    return results, period


def logged(command, environment, log):
    with open(log, "w") as channel:
        status = subprocess.run(command, env=environment, stdout=channel, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = "\n".join(Path(log).read_text().splitlines()[-15:])
        raise CorrelationError(f"{' '.join(command)} ended with {status}, see {log}:\n{tail}")


# THE FLOW'S SLACK

def flow_slacks(args, out):
    stages = dict(stage.split("=", 1) for stage in args.stage)
    if sorted(stages) != sorted(STAGES):
        raise CorrelationError(f"give --stage for each of {', '.join(STAGES)}, not {', '.join(stages)}")
    files = {}
    for stage in STAGES:
        database = stages[stage]
        if not Path(database).is_file():
            raise CorrelationError(f"{database}: no such database ({stage})")
        slack_file = out / f"flow_{stage}.tsv"
        environment = dict(os.environ, STAGE="6_final" if stage == "detailed_route" else stage, STAGE_DB=database,
                           RC=args.rc, SLACK_FILE=str(slack_file), SPEED_GRADE=args.grade)
        command = shlex.split(args.pnr) + [str(HERE / "flow_slack.tcl")]
        logged(command, environment, out / f"flow_{stage}.log")
        files[stage] = slack_file
    return files


# COMPARISON

def compare(signoff, period, stage_files, count, out, label):
    tolerance = 0.01 * period
    stages = {stage: read_slacks(path)[0] for stage, path in stage_files.items()}
    rows, faults, lines = [], [], []
    for side in ("max", "min"):
        ranked = sorted(signoff[side].items(), key=lambda item: (item[1][0], item[0]))[:count]
        if not ranked:
            raise CorrelationError(f"no sign-off {SIDES[side]} endpoint to compare")
        for stage, slacks in stages.items():
            differences = []
            for endpoint, (reference, check) in ranked:
                if endpoint not in slacks[side]:
                    if stage == "detailed_route":
                        faults.append(f"{SIDES[side]} {endpoint}: not timed by the flow at detailed route")
                    lines.append(f"{label}\t{stage}\t{SIDES[side]}\t{endpoint}\t{reference:.4f}\t-\t-")
                    continue
                difference = slacks[side][endpoint][0] - reference
                differences.append(difference)
                lines.append(f"{label}\t{stage}\t{SIDES[side]}\t{endpoint}\t{reference:.4f}\t"
                             f"{slacks[side][endpoint][0]:.4f}\t{difference:+.4f}")
                if stage == "detailed_route" and abs(difference) > tolerance:
                    faults.append(f"{SIDES[side]} {endpoint}: flow {slacks[side][endpoint][0]:.4f} ns, sign-off "
                                  f"{reference:.4f} ns, {difference * 1000:+.1f} ps")
            within = sum(abs(difference) <= tolerance for difference in differences)
            mean = sum(differences) / len(differences) if differences else float("nan")
            largest = max(differences, key=abs) if differences else float("nan")
            rows.append((stage, SIDES[side], len(ranked), len(differences), mean, largest, within))
    table = [f"{label}: flow minus sign-off on the {count} worst endpoints of each side, ps "
             f"(1% of the {period:g} ns period is {tolerance * 1000:.0f} ps)",
             f"{'stage':<15} {'check':<6} {'ends':>5} {'timed':>6} {'mean':>8} {'largest':>8} {'within 1%':>10}"]
    for stage, side, ends, timed, mean, largest, within in rows:
        table.append(f"{stage:<15} {side:<6} {ends:5d} {timed:6d} {mean * 1000:8.1f} {largest * 1000:8.1f} {within:10d}")
    (out / "endpoints.tsv").write_text(
        "level\tstage\tcheck\tendpoint\tsignoff_ns\tflow_ns\tdifference_ns\n" + "\n".join(lines) + "\n")
    return table, faults


def main():
    parser = argparse.ArgumentParser(description="The flow's slack against sign-off's, endpoint by endpoint.")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="time both sides and compare")
    run.add_argument("--label", required=True, help="level and grade, for the table")
    run.add_argument("--signoff-run", required=True, help="folder of a completed sign-off run")
    run.add_argument("--slow-corner", default="slow_1p08V_125C")
    run.add_argument("--fast-corner", default="fast_1p32V_m40C")
    run.add_argument("--move", action="append", default=[], metavar="OLD=NEW",
                     help="where a file that the run read now lies, by the start of its path")
    run.add_argument("--sta", required=True, help="command that runs an OpenROAD script")
    run.add_argument("--pnr", required=True, help="command that runs a layout script")
    run.add_argument("--grade", required=True, choices=("115", "125"))
    run.add_argument("--rc", required=True, choices=("kit", "platform"))
    run.add_argument("--stage", action="append", default=[], metavar="STAGE=DATABASE")
    run.add_argument("--count", type=int, default=100)
    run.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="compare slack files alone")
    check.add_argument("--label", required=True)
    check.add_argument("--period", type=float, required=True, help="clock period in ns")
    check.add_argument("--signoff", required=True, help="sign-off's slack file of both sides")
    check.add_argument("--stage", action="append", default=[], metavar="STAGE=SLACK_FILE")
    check.add_argument("--count", type=int, default=100)
    check.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        if args.command == "run":
            signoff, period = signoff_slacks(args, out)
            stage_files = flow_slacks(args, out)
        else:
            signoff = read_slacks(args.signoff)[0]
            period = args.period
            stage_files = dict(stage.split("=", 1) for stage in args.stage)
            if "detailed_route" not in stage_files:
                raise CorrelationError("no slack file for detailed_route")
        table, faults = compare(signoff, period, stage_files, args.count, out, args.label)
    except CorrelationError as error:
        print(f"FAIL: {error}")
        return 1
    text = "\n".join(table) + "\n"
    (out / "table.txt").write_text(text)
    print(text, end="")
    if faults:
        print(f"FAIL: {len(faults)} endpoints at detailed route lie more than 1% of the period from sign-off:")
        for fault in faults:
            print(f"  {fault}")
        return 1
    print(f"PASS: {args.label}: every endpoint at detailed route within 1% of the period of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
