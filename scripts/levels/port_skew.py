#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

BAR_TEXT = re.compile(r"\(at most ([0-9.]+)\)")
CLOCK_PATH_LIMIT = re.compile(r"\bclock_path\b")
PERIOD_TOLERANCE = 0.005   # ns between a run's clk period and the grade's
BENCH_PERIOD = re.compile(r"runs clk at ([0-9.]+) ns")


def read_bars(path):
    """{(mode, corner, clock): ns}, the sign-off's bar for registers on port paths, from the
    port_skew items of its report. A corner is named by its first word (slow, fast)."""
    with open(path) as handle:
        report = json.load(handle)
    bars = {}
    for item in report["checks"]["clocks"]["items"]:
        words = item["name"].split("/")
        if words[0] != "port_skew" or len(words) != 4:
            continue
        found = BAR_TEXT.search(item["text"])
        if not found:
            sys.exit(f"FAIL: no bar in {path} item {item['name']}: {item['text']}")
        bars[(words[1], words[2].split("_")[0], words[3])] = float(found.group(1))
    if not bars:
        sys.exit(f"FAIL: {path} has no port_skew items")
    return report.get("top", report["name"]), report["figures"], bars, run_period(report)


def run_period(report):
    """The clk period of a sign-off run: its figure, or else the one that its power check
    says the bench ran at, since a run of some checks alone gives no period figure."""
    figures = report.get("figures", {})
    for key in ("period_clk_ns", "period_ns"):
        if key in figures:
            return figures[key]
    items = report.get("checks", {}).get("power", {}).get("items", [])
    bench = next((item["text"] for item in items if item["name"] == "period/clk"), "")
    found = BENCH_PERIOD.search(bench)
    return float(found.group(1)) if found else None


