#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys

RUNS = ("idle", "onebeam", "workload")
LIMITS = {"idle": 15.0, "onebeam": 40.0}   # percent of full-load cell power
LIST_BUSY = 0.9                            # list words per cycle in the full-load window
GROUPS = ("clock", "sequential", "combinational", "macro")
LEVELS = ("puppis_evb", "u_beam0", "u_beam1", "u_beam2", "u_beam3")


# SIMULATION
def file_list(bench_list, netlists, monitor, path):
    """The bench's own file list with the RTL replaced by the netlists; RTL packages stay,
    because the bench and its model import them."""
    lines = []
    inserted = False
    with open(bench_list) as handle:
        for line in handle:
            entry = line.strip()
            if entry.startswith("rtl/"):
                with open(entry) as source:
                    if re.search(r"^\s*package\b", source.read(), re.M):
                        lines.append(entry)
                        continue
                if not inserted:
                    lines.extend(netlists)
                    inserted = True
                continue
            if entry:
                lines.append(entry)
    if not inserted:
        raise RuntimeError(f"{bench_list} names no RTL to replace")
    lines.append(monitor)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def window_vcd(raw, path):
    """Cuts the dump at the end of the window and starts its time at zero."""
    start = None
    with open(raw) as source, gzip.open(path, "wt", compresslevel=1) as target:
        for line in source:
            if line.startswith("$dumpoff"):
                return
            if line.startswith("#"):
                time = int(line[1:])
                start = time if start is None else start
                target.write(f"#{time - start}\n")
            else:
                target.write(line)
    raise RuntimeError(f"{raw} ends before its window closes")


def simulate(run, start, skip, cycles, simulator, directory):
    """Runs the bench on the netlists; returns the result lines and the window's dump."""
    log = os.path.join(directory, f"{run}.log")
    raw = os.path.join(directory, f"{run}.raw.vcd")
    vcd = os.path.join(directory, f"{run}.vcd.gz")
    for stale in (raw, vcd):
        if os.path.exists(stale):
            os.remove(stale)
    command = shlex.split(simulator) + [f"+test={run}", f"+activity_vcd={raw}", f"+activity_start={start}",
                                         f"+activity_skip={skip}", f"+activity_cycles={cycles}"]
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        text = handle.read()

    # The bench's verdict and the window are judged apart: a window that closed can give
    # figures even when a later check of the run fails, and the report still fails.
    if status == 0 and re.search(r"^BENCH PASS", text, re.M):
        lines = [f"bench {run} pass"]
    else:
        errors = [line for line in text.splitlines() if re.match(r"(ERROR|%Error|Error|.*: error:)", line)]
        lines = [f"bench {run} fail {errors[0] if errors else f'exit status {status} without BENCH PASS'} (see {log})"]
    window = re.search(r"^ACTIVITY window cycles (\d+) from_ns \S+ to_ns \S+ records (\d+) (\d+) (\d+) (\d+) "
                       r"list_words (\d+)", text, re.M)
    if not window:
        incomplete = re.findall(r"^ACTIVITY incomplete.*$", text, re.M)
        lines.append(f"window {run} fail {incomplete[0] if incomplete else 'no window was dumped'}")
        return lines, None
    try:
        window_vcd(raw, vcd)
        os.remove(raw)
    except (OSError, RuntimeError, ValueError) as error:
        lines.append(f"window {run} fail the dump cannot be cut to its window, {error}")
        return lines, None
    lines.append(f"window {run} pass cycles {' '.join(window.groups())}")
    return lines, vcd


