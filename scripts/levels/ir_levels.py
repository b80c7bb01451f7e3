#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

LIMIT_PCT = 2.0          # per rail, both levels, at 1.25 times full-load power
LOAD_SCALE = 1.25
RAILS = ("VDD", "VSS")
PERIOD_TOLERANCE = 0.005   # ns between a run's clk period and the grade's
COLUMNS = ("Instance", "X location", "Y location", "Voltage")

# Records per cycle at full load (events of eight records, one per nine cycles), and the
# line of each bench that counts the records of its workload run.
FULL_LOAD_RATE = {"evb_beam": 2 / 9, "puppis_evb": 8 / 9}
BENCH_PERIOD = re.compile(r"runs clk at ([0-9.]+) ns")
PARTITION_NOTE = re.compile(r"each evb_beam counts with the ([0-9.]+) mW of its own run")
RECORD_COUNT = {"evb_beam": re.compile(r"^FIGURE records (\d+)\s*$"),
                "puppis_evb": re.compile(r"^workload: \d+ events, (\d+) records")}


class Fault(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Fault(f"missing {path}")
    return path


def worst_node(path, rail):
    """(volts, instance, x, y) of the lowest VDD or highest VSS node."""
    worst = None
    with open(need(path), newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, [])
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Fault(f"{path} has no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(header):
                    raise ValueError
                instance, x, y, volts = row[index[0]], float(row[index[1]]), float(row[index[2]]), float(row[index[3]])
            except ValueError:
                raise Fault(f"{path} line {number} cannot be read: {','.join(row)}")
            if worst is None or (volts < worst[0] if rail == "VDD" else volts > worst[0]):
                worst = (volts, instance, x, y)
    if worst is None:
        raise Fault(f"{path} holds no node")
    return worst


def read_level(name, run, grade, grade_period):
    report_path = need(os.path.join(run, "report.json"))
    with open(report_path) as handle:
        report = json.load(handle)
    design = report.get("top", report.get("name"))
    if design != name:
        raise Fault(f"{report_path} is a run of {design}, not {name}")
    figures = report.get("figures", {})
    try:
        drop_mv, drop_pct = figures["ir_drop_mv"], figures["ir_drop_pct"]
        workload_ns, power_mw = figures["workload_ns"], figures["power_mw"]
        items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
        power = report["checks"]["power"]
        run_text = next(item["text"] for item in power["items"] if item["name"] == "total")
    except (KeyError, StopIteration) as missing:
        raise Fault(f"{report_path} has no {missing}")
    supply = drop_mv / drop_pct / 10.0

    # The run's power, and so its drop, scale with the clock of its bench, so a run of the
    # other grade is refused rather than scaled. A run of some checks alone gives no period
    # figure, but its power check states the period that the bench ran at.
    periods = [figures[key] for key in ("period_clk_ns", "period_ns") if key in figures][:1]
    bench = next((item["text"] for item in power["items"] if item["name"] == "period/clk"), "")
    if found := BENCH_PERIOD.search(bench):
        periods.append(float(found.group(1)))
    if not periods:
        raise Fault(f"{report_path} gives no clk period, neither as a figure nor in its power check")
    if max(periods) - min(periods) > PERIOD_TOLERANCE:
        raise Fault(f"{report_path} gives clk periods of {' and '.join(f'{period:g}' for period in periods)} ns")
    period_ns = periods[0]
    if abs(period_ns - grade_period) > PERIOD_TOLERANCE:
        raise Fault(f"{run} ran its workload with clk at {period_ns:g} ns, the {grade} MHz grade is "
                    f"{grade_period:.2f} ns")

    # WORKLOAD
    # Static drop is linear in the current, and the power of a run is taken as linear
    # in its record rate, so a run below the full-load rate is scaled up to it.
    log = need(os.path.join(run, "activity", "run.log"))
    with open(log, errors="replace") as handle:
        counts = [int(found.group(1)) for line in handle if (found := RECORD_COUNT[name].match(line))]
    if len(counts) != 1:
        raise Fault(f"{log} gives {len(counts)} record counts, not one")
    cycles = workload_ns / period_ns
    rate = counts[0] / cycles
    factor = max(1.0, FULL_LOAD_RATE[name] / rate)

    level = {"name": name, "run": run, "config": report.get("name"), "period": period_ns, "supply": supply,
             "power_mw": power_mw, "run_text": run_text, "notes": power.get("notes", []), "records": counts[0], "cycles": cycles, "rate": rate,
             "factor": factor, "rails": {}}
    for rail in RAILS:
        volts, instance, x, y = worst_node(os.path.join(run, "ir", f"{rail}.voltage.csv"), rail)
        drop = supply - volts if rail == "VDD" else volts

        # The sign-off's own figure must be this file's, or the files are of another run.
        signed = re.search(r"([0-9.]+) mV", items.get(f"drop/{rail}", ""))
        if not signed:
            raise Fault(f"{report_path} has no drop/{rail} item")
        digits = len(signed.group(1).partition(".")[2])
        if abs(drop * 1000 - float(signed.group(1))) > 0.5 * 10 ** -digits + 0.001:
            raise Fault(f"{rail} of {run}: worst node {drop * 1000:.3f} mV, the sign-off report says "
                        f"{signed.group(1)} mV")
        level["rails"][rail] = (drop, instance, x, y)
    return level


def check_partition_power(levels):
    """The top's run counts each partition at the power of a partition run that it finds
    itself, which can be a run of the other grade, so that power must be the partition
    run's named here."""
    by_name = {level["name"]: level for level in levels}
    if "evb_beam" not in by_name or "puppis_evb" not in by_name:
        return
    top, partition = by_name["puppis_evb"], by_name["evb_beam"]
    counted = [float(found.group(1)) for note in top["notes"] if (found := PARTITION_NOTE.search(note))]
    if len(counted) != 1:
        raise Fault(f"the power check of {top['run']} does not say at what power it counts each evb_beam")
    if abs(counted[0] - partition["power_mw"]) > 0.0051:
        raise Fault(f"{top['run']} counts each evb_beam at {counted[0]:g} mW, but the partition's run "
                    f"{partition['run']} gives {partition['power_mw']:.2f} mW")


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the partition and the top added, at 1.25 "
                                     "times full-load power, from the two levels' sign-off runs.")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "RUN_DIR"))
    parser.add_argument("--grade", required=True, choices=("115", "125"), help="speed grade in MHz")
    parser.add_argument("--period-ns", required=True, type=float, help="the grade's clk period")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"Static IR drop of {' and '.join(name for name, _ in args.level)} added, at {LOAD_SCALE:g} times "
             f"full-load power, at the {args.grade} MHz grade (clk {args.period_ns:.2f} ns)"]
    try:
        unknown = [name for name, _ in args.level if name not in FULL_LOAD_RATE]
        if unknown:
            raise Fault(f"no full-load rate for {', '.join(unknown)}")
        levels = [read_level(name, run, args.grade, args.period_ns) for name, run in args.level]
        supplies = {round(level["supply"], 3) for level in levels}
        if len(supplies) != 1:
            raise Fault(f"the runs give different supplies: {sorted(supplies)} V")
        check_partition_power(levels)
    except Fault as fault:
        lines.append(f"FAIL: {fault}")
        levels = None

    if levels:
        supply = levels[0]["supply"]
        lines += [
            "",
            "Each level's drop is the worst node of its own sign-off run, from its ir/VDD.voltage.csv and",
            "VSS.voltage.csv. The two worst nodes are added although they need not lie on one supply path,",
            "so the sum errs high. The top's run counts each partition at the power of the partition's",
            "own run. A level's drop is scaled by 1.25 and by its workload factor, the full-load record",
            "rate over the run's average rate (at least 1).",
            "",
        ]
        rows = [["level", "run", "configuration", "clk ns", "power mW", "records", "cycles", "records/cycle",
                 "full load", "factor", "scale", "supply V"]]
        for level in levels:
            rows.append([level["name"], level["run"], str(level["config"]), f"{level['period']:.2f}",
                         f"{level['power_mw']:.2f}", str(level["records"]),
                         f"{level['cycles']:.0f}", f"{level['rate']:.4f}", f"{FULL_LOAD_RATE[level['name']]:.4f}",
                         f"{level['factor']:.3f}", f"{LOAD_SCALE * level['factor']:.3f}", f"{level['supply']:.3f}"])
        lines.append(table(rows))
        lines.append("")
        for level in levels:
            lines.append(f"{level['name']}: {level['run_text']}" +
                         "".join(f"; {note}" for note in level["notes"]))
        lines.append("")

        rows = [["rail", "level", "worst node", "um", "mV", "% of supply", "scaled %"]]
        verdicts = []
        for rail in RAILS:
            total = 0.0
            for level in levels:
                drop, instance, x, y = level["rails"][rail]
                scaled = 100.0 * drop / supply * LOAD_SCALE * level["factor"]
                total += scaled
                rows.append([rail, level["name"], instance, f"{x:.1f}, {y:.1f}", f"{drop * 1000:.3f}",
                             f"{100.0 * drop / supply:.4f}", f"{scaled:.4f}"])
            rows.append([rail, "both", "", "", "", "", f"{total:.4f}"])
            verdicts.append((rail, total))
        lines.append(table(rows))
        lines.append("")
        over = [(rail, total) for rail, total in verdicts if total > LIMIT_PCT]
        summary = ", ".join(f"{rail} {total:.3f}%" for rail, total in verdicts)
        if over:
            lines.append(f"FAIL: {', '.join(rail for rail, _ in over)} over {LIMIT_PCT:g}% ({summary})")
        else:
            lines.append(f"PASS: {summary}, limit {LIMIT_PCT:g}% per rail")

    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as out:
        out.write(text)
    sys.stdout.write(text)
    return 0 if text.rstrip().splitlines()[-1].startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