def read_session(path):
    registers, paths, means = {}, [], {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "register":
                    _, name, clocks, early, late = fields
                    registers[name] = None if clocks == "-" else (clocks.split(","), (float(early) + float(late)) / 2)
                elif fields[0] == "path":
                    _, instance, group, port, direction, launch, capture = fields
                    paths.append((instance, group, port, direction, launch.split(), capture.split()))
                elif fields[0] == "mean":
                    _, clock, value, count = fields
                    means[clock] = (float(value), int(count))
                else:
                    raise ValueError(fields[0])
            except ValueError:
                sys.exit(f"FAIL: {path} line {number} cannot be read: {line.strip()}")
    return registers, paths, means


def span(values):
    return f"{min(values):.3f} to {max(values):.3f}" if values else "-"


def signed_span(values):
    return f"{min(values):+.3f} to {max(values):+.3f}" if values else "-"


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew at the registers on the paths "
                                     "through partition ports, measured in flat sessions of both levels.")
    parser.add_argument("--session", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "FILE"))
    parser.add_argument("--top-signoff", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--partition-signoff", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--instance", action="append", required=True)
    parser.add_argument("--group", action="append", required=True, help="port name prefix, such as rec")
    parser.add_argument("--sdc", action="append", default=[], help="constraint file searched for clock-path slew limits")
    parser.add_argument("--source", default="", help="line on the netlists and wires, for the report")
    parser.add_argument("--grade", required=True, choices=("115", "125"), help="speed grade in MHz")
    parser.add_argument("--period-ns", required=True, type=float, help="the grade's clk period")
    parser.add_argument("--report", required=True)
    parser.add_argument("--detail", required=True, help="every register and pair, tab separated")
    args = parser.parse_args()

    for path in [args.top_signoff, args.partition_signoff] + [session[2] for session in args.session] + args.sdc:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"FAIL: missing {path}")
    top_name, top_figures, top_bars, top_period = read_bars(args.top_signoff)
    partition_name, _, partition_bars, partition_period = read_bars(args.partition_signoff)
    faults = []
    lines = []

    # The bars and the wires come from the grade's own sign-off runs.
    for path, period in ((args.top_signoff, top_period), (args.partition_signoff, partition_period)):
        if period is None:
            faults.append(f"the sign-off run {os.path.dirname(path)} gives no clk period")
        elif abs(period - args.period_ns) > PERIOD_TOLERANCE:
            faults.append(f"the sign-off run {os.path.dirname(path)} has clk at {period:g} ns, the {args.grade} MHz "
                          f"grade is {args.period_ns:.2f} ns")

    # CLOCK-PATH SLEW
    # Where an SDC limits the slew on clock paths, the slew at every clock-tree pin must be
    # measured. No script of the project measures it, so such a limit fails here.
    limits = []
    for path in args.sdc:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if CLOCK_PATH_LIMIT.search(line.split("#")[0]):
                    limits.append(f"{path}:{number}")
    if limits:
        faults += [f"{place} limits the slew on clock paths, which no script of the project measures"
                   for place in limits]
        slew_text = f"set in {', '.join(limits)}, and not measured here"
    else:
        slew_text = (f"none of the {len(args.sdc)} SDC files sets set_max_transition -clock_path, so the "
                     f"requirement to measure the slew at every clock-tree pin does not apply")

    # SESSIONS
    rows = []
    detail = open(args.detail, "w")
    detail.write("mode\tcorner\tinstance\tports\tlaunch\tcapture\tlaunch_ns\tcapture_ns\tskew_ns\tbar_ns\n")
    for mode, corner, path in args.session:
        registers, paths, means = read_session(path)
        partition_bar = min((bar for (bar_mode, bar_corner, _), bar in partition_bars.items()
                             if (bar_mode, bar_corner) == (mode, corner)), default=None)
        if partition_bar is None:
            faults.append(f"{partition_name} sign-off has no port skew bar for {mode} {corner}")
            continue

        def bar_for(names):
            bar = partition_bar
            for name in names:
                for clock in registers[name][0]:
                    if (mode, corner, clock) not in top_bars:
                        faults.append(f"{top_name} sign-off has no port skew bar for {clock} in {mode} {corner}")
                        top_bars[(mode, corner, clock)] = bar
                    bar = min(bar, top_bars[(mode, corner, clock)])
            return bar

        notes = []
        for clock, (value, count) in sorted(means.items()):
            signed = [figure for key, figure in top_figures.items()
                      if key.startswith(f"clock_arrival_{clock}_{mode}_{corner}_")]
            notes.append(f"{clock} {value:.3f} ns over {count} registers"
                         + (f" (the top's sign-off: {signed[0]:.3f} ns)" if signed else ""))
        lines.append(f"{mode} {corner}: mean arrival at the top's own registers, {', '.join(notes) or 'none'}")

        groups = {}
        for instance, group, port, direction, launch, capture in paths:
            if group not in args.group:
                continue
            inside, outside = (launch, capture) if direction == "output" else (capture, launch)
            own = [name for name in inside if name.startswith(instance + "/")]
            far = [name for name in outside if not name.startswith(instance + "/")]
            entry = groups.setdefault((instance, group), {"own": set(), "far": set(), "die": set(), "pairs": set()})
            entry["own"].update(own)
            for name in far:
                if name.startswith("port:"):
                    entry["die"].add(name[5:])
                    continue
                entry["far"].add(name)
                for name_own in own:
                    entry["pairs"].add((name_own, name) if direction == "output" else (name, name_own))
            if own and any(name.startswith("port:") for name in far):
                entry.setdefault("die_own", set()).update(own)

        for instance in args.instance:
            for group in args.group:
                entry = groups.get((instance, group))
                if not entry or not entry["own"]:
                    faults.append(f"{mode} {corner} {instance} {group}_: no partition register on these ports")
                    continue
                if not entry["far"] and not entry["die"]:
                    faults.append(f"{mode} {corner} {instance} {group}_: nothing on the top's side of these ports")
                    continue
                # A register that no clock reaches in this mode, behind a gate that the mode
                # holds off, neither launches nor captures, so it is counted and left out.
                unclocked = {name for name in entry["own"] | entry["far"] if registers.get(name) is None}
                if not entry["own"] - unclocked:
                    faults.append(f"{mode} {corner} {instance} {group}_: no clock reaches any partition register")
                if entry["far"] and not entry["far"] - unclocked and not entry["die"]:
                    faults.append(f"{mode} {corner} {instance} {group}_: no clock reaches any top register")
                own_times = [registers[name][1] for name in entry["own"] if registers.get(name)]
                far_times = [registers[name][1] for name in entry["far"] if registers.get(name)]

                # (launch name, launch ns, capture name, capture ns) for each pair
                checked = []
                for launch, capture in sorted(entry["pairs"]):
                    if registers.get(launch) and registers.get(capture):
                        checked.append((launch, registers[launch][1], capture, registers[capture][1]))

                # Die pins have no register on the top's side. Their budgets count from
                # the top's mean arrival, so the partition's registers are held to that.
                die_means = set()
                for name in sorted(entry.get("die_own", ())):
                    if registers.get(name) is None:
                        continue
                    clock = registers[name][0][0]
                    if clock not in means:
                        faults.append(f"{mode} {corner}: no mean arrival of {clock} at the top's registers")
                        continue
                    die_means.add(f"mean {means[clock][0]:.3f}")
                    checked.append((f"top mean {clock}", means[clock][0], name, registers[name][1]))

                skews, bars, over, worst = [], [], 0, None
                for launch, launch_time, capture, capture_time in checked:
                    names = [name for name in (launch, capture) if name in registers]
                    bar = bar_for(names)
                    skew = capture_time - launch_time
                    skews.append(skew)
                    bars.append(bar)
                    detail.write(f"{mode}\t{corner}\t{instance}\t{group}\t{launch}\t{capture}\t"
                                 f"{launch_time:.4f}\t{capture_time:.4f}\t{skew:+.4f}\t{bar:.3f}\n")
                    if abs(skew) > bar:
                        over += 1
                        if worst is None or abs(skew) - bar > abs(worst[0]) - worst[1]:
                            worst = (skew, bar, launch, capture)
                if over:
                    skew, bar, launch, capture = worst
                    faults.append(f"{mode} {corner} {instance} {group}_: {over} of {len(checked)} over the bar, "
                                  f"worst {skew:+.3f} ns against {bar:.3f} ns from {launch} to {capture}")

                def count(names):
                    held = len(names & unclocked)
                    return f"{len(names)}" + (f", {held} without clock" if held else "")

                far_text = f"{count(entry['far'])} top registers" if entry["far"] else f"{len(entry['die'])} die pins"
                rows.append([mode, corner, instance, group + "_", count(entry["own"]), span(own_times),
                             far_text, span(far_times) if entry["far"] else " ".join(sorted(die_means)),
                             str(len(checked)), signed_span(skews), f"{min(bars):.3f}" if bars else "-"])
    detail.close()

    # REPORT
    header = ["mode", "corner", "instance", "ports", "partition registers", "insertion ns", "other side",
              "insertion ns", "checked", "skew ns", "bar ns"]
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    table = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    bar_text = ", ".join(f"{key[0]} {key[2]} {min(bar, partition_bars.get((key[0], key[1], 'clk'), bar)):.3f} ns"
                         for key, bar in sorted(top_bars.items()) if key[1] == "slow")
    with open(args.report, "w") as out:
        out.write(f"Clock insertion delay and skew at the port registers of {partition_name} in {top_name}, at the "
                  f"{args.grade} MHz grade (clk {args.period_ns:.2f} ns)\n")
        if args.source:
            out.write(args.source + "\n")
        out.write(f"ports: {', '.join(group + '_*' for group in args.group)} of {' '.join(args.instance)}\n")
        out.write("insertion delay: the rising clock edge at the register's clock pin, midway between its early and "
                  "late arrival\n")
        out.write("skew: capture register less launch register across the partition pin; at a die pin, the partition "
                  "register less the mean arrival at the top's own registers\n")
        out.write(f"bar: the sign-off's own for registers on port paths (3% of the period or 500 ps from the mean in a "
                  f"design with macros), as each level's report gives it for each mode, corner and clock, and the "
                  f"smaller of the two levels' ({bar_text} at the slow corner)\n")
        out.write(f"clock-tree slew: {slew_text}\n")
        for line in lines:
            out.write(line + "\n")
        out.write(f"every register and pair: {args.detail}\n\n")
        out.write("\n".join(table) + "\n\n")
        out.write(f"FAIL: {len(faults)} faults\n" if faults else "PASS\n")
        for fault in faults[:40]:
            out.write(f"  {fault}\n")
        if len(faults) > 40:
            out.write(f"  and {len(faults) - 40} more\n")
    with open(args.report) as handle:
        sys.stdout.write(handle.read())
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
