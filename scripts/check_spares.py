#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import re
import sys

LIMIT_UM = 150.0
PARTITION = "evb_beam"

# SPARE ROLES
# A cluster's last tie cell gives a high level, the others a low level.
CLUSTER_ROLES = {
    "flop": "sg13g2_sdfrbp_1", "clock_gate": "sg13g2_slgcp_1",
    "tie_0": "sg13g2_tielo", "tie_1": "sg13g2_tielo", "tie_2": "sg13g2_tielo", "tie_3": "sg13g2_tiehi",
    "diode": "sg13g2_antennanp", "inv_0": "sg13g2_inv_2", "inv_1": "sg13g2_inv_2",
    "nand2_0": "sg13g2_nand2_2", "nand2_1": "sg13g2_nand2_2", "nor2_0": "sg13g2_nor2_2", "nor2_1": "sg13g2_nor2_2",
    "mux2": "sg13g2_mux2_1", "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1", "xor2": "sg13g2_xor2_1",
    "buf": "sg13g2_buf_4", "delay": "sg13g2_dlygate4sd3_1",
}
GROUP_ROLES = {"tie_0": "sg13g2_tielo", "buf": "sg13g2_buf_4", "inv_0": "sg13g2_inv_2", "inv_1": "sg13g2_inv_2",
               "delay": "sg13g2_dlygate4sd3_1"}
SPARE_NAME = re.compile(r"spare_([csn])(\d\d+)_(\w+)")

# DISTANCE TYPES
# Copies of a cell in one cluster (inv_0 and inv_1, tie_0 to tie_3) are one type.
CLUSTER_TYPES = ("flop", "clock_gate", "tie", "diode", "inv", "nand2", "nor2", "mux2", "a21oi", "o21ai", "xor2",
                 "buf", "delay")
MARGIN_TYPES = ("buf", "inv", "delay")

# CLOCK AND RESET ROOTS
# At the top a spare's clock must come from a root gate of a unit or from a clock mux,
# in the partition from the clk port. Resets come from a synchronizer's bypass mux at the top
# and from the reset buffer at the partition's rst_n pin.
ROOT_GATE = re.compile(r"u_gate_(merge|coinc|hist|format)\.")
CLOCK_MUX = re.compile(r"u_(core|axil)_clock_mux\b")
CLOCK_GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+")
CLOCK_REPEATER = re.compile(r"sg13g2_(buf|inv)_\d+")
RESET_REPEATER = re.compile(r"sg13g2_buf_\d+")
RESET_ROOTS = {
    "partition": {"clk": "u_reset_buffer"},
    "top": {"clk": "u_core_reset_sync.u_bypass", "axil_clk": "u_axil_reset_sync.u_bypass"},
}
DOMAINS = ("clk", "axil_clk")
INPUT_PIN = {"buf": "A", "inv": "A", "gate": "CLK", "mux": "A0"}

# Every flop of the design has a spare flop on its own clock root within the limit.
FLOP_CELL = re.compile(r"sg13g2_s?dfrbpq?_\d+")

# Physical cells are left out of the share, antenna diodes are counted.
PHYSICAL = re.compile(r"sg13g2_(fill|decap)_\d+")


class ReadError(Exception):
    pass


# LEF
def read_lefs(paths):
    """Macros as {name: {"class", "size", "outputs"}} and sites as {name: (width, height)}."""
    macros, sites = {}, {}
    for path in paths:
        try:
            lines = open(path).readlines()
        except OSError as error:
            raise ReadError(f"cannot read LEF {path}: {error.strerror}")
        macro = pin = site = None
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "MACRO" and len(words) == 2:
                macro = macros.setdefault(words[1], {"class": "", "size": None, "outputs": set()})
                name = words[1]
            elif words[0] == "SIZE" and (site or macro):
                if len(words) < 4 or words[2] != "BY":
                    raise ReadError(f"{path}:{number}: unparsed SIZE line")
                size = (float(words[1]), float(words[3]))
                if site:
                    sites[site] = size
                elif pin is None:
                    macro["size"] = size
            elif words[0] == "END" and len(words) == 2 and words[1] == site:
                site = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                macro["outputs"].add(pin)
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                macro = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise ReadError(f"LEF macro {name} has no SIZE")
    return macros, sites


