import re

# LIBERTY
# Only what the cone work needs: each cell's pins with direction and function, and
# whether the cell holds state.


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}  # pin: function text, or None
        self.buses = {}  # bus: width
        self.sequential = False
        self.clock_gate = False
        self.clear = None
        self.preset = None
        self.clocked_on = None

    @property
    def combinational(self):
        return not self.sequential and bool(self.outputs) and all(
            function is not None for function in self.outputs.values())


def _liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[^\s{}();:,"\[\]]+(?:\[[^\]]*\])?|[{}();:,]', text)


def _parse_group(tokens, index):
    """Reads the body of a group from just after its '{'; returns (attributes, children, index)."""
    attributes = {}
    children = []
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return attributes, children, index + 1
        name = token
        index += 1
        if tokens[index] == ":":
            # Some views leave out the semicolon, so a value is one token.
            value = tokens[index + 1]
            index += 2
            if tokens[index] == ";":
                index += 1
            attributes[name] = value.strip('"')
        elif tokens[index] == "(":
            args = []
            index += 1
            while tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                child_attributes, grandchildren, index = _parse_group(tokens, index + 1)
                children.append((name, args, child_attributes, grandchildren))
            elif index < len(tokens) and tokens[index] == ";":
                index += 1
        else:
            index += 1
    return attributes, children, index


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = open
        if path.endswith(".gz"):
            import gzip
            opener = gzip.open
        with opener(path, "rt") as handle:
            tokens = _liberty_tokens(handle.read())
        start = tokens.index("{")
        _, groups, _ = _parse_group(tokens, start + 1)
        types = {}
        for kind, args, attributes, children in groups:
            if kind == "type":
                low, high = int(attributes.get("bit_from", 0)), int(attributes.get("bit_to", 0))
                types[args[0]] = (low, high)
        for kind, args, attributes, children in groups:
            if kind != "cell":
                continue
            cell = Cell(args[0])
            if "clock_gating_integrated_cell" in attributes:
                cell.clock_gate = True
            for child_kind, child_args, child_attributes, grandchildren in children:
                if child_kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                    cell.sequential = True
                    cell.clear = child_attributes.get("clear")
                    cell.preset = child_attributes.get("preset")
                    cell.clocked_on = child_attributes.get("clocked_on")
                elif child_kind == "pin":
                    _add_pin(cell, child_args[0], child_attributes)
                elif child_kind == "bus":
                    bus = child_args[0]
                    bus_type = child_attributes.get("bus_type")
                    if bus_type not in types:
                        raise ValueError(f"{path}: bus {bus} of {cell.name} has no known bus_type")
                    first, last = types[bus_type]
                    width = abs(first - last) + 1
                    for bit in range(min(first, last), max(first, last) + 1):
                        _add_pin(cell, f"{bus}[{bit}]", child_attributes)
                    cell.buses[bus] = width
            if not cell.outputs and not cell.inputs:
                continue
            if cell.sequential:
                cell.outputs = dict.fromkeys(cell.outputs)
            cells[cell.name] = cell
    return cells


def _add_pin(cell, pin, attributes):
    direction = attributes.get("direction", "")
    if direction == "input":
        cell.inputs.append(pin)
    elif direction in ("output", "inout"):
        function = attributes.get("function")
        if "state_function" in attributes or "three_state" in attributes:
            function = None
        cell.outputs[pin] = function


# FUNCTIONS
# A Liberty function becomes a tree of ('not', x), ('and', a, b), ('or', a, b),
# ('xor', a, b), ('pin', name) and ('const', 0 or 1).

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()&*|+^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def expression():
        node = term()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, term())
        return node

    def term():
        node = xor_term()
        while True:
            token = peek()
            if token in ("&", "*"):
                take()
                node = ("and", node, xor_term())
            elif token is not None and token not in (")", "|", "+"):
                node = ("and", node, xor_term())
            else:
                return node

    def xor_term():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = expression()
    if position[0] != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def verilog_expression(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~({verilog_expression(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], names)} {operator} {verilog_expression(tree[2], names)})"


def function_pins(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            function_pins(child, found)
    return found


# VERILOG NETLISTS
# Flat gate-level netlists as synthesis and the router write them. Bus connections are
# split into bits, and a constant is the net '1'b0' or '1'b1'.

class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}  # pin bit name: net


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []  # (target net, source net)
        self.widths = {}  # vector name: (msb, lsb)


