#!/usr/bin/env python3
"""Cells of a routed level by kind, and its hold buffers by the endpoint they serve."""

import argparse
import collections
import re
import sys


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                    base = pin.split("[")[0]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][base] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def tokens(text):
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+:\d+\]|[(){},.;]|\S", text)


def read_netlist(path):
    """Instances as name -> (master, {pin: net}); ports as name -> direction."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    ports = {}
    for statement in body.split(";"):
        words = tokens(statement)
        if not words:
            continue
        head = words[0]
        if head in ("input", "output", "inout"):
            width = None
            names = words[1:]
            if names and names[0].startswith("["):
                high, low = map(int, names[0][1:-1].split(":"))
                width = (high, low)
                names = names[1:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    for bit in range(min(width), max(width) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
            continue
        if head in ("wire", "assign", "module"):
            continue
        master = head
        name = words[1].lstrip("\\")
        pins = {}
        position = 2
        while position < len(words):
            if words[position] == ".":
                pin = words[position + 1]
                position += 3
                if words[position] == "{":
                    nets = []
                    position += 1
                    while words[position] != "}":
                        if words[position] != ",":
                            nets.append(words[position].lstrip("\\"))
                        position += 1
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                    position += 1
                elif words[position] == ")":
                    pass
                else:
                    pins[pin] = words[position].lstrip("\\")
                    position += 1
            else:
                position += 1
        instances[name] = (master, pins)
    return instances, ports


def read_components(path):
    names = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            line = line.strip()
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.startswith("- "):
                words = line.split()
                names[words[1].replace("\\", "")] = words[2]
    return names


# Kinds by instance name, as the flow's steps name what they add
KINDS = [
    ("fill", r"^FILLER_"),
    ("tap", r"^(TAP_|PHY_EDGE_ROW_)"),
    ("hold", r"^hold\d+$"),
    ("port buffer", r"^(input|output)\d+$"),
    ("long wire and slew buffer", r"^(load_slew|max_length|max_cap|wire|split)\d+$"),
    ("setup repair", r"^(rebuffer|remap|clone|gate_clone)\d+$"),
    ("clock tree", r"^(clkbuf_|clkload|.*_clock_root|bank_clock_root|delay)"),
    ("scan", r"^(scan_en_port_buffer\d*|scan_out_driver_\d+)$"),
]


def kind_of(name, master, blocks):
    if master in blocks:
        return "block"
    for kind, pattern in KINDS:
        if re.search(pattern, name):
            return kind
    return "synthesis"


def unit_of(name):
    parts = re.sub(r"\[\d+\]", "[*]", name).split(".")
    return ".".join(parts[:2]) if parts[0].startswith("g_lane") else parts[0]


def units(instances, directions, blocks):
    """Standard cells of a netlist by unit: a cell without a hierarchical name
    goes to the unit of the nearest named cell or port that it drives."""
    loads = collections.defaultdict(list)
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin.split("[")[0]) == "output":
                driver[net] = name
            else:
                loads[net].append(name)
    unit = {}
    frontier = []
    for name, (master, pins) in instances.items():
        if not name.startswith("_"):
            unit[name] = "logic into the lanes' pins" if master == "lzd_lane" else unit_of(name)
            frontier.append(name)
    # outputs of unnamed logic that reach a port only
    while frontier:
        following = []
        for name in frontier:
            master, pins = instances[name]
            for pin, net in pins.items():
                if directions.get(master, {}).get(pin.split("[")[0]) == "output":
                    continue
                source = driver.get(net)
                if source and source not in unit and instances[source][0] not in blocks:
                    unit[source] = unit[name]
                    following.append(source)
        frontier = following
    counts = collections.Counter()
    for name, (master, pins) in instances.items():
        if master in blocks:
            continue
        counts[unit.get(name, "logic into output ports")] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synthesized", help="synthesized netlist, counted by unit instead")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--blocks", default="fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 lzd_lane")
    parser.add_argument("--reset", default=r"(^|\.)u_(core|ring)_reset\.|(^|\.)u_reset_tree\.")
    args = parser.parse_args()

    blocks = set(args.blocks.split())
    directions = read_directions(args.lef)
    if args.synthesized:
        instances, _ = read_netlist(args.synthesized)
        counts = units(instances, directions, blocks)
        print("standard cells of the synthesized netlist by unit")
        for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
            print(f"  {unit:28s} {count:9d}")
        print(f"  {'total':28s} {sum(counts.values()):9d}")
        return
    if not (args.def_path and args.netlist):
        sys.exit("repair_census: give --def and --netlist, or --synthesized")
    components = read_components(args.def_path)
    instances, ports = read_netlist(args.netlist)

    kinds = collections.Counter(kind_of(name, master, blocks) for name, master in components.items())
    print("cells by kind (placed, from the DEF)")
    for kind, count in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f"  {kind:28s} {count:9d}")
    standard = sum(count for kind, count in kinds.items() if kind not in ("fill", "block"))
    print(f"  {'standard cells, taps in':28s} {standard:9d}")
    print(f"  {'standard cells, no taps':28s} {standard - kinds['tap']:9d}")

    # Connectivity
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = directions.get(master, {}).get(base)
            if direction is None:
                sys.exit(f"repair_census: no direction for {master}/{base}")
            if direction == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("<port>", port)
        else:
            loads[port].append(("<port>", port))

    def master_of(name):
        return instances[name][0] if name in instances else "<port>"

    def is_hold(name):
        return re.match(r"^hold\d+$", name) is not None

    def is_buffer(name):
        return name != "<port>" and re.match(r"^(BUF|HB)", master_of(name)) is not None

    # Clock leaf and gate of a register, for scan links
    def clock_source(flop):
        net = instances[flop][1].get("CLK")
        leaf = drivers.get(net, ("<none>", ""))[0]
        gate = None
        seen = 0
        while net in drivers and seen < 64:
            cell, _ = drivers[net]
            if cell == "<port>":
                break
            master = master_of(cell)
            if master.startswith("ICG"):
                gate = cell
                break
            net = instances[cell][1].get("A")
            seen += 1
        return leaf, gate

    def endpoint_class(cell, pin):
        master = master_of(cell)
        base = pin.split("[")[0]
        if cell == "<port>":
            return "output port"
        if re.match(r"^output\d+$", cell):
            return "output port"
        if master in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64"):
            return f"macro pin, {base}"
        if master == "lzd_lane":
            return "lane pin, into the lane"
        if base == "SI":
            return "scan link"
        if base == "D":
            return "D"
        if master.startswith("ICG"):
            return "clock gate enable"
        return "logic"

    def endpoints_through(cell):
        """Register, macro, lane and port pins that a logic cell reaches."""
        found = []
        seen = {cell}
        stack = [cell]
        while stack and len(seen) < 500:
            current = stack.pop()
            for pin, net in instances[current][1].items():
                if directions[master_of(current)].get(pin.split("[")[0]) != "output":
                    continue
                for load, load_pin in loads.get(net, []):
                    label = endpoint_class(load, load_pin)
                    if label == "logic" or (label not in ("output port",) and is_buffer(load)):
                        if load not in seen:
                            seen.add(load)
                            stack.append(load)
                    else:
                        found.append((load, load_pin, label))
        return found

    def start_class(net):
        cell, pin = drivers.get(net, ("<none>", ""))
        # through plain buffers of repair to the real driver
        steps = 0
        while cell not in ("<port>", "<none>") and is_buffer(cell) and steps < 64:
            net = instances[cell][1]["A"]
            cell, pin = drivers.get(net, ("<none>", ""))
            steps += 1
        if cell == "<port>":
            return "port", cell
        if cell == "<none>":
            return "undriven", cell
        master = master_of(cell)
        if master == "lzd_lane":
            return "lane output", cell
        if master.startswith("fakereg") or master.startswith("fakeram"):
            return "macro output", cell
        if re.search(args.reset, cell):
            return "reset tree", cell
        if re.match(r"^(SDFH|DFF)", master):
            return "register", cell
        return "logic", cell

    holds = [name for name in instances if is_hold(name)]
    heads = [name for name in holds if not is_hold(drivers.get(instances[name][1]["A"], ("<none>",))[0])]

    classes = collections.Counter()
    endpoints = collections.Counter()
    scan_detail = collections.Counter()
    for head in heads:
        count = 0
        ends = []
        stack = [head]
        while stack:
            buffer = stack.pop()
            count += 1
            for cell, pin in loads.get(instances[buffer][1]["Y"], []):
                if cell != "<port>" and is_hold(cell):
                    stack.append(cell)
                else:
                    ends.append((cell, pin))
        start, start_cell = start_class(instances[head][1]["A"])
        labels = set()
        scan_end = None
        expanded = []
        for cell, pin in ends:
            label = endpoint_class(cell, pin)
            if label == "logic" or (label != "output port" and is_buffer(cell)):
                expanded.extend(endpoints_through(cell))
            else:
                expanded.append((cell, pin, label))
        for cell, pin, label in expanded:
            if label == "D":
                label = {"port": "input port to register", "lane output": "lane pin, out of the lane",
                         "macro output": "macro read data to register", "reset tree": "reset tree",
                         "register": "register to register"}.get(start, "logic to register")
            labels.add(label)
            endpoints[label] += 1
            if label == "scan link" and not scan_end:
                scan_end = cell
        label = labels.pop() if len(labels) == 1 else "shared by several classes"
        classes[label] += count
        if label == "scan link" and start == "register":
            launch = clock_source(start_cell)
            capture = clock_source(scan_end)
            if launch[0] == capture[0]:
                detail = "same clock leaf"
            elif launch[1] == capture[1]:
                detail = "same clock gate, other leaf" if launch[1] else "ungated, other leaf"
            else:
                detail = "other clock gate"
            scan_detail[detail] += count
        elif label == "scan link":
            scan_detail[f"launched by {start}"] += count

    print()
    print(f"hold buffers by the endpoints they serve ({len(holds)} buffers, {len(heads)} trees)")
    for label, count in sorted(classes.items(), key=lambda item: -item[1]):
        print(f"  {label:34s} {count:7d}  pins served {endpoints.get(label, 0)}")
    print()
    print("hold buffers on scan links, by the launch and capture clocks")
    for label, count in sorted(scan_detail.items(), key=lambda item: -item[1]):
        print(f"  {label:34s} {count:7d}")


if __name__ == "__main__":
    main()