# REPORT
def read_results(path):
    steps, benches, windows, runs = {}, {}, {}, {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "step":
                steps[words[1]] = words[2:]
            elif words[0] == "bench":
                benches[words[1]] = words[2:]
            elif words[0] == "window":
                windows[words[1]] = words[2:]
            elif words[0] == "run":
                current = runs.setdefault(words[1], {"levels": {}})
                current["annotated"], current["unannotated"], current["stale"] = map(int, words[3:8:2])
            elif words[0] == "design":
                current["design"] = [float(value) for value in words[1:]]
            elif words[0] == "level":
                current["levels"][(words[1], words[2])] = [float(value) for value in words[3:7]]
    return steps, benches, windows, runs


def check_window(run, words, faults):
    """Whether the window shows the state that its run stands for."""
    if words[0] != "pass":
        faults.append(f"{run}: not run, {' '.join(words[1:])}")
        return None
    cycles, records, list_words = int(words[2]), [int(value) for value in words[3:7]], int(words[7])
    text = f"{cycles} cycles, records per beam {'/'.join(map(str, records))}, {list_words} list words"
    if run == "idle" and (any(records) or list_words):
        faults.append(f"idle: the window is not idle ({text})")
    if run == "onebeam" and (records[0] == 0 or any(records[1:])):
        faults.append(f"onebeam: the window does not have beam 0 alone ({text})")
    if run == "workload" and (not all(records) or list_words < LIST_BUSY * cycles):
        faults.append(f"workload: the window is not at full load ({text}), "
                      f"the list must carry a word in {LIST_BUSY:.0%} of its cycles")
    return text


def report(stage, results, path):
    steps, benches, windows, runs = read_results(results)
    faults = []
    lines = [f"Standard-cell power of the {stage} netlists of both levels, from the activity of the top",
             "testbench run on them, at the typical corner with parasitics estimated from placement.",
             "A net that crosses a partition boundary counts at the level of its driver, so each",
             "partition's clock net counts at the top, under the root gate that drives it. The ratios",
             "leave out the SRAMs (macro), whose figures rest on the kit's typical Liberty model.", ""]
    cell_power = {}
    for step, words in steps.items():
        if words[0] != "pass":
            faults.append(f"{step}: {' '.join(words[1:])}")
    for run in RUNS:
        if run not in benches:
            faults.append(f"{run}: not simulated")
            continue
        if benches[run][0] != "pass":
            faults.append(f"{run}: the bench failed on the netlists, {' '.join(benches[run][1:])}")
        text = check_window(run, windows.get(run, ["fail", "no window"]), faults)
        if text is None:
            continue
        if run not in runs or "design" not in runs[run]:
            faults.append(f"{run}: no power figures")
            continue
        result = runs[run]
        pins = result["annotated"] + result["unannotated"]
        if pins == 0 or result["unannotated"] > 0.01 * pins:
            faults.append(f"{run}: {result['unannotated']} of {pins} pins without simulated activity")
        if result["stale"] > 0:
            faults.append(f"{run}: {result['stale']} pins keep the activity of an earlier run")
        # the design figures come as total, sequential, combinational, clock, macro and pad
        design = dict(zip(("total", "sequential", "combinational", "clock", "macro"), result["design"][3::4]))
        for group in GROUPS:
            level_sum = sum(values[3] for (level, name), values in result["levels"].items() if name == group)
            if abs(level_sum - design[group]) > 0.005 * design["total"]:
                faults.append(f"{run}: {group} power of the levels sums to {level_sum * 1e3:.3f} mW, "
                              f"the design's is {design[group] * 1e3:.3f} mW")
        cell_power[run] = sum(values[3] for (level, group), values in result["levels"].items() if group != "macro")

        lines.append(f"{run}: {text}, {result['annotated']} pins annotated from the dump")
        lines.append(f"  {'level':12s}" + "".join(f"{group:>15s}" for group in GROUPS) + f"{'cells':>15s}")
        for level in LEVELS:
            values = [result["levels"].get((level, group), [0.0] * 4)[3] for group in GROUPS]
            row = "".join(f"{value * 1e3:12.3f} mW" for value in values)
            lines.append(f"  {level:12s}{row}{sum(values[:3]) * 1e3:12.3f} mW")
        totals = [sum(result["levels"].get((level, group), [0.0] * 4)[3] for level in LEVELS) for group in GROUPS]
        lines.append(f"  {'total':12s}" + "".join(f"{value * 1e3:12.3f} mW" for value in totals)
                     + f"{cell_power[run] * 1e3:12.3f} mW")
        lines.append("")

    if "workload" in cell_power and cell_power["workload"] > 0:
        for run, limit in LIMITS.items():
            if run not in cell_power:
                continue
            ratio = 100.0 * cell_power[run] / cell_power["workload"]
            verdict = "PASS" if ratio <= limit else "FAIL"
            if verdict == "FAIL":
                faults.append(f"{run}: {ratio:.1f}% of full-load cell power, over {limit:.0f}%")
            lines.append(f"{verdict} {run} / full load: {cell_power[run] * 1e3:.3f} / "
                         f"{cell_power['workload'] * 1e3:.3f} mW = {ratio:.1f}% (limit {limit:.0f}%)")
    else:
        faults.append("no full-load figure, so no ratio")
    lines.append("")
    lines.append(f"FAIL: {len(faults)} faults" if faults else "PASS")
    lines.extend(f"  {fault}" for fault in faults)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(path, "w") as handle:
        handle.write(text)
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Idle, one-beam and full-load cell power of the netlists.")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--report", required=True, help="report file to write")
    parser.add_argument("--results", required=True, help="figures of every run, written unless --report-only")
    parser.add_argument("--report-only", action="store_true", help="report on existing figures")
    parser.add_argument("--directory", help="work folder for dumps and logs")
    parser.add_argument("--bench-list", help="the bench's RTL file list")
    parser.add_argument("--netlist", action="append", default=[], help="netlist to simulate, lower levels first")
    parser.add_argument("--file-list", help="file list to write, which --simulator reads")
    parser.add_argument("--simulator", help="command that runs the bench from --file-list")
    parser.add_argument("--openroad", help="command that runs an OpenROAD script")
    parser.add_argument("--run", nargs=3, action="append", default=[], metavar=("TEST", "START", "SKIP"),
                        help="bench test and where its window starts: after reset or after the first record")
    parser.add_argument("--window", type=int, default=3000, help="window length in core clock cycles")
    args = parser.parse_args()

    if args.report_only:
        return report(args.stage, args.results, args.report)

    os.makedirs(args.directory, exist_ok=True)
    lines = []
    activity = []
    monitor = os.path.join(os.path.dirname(os.path.abspath(__file__)), "activity_window.sv")
    try:
        file_list(args.bench_list, args.netlist, monitor, args.file_list)
    except (OSError, RuntimeError) as error:
        lines.append(f"step file_list fail {error}")
    else:
        for test, start, skip in args.run:
            print(f"simulating {test}", flush=True)
            results, vcd = simulate(test, start, skip, args.window, args.simulator, args.directory)
            print("\n".join(results), flush=True)
            lines += results
            if vcd:
                activity += [test, vcd]

    table = os.path.join(args.directory, "power_table.txt")
    if os.path.exists(table):
        os.remove(table)
    if activity:
        print("computing power", flush=True)
        log = os.path.join(args.directory, "power.log")
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(args.openroad) + [os.path.join(os.path.dirname(monitor), "power.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, ACTIVITY=" ".join(activity), POWER_TABLE=table)).returncode
        with open(log) as handle:
            clock_warnings = re.findall(r"^\[WARNING STA-145[0-3]\].*$", handle.read(), re.M)
        if status != 0 or not os.path.exists(table):
            lines.append(f"step power fail the power session ended with status {status} (see {log})")
        else:
            with open(table) as handle:
                lines.append(handle.read().rstrip("\n"))
        if clock_warnings:
            lines.append(f"step power fail the dump does not match the clocks, {clock_warnings[0]}")
    with open(args.results, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return report(args.stage, args.results, args.report)


if __name__ == "__main__":
    sys.exit(main())