# DEF
def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise ReadError(f"{path}: no {name} section")
    records = [record.strip() for record in match.group(2).split(";")]
    records = [record for record in records if record]
    if len(records) != int(match.group(1)):
        raise ReadError(f"{path}: {name} declares {match.group(1)}, read {len(records)}")
    return records


def read_def(path, macros):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read DEF {path}: {error.strerror}")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not design or not units or not die:
        raise ReadError(f"{path}: no DESIGN, UNITS or DIEAREA line")
    scale = float(units.group(1))

    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        row = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;", line.strip())
        if not row:
            raise ReadError(f"{path}: unparsed row '{line.strip()[:80]}'")
        name, site, x, y, _, count, step = row.groups()
        rows.append((name, site, int(x) / scale, int(y) / scale, int(count), int(step) / scale))

    components = {}
    for record in section(text, "COMPONENTS", path):
        head, *options = [" ".join(part.split()) for part in re.split(r"\s\+\s", record)]
        words = head.split()
        places = [re.fullmatch(r"(PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)|(UNPLACED)", option)
                  for option in options if option.split()[0] in ("PLACED", "FIXED", "COVER", "FIRM", "UNPLACED")]
        if len(words) != 3 or words[0] != "-" or len(places) != 1 or not places[0]:
            raise ReadError(f"{path}: unparsed component '{' '.join(record.split())[:80]}'")
        name, master, place = words[1].replace("\\", ""), words[2], places[0]
        if master not in macros:
            raise ReadError(f"{path}: no LEF for {master} of {name}")
        x, y = (int(place.group(2)) / scale, int(place.group(3)) / scale) if place.group(2) else (None, None)
        components[name] = {"master": master, "x": x, "y": y, "orient": place.group(4),
                            "status": place.group(1) or place.group(5)}

    nets = {}
    for record in section(text, "NETS", path):
        head = re.split(r"\s\+\s", " " + record + " ", maxsplit=1)[0].split()
        if len(head) < 2 or head[0] != "-" or (len(head) - 2) % 4:
            raise ReadError(f"{path}: unparsed net '{' '.join(head)[:80]}'")
        pins = []
        for index in range(2, len(head), 4):
            opening, owner, pin, closing = head[index:index + 4]
            if opening != "(" or closing != ")":
                raise ReadError(f"{path}: unparsed net '{' '.join(head)[:80]}'")
            pins.append((owner.replace("\\", ""), pin.replace("\\", "")))
        nets[head[1].replace("\\", "")] = pins
    return {"design": design.group(1), "die": [int(value) / scale for value in die.groups()], "rows": rows,
            "components": components, "nets": nets}


class Netlist:
    def __init__(self, design, macros):
        self.components = design["components"]
        self.net_of = {}
        self.driver = {}
        self.ports = collections.defaultdict(list)
        self.pins_of = collections.defaultdict(dict)
        self.loads = collections.defaultdict(list)
        for net, pins in design["nets"].items():
            for owner, pin in pins:
                if owner == "PIN":
                    self.ports[net].append(pin)
                    continue
                self.net_of[(owner, pin)] = net
                self.pins_of[owner][pin] = net
                self.loads[net].append(owner)
                component = self.components.get(owner)
                if component and pin in macros[component["master"]]["outputs"]:
                    self.driver[net] = (owner, pin)

    def master(self, name):
        return self.components[name]["master"]

    def trace_clock(self, net):
        """(root, domain, inversions) up from a clock net, or (None, reason, 0)."""
        root, inversions = None, 0
        for _ in range(64):
            if net is None:
                return None, "an open input on the way", 0
            driver = self.driver.get(net)
            if driver is None:
                if not self.ports.get(net):
                    return None, f"net {net} has no driver", 0
                port = self.ports[net][0]
                return (root or port, port, inversions) if port in DOMAINS else (None, f"it reaches port {port}", 0)
            name, pin = driver
            master = self.master(name)
            if root is None and (ROOT_GATE.match(name) and CLOCK_GATE_CELL.fullmatch(master) or CLOCK_MUX.match(name)):
                root = f"{name}/{pin}"
            if CLOCK_MUX.match(name):
                step = "mux"
            elif CLOCK_GATE_CELL.fullmatch(master):
                step = "gate"
            elif CLOCK_REPEATER.fullmatch(master):
                step = "inv" if "_inv_" in master else "buf"
            else:
                return None, f"{name} ({master}) drives net {net}", 0
            inversions += step == "inv"
            net = self.net_of.get((name, INPUT_PIN[step]))
        return None, "more than 64 cells deep", 0

    def trace_reset(self, net, roots):
        for _ in range(64):
            if net is None:
                return None, "an open input on the way"
            driver = self.driver.get(net)
            if driver is None:
                return None, f"net {net} has no driving cell"
            name, _ = driver
            if name in roots:
                return name, ""
            if not RESET_REPEATER.fullmatch(self.master(name)):
                return None, f"{name} ({self.master(name)}) drives net {net}"
            net = self.net_of.get((name, "A"))
        return None, "more than 64 cells deep"


