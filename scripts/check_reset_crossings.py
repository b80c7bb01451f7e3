#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys

# CELL CLASSES
# Comb cells whose output bit i depends on input bit i alone.
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
# Comb cells taken as every input bit reaching every output bit.
WHOLE = {"$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$neg",
         "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$eq", "$ne", "$eqx", "$nex",
         "$lt", "$le", "$gt", "$ge", "$logic_and", "$logic_or", "$logic_not", "$reduce_and",
         "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$bmux", "$demux", "$lut",
         "$sop", "$alu", "$lcu", "$macc"}
# Cells without outputs into the design.
SILENT = {"$check", "$assert", "$assume", "$cover", "$print", "$scopeinfo"}
# Flops: pins sampled at the clock edge and pins that act at once.
FLOPS = {
    "$dff": ((), ()),
    "$dffe": (("EN",), ()),
    "$sdff": (("SRST",), ()),
    "$sdffe": (("EN", "SRST"), ()),
    "$sdffce": (("EN", "SRST"), ()),
    "$adff": ((), ("ARST",)),
    "$adffe": (("EN",), ("ARST",)),
    "$aldff": ((), ("ALOAD", "AD")),
    "$aldffe": (("EN",), ("ALOAD", "AD")),
    "$dffsr": ((), ("SET", "CLR")),
    "$dffsre": (("EN",), ("SET", "CLR")),
}
PER_BIT_ASYNC = {"AD", "SET", "CLR"}