def _clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def _split_top(text):
    items = []
    depth = 0
    current = []
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            items.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        items.append("".join(current))
    return items


def _bits(expression, netlist):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for item in _split_top(expression.strip()[1:-1]):
            bits.extend(_bits(item, netlist))
        return bits
    constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        if constant.group(2) == "b":
            binary = digits
        elif constant.group(2) == "h":
            binary = "".join(format(int(digit, 16), "04b") for digit in digits)
        else:
            binary = format(int(digits), "b")
        binary = binary.rjust(width, "0")[-width:]
        return [f"1'b{bit}" for bit in binary]
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[(\d+)(:(\d+))?\])?", expression)
    if not match:
        raise ValueError(f"cannot read connection {expression!r}")
    name = _clean(match.group(1))
    if match.group(2):
        if match.group(4):
            high, low = int(match.group(3)), int(match.group(5))
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [f"{name}[{match.group(3)}]"]
    if name in netlist.widths:
        high, low = netlist.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_netlist(path, cells, top=None):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    netlist = Netlist()
    modules = re.findall(r"\bmodule\s+(\S+)\s*(?:\(.*?\))?\s*;(.*?)\bendmodule\b", text, flags=re.S)
    if top is not None:
        modules = [module for module in modules if _clean(module[0] + " ") == top]
    if len(modules) != 1:
        raise ValueError(f"{path}: expected one module{' ' + top if top else ''}, found {len(modules)}")
    netlist.module = _clean(modules[0][0] + " ")
    body = modules[0][1]
    statements = []
    current = []
    for piece in re.split(r"(;)", body):
        if piece == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(piece)
    for statement in statements:
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire|tri|supply0|supply1)\b\s*(\[(\d+):(\d+)\])?\s*(.*)$",
                               statement, flags=re.S)
        if declaration:
            kind = declaration.group(1)
            names = [_clean(name + " ") for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*", declaration.group(5))]
            for name in names:
                if declaration.group(2):
                    netlist.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if kind in ("input", "output"):
                    width = netlist.widths.get(name)
                    bits = [name] if width is None else [
                        f"{name}[{bit}]" for bit in range(width[0], width[1] + (-1 if width[0] >= width[1] else 1),
                                                          -1 if width[0] >= width[1] else 1)]
                    (netlist.inputs if kind == "input" else netlist.outputs).extend(bits)
            continue
        if statement.startswith("assign"):
            target, source = statement[len("assign"):].split("=", 1)
            for target_bit, source_bit in zip(_bits(target, netlist), _bits(source, netlist)):
                netlist.assigns.append((target_bit, source_bit))
            continue
        instance = re.match(r"(\\\S+\s|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$",
                            statement, flags=re.S)
        if not instance:
            raise ValueError(f"{path}: cannot read statement {statement[:80]!r}")
        cell_name = _clean(instance.group(1))
        inst = Instance(_clean(instance.group(3)), cell_name)
        connections = re.findall(r"\.\s*(\\\S+\s|[A-Za-z_][\w$]*)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(4))
        cell = cells.get(cell_name)
        for pin, expression in connections:
            pin = _clean(pin + " ")
            bits = _bits(expression, netlist)
            if not bits:
                continue
            if cell is not None and pin in cell.buses:
                width = cell.buses[pin]
                if len(bits) != width:
                    raise ValueError(f"{path}: {inst.name}.{pin} has {len(bits)} bits, the cell {width}")
                for offset, net in enumerate(bits):
                    inst.pins[f"{pin}[{width - 1 - offset}]"] = net
            elif len(bits) == 1:
                inst.pins[pin] = bits[0]
            else:
                for offset, net in enumerate(bits):
                    inst.pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
        netlist.instances[inst.name] = inst
    return netlist


# DRIVERS
# Each net's driver: ('port', name), ('pin', instance, pin), ('const', value) or None.

def drivers(netlist, cells):
    found = {}
    for port in netlist.inputs:
        found[port] = ("port", port)
    for inst in netlist.instances.values():
        cell = cells.get(inst.cell)
        if cell is None:
            raise ValueError(f"no Liberty cell {inst.cell} for {inst.name}")
        for pin, net in inst.pins.items():
            if pin in cell.outputs and not net.startswith("1'b"):
                if net in found:
                    raise ValueError(f"net {net} has several drivers")
                found[net] = ("pin", inst.name, pin)
    for target, source in netlist.assigns:
        found[target] = ("assign", source)
    return found

