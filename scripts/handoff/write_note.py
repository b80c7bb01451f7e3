#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


def flat_counts(layout):
    """Shapes of each cell with everything it places, counted once per placement."""
    counts = {}

    def count(cell_index):
        if cell_index not in counts:
            cell = layout.cell(cell_index)
            total = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
            for instance in cell.each_inst():
                total += instance.size() * count(instance.cell_index)
            counts[cell_index] = total
        return counts[cell_index]

    for cell in layout.each_cell():
        count(cell.cell_index())
    return counts


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout, flat_counts(layout)


def empty_cells(layout, counts, top):
    names = set()
    for index in [top.cell_index()] + list(top.called_cells()):
        if counts[index] == 0:
            names.add(layout.cell(index).name)
    return names


def macro_state(layout, counts, name, reference_path):
    """A sentence on a macro's layout or a fault, and whether the macro is drawn."""
    cell = layout.cell(name)
    if cell is None:
        return None, f"the GDS has no cell {name}", False
    shapes = counts[cell.cell_index()]
    if shapes == 0:
        return f"{name} is an empty cell, so its layout is left to the chip's merge.", None, False
    reference, reference_counts = read(reference_path)
    reference_cell = reference.cell(name)
    if reference_cell is None:
        return None, f"{reference_path} has no cell {name}", False
    expected = reference_counts[reference_cell.cell_index()]
    empty = empty_cells(layout, counts, cell)
    expected_empty = empty_cells(reference, reference_counts, reference_cell)
    if shapes != expected or empty != expected_empty:
        return None, (f"{name} holds {shapes} shapes and {len(empty)} empty cells, the kit's GDS "
                      f"{expected} and {len(expected_empty)}"), False
    text = f"{name} is drawn, with {shapes} shapes, as in the kit's GDS {reference_path}."
    if empty:
        text += f" Its {len(empty)} empty cells ({', '.join(sorted(empty))}) are empty in the kit's GDS too."
    return text, None, True


def read_sessions(path):
    """(first line, passed, faults) of each session's report in a file of several."""
    sessions = []
    header = None
    for line in open(path).read().splitlines():
        if line == "PASS":
            sessions.append((header, True, []))
            header = None
        elif line.startswith("FAIL: "):
            sessions.append((header, False, []))
            header = None
        elif line.startswith("  ") and header is None and sessions and not sessions[-1][1]:
            sessions[-1][2].append(line.strip())
        elif header is None and line.strip():
            header = line
    return sessions


def helpers(sdc_files):
    """Files outside the project that the SDC files source."""
    found = []
    for path in sdc_files:
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == "source" and words[1].startswith("/") and words[1] not in found:
                found.append(words[1])
    return found