# Kit cells by function. A kit cell missing here stops the check.
KIT_MUX = {"sg13g2_mux2_2": ("A0", "A1", "S", "X")}
KIT_BUFFER = {"sg13g2_buf_4": ("A", "X")}
KIT_CLOCK_GATE = {"sg13g2_slgcp_1": ("CLK", ("GATE", "SCE"), "GCLK")}
KIT_SRAM = re.compile(r"RM_IHPSG13_[12]P_\w+$")
KIT_NAME = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(?:#\s*\(|\w+\s*\()", re.M)


class CheckError(Exception):
    pass


# KIT CELL HEADERS
def kit_headers(rtl_files, stdcell_model, sram_models):
    """Blackbox modules for the kit cells that the RTL instantiates, taken from the kit's
    own models so that the port lists follow the kit."""
    names = set()
    for path in rtl_files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        names.update(KIT_NAME.findall(text))
    stubs = []
    for name in sorted(names):
        if name in KIT_MUX or name in KIT_BUFFER or name in KIT_CLOCK_GATE:
            model = stdcell_model
        elif KIT_SRAM.match(name):
            model = os.path.join(sram_models, name + ".v")
        else:
            raise CheckError(f"kit cell {name} is instantiated in the RTL and its function is not known here")
        if not os.path.isfile(model):
            raise CheckError(f"no model of {name}: {model} is missing")
        text = open(model).read()
        module = re.search(r"^module\s+" + name + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
        if not module:
            raise CheckError(f"{model} holds no module {name}")
        declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", module.group(2), re.M)
        stubs.append("(* blackbox *)\nmodule %s (%s);\n%s\nendmodule\n"
                     % (name, " ".join(module.group(1).split()), "\n".join(declarations)))
    return names, "".join(stubs)


# ELABORATION
def elaborate(args):
    missing = [path for path in args.rtl + [args.stdcell_model] if not os.path.isfile(path)]
    if missing:
        raise CheckError("missing file " + ", ".join(missing))
    if not shutil.which(args.yosys):
        raise CheckError(f"{args.yosys} is not on the path")
    os.makedirs(args.work, exist_ok=True)
    kit, stubs = kit_headers(args.rtl, args.stdcell_model, args.sram_models)
    stub_file = os.path.join(args.work, "kit_cells.v")
    with open(stub_file, "w") as out:
        out.write(stubs)

    netlist = os.path.join(args.work, "design.json")
    if os.path.exists(netlist):
        os.remove(netlist)
    tie = "; ".join(f"connect -set {name} 1'b{value}" for name, value in args.constant)
    script = (f"read_verilog -lib {stub_file}; read_slang --top {args.top} {' '.join(args.rtl)}; "
              f"hierarchy -check -top {args.top}; proc; flatten; {tie}; opt_expr; opt_clean; "
              f"write_json {netlist}")
    log = os.path.join(args.work, "elaborate.log")
    result = subprocess.run([args.yosys, "-q", "-l", log, "-p", script], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(netlist):
        tail = "\n".join(result.stdout.strip().splitlines()[-15:])
        raise CheckError(f"elaboration failed, see {log}\n{tail}")
    design = json.load(open(netlist))
    if args.top not in design["modules"]:
        raise CheckError(f"no module {args.top} after elaboration")
    return design["modules"][args.top], kit


# NETLIST
class Netlist:
    def __init__(self, module, kit):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.sinks = collections.defaultdict(list)     # bit: [(cell, pin, index)]
        self.driver = {}                              # bit: (cell, pin, index)
        self.port_bits = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input" and isinstance(bit, int):
                    self.port_bits[bit] = (name, index)
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind.startswith("$") and kind not in BITWISE | WHOLE | SILENT | set(FLOPS) | {"$mux", "$pmux", "$bwmux"}:
                raise CheckError(f"cell {name} of type {kind} is not known to the check")
            if not kind.startswith("$") and kind not in kit:
                raise CheckError(f"cell {name} of type {kind} is not known to the check")
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                if direction is None:
                    raise CheckError(f"cell {name}: pin {pin} has no direction")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.sinks[bit].append((name, pin, index))
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                    self.names[bit].append(label)

    def cell_label(self, name):
        return name[len("$driver$"):] if name.startswith("$driver$") else name

    def bit_label(self, bit):
        labels = self.names.get(bit)
        if not labels:
            return None
        driver = self.driver.get(bit)
        if driver:
            scope = self.cell_label(driver[0]).rpartition(".")[0]
            local = [label for label in labels if label.rpartition(".")[0].split("[")[0] == scope]
            if local:
                labels = local
        return min(labels, key=lambda label: (label.count("."), len(label)))


# CLOCKS
def trace_clock(netlist, bit, clocks, seen=None):
    seen = seen or set()
    if bit in seen:
        raise CheckError("clock loop")
    seen.add(bit)
    if bit in netlist.port_bits:
        name = netlist.port_bits[bit][0]
        if name not in clocks:
            raise CheckError(f"a clock comes from input {name}, which is not a clock")
        return name
    if bit not in netlist.driver:
        raise CheckError(f"an undriven net {bit} clocks a flop")
    cell_name, pin, _ = netlist.driver[bit]
    cell = netlist.cells[cell_name]
    kind = cell["type"]
    connections = cell["connections"]
    if kind in KIT_CLOCK_GATE:
        return trace_clock(netlist, connections[KIT_CLOCK_GATE[kind][0]][0], clocks, seen)
    if kind in KIT_BUFFER:
        return trace_clock(netlist, connections[KIT_BUFFER[kind][0]][0], clocks, seen)
    if kind in KIT_MUX:
        first, second, select, _ = KIT_MUX[kind]
        choice = {"0": first, "1": second}.get(str(connections[select][0]))
        if choice is None:
            raise CheckError(f"clock mux {cell_name} has no constant select in this mode")
        return trace_clock(netlist, connections[choice][0], clocks, seen)
    if kind in ("$pos", "$buf"):
        index = netlist.driver[bit][2]
        return trace_clock(netlist, connections["A"][index], clocks, seen)
    raise CheckError(f"clock of a flop goes through {cell_name} ({kind}), which the check cannot trace")


class Element:
    """A flop, clock gate or SRAM with its clock and its sampled and immediate pins."""

    def __init__(self, name, clock, sampled, immediate, outputs):
        self.name = name
        self.clock = clock
        self.sampled = sampled        # {pin: clock}
        self.immediate = immediate    # set of pins
        self.outputs = outputs        # {pin: {index: [(pin, index)]}} output bits set by immediate pins


def elements(netlist, clocks):
    found = {}
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind in FLOPS:
            clock = trace_clock(netlist, connections["CLK"][0], clocks)
            sampled, immediate = FLOPS[kind]
            outputs = {"Q": {}}
            for index in range(len(connections["Q"])):
                sources = []
                for pin in immediate:
                    sources.append((pin, index if pin in PER_BIT_ASYNC else 0))
                outputs["Q"][index] = sources
            found[name] = Element(name, clock, {pin: clock for pin in ("D",) + sampled}, set(immediate), outputs)
        elif kind in KIT_CLOCK_GATE:
            clock_pin, enables, _ = KIT_CLOCK_GATE[kind]
            clock = trace_clock(netlist, connections[clock_pin][0], clocks)
            found[name] = Element(name, clock, {pin: clock for pin in enables}, set(), {})
        elif KIT_SRAM.match(kind):
            clock_pins = [pin for pin in connections if pin.endswith("_CLK")]
            port_clocks = {pin: trace_clock(netlist, connections[pin][0], clocks) for pin in clock_pins}
            sampled = {}
            for pin, direction in cell["port_directions"].items():
                if direction != "input" or pin in clock_pins:
                    continue
                side = pin.split("_")[0]
                clock_pin = f"{side}_BIST_CLK" if pin.startswith(f"{side}_BIST_") else f"{side}_CLK"
                if clock_pin not in port_clocks:
                    raise CheckError(f"SRAM {name}: no clock pin {clock_pin} for {pin}")
                sampled[pin] = port_clocks[clock_pin]
            found[name] = Element(name, next(iter(port_clocks.values())), sampled, set(), {})
    return found


# ARCS
def comb_arcs(netlist, cell_name, pin, index):
    """Output bits of a comb cell that input bit (pin, index) reaches."""
    cell = netlist.cells[cell_name]
    kind = cell["type"]
    connections = cell["connections"]
    if kind in KIT_BUFFER:
        return connections[KIT_BUFFER[kind][1]]
    if kind in KIT_MUX:
        first, second, select, output = KIT_MUX[kind]
        choice = str(connections[select][0])
        if pin == select and choice in ("0", "1"):
            return []
        if choice == "0" and pin == second or choice == "1" and pin == first:
            return []
        return connections[output]
    output = connections.get("Y", [])
    if kind in BITWISE or (kind in ("$mux", "$bwmux") and pin in ("A", "B")) or (kind == "$bwmux" and pin == "S"):
        if index < len(output):
            return [output[index]]
        signed = cell["parameters"].get(f"{pin}_SIGNED", "0").strip("0") != ""
        width = len(connections[pin])
        return output[width:] if signed and index == width - 1 else []
    if kind == "$pmux" and pin in ("A", "B"):
        return [output[index % len(output)]]
    return output


# TAINT
def spread(netlist, found, source_bits):
    """Every net bit that the source can change between clock edges, each with the step
    that reached it first: (previous bit, cell, how)."""
    reached = {bit: None for bit in source_bits}
    endpoints = []
    queue = collections.deque(source_bits)
    while queue:
        bit = queue.popleft()
        for cell_name, pin, index in netlist.sinks.get(bit, ()):
            cell = netlist.cells[cell_name]
            element = found.get(cell_name)
            next_bits = []
            if element:
                endpoints.append((cell_name, pin, index, bit))
                for output, bits in element.outputs.items():
                    for out_index, sources in bits.items():
                        if (pin, index if pin in PER_BIT_ASYNC else 0) in sources:
                            next_bits.append((cell["connections"][output][out_index], "async"))
            elif cell["type"] in SILENT:
                continue
            else:
                next_bits = [(out, "comb") for out in comb_arcs(netlist, cell_name, pin, index)]
            for out, how in next_bits:
                if isinstance(out, int) and out not in reached:
                    reached[out] = (bit, cell_name, how)
                    queue.append(out)
    return reached, endpoints


def launch_path(netlist, reached, bit, source):
    """Steps from the source to a bit: each flop passed through its immediate pins, each
    kit cell and each named net."""
    steps = []
    while reached.get(bit) is not None:
        previous, cell_name, how = reached[bit]
        if how == "async":
            steps.append(f"{netlist.cell_label(cell_name)} (clear to Q)")
        else:
            steps.extend(comb_steps(netlist, bit, cell_name))
        bit = previous
    steps.append(source)
    return list(reversed(steps))


def comb_steps(netlist, bit, cell_name):
    steps = []
    label = netlist.bit_label(bit)
    if label:
        steps.append(label)
    if netlist.cells[cell_name]["type"] in KIT_MUX or netlist.cells[cell_name]["type"] in KIT_BUFFER:
        steps.append(netlist.cell_label(cell_name))
    return steps


def launches(netlist, reached, bit):
    """Bits in the comb cone of a receiving pin that the source changes at once: the
    source itself or a flop output set through an immediate pin. Each comes with the
    comb steps from it to the pin."""
    result = []
    trail = {bit: None}
    stack = [bit]
    while stack:
        bit = stack.pop()
        step = reached.get(bit, False)
        if step is None or (step and step[2] == "async"):
            result.append(bit)
            continue
        cell_name = step[1]
        cell = netlist.cells[cell_name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "input":
                continue
            for index, in_bit in enumerate(bits):
                if in_bit in reached and in_bit not in trail and bit in comb_arcs(netlist, cell_name, pin, index):
                    trail[in_bit] = (bit, cell_name)
                    stack.append(in_bit)
    found_paths = {}
    for launch in result:
        steps = []
        bit = launch
        while trail[bit] is not None:
            following, cell_name = trail[bit]
            steps.extend(reversed(comb_steps(netlist, following, cell_name)))
            bit = following
        found_paths[launch] = steps
    return found_paths


def joined(steps):
    shown = []
    for step in steps:
        if not shown or shown[-1] != step:
            shown.append(step)
    return " > ".join(shown)


def is_first_synchronizer_stage(netlist, cell_name, pin):
    """The cell is a flop whose Q feeds the D pin of one flop of the same clock and
    nothing else."""
    cell = netlist.cells[cell_name]
    if cell["type"] not in FLOPS or pin != "D" or len(cell["connections"]["Q"]) != 1:
        return False
    loads = netlist.sinks.get(cell["connections"]["Q"][0], [])
    if len(loads) != 1:
        return False
    load_name, load_pin, _ = loads[0]
    load = netlist.cells[load_name]
    return (load["type"] in FLOPS and load_pin == "D"
            and load["connections"]["CLK"] == cell["connections"]["CLK"]
            and load["parameters"].get("CLK_POLARITY") == cell["parameters"].get("CLK_POLARITY"))


# LOGIC ON IMMEDIATE PINS
def immediate_drivers(netlist, found, bit, resets):
    """Flops and reset inputs in the comb cone of an immediate pin: [(name, clock)]."""
    drivers = []
    seen = set()
    stack = [bit]
    while stack:
        bit = stack.pop()
        if bit in seen or not isinstance(bit, int):
            continue
        seen.add(bit)
        if bit in netlist.port_bits:
            name = netlist.port_bits[bit][0]
            if name in resets:
                drivers.append((name, resets[name]))
            continue
        if bit not in netlist.driver:
            continue
        cell_name, pin, index = netlist.driver[bit]
        cell = netlist.cells[cell_name]
        if cell_name in found:
            drivers.append((netlist.cell_label(cell_name), found[cell_name].clock))
            continue
        for in_pin, bits in cell["connections"].items():
            if cell["port_directions"][in_pin] != "input":
                continue
            for in_index, in_bit in enumerate(bits):
                if bit in comb_arcs(netlist, cell_name, in_pin, in_index):
                    stack.append(in_bit)
    return drivers


def main():
    parser = argparse.ArgumentParser(description="Asynchronous reset assertion reaching flops of another clock")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock input")
    parser.add_argument("--reset", action="append", required=True, help="RESET=CLOCK, a reset input and its own clock")
    parser.add_argument("--constant", action="append", default=[], help="INPUT=0|1, held in this mode")
    parser.add_argument("--stdcell-model", required=True)
    parser.add_argument("--sram-models", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--work", required=True)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    try:
        args.constant = [tuple(item.split("=", 1)) for item in args.constant]
        for item in args.constant:
            if len(item) != 2 or item[1] not in ("0", "1"):
                raise CheckError(f"--constant {'='.join(item)} is not INPUT=0 or INPUT=1")
        resets = dict(item.split("=", 1) for item in args.reset)
        for name, clock in resets.items():
            if clock not in args.clock:
                raise CheckError(f"reset {name} names clock {clock}, which is not a --clock")
        module, kit = elaborate(args)
        for name in list(resets) + args.clock:
            if name not in module["ports"] or module["ports"][name]["direction"] != "input":
                raise CheckError(f"{args.top} has no input {name}")
        netlist = Netlist(module, kit)
        found = elements(netlist, args.clock)
        flops = collections.Counter(element.clock for name, element in found.items()
                                    if netlist.cells[name]["type"] in FLOPS)
        print(f"reset crossings of {args.top}, " + ", ".join(f"{name}={value}" for name, value in args.constant))
        for clock in args.clock:
            print(f"clock {clock}: {flops[clock]} flops")
            if flops[clock] == 0:
                raise CheckError(f"no flop found on clock {clock}")

        faults = collections.OrderedDict()
        for reset, own in resets.items():
            source_bits = [bit for bit in module["ports"][reset]["bits"] if isinstance(bit, int)]
            reached, endpoints = spread(netlist, found, source_bits)
            touched = collections.Counter()
            synchronized = 0
            for cell_name, pin, index, bit in endpoints:
                element = found[cell_name]
                clock = element.sampled.get(pin, element.clock)
                touched[clock] += 1
                if pin not in element.sampled and pin not in element.immediate:
                    kind = "clock pin"
                elif clock == own:
                    continue
                elif pin in element.sampled and is_first_synchronizer_stage(netlist, cell_name, pin):
                    synchronized += 1
                    continue
                else:
                    kind = "asynchronous pin" if pin in element.immediate else "pin"
                for launch, steps in launches(netlist, reached, bit).items():
                    origin = reached[launch]
                    origin_name = netlist.cell_label(origin[1]) if origin else reset
                    key = (reset, origin_name, cell_name, pin)
                    if key not in faults:
                        faults[key] = dict(kind=kind, clock=clock, bits=set(),
                                           path=joined(launch_path(netlist, reached, launch, reset) + steps))
                    faults[key]["bits"].add(index)
            print(f"reset {reset} ({own}): its assertion reaches " +
                  ", ".join(f"{count} pins on {clock}" for clock, count in sorted(touched.items())) +
                  f", {synchronized} of them first stages of synchronizers")
            if touched[own] == 0:
                raise CheckError(f"reset {reset} reaches no flop on its own clock {own}")

        # Immediate pins driven by logic of the other clock, whether or not a reset is behind it.
        reported = {(key[2], key[3]) for key in faults}
        for cell_name, element in found.items():
            cell = netlist.cells[cell_name]
            for pin in sorted(element.immediate):
                if (cell_name, pin) in reported:
                    continue
                for index, bit in enumerate(cell["connections"][pin]):
                    for driver, clock in immediate_drivers(netlist, found, bit, resets):
                        if clock == element.clock:
                            continue
                        key = (f"{clock} logic", driver, cell_name, pin)
                        faults.setdefault(key, dict(kind="asynchronous pin", clock=element.clock, bits=set(),
                                                    path=f"{driver} ({clock})"))
                        faults[key]["bits"].add(index)
    except CheckError as error:
        print(f"FAIL: the check cannot run: {error}")
        return 2

    for (source, launch, cell_name, pin), fault in faults.items():
        name = netlist.cell_label(cell_name)
        bits = f", {len(fault['bits'])} bits" if len(fault["bits"]) > 1 else ""
        start = source if launch == source else f"{source} through {launch}"
        print(f"fault: {start} reaches {fault['kind']} {pin} of {name} on {fault['clock']}{bits}")
        print(f"  path: {fault['path']} > {name}.{pin}")
    if faults:
        print(f"FAIL: {len(faults)} reset crossings")
        return 1
    print("PASS: no reset crossing")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        # A crash must never read as a list of faults, which also exits with 1.
        print(f"FAIL: the check cannot run: {type(error).__name__}: {error}")
        sys.exit(2)