# SPARES
def read_spares(design, macros, faults):
    spares = {}
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        roles = (CLUSTER_ROLES if match.group(1) == "c" else GROUP_ROLES) if match else {}
        if not match or match.group(3) not in roles:
            faults.append(f"{name} ({component['master']}) has no role of a spare cluster or group")
            continue
        kind, role = match.group(1), match.group(3)
        wanted = roles[role]
        if component["master"] != wanted:
            faults.append(f"{name} is {component['master']}, its role wants {wanted}")
        if component["status"] not in ("FIXED", "FIRM"):
            faults.append(f"{name} is {component['status']}, not FIXED or FIRM")
        spare = {"cluster": f"spare_{kind}{match.group(2)}", "role": role, "type": re.sub(r"_\d$", "", role),
                 "master": component["master"], "x": None, "y": None}
        if component["x"] is not None:
            width, height = macros[component["master"]]["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            spare["x"], spare["y"] = component["x"] + width / 2, component["y"] + height / 2
        spares[name] = spare
    clusters = collections.defaultdict(dict)
    for name, spare in spares.items():
        clusters[spare["cluster"]][spare["role"]] = name
    for cluster, roles in sorted(clusters.items()):
        wanted = CLUSTER_ROLES if cluster.startswith("spare_c") else GROUP_ROLES
        for role in wanted:
            if role not in roles:
                faults.append(f"{cluster} has no {role}")
    return spares, clusters


def check_clocks(netlist, clusters, level, faults):
    """Each cluster's flop on its own clock gate, the gate on a clock root, the flop's reset on
    a synchronizer of the same domain; rows of (cluster, domain, clock root, reset root)."""
    flops, roots = [], {}
    for cluster, roles in sorted(clusters.items()):
        if "flop" not in roles or "clock_gate" not in roles:
            continue
        flop, gate = roles["flop"], roles["clock_gate"]
        driver = netlist.driver.get(netlist.net_of.get((flop, "CLK")))
        if driver != (gate, "GCLK"):
            faults.append(f"{flop} CLK is driven by {'/'.join(driver) if driver else 'nothing'}, not {gate}/GCLK")
        root, domain, inversions = netlist.trace_clock(netlist.net_of.get((gate, "CLK")))
        if root is None:
            faults.append(f"{gate} CLK reaches no clock root: {domain}")
            domain = root = "-"
        elif level == "top" and root in DOMAINS:
            faults.append(f"{gate} CLK comes from port {root}, not from a root gate or clock mux")
        elif inversions % 2:
            faults.append(f"{gate} CLK is inverted {inversions} times on the way from {root}")
        wanted = RESET_ROOTS[level]
        reset, reason = netlist.trace_reset(netlist.net_of.get((flop, "RESET_B")), set(wanted.values()))
        if reset is None:
            faults.append(f"{flop} RESET_B reaches no reset synchronizer: {reason}")
            reset = "-"
        elif domain in wanted and reset != wanted[domain]:
            faults.append(f"{flop} is clocked by {domain} but reset from {reset}, not {wanted[domain]}")
        roots[flop] = roots[gate] = root
        roots[flop + " reset"] = reset
        flops.append((cluster, domain, root, reset))
    return flops, roots


# USE BY A CHANGE
REPEATER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)")
# A spare is taken when a pin that the cluster wires to its own nets (ties, the gated clock,
# the enable from the spare flop) reaches a net of the design: any pin of a gate or diode,
# the flop's data input, the clock gate's enable. A tie cell is taken when it drives a
# cell outside its cluster.
def spare_state(name, spare, netlist):
    own = spare["cluster"] + "_"
    role = spare["role"]
    pins = netlist.pins_of.get(name, {})
    if role.startswith("tie_"):
        loads = [load for net in pins.values() for load in netlist.loads[net] if load != name]
        return "used" if any(not load.startswith(own) for load in loads) else "free"
    if role == "flop":
        pins = {pin: net for pin, net in pins.items() if pin == "D"}
    elif role == "clock_gate":
        # Repair may have buffered the enable, which is also a scan chain net.
        net = pins.get("GATE")
        for _ in range(8):
            driver = netlist.driver.get(net)
            if driver is None or driver == (own + "flop", "Q"):
                break
            if not REPEATER.fullmatch(netlist.master(driver[0])):
                break
            net = netlist.net_of.get((driver[0], "A"))
        return "free" if netlist.driver.get(net) == (own + "flop", "Q") or (net or "").startswith(own) else "used"
    return "used" if any(not net.startswith(own) for net in pins.values()) else "free"


