#!/usr/bin/env python3
"""Top floorplan and scan targets, checked on the placed DEF and the layout settings."""

import argparse
import re
import sys

MAX_CHANNEL_UM = 12.0
LANES = 4
PORT_EDGES = [
    ("in_", "west"),
    ("out_", "east"),
    ("ring_", "north"),
    ("scan_", "north"),
    ("core_clk", "north"),
    ("core_rst_n", "north"),
]
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
FIFO_SIDES = {"in": "west", "out": "east"}
FIFO_MASTERS = {"in": "fakeregfile_128x64", "out": "fakeregfile_64x64"}


class Failure(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[match.group(1)] = value
    return settings


def setting(settings, name):
    if name not in settings:
        raise Failure(f"settings: no value for {name}")
    return settings[name]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(
                r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise Failure(f"def: no {name} section")
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Failure("def: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"scale": scale, "die": [int(value) / scale for value in die.groups()], "components": {}, "pins": {},
              "special": {}, "signal_layers": set()}

    for statement in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "placed": bool(place),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    for statement in section(text, "PINS").split(";"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", statement, re.S)
        if not match:
            continue
        body = match.group(3)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        design["pins"][match.group(1)] = {
            "special": "+ SPECIAL" in body,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
            "shapes": [(layer, *[int(value) / scale for value in box]) for layer, *box in shapes],
        }

    for statement in section(text, "SPECIALNETS").split(";"):
        match = re.match(r"\s*- (\S+)(.*)", statement, re.S)
        if not match:
            continue
        wires = re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) (?:\+ SHAPE \w+ )?"
                           r"\( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+) (?:\S+ )?\)", match.group(2))
        design["special"][match.group(1)] = wires

    design["nets"] = {}
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if nets:
        design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", nets.group(1)))
        for statement in nets.group(1).split(";"):
            match = re.match(r"\s*- (\S+)(.*)", statement, re.S)
            if match:
                connections = match.group(2).split(" + ")[0]
                design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", connections)
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        print(f"{'ok  ' if passed else 'FAIL'}  {message}")
        if not passed:
            self.failures += 1


def layer_range(text):
    match = re.fullmatch(r"(M\d+)-(M\d+)", text.strip())
    if not match:
        raise Failure(f"settings: layer range '{text}' is not LOW-HIGH")
    return match.group(1), match.group(2)


# Scan chains
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L"}
SCAN_CHAINS = 32
LANE_CHAINS = 4


class Netlist:
    """Pin-level view of the placed DEF: what drives each net and what each pin sits on."""

    def __init__(self, design):
        self.components = design["components"]
        self.nets = design["nets"]
        self.net_of = {}
        self.driver = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net
                if instance != "PIN" and pin in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)

    def master(self, instance):
        return self.components.get(instance, {}).get("master", "")

    def is_buffer(self, instance):
        return re.match(r"(BUF|HB)", self.master(instance)) is not None

    def clock_port(self, instance):
        net = self.net_of.get((instance, "CLK"))
        for _ in range(256):
            ports = [pin for owner, pin in self.nets.get(net, []) if owner == "PIN"]
            if ports:
                return ports[0]
            owner, pin = self.driver.get(net, (None, None))
            if owner is None:
                return None
            if self.master(owner).startswith("ICG"):
                net = self.net_of.get((owner, "CLK"))
            elif re.match(r"(BUF|HB|INV|CKINV)", self.master(owner)):
                net = self.net_of.get((owner, "A"))
            else:
                return None
        return None

    def scan_loads(self, net):
        """Scan inputs and ports reached from a net, through buffers only."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.nets.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif self.master(instance) == "lzd_lane" and pin.startswith("scan_in"):
                    found.append((instance, pin))
                elif pin == "SI":
                    found.append((instance, pin))
                elif pin == "A" and self.is_buffer(instance):
                    output = self.net_of.get((instance, "Y"))
                    if output:
                        pending.append(output)
        return found

    def trace(self, port):
        """Follows one chain from its scan_in port to the port or lane pin where it ends."""
        flops = []
        net = self.net_of.get(("PIN", port))
        for _ in range(100000):
            loads = self.scan_loads(net) if net else []
            if len(loads) != 1:
                return flops, f"{len(loads)} scan loads after {flops[-1] if flops else port}"
            instance, pin = loads[0]
            if instance == "PIN" or self.master(instance) == "lzd_lane":
                return flops, (instance, pin)
            flops.append(instance)
            net = self.net_of.get((instance, "QN"))
        return flops, "no end"

    def stage_loads(self, net, stage):
        """Lane scan pins, scan ports and port flop inputs reached from a net, through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.nets.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif self.master(instance) == "lzd_lane" and pin.startswith("scan_in"):
                    found.append((instance, pin))
                elif pin == "D" and re.search(stage, instance):
                    found.append((instance, pin))
                elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", self.master(instance)):
                    output = self.net_of.get((instance, "Y"))
                    if output:
                        pending.append(output)
        return found

    def through_stage(self, net, stage):
        """Follows a net through exactly one port flop; gives the flop and where its output lands."""
        loads = self.stage_loads(net, stage) if net else []
        if len(loads) != 1 or loads[0][1] != "D":
            return None, None
        flop = loads[0][0]
        ends = self.stage_loads(self.net_of.get((flop, "QN")), stage)
        return flop, (ends[0] if len(ends) == 1 else None)