def main():
    parser = argparse.ArgumentParser(description="Writes the note of a level's hand-off folder.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True, help="the handed-off GDS")
    parser.add_argument("--database", required=True, help="the final database that the views come from")
    parser.add_argument("--run", action="append", default=[], help="a sign-off run that the reports come from")
    parser.add_argument("--layers", required=True, help="the layers that the level routes, lowest first")
    parser.add_argument("--kit-rules", required=True, help="the kit's extraction rules, which sign-off reads")
    parser.add_argument("--view-run", action="append", required=True, metavar="GRADE=RUN",
                        help="the sign-off run whose SPEF files the views of a speed grade were made from")
    parser.add_argument("--power", action="append", required=True,
                        help="a power report of the final netlists, one for each speed grade")
    parser.add_argument("--sdc", action="append", default=[], help="a committed SDC file of the level")
    parser.add_argument("--grade", action="append", default=[], help="a speed grade in MHz that sdc/written/ holds")
    parser.add_argument("--macro", action="append", default=[], help="NAME=GDS, a macro and the kit's GDS of it")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS, a hardened block merged in")
    parser.add_argument("--check", action="append", default=[], help="a check's report, one or more sessions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    sentences = []
    drawn = []
    try:
        layout, counts = read(args.gds)
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [args.level]:
            faults.append(f"the top cells of {args.gds} are {tops}, not {args.level}")
        for entry in args.block:
            name, path = entry.split("=", 1)
            cell = layout.cell(name)
            block, block_counts = read(path)
            block_top = block.cell(name)
            if cell is None or block_top is None:
                faults.append(f"no cell {name} in {args.gds} or {path}")
            elif counts[cell.cell_index()] != block_counts[block_top.cell_index()]:
                faults.append(f"{name} holds {counts[cell.cell_index()]} shapes here and "
                              f"{block_counts[block_top.cell_index()]} in {path}")
            else:
                sentences.append(f"{name} is merged in with all {counts[cell.cell_index()]} shapes of {path}.")
        for entry in args.macro:
            name, path = entry.split("=", 1)
            text, fault, is_drawn = macro_state(layout, counts, name, path)
            if fault:
                faults.append(fault)
            else:
                sentences.append(text)
                drawn.append(is_drawn)
    except (OSError, RuntimeError) as error:
        faults.append(f"cannot read a GDS: {error}")
    view_runs = []
    for entry in args.view_run:
        grade, _, run = entry.partition("=")
        spef = os.path.join(run, "parasitics")
        if not grade or not os.path.isdir(spef):
            faults.append(f"no SPEF files of a sign-off run in {spef}")
        view_runs.append(f"{run} at {grade} MHz")
    if not os.path.isfile(args.kit_rules):
        faults.append(f"cannot read the extraction rules {args.kit_rules}")
    verdicts = []
    for path in args.check:
        try:
            sessions = read_sessions(path)
        except OSError as error:
            faults.append(f"cannot read {path}: {error}")
            continue
        if not sessions:
            faults.append(f"{path} holds no verdict")
            continue
        name = f"checks/{os.path.basename(path)}"
        failed = [(header, details) for header, passed, details in sessions if not passed]
        if not failed:
            verdicts.append(f"{name} passes" + (f" in all {len(sessions)} sessions." if len(sessions) > 1 else "."))
            continue
        verdicts.append(f"{name} fails in {len(failed)} of {len(sessions)} sessions.")
        for header, details in failed:
            verdicts.append(f"{header.rstrip('.')}: {'; '.join(details)}.")
    if faults:
        for fault in faults:
            print(f"fault: {fault}", file=sys.stderr)
        return 1

    if all(drawn):
        verdict = "The SRAM layouts are in the GDS, so the chip's merge needs none of its own."
    elif not any(drawn):
        verdict = "The SRAM layouts are left to the chip's merge."
    else:
        verdict = "Some SRAM layouts are in the GDS and the others are left to the chip's merge."
    level = args.level
    layers = args.layers.split()
    sourced = helpers(args.sdc)
    sections = [
        (None, f"The views of {level} were built by make handoff from {args.database}. The IR reports "
               f"come from the sign-off runs {' and '.join(args.run)}, which read these layouts, and the power "
               f"reports from {' and '.join(args.power)}."),
        ("GDS", " ".join([f"{level}.gds is the final layout with the kit's cell layouts.", verdict] + sentences)),
        ("LEF", f"{level}.lef is the abstract of the routed layout. It has a pin for every port, VDD and VSS "
                f"pins, and obstructions over the whole block on {layers[0]} to {layers[-1]} "
                "(checks/lef_check.txt)."),
        ("Liberty", f"timing/GRADE/ holds the views of each speed grade: {level}_slow.lib, {level}_typ.lib "
                    f"and {level}_fast.lib model the functional mode, and {level}_shift_slow.lib, "
                    f"{level}_shift_typ.lib and {level}_shift_fast.lib model scan shift. Each was written in a "
                    "session of its own from the layout read with the SPEF that sign-off extracted for that "
                    f"corner in the run of that grade ({', '.join(view_runs)}), never extracted again, and "
                    "from the mode's SDC without its driving cells. The views leave out the SDC's derates, "
                    "which the chip applies. The shift views leave test_mode and scan_en free, because a pin "
                    "held constant gets no arcs, so the chip's shift SDC must hold both at 1 as the level's own "
                    "does. checks/view_check.txt compares every arc and check at every port of each view with "
                    "the layout timed in the view's mode on the SPEF that the check finds in the run by itself, "
                    "and holds each net's capacitance in the three SPEF files of a grade to slow over typical "
                    "over fast."),
        ("Netlists", f"{level}.v is the final netlist and {level}.pg.v the same with supply pins. Fill cells "
                     "are left out of both."),
        ("Parasitics", f"timing/GRADE/{level}_slow.spef, {level}_typ.spef and {level}_fast.spef are the files "
                       "of that grade's sign-off run. Sign-off extracts the layout once with the kit's rules "
                       f"({args.kit_rules}) and the kit's via resistances, and writes the capacitance times 1.12 "
                       "at the slow corner, 1 at the typical one and 0.88 at the fast one, with the same "
                       "resistance at every corner."
                       + (f" The wires inside {', '.join(entry.split('=', 1)[0] for entry in args.block)} are in "
                          "the partition's own files." if args.block else "")),
        ("Constraints", "sdc/ holds the committed SDC of each mode and the files that they source."
                        + (f" They also source {', '.join(sourced)}, which a timer outside this project lacks."
                           if sourced else "")
                        + " sdc/written/ holds each mode as the timer read it on the final layout behind the"
                          " clock tree, with every variable resolved, and stands alone."
                        + (f" It has one file for each mode and speed grade ({level}_MODE_GRADE.sdc, grades "
                           f"{' and '.join(args.grade)} MHz), because the clock period and the port budgets "
                           "follow the grade." if args.grade else "")),
        ("Checks", " ".join(verdicts) if verdicts else "No check was run on these views."),
        ("Reports", "power/GRADE/ holds the cell power of the final netlists of both levels from the top "
                    "testbench at that speed grade's clock, idle, with one beam, at full load and in the BIST run, "
                    "with the figures and the bench log of each run. ir/GRADE/ holds the static IR drop of this "
                    "level's sign-off run of that grade on each rail and ir_levels_GRADE.txt, the drop of both "
                    "levels added at 1.25 times full-load power."),
    ]
    lines = [f"{level} hand-off views", ""]
    for title, text in sections:
        if title:
            lines.append(title)
        lines += [wrap(text), ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    return 0


def wrap(text, width=88):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
