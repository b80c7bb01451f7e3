#!/usr/bin/env python3
import argparse
import sys

UNIT_SCALE = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}
BOUNDARY_OFFSET = 100000   # node number step between the parts of a joined net


class Spef:
    def __init__(self, path):
        self.names = {}
        self.ports = []
        self.nets = []        # [name, total, conn, cap, res] with names resolved
        self.cap_scale = 1.0
        self.res_scale = 1.0
        self.read(path)

    def resolve(self, token):
        if not token.startswith("*"):
            return token
        head, colon, tail = token.partition(":")
        return self.names.get(head, head) + colon + tail

    def read(self, path):
        section = None
        net = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "*C_UNIT":
                    self.cap_scale = float(words[1]) * UNIT_SCALE[words[2].upper()]
                elif key == "*R_UNIT":
                    self.res_scale = float(words[1]) * UNIT_SCALE[words[2].upper()]
                elif key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    net = [self.resolve(words[1]), float(words[2]) * self.cap_scale, [], [], []]
                    section = None
                elif key == "*CONN":
                    section = "conn"
                elif key == "*CAP":
                    section = "cap"
                elif key == "*RES":
                    section = "res"
                elif key == "*END":
                    self.nets.append(net)
                    net = None
                    section = None
                elif section == "names":
                    self.names[key] = words[1]
                elif section == "ports":
                    self.ports.append([self.resolve(words[0])] + words[1:])
                elif section == "conn":
                    net[2].append([key, self.resolve(words[1])] + words[2:])
                elif section == "cap":
                    nodes = [self.resolve(word) for word in words[1:-1]]
                    net[3].append(nodes + [float(words[-1]) * self.cap_scale])
                elif section == "res":
                    net[4].append([self.resolve(words[1]), self.resolve(words[2]),
                                   float(words[3]) * self.res_scale])


def node_net(node):
    """The net of an inner node (NET:number), else None."""
    head, _, tail = node.rpartition(":")
    return head if head and tail.isdigit() else None


def ground_coupling(net_name, pins, nodes):
    """The node of this net in a cap row. A coupling cap is grounded there, as the timer
    does by default, so no node of another net has to keep its name. The extractor lists
    either net's node first."""
    if len(nodes) == 2 and not (nodes[0] in pins or node_net(nodes[0]) == net_name):
        return nodes[1]
    return nodes[0]


def main():
    parser = argparse.ArgumentParser(description="One flat SPEF of the top and the partition under each of its "
                                                 "instances, in which a net across a partition pin is one network.")
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--block", required=True, help="the partition's SPEF")
    parser.add_argument("--instance", action="append", required=True, help="partition instance in the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = Spef(args.top)
    block = Spef(args.block)
    instances = set(args.instance)

    # PARTITION PINS IN THE TOP
    # Each partition pin becomes an inner node of the top net that reaches it.
    pin_node = {}
    crossing = {}
    for name, _, conn, _, _ in top.nets:
        count = 0
        for entry in conn:
            instance, _, pin = entry[1].rpartition(":")
            if entry[0] == "*I" and instance in instances:
                count += 1
                pin_node[(instance, pin)] = f"{name}:{BOUNDARY_OFFSET - count}"
                crossing[(instance, pin)] = name
    used = set()

    # PARTITION NETS
    # A partition net that reaches a port joins the top net on that pin; the others keep
    # their own network under the instance's path.
    joined = {}
    own_nets = []
    for instance in args.instance:
        for name, total, conn, cap, res in block.nets:
            ports = [entry[1] for entry in conn if entry[0] == "*P"]
            pins = {entry[1] for entry in conn}
            targets = {crossing[(instance, port)] for port in ports if (instance, port) in crossing}
            if len(targets) > 1:
                sys.exit(f"{instance}/{name} joins the top nets {sorted(targets)}")
            target = min(targets) if targets else f"{instance}/{name}"
            # A top net can reach several partitions, so each part joined to it numbers
            # its inner nodes in a range of its own.
            offset = BOUNDARY_OFFSET * (1 + len(joined.get(target, []))) if targets else 0

            def rename(node):
                if node in ports:
                    if (instance, node) in pin_node:
                        used.add((instance, node))
                        return pin_node[(instance, node)]
                    return f"{target}:{offset + BOUNDARY_OFFSET - 1}"
                if node_net(node) == name:
                    return f"{target}:{offset + int(node.rpartition(':')[2])}"
                return f"{instance}/{node}"

            part = [total,
                    [[entry[0], rename(entry[1])] + entry[2:] for entry in conn if entry[0] != "*P"],
                    [[rename(ground_coupling(name, pins, row[:-1])), row[-1]] for row in cap],
                    [[rename(row[0]), rename(row[1]), row[2]] for row in res]]
            if targets:
                joined.setdefault(target, []).append(part)
            else:
                own_nets.append([target] + part)

    missing = sorted(f"{instance}/{pin}" for instance, pin in pin_node if (instance, pin) not in used)
    shared = sum(len(parts) > 1 for parts in joined.values())
    joined_count = len(joined)

    # OUTPUT
    with open(args.out, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "puppis_evb"\n*DATE ""\n*VENDOR ""\n*PROGRAM "flat_spef"\n'
                  '*VERSION ""\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
                  '*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*PORTS\n')
        for port in top.ports:
            out.write(" ".join(port) + "\n")
        out.write("\n")

        def write_net(name, parts):
            conn = [entry for part in parts for entry in part[1]]
            caps = [row for part in parts for row in part[2]]
            resistors = [row for part in parts for row in part[3]]
            out.write(f"*D_NET {name} {sum(part[0] for part in parts):.6g}\n*CONN\n")
            for entry in conn:
                out.write(" ".join(entry) + "\n")
            out.write("*CAP\n")
            for index, row in enumerate(caps, 1):
                out.write(f"{index} {row[0]} {row[1]:.6g}\n")
            out.write("*RES\n")
            for index, row in enumerate(resistors, 1):
                out.write(f"{index} {row[0]} {row[1]} {row[2]:.6g}\n")
            out.write("*END\n\n")

        for name, total, conn, cap, res in top.nets:
            pins = {entry[1] for entry in conn}

            def top_node(node):
                instance, _, pin = node.rpartition(":")
                return pin_node.get((instance, pin), node)
            part = [total,
                    [entry for entry in conn if not (entry[0] == "*I" and entry[1].rpartition(":")[0] in instances)],
                    [[top_node(ground_coupling(name, pins, row[:-1])), row[-1]] for row in cap],
                    [[top_node(row[0]), top_node(row[1]), row[2]] for row in res]]
            for entry in part[1]:
                if entry[0] == "*I" and "*D" in entry:
                    del entry[entry.index("*D"):entry.index("*D") + 2]
            write_net(name, [part] + joined.pop(name, []))
        for name, *part in own_nets:
            write_net(name, [part])

    print(f"{len(top.nets)} top nets, {len(block.nets)} partition nets under each of {len(instances)} instances, "
          f"{len(pin_node)} partition pins, {joined_count} top nets joined to partition nets "
          f"({shared} to more than one), {len(missing)} pins with no partition net")
    for pin in missing[:20]:
        print(f"  no partition net: {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
