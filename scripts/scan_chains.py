#!/usr/bin/env python3
"""Traces every scan chain of a netlist from scan_in to scan_out."""

import argparse
import re
import sys
from collections import defaultdict

import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUFx|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")

# Plain flops that a chain passes through (port stages) add a cycle; a
# falling-edge flop or a latch (lockup) adds none.
PLAIN_FLOP = re.compile(r"^DFFH")
LOCKUP = re.compile(r"^(DFFL|DHL|DLL)")


class Design:
    def __init__(self, modules, top):
        if top not in modules:
            raise netlist.NetlistError(f"no module {top}")
        self.modules = modules
        self.top = top
        self.sinks = {}
        self.drivers = {}
        self.alias = {}
        for module in modules.values():
            self.index(module)

    def index(self, module):
        # Nets joined by assign statements share one name
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for left, right in module.assigns:
            parent[find(left)] = find(right)
        alias = {bit: find(bit) for bit in parent}
        self.alias[module.name] = alias

        sinks = defaultdict(list)
        drivers = {}
        for instance in module.instances:
            child = self.modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                for offset, bit in enumerate(bits):
                    bit = alias.get(bit, bit)
                    if child is not None:
                        direction = child.directions.get(pin)
                        if direction is None:
                            raise netlist.NetlistError(f"{instance.cell} has no port {pin}")
                        if direction == "input":
                            sinks[bit].append((instance, pin, offset))
                    elif pin in ("Y", "QN", "Q"):
                        drivers[(instance.name, pin)] = bit
                    else:
                        sinks[bit].append((instance, pin, offset))
        self.sinks[module.name] = sinks
        self.drivers[module.name] = drivers

    def module_of(self, path):
        return path[-1][1] if path else self.top

    def ends(self, path, bit):
        """Scan ends reached from a net through buffers, inverters and hierarchy."""
        found = []
        pending = [(path, bit, 0)]
        seen = set()
        while pending:
            path, bit, inverted = pending.pop()
            module_name = self.module_of(path)
            module = self.modules[module_name]
            bit = self.alias[module_name].get(bit, bit)
            if (path, bit) in seen:
                continue
            seen.add((path, bit))

            for instance, pin, offset in self.sinks[module_name].get(bit, []):
                child = self.modules.get(instance.cell)
                if child is not None:
                    child_bit = child.port_bits(pin)[offset]
                    pending.append((path + ((instance.name, instance.cell),), child_bit, inverted))
                elif BUFFER.match(instance.cell) and pin == "A":
                    output = self.drivers[module_name].get((instance.name, "Y"))
                    if output is not None:
                        pending.append((path, output, inverted))
                elif INVERTER.match(instance.cell) and pin == "A":
                    output = self.drivers[module_name].get((instance.name, "Y"))
                    if output is not None:
                        pending.append((path, output, inverted ^ 1))
                elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", path, instance, inverted))
                elif (PLAIN_FLOP.match(instance.cell) or LOCKUP.match(instance.cell)) and pin == "D":
                    found.append(("plain", path, instance, inverted))

            # A module's output port leads up to its parent, or out of the design
            port = bit.split("[")[0]
            if module.directions.get(port) == "output":
                if not path:
                    if port == "scan_out":
                        found.append(("port", path, bit, inverted))
                else:
                    parent_path = path[:-1]
                    parent_name = self.module_of(parent_path)
                    instance_name = path[-1][0]
                    instance = next(item for item in self.modules[parent_name].instances
                                    if item.name == instance_name)
                    offset = module.port_bits(port).index(bit)
                    parent_bits = instance.pins.get(port, [])
                    if offset < len(parent_bits):
                        pending.append((parent_path, parent_bits[offset], inverted))
        return found

    def trace(self, chain):
        """Flops of one chain in shift order, and the inversion from scan_in to scan_out."""
        flops = []
        inverted = 0
        path = ()
        bit = f"scan_in[{chain}]"
        while True:
            found = self.ends(path, bit)

            # A scan input or scan_out wins over a plain flop that the same net
            # feeds in the functional logic.
            if any(kind != "plain" for kind, *_ in found):
                found = [item for item in found if item[0] != "plain"]
            if len(found) != 1:
                where = "/".join(name for name, _ in path) or self.top
                if not found:
                    raise netlist.NetlistError(f"chain {chain} stops after {len(flops)} flops at {where} {bit}")
                raise netlist.NetlistError(f"chain {chain} forks after {len(flops)} flops at {where} {bit}")
            kind, path, item, step_inverted = found[0]
            inverted ^= step_inverted
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    raise netlist.NetlistError(f"chain {chain} leaves at {item}")
                return flops, inverted
            module_name = self.module_of(path)
            if not LOCKUP.match(item.cell):
                flops.append((path, item.name))
            bit = self.drivers[module_name].get((item.name, "QN"))
            if bit is not None:
                inverted ^= 1
            else:
                bit = self.drivers[module_name].get((item.name, "Q"))
            if bit is None:
                raise netlist.NetlistError(f"chain {chain}: {item.name} drives nothing")
            if len(flops) > 1_000_000:
                raise netlist.NetlistError(f"chain {chain} loops")

    def scan_flops(self, path=(), pattern=SCAN_FLOP):
        """Every scan flop of the design, hierarchy expanded."""
        module = self.modules[self.module_of(path)]
        found = []
        for instance in module.instances:
            if instance.cell in self.modules:
                found.extend(self.scan_flops(path + ((instance.name, instance.cell),), pattern))
            elif pattern.match(instance.cell):
                found.append((path, instance.name))
        return found

    def plain_flops(self):
        """Every plain rising-edge flop, which only a chain's path may hold."""
        return self.scan_flops(pattern=PLAIN_FLOP)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", help="file for the bench's chain lengths and inversions")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        design = Design(netlist.read(args.netlists), args.top)
        chains = [design.trace(chain) for chain in range(args.chains)]
        every_flop = design.scan_flops()
    except (netlist.NetlistError, OSError) as error:
        print(f"scan_chains {args.top}: FAIL {error}")
        return 1

    on_chains = [flop for flops, _ in chains for flop in flops]
    if len(set(on_chains)) != len(on_chains):
        print(f"scan_chains {args.top}: FAIL a flop sits on two chains")
        return 1
    missing = set(every_flop + design.plain_flops()) - set(on_chains)
    lines = []
    for chain, (flops, inverted) in enumerate(chains):
        first = "/".join([name for name, _ in flops[0][0]] + [flops[0][1]]) if flops else "-"
        last = "/".join([name for name, _ in flops[-1][0]] + [flops[-1][1]]) if flops else "-"
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'non-inverting'}, {first} to {last}")
        lines.append(f"+length{chain}={len(flops)}\n+invert{chain}={inverted}\n")
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.writelines(lines)

    lengths = [len(flops) for flops, _ in chains]
    if missing or 0 in lengths:
        print(f"scan_chains {args.top}: FAIL {len(missing)} flops on no chain, shortest chain {min(lengths)}")
        return 1
    print(f"scan_chains {args.top}: PASS {args.chains} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(on_chains)} flops on chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