def region_of(spare, regions):
    best = None
    for region, rows in regions.items():
        for _, _, _, y in rows:
            if spare["y"] is not None and (best is None or abs(y - spare["y"]) < best[0]):
                best = (abs(y - spare["y"]), region)
    return best[1] if best else ""


# DISTANCE
def envelope(points):
    """Lower envelope of (x - px)^2 + c over the points (px, c): [(left edge, px, c)]."""
    best = {}
    for px, c in points:
        best[px] = min(c, best.get(px, c))
    pieces = []
    for px, c in sorted(best.items()):
        start = -math.inf
        while pieces:
            left, qx, qc = pieces[-1]
            start = ((c + px * px) - (qc + qx * qx)) / (2 * (px - qx))
            if start > left:
                break
            pieces.pop()
            start = -math.inf
        pieces.append((start, px, c))
    return pieces


def row_worst(row_x, count, step, y, points):
    """Largest distance from a site centre of the row to the nearest point, and that site's x.
    Each piece of the envelope is convex, so its largest value lies at its first or last site."""
    pieces = envelope([(px, (py - y) ** 2) for px, py in points])
    worst = (-1.0, None)
    for index, (left, px, c) in enumerate(pieces):
        right = pieces[index + 1][0] if index + 1 < len(pieces) else math.inf
        first = 0 if left == -math.inf else max(0, math.ceil((left - row_x) / step - 0.5))
        last = count - 1 if right == math.inf else min(count - 1, math.floor((right - row_x) / step - 0.5))
        for site in {first, last} if first <= last else ():
            x = row_x + (site + 0.5) * step
            distance = math.sqrt((x - px) ** 2 + c)
            if distance > worst[0]:
                worst = (distance, x)
    return worst


