#!/usr/bin/env python3
import argparse
import os
import re
import sys

# The netlist reader of the clock-gate check serves here too, without leaving bytecode.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_clock_gating import BUFFER_CELL, FLOP_CELL, bits, net_name, read_netlist  # noqa: E402

INVERTER_CELL = re.compile(r"^sg13g2_inv_\d+$")
DELAY_CELL = re.compile(r"^sg13g2_dlygate\w+$")   # hold repair on scan nets


class ChainError(Exception):
    pass


class Level:
    """Scan paths of one module; blocks are lower levels placed in it, by module name."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}   # net: [(kind, name, what follows it)]
        self.flops = set()
        for cell, name, pins in module.instances:
            if FLOP_CELL.match(cell) and "SCD" in pins:
                self.flops.add(name)
                self.add_load(net_name(pins["SCD"]), ("flop", name, net_name(pins["Q"])))
            elif (BUFFER_CELL.match(cell) or DELAY_CELL.match(cell) or INVERTER_CELL.match(cell)) and "A" in pins:
                kind = "inverter" if INVERTER_CELL.match(cell) else "buffer"
                output = pins.get("X", pins.get("Y"))
                # A spare cell's output is open, so it continues no chain.
                if output is None:
                    continue
                self.add_load(net_name(pins["A"]), (kind, name, net_name(output)))
            elif cell in blocks:
                block = blocks[cell]
                inputs = bits(pins.get("scan_in", "{}"))
                outputs = bits(pins.get("scan_out", "{}"))
                if len(inputs) != len(block.lengths) or len(outputs) != len(block.lengths):
                    raise ChainError(f"{name}: scan ports of {cell} are not fully connected")
                # concatenations list the most significant bit first
                for chain in range(len(block.lengths)):
                    index = len(inputs) - 1 - chain
                    self.add_load(inputs[index], ("block", f"{name}.scan_in[{chain}]",
                                                  (outputs[index], block.lengths[chain], block.inversions[chain])))
        for target, source in module.assigns:
            self.add_load(source, ("buffer", f"assign {target}", target))
        for port in self.scan_ports("scan_out"):
            self.add_load(port, ("port", port, None))

    def add_load(self, net, load):
        self.loads.setdefault(net, []).append(load)

    def scan_ports(self, name):
        return self.module.port_bits(name) if name in self.module.ports else []

    def next_stage(self, net):
        """The one scan load reached from net through buffers and inverters, and the inversion."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for kind, name, extra in self.loads.get(current, []):
                if kind in ("buffer", "inverter"):
                    pending.append((extra, inverted ^ (kind == "inverter")))
                else:
                    found.append((kind, name, extra, inverted))
        if len(found) != 1:
            what = ", ".join(name for _, name, _, _ in found) or "nothing"
            raise ChainError(f"net {net} reaches {what}")
        return found[0]

    def follow(self, chain):
        """Length, inversion and flops of the chain from scan_in[chain]."""
        net = f"scan_in[{chain}]"
        length = 0
        inverted = False
        on_chain = []
        passed = set()
        while True:
            kind, name, extra, stage_inverted = self.next_stage(net)
            if name in passed:
                raise ChainError(f"chain {chain} comes back to {name}")
            passed.add(name)
            inverted ^= stage_inverted
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ChainError(f"chain {chain} ends on {name}")
                return length, inverted, on_chain
            if kind == "flop":
                length += 1
                on_chain.append(name)
                net = extra
            else:
                net, block_length, block_inverted = extra
                length += block_length
                inverted ^= block_inverted

    def trace(self):
        self.lengths, self.inversions = [], []
        chained = set()
        for chain in range(len(self.scan_ports("scan_in"))):
            try:
                length, inverted, on_chain = self.follow(chain)
            except ChainError as error:
                raise ChainError(f"{self.module.name} chain {chain}: {error}")
            overlap = chained.intersection(on_chain)
            if overlap:
                raise ChainError(f"{self.module.name} chain {chain} shares {len(overlap)} flops with another chain")
            chained.update(on_chain)
            self.lengths.append(length)
            self.inversions.append(inverted)
        self.off_chain = sorted(self.flops - chained)
        return self


def load_level(module_name, path, blocks):
    modules = read_netlist(path)
    if module_name not in modules:
        raise ChainError(f"no module {module_name} in {path}")
    return Level(modules[module_name], blocks).trace()


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist and the package that gives them to the shift bench.")
    parser.add_argument("module")
    parser.add_argument("netlist")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MODULE", "NETLIST"),
                        help="a lower level placed in the netlist")
    parser.add_argument("--package", required=True, help="SystemVerilog package to write")
    args = parser.parse_args()

    try:
        blocks = {name: load_level(name, path, {}) for name, path in args.block}
        level = load_level(args.module, args.netlist, blocks)
    except (OSError, ValueError, ChainError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    inverting = [str(chain) for chain, inverted in enumerate(level.inversions) if inverted]
    print(f"{args.module}: {len(level.lengths)} chains of {' '.join(map(str, level.lengths))} flops"
          f"{', inverting ' + ' '.join(inverting) if inverting else ''}; "
          f"{len(level.flops) - len(level.off_chain)} of {len(level.flops)} scan flops of this level on them")
    if level.off_chain:
        print(f"FAIL {len(level.off_chain)} scan flops on no chain, first {level.off_chain[0]}")
        return 1

    chains = len(level.lengths)
    with open(args.package, "w") as package:
        package.write("package scan_chains_pkg;\n")
        package.write(f"  localparam int CHAINS = {chains};\n")
        package.write(f"  localparam int LENGTHS [{chains}] = '{{{', '.join(map(str, level.lengths))}}};\n")
        package.write(f"  localparam bit INVERTED [{chains}] = '{{{', '.join(str(int(value)) for value in level.inversions)}}};\n")
        package.write("endpackage\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