def lane_chain_length(path):
    with open(path) as handle:
        text = handle.read()
    flops = len(re.findall(r"^\s+- \S+ SDFH\S* ", section(text, "COMPONENTS"), re.M))
    return -(-flops // LANE_CHAINS)


def check_chains(report, design, settings, lane_def):
    netlist = Netlist(design)
    first_core = int(setting(settings, "first_core_chain"))
    ring_chain = int(setting(settings, "ring_scan_chain"))
    sync_first_stage = setting(settings, "sync_first_stage")
    stage = setting(settings, "scan_port_stage")
    # A lane chain seen from the pins holds a port flop at each end.
    longest = lane_chain_length(lane_def) + 2
    lanes = {name: int(name[len("u_lane"):]) for name, component in design["components"].items()
             if component["master"] == "lzd_lane"}

    # Lane chains: pin, one plain port flop, the lane's chain, one plain port flop, pin
    lane_faults = []
    stage_flops = set()
    for lane, index in lanes.items():
        for chain in range(LANE_CHAINS):
            bit = LANE_CHAINS * index + chain
            flop, end = netlist.through_stage(netlist.net_of.get(("PIN", f"scan_in[{bit}]")), stage)
            if flop is None or end != (lane, f"scan_in[{chain}]"):
                lane_faults.append(f"scan_in[{bit}]")
            stage_flops.add(flop)
            flop, end = netlist.through_stage(netlist.net_of.get((lane, f"scan_out[{chain}]")), stage)
            if flop is None or end != ("PIN", f"scan_out[{bit}]"):
                lane_faults.append(f"scan_out[{bit}]")
            stage_flops.add(flop)
    stage_flops.discard(None)
    report.check(not lane_faults, "lane chains pass one port flop at each end on the way to their own scan ports"
                 + (f" ({lane_faults[:4]} do not)" if lane_faults else ""))
    expected_stages = 2 * LANE_CHAINS * len(lanes)
    plain = {flop for flop in stage_flops if not netlist.master(flop).startswith("SDFH")}
    report.check(len(stage_flops) == expected_stages and plain == stage_flops,
                 f"{len(plain)} plain port flops of {expected_stages} on the lane chains")

    stitched = set()
    lengths = {}
    for bit in range(LANE_CHAINS * len(lanes), SCAN_CHAINS):
        flops, end = netlist.trace(f"scan_in[{bit}]")
        closed = end == ("PIN", f"scan_out[{bit}]")
        report.check(closed and flops, f"chain {bit}: scan_in[{bit}] to scan_out[{bit}] through {len(flops)} flops"
                     + ("" if closed else f", ends at {end}"))
        if not flops:
            continue
        lengths[bit] = len(flops)
        stitched.update(flops)
        clocks = {netlist.clock_port(flop) for flop in flops}
        expected = "ring_clk" if bit == ring_chain else "core_clk"
        report.check(clocks == {expected}, f"chain {bit} stays on {expected} ({sorted(map(str, clocks))})")
        report.check(not re.search(sync_first_stage, flops[-1].replace("\\", "")),
                     f"chain {bit} does not end on a synchronizer's first stage")
    core = [lengths[bit] for bit in lengths if first_core <= bit < ring_chain]
    report.check(bool(core) and max(core) <= longest,
                 f"core chains of at most {max(core) if core else 0} flops, a lane's chains {longest} with its port flops")
    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    report.check(flops and flops == stitched, f"{len(stitched)} of {len(flops)} scan flops lie on a chain")
    others = sorted(name for name, component in design["components"].items()
                    if re.match(r"(DFF|DHL|DLL)", component["master"]) and name not in stage_flops)
    report.check(not others, f"every other register is a scan flop ({len(others)} are not, first {others[:3]})")


def check_north_strip(report, design, settings, column_top):
    """Ring domain, crossings, counters, reset synchronizers and lane port flops lie north of the lane column."""
    netlist = Netlist(design)
    north = re.compile(setting(settings, "north_modules"))
    stage = re.compile(setting(settings, "scan_port_stage"))
    members = 0
    south = []
    for name, component in design["components"].items():
        if not re.match(r"(SDFH|DFF)", component["master"]):
            continue
        if north.search(name) or stage.search(name) or netlist.clock_port(name) == "ring_clk":
            members += 1
            if not component["placed"] or component["y"] < column_top:
                south.append(name)
    report.check(members > 0 and not south,
                 f"{members - len(south)} of {members} north-strip registers lie north of the lane column"
                 + (f" (first {south[:3]})" if south else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="placed DEF of the top")
    parser.add_argument("--settings", required=True, help="flow/top/settings.tcl")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the lane and FIFO macros")
    parser.add_argument("--lane-placed", required=True, help="placed DEF of the lane, for its chain length")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(args.lef)
        design = read_def(args.placed)
    except (OSError, Failure) as error:
        print(f"FAIL  {error}")
        return 2

    report = Report()
    die_lx, die_ly, die_ux, die_uy = design["die"]
    components = design["components"]

    # Lane column
    lanes = {}
    for name, component in components.items():
        if component["master"] == "lzd_lane":
            match = re.fullmatch(r"u_lane(\d+)", name)
            if match:
                lanes[int(match.group(1))] = component
    report.check(sorted(lanes) == list(range(LANES)), f"lanes u_lane0 to u_lane3 present ({sorted(lanes)})")
    if "lzd_lane" not in sizes:
        print("FAIL  no LEF gives the lzd_lane outline")
        return 2
    lane_width, lane_height = sizes["lzd_lane"]
    placed = [lanes[index] for index in sorted(lanes) if lanes[index]["placed"]]
    report.check(len(placed) == len(lanes), "every lane is placed")
    if len(placed) != LANES or len(lanes) != LANES:
        print("floorplan targets missed")
        return 1
    xs = {lane["x"] for lane in placed}
    report.check(len(xs) == 1 and len({lane["orient"] for lane in placed}) == 1,
                 f"lanes stand in one column at x {sorted(xs)}")
    ys = [lane["y"] for lane in placed]
    report.check(all(ys[index] > ys[index + 1] for index in range(LANES - 1)),
                 "u_lane0 to u_lane3 run north to south")
    channels = [round(ys[index] - ys[index + 1] - lane_height, 3) for index in range(LANES - 1)]
    report.check(all(0 < channel <= MAX_CHANNEL_UM for channel in channels),
                 f"channels between lanes {channels} um, at most {MAX_CHANNEL_UM}")
    lane_x = placed[0]["x"]

    # Cells stay out of the channels
    in_channels = 0
    for component in components.values():
        if not component["placed"] or component["master"] in sizes:
            continue
        for index in range(LANES - 1):
            if (lane_x <= component["x"] < lane_x + lane_width
                    and ys[index + 1] + lane_height <= component["y"] < ys[index]):
                in_channels += 1
    report.check(in_channels == 0, f"no cell stands in a channel ({in_channels} do)")

    # FIFO macros beside their lanes
    strip = float(setting(settings, "strip_width"))
    counts = {}
    for name, component in components.items():
        kind = {master: kind for kind, master in FIFO_MASTERS.items()}.get(component["master"])
        if kind is None:
            continue
        match = re.search(r"g_lane\\?\[(\d+)\\?\]\.u_(in|out)_fifo\.", name)
        index = int(match.group(1)) if match else -1
        counts[(index, kind)] = counts.get((index, kind), 0) + 1
        width, height = sizes.get(component["master"], (0.0, 0.0))
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        if not match or match.group(2) != kind or index not in lanes or not component["placed"]:
            report.check(False, f"{name} ({component['master']}) belongs to no lane's {kind} FIFO")
            continue
        lane_y = lanes[index]["y"]
        beside_y = lane_y <= component["y"] and component["y"] + height <= lane_y + lane_height
        if FIFO_SIDES[kind] == "west":
            gap = lane_x - (component["x"] + width)
        else:
            gap = component["x"] - (lane_x + lane_width)
        report.check(beside_y and 0 <= gap <= strip,
                     f"{name} stands {FIFO_SIDES[kind]} of u_lane{index}, {gap:.2f} um from its edge")
    expected = {(index, kind): 2 for index in range(LANES) for kind in FIFO_MASTERS}
    report.check(counts == expected, "two input and two output FIFO macros for each lane")

    # Pin sides and layers
    def side(pin):
        edges = []
        for layer, lx, ly, ux, uy in pin["shapes"]:
            lx, ux = lx + pin["x"], ux + pin["x"]
            ly, uy = ly + pin["y"], uy + pin["y"]
            edges += [edge for edge, hit in (("west", lx <= die_lx), ("east", ux >= die_ux),
                                             ("south", ly <= die_ly), ("north", uy >= die_uy)) if hit]
        return set(edges)

    misplaced = []
    high_pins = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        edge = next((edge for prefix, edge in PORT_EDGES if name.startswith(prefix)), None)
        if edge is None or side(pin) != {edge}:
            misplaced.append(f"{name} on {sorted(side(pin)) or 'no edge'}")
        high_pins += [name for layer, *_ in pin["shapes"] if layer not in ROUTING_LAYERS]
    report.check(not misplaced, "in_ west, out_ east, ring_, scan_, clocks and resets north"
                 + (f" ({len(misplaced)} not, first {misplaced[:3]})" if misplaced else ""))
    report.check(not high_pins, f"signal pins on M1 to M7 ({len(high_pins)} above)")

    # Routing and supply layers
    for name in ("signal_layers", "clock_layers"):
        low, high = layer_range(setting(settings, name))
        report.check(low in ROUTING_LAYERS and high in ROUTING_LAYERS,
                     f"{name} {low}-{high} stay within M1 to M7")
    upper_signals = sorted(design["signal_layers"] & set(SUPPLY_LAYERS))
    report.check(not upper_signals, f"no signal wire on M8 or M9 ({upper_signals})")
    supply_pins = {name: {shape[0] for shape in pin["shapes"]}
                   for name, pin in design["pins"].items() if pin["special"]}
    report.check(bool(supply_pins) and all(layers == {"M9"} for layers in supply_pins.values()),
                 f"supply pins on M9 only ({supply_pins})")
    upper_nets = {name for name, wires in design["special"].items()
                  if any(wire[0] in SUPPLY_LAYERS for wire in wires)}
    report.check(upper_nets == {"VDD", "VSS"}, f"M8 and M9 carry VDD and VSS only ({sorted(upper_nets)})")
    for net in ("VDD", "VSS"):
        layers = {wire[0] for wire in design["special"].get(net, [])}
        report.check({"M7", "M8", "M9"} <= layers, f"{net} has straps on M7, M8 and M9")

    # Bump pads over M9 straps of their net
    scale = design["scale"]
    pitch = float(setting(settings, "bump_pitch"))
    origin_x, origin_y = (float(value) for value in setting(settings, "bump_origin").split())
    columns = int(setting(settings, "bump_columns"))
    rows = int(setting(settings, "bump_rows"))
    half_pad = float(setting(settings, "bump_pad")) / 2
    for net, parity in (("VDD", 0), ("VSS", 1)):
        straps = []
        for layer, width, x1, y1, x2, y2 in design["special"].get(net, []):
            if layer == "M9" and x1 == x2 and y2 != "*":
                half = int(width) / scale / 2
                x = int(x1) / scale
                straps.append((x - half, x + half, min(int(y1), int(y2)) / scale, max(int(y1), int(y2)) / scale))
        sites = [(origin_x + column * pitch, origin_y + row * pitch)
                 for column in range(columns) for row in range(rows) if (column + row) % 2 == parity]
        thin = [(x, y) for x, y in sites
                if sum(1 for lx, ux, ly, uy in straps
                       if x - half_pad <= lx and ux <= x + half_pad and ly <= y - half_pad and y + half_pad <= uy) < 2]
        report.check(bool(sites) and not thin,
                     f"each of the {len(sites)} {net} bump pads covers two {net} M9 straps or more ({len(thin)} fewer)")

    try:
        check_north_strip(report, design, settings, ys[0] + lane_height)
        check_chains(report, design, settings, args.lane_placed)
    except (OSError, Failure) as error:
        print(f"FAIL  {error}")
        return 2

    if report.failures:
        print(f"floorplan targets missed ({report.failures})")
        return 1
    print("floorplan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