def regions_of(design, macros, sites, faults):
    """{region: [(row x, site count, step, site centre y)]} and the level, partition or top."""
    partitions = []
    for name, component in design["components"].items():
        if component["master"] == PARTITION:
            if component["y"] is None:
                faults.append(f"partition {name} is not placed")
                continue
            width, height = macros[PARTITION]["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            partitions.append((component["y"], component["y"] + height))
    regions = collections.OrderedDict()
    if not partitions:
        regions["core"] = []
    else:
        middle = (design["die"][1] + design["die"][3]) / 2
        south = [box for box in partitions if (box[0] + box[1]) / 2 < middle]
        north = [box for box in partitions if (box[0] + box[1]) / 2 >= middle]
        if not south or not north:
            faults.append(f"{len(south)} partitions south and {len(north)} north of the die centre, "
                          f"the strip needs both")
            return regions, "top"
        strip = (max(top for _, top in south), min(bottom for bottom, _ in north))
        for name in ("strip", "south margin", "north margin"):
            regions[name] = []
    for name, site, x, y, count, step in design["rows"]:
        if site not in sites:
            raise ReadError(f"row {name}: no LEF for site {site}")
        height = sites[site][1]
        entry = (x, count, step, y + height / 2)
        if not partitions:
            region = "core"
        elif y >= strip[0] - 1e-3 and y + height <= strip[1] + 1e-3:
            region = "strip"
        elif y + height <= min(bottom for bottom, _ in south) + 1e-3:
            region = "south margin"
        elif y >= max(top for _, top in north) - 1e-3:
            region = "north margin"
        else:
            faults.append(f"row {name} at y {y:.2f} um lies beside a partition, in no region")
            continue
        regions[region].append(entry)
    for region, rows in regions.items():
        if not rows:
            faults.append(f"no rows in the {region}")
    return regions, "top" if partitions else "partition"


def check_distances(regions, spares, faults):
    by_type = collections.defaultdict(list)
    for spare in spares.values():
        if spare["x"] is not None:
            by_type[spare["type"]].append((spare["x"], spare["y"]))
    for points in by_type.values():
        points.sort()
    table = []
    for region, rows in regions.items():
        for kind in (MARGIN_TYPES if "margin" in region else CLUSTER_TYPES):
            points = by_type.get(kind, [])
            if not points:
                faults.append(f"{region}: no {kind} spare in the layout")
                table.append((region, kind, 0, None, None, None))
                continue
            worst = (-1.0, None, None)
            for row_x, count, step, y in rows:
                distance, x = row_worst(row_x, count, step, y, points)
                if distance > worst[0]:
                    worst = (distance, x, y)
            table.append((region, kind, len(points)) + worst)
            if worst[0] > LIMIT_UM:
                faults.append(f"{region}: the site at ({worst[1]:.2f}, {worst[2]:.2f}) um is {worst[0]:.1f} um "
                              f"from the nearest {kind} spare, over {LIMIT_UM:g} um")
    return table


# SPARE FLOPS BY CLOCK ROOT
def centre_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def check_flop_reach(design, macros, netlist, spares, roots, faults):
    """For each clock root, its flops, its spare flops and the largest distance from one of
    its flops to the nearest spare flop on the same root."""
    spare_flops = collections.defaultdict(list)
    for name, spare in spares.items():
        if spare["role"] == "flop" and spare["x"] is not None and roots.get(name, "-") != "-":
            spare_flops[roots[name]].append((spare["x"], spare["y"]))
    worst = {}
    counts = collections.Counter()
    for name, component in sorted(design["components"].items()):
        if name.startswith("spare_") or not FLOP_CELL.fullmatch(component["master"]):
            continue
        if component["x"] is None:
            faults.append(f"flop {name} is not placed")
            continue
        root, domain, _ = netlist.trace_clock(netlist.net_of.get((name, "CLK")))
        if root is None:
            faults.append(f"flop {name} CLK reaches no clock root: {domain}")
            continue
        counts[root] += 1
        x, y = centre_of(component, macros)
        distance = min((math.hypot(x - sx, y - sy) for sx, sy in spare_flops.get(root, [])), default=math.inf)
        if root not in worst or distance > worst[root][0]:
            worst[root] = (distance, name)
    table = []
    for root in sorted(counts):
        distance, name = worst[root]
        table.append((root, counts[root], len(spare_flops.get(root, [])), distance, name))
        if distance > LIMIT_UM:
            where = "no spare flop" if math.isinf(distance) else f"{distance:.1f} um"
            faults.append(f"flop {name} on clock root {root} has {where} to the nearest spare flop on its "
                          f"root, over {LIMIT_UM:g} um")
    return table


# SHARE
def share(design, macros):
    counted = area = spare_count = spare_area = 0
    for name, component in design["components"].items():
        macro = macros[component["master"]]
        if not macro["class"].startswith("CORE") or macro["class"] == "CORE WELLTAP" \
                or PHYSICAL.fullmatch(component["master"]):
            continue
        cell_area = macro["size"][0] * macro["size"][1]
        counted += 1
        area += cell_area
        if name.startswith("spare_"):
            spare_count += 1
            spare_area += cell_area
    return spare_count, counted, spare_area, area


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a final layout (DEF): distance from every row "
                                     "site to the nearest spare of each type, masters, placement status, "
                                     "clocks and resets, and an inventory of the spares with their centres.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--inventory", help="CSV file, one line a spare cell")
    args = parser.parse_args()

    faults = []
    try:
        macros, sites = read_lefs(args.lef)
        design = read_def(args.def_file, macros)
        regions, level = regions_of(design, macros, sites, faults)
    except ReadError as error:
        print(f"fault: {error}")
        print("FAIL: 1 faults")
        return 1

    netlist = Netlist(design, macros)
    spares, clusters = read_spares(design, macros, faults)
    flops, roots = check_clocks(netlist, clusters, level, faults)
    table = check_distances(regions, spares, faults)
    reach = check_flop_reach(design, macros, netlist, spares, roots, faults)
    for name, spare in spares.items():
        spare["state"] = spare_state(name, spare, netlist)
        spare["region"] = region_of(spare, regions)

    # REPORT
    full = sum(1 for cluster in clusters if cluster.startswith("spare_c"))
    groups = len(clusters) - full
    print(f"Spare cells of {design['design']} ({level}) in {args.def_file}")
    print(f"{full} full clusters, {groups} small groups, {len(spares)} spare cells")
    print("")
    print(f"Largest distance from a row site's centre to the centre of the nearest spare of each type, "
          f"limit {LIMIT_UM:g} um. A spare serves every region, and the spares column counts the whole layout.")
    print(f"{'region':14} {'type':10} {'spares':>6} {'worst_um':>9}  site (x, y) um")
    for region, kind, count, distance, x, y in table:
        where = f"({x:.2f}, {y:.2f})" if distance is not None else "-"
        worst = f"{distance:9.1f}" if distance is not None else f"{'-':>9}"
        print(f"{region:14} {kind:10} {count:6} {worst}  {where}")
    print("")
    print("Spare flops")
    print(f"{'cluster':12} {'domain':9} {'clock root':32} reset root")
    for cluster, domain, root, reset in flops:
        print(f"{cluster:12} {domain:9} {root:32} {reset}")
    print("")
    print(f"Largest distance from a flop's centre to the centre of the nearest spare flop on its clock root, "
          f"limit {LIMIT_UM:g} um")
    print(f"{'clock root':32} {'flops':>6} {'spares':>6} {'worst_um':>9}  flop")
    for root, count, spare_count, distance, name in reach:
        print(f"{root:32} {count:6} {spare_count:6} {distance:9.1f}  {name}")
    print("")
    print("Spares taken by changes, by region")
    print(f"{'region':14} {'spares':>6} {'used':>5} {'free':>5}  used")
    for region in regions:
        members = sorted(name for name, spare in spares.items() if spare["region"] == region)
        used = [name for name in members if spares[name]["state"] == "used"]
        print(f"{region:14} {len(members):6} {len(used):5} {len(members) - len(used):5}  {' '.join(used) or '-'}")
    print("")
    spare_count, counted, spare_area, area = share(design, macros)
    print(f"Share of placed standard cells: {spare_count} spare cells, tie cells included, of {counted} "
          f"({100.0 * spare_count / max(counted, 1):.2f}%), {spare_area:.0f} of {area:.0f} um2 "
          f"({100.0 * spare_area / max(area, 1):.2f}%)")
    print("Counted: every placed cell of LEF class CORE, antenna diodes included; fill, decap and tap "
          "cells, SRAMs and partitions are left out.")
    print("")

    if args.inventory:
        with open(args.inventory, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["level", "cluster", "role", "cell", "x_um", "y_um", "clock_root", "reset_root", "region",
                             "state"])
            for name, spare in sorted(spares.items(), key=lambda item: (item[1]["cluster"], item[1]["role"])):
                clock = roots.get(name, "") if spare["role"] in ("flop", "clock_gate") else ""
                reset = roots.get(name + " reset", "") if spare["role"] == "flop" else ""
                writer.writerow([design["design"], spare["cluster"], spare["role"], spare["master"],
                                 *(f"{spare[axis]:.3f}" if spare[axis] is not None else "" for axis in "xy"),
                                 clock, reset, spare["region"], spare["state"]])

    for fault in faults:
        print(f"fault: {fault}")
    print(f"FAIL: {len(faults)} faults" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
