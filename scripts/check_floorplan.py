#!/usr/bin/env python3
"""Lane floorplan and scan targets, checked on the floorplan and placed DEF."""

import argparse
import re
import sys

PORT_EDGES = [
    ("in_", "west"),
    ("cfg_", "west"),
    ("stat_", "west"),
    ("out_", "east"),
    ("scan_", "north"),
    ("core_clk", "north"),
    ("core_rst_n", "north"),
]
UTILIZATION_TOLERANCE_PCT = 3.0
ASPECT_RANGE = (1.8, 2.2)
BANKS = 32

# Orientations whose pins end up on the macro's east edge (the LEF has them west)
PINS_EAST = {"FN", "S"}
NORTH_ORIENTATIONS = {"N", "FN"}
SOUTH_ORIENTATIONS = {"S", "FS"}


class Failure(Exception):
    pass


# Settings

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise Failure(f"settings: no value for {name}")
    try:
        return kind(settings[name])
    except ValueError:
        raise Failure(f"settings: {name} = {settings[name]!r} is not a {kind.__name__}")


# LEF

def read_lefs(paths):
    masters = {}
    layers = []
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^LAYER (\S+)\s*\n\s*TYPE (\w+)", text, re.M):
            if match.group(2) == "ROUTING" and match.group(1) not in layers:
                layers.append(match.group(1))
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    if not layers or not masters:
        raise Failure("lef: no routing layers or no cells read")
    return masters, layers, sites


# DEF

def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def statements(body):
    for chunk in body.split(";"):
        tokens = chunk.split()
        if tokens and tokens[0] == "-":
            yield tokens


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {
        "die": tuple(int(value) / scale for value in die.groups()),
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
        "special_layers": set(),
    }
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(step_x) / scale))

    for tokens in statements(section(text, "COMPONENTS")):
        component = {"master": tokens[2], "status": None, "halo": None}
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER", "FIRM"):
                component["status"] = token
                component["x"] = int(tokens[index + 2]) / scale
                component["y"] = int(tokens[index + 3]) / scale
                component["orient"] = tokens[index + 5]
            elif token == "HALO":
                component["halo"] = [int(value) / scale for value in tokens[index + 1:index + 5]]
        design["components"][tokens[1]] = component

    for tokens in statements(section(text, "PINS")):
        pin = {"layers": set(), "net": None, "use": "SIGNAL", "direction": None, "place": None}
        for index, token in enumerate(tokens):
            if token == "NET":
                pin["net"] = tokens[index + 1]
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "LAYER":
                pin["layers"].add(tokens[index + 1])
            elif token in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (int(tokens[index + 2]) / scale, int(tokens[index + 3]) / scale)
        design["pins"][tokens[1]] = pin

    for tokens in statements(section(text, "NETS")):
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        design["nets"][tokens[1]] = connections

    for tokens in statements(section(text, "SPECIALNETS")):
        for index, token in enumerate(tokens):
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(tokens):
                design["special_layers"].add(tokens[index + 1])
    return design


def footprint(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(box, other, margin=0.0005):
    return (box[0] < other[2] - margin and other[0] < box[2] - margin and
            box[1] < other[3] - margin and other[1] < box[3] - margin)


# Checks

class Report:
    def __init__(self, key, known):
        self.key = key
        self.known = known
        self.failures = 0
        self.known_misses = []
        self.judged = set()

    def fail(self, text):
        print("FAIL  " + text)
        self.failures += 1

    def check(self, passed, text, item=None):
        """An item that signoff/pending lists as a known miss is printed with the row's reason and passes."""
        self.judged.add(item)
        if item in self.known:
            if passed:
                self.fail(f"{text}, met while signoff/pending lists it under {self.key}; remove the row")
            else:
                print(f"KNOWN {text}, listed: {self.known[item]}")
                self.known_misses.append(item)
        elif passed:
            print("ok    " + text)
        else:
            self.fail(text)

    def close(self):
        for item in sorted(set(self.known) - self.judged):
            self.fail(f"signoff/pending lists {item} under {self.key}, which is no item of this check")


def read_known(path, key):
    known = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"{re.escape(key)}\s+(\S+)\s+(.*?)\s*$", line)
            if match:
                known[match.group(1)] = match.group(2)
    return known


def core_box(settings, sites):
    site_width, row_height = sites["asap7sc7p5t"]
    margin = setting(settings, "core_margin", float)
    width = setting(settings, "core_sites", int) * site_width
    height = setting(settings, "core_rows", int) * row_height
    return (margin, margin, margin + width, margin + height)


def check_outline(report, floorplan, settings, masters, sites):
    core = core_box(settings, sites)
    margin = setting(settings, "core_margin", float)
    die = floorplan["die"]
    expected_die = (0.0, 0.0, core[2] + margin, core[3] + margin)
    report.check(all(abs(a - b) < 0.002 for a, b in zip(die, expected_die)),
                 f"die {die[2]:.3f} x {die[3]:.3f} um matches the settings' core and margin")
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    report.check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 f"core {width:.2f} x {height:.2f} um, {aspect:.2f} times as wide as tall")

    cell_area = 0.0
    macro_area = 0.0
    for component in floorplan["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise Failure(f"floorplan: no LEF for {component['master']}")
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif "WELLTAP" not in master["class"] and "ENDCAP" not in master["class"]:
            cell_area += area
    target = setting(settings, "core_utilization_pct", float)
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE_PCT,
                 f"utilization at floorplan {utilization:.1f}% ({macro_area:.0f} um2 of macros, "
                 f"{cell_area:.0f} um2 of cells), target {target:.0f}% +/- {UTILIZATION_TOLERANCE_PCT:.0f}",
                 item="utilization")
    return core


def check_banks(report, design, settings, masters, core):
    macro = setting(settings, "history_macro")
    channel = setting(settings, "macro_channel", float)
    halo = setting(settings, "macro_row_halo", float)
    banks = {name: component for name, component in design["components"].items()
             if component["master"] == macro}
    report.check(len(banks) == BANKS, f"{len(banks)} {macro} instances, {BANKS} expected")
    report.check(all(bank["status"] == "FIXED" for bank in banks.values()), "every bank is fixed")

    boxes = {name: footprint(bank, masters) for name, bank in banks.items()}
    inside = all(core[0] - 0.001 <= box[0] and box[2] <= core[2] + 0.001 and
                 core[1] - 0.001 <= box[1] and box[3] <= core[3] + 0.001 for box in boxes.values())
    report.check(inside, "every bank lies inside the core")
    names = sorted(boxes)
    clear = all(not overlaps(boxes[a], boxes[b]) for i, a in enumerate(names) for b in names[i + 1:])
    report.check(clear, "no two banks overlap")

    middle = (core[1] + core[3]) / 2
    for row, orientations, edge in (("north", NORTH_ORIENTATIONS, 3), ("south", SOUTH_ORIENTATIONS, 1)):
        members = sorted((name for name in names if (boxes[name][1] > middle) == (row == "north")),
                         key=lambda name: boxes[name][0])
        report.check(len(members) == BANKS // 2, f"{row} row holds {len(members)} banks")
        at_edge = all(abs(boxes[name][edge] - core[edge]) < 0.1 for name in members)
        report.check(at_edge, f"{row} row stands on the core's {row} edge")
        turned = all(banks[name]["orient"] in orientations for name in members)
        report.check(turned, f"{row} row orientations are {' and '.join(sorted(orientations))}")
        facing = True
        narrow = []
        for pair in range(len(members) // 2):
            west, east = members[2 * pair], members[2 * pair + 1]
            if banks[west]["orient"] not in PINS_EAST or banks[east]["orient"] in PINS_EAST:
                facing = False
            gap = boxes[east][0] - boxes[west][2]
            if gap < channel - 0.001:
                narrow.append(f"{gap:.2f}")
        report.check(facing, f"{row} row banks face each other in pairs across their pin channels")
        report.check(not narrow, f"{row} row pin channels are at least {channel} um wide"
                     + (f" (narrower: {', '.join(narrow)})" if narrow else ""))
        if len(members) == BANKS // 2:
            split = boxes[members[8]][0] - boxes[members[7]][2]
            report.check(split >= 2 * halo,
                         f"{row} row splits into two groups of eight, {split:.2f} um apart")

    short = [name for name, bank in banks.items()
             if bank["halo"] is None or min(bank["halo"]) < halo - 0.001]
    report.check(not short, f"every bank has a keep-out of at least {halo} um"
                 + (f" ({len(short)} without)" if short else ""))
    return boxes, halo


def check_keep_outs(report, design, masters, boxes, halo, stage):
    zones = [(box[0] - halo + 0.001, box[1] - halo + 0.001, box[2] + halo - 0.001, box[3] + halo - 0.001)
             for box in boxes.values()]
    rows_in = 0
    for site, x, y, count, step in design["rows"]:
        row = (x, y, x + count * step, y + 0.27)
        rows_in += any(overlaps(row, zone) for zone in zones)
    report.check(rows_in == 0, f"{stage}: no row enters a bank's keep-out ({rows_in} do)")
    cells_in = 0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["status"] is None:
            continue
        box = footprint(component, masters)
        cells_in += any(overlaps(box, zone) for zone in zones)
    report.check(cells_in == 0, f"{stage}: no cell lies in a bank's keep-out ({cells_in} do)")


def check_pins(report, design, layers, settings):
    die = design["die"]
    top = setting(settings, "supply_pin_layer")
    limit = layers.index(top)
    wrong_side = []
    unplaced = []
    unknown = []
    high = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            unplaced.append(name)
            continue
        if any(layers.index(layer) > limit for layer in pin["layers"]):
            high.append(name)
        x, y = pin["place"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        expected = next((side for prefix, side in PORT_EDGES if name.startswith(prefix)), None)
        if expected is None:
            unknown.append(name)
        elif edge != expected:
            wrong_side.append(f"{name} on {edge}")
    report.check(not unplaced, "every port is placed" + (f" ({len(unplaced)} are not)" if unplaced else ""))
    report.check(not unknown, "every port belongs to a planned edge" + (f": {unknown[:5]}" if unknown else ""))
    report.check(not wrong_side, "in_, cfg_ and stat_ west, out_ east, scan_ and core_ north"
                 + (f" ({len(wrong_side)} astray: {wrong_side[:5]})" if wrong_side else ""))
    report.check(not high, f"signal pins lie on {top} or below" + (f": {high[:5]}" if high else ""))


def check_layers(report, design, layers, settings):
    top = setting(settings, "supply_pin_layer")
    report.check(top == "M6", f"supply pins on {top}, M6 expected")
    for name in ("signal_layers", "clock_layers"):
        span = setting(settings, name)
        match = re.fullmatch(r"(M\d)-(M\d)", span)
        report.check(bool(match) and match.group(2) == "M6" and layers.index(match.group(1)) >= 0,
                     f"{name} {span} stay within M1 to M6 and reach M6")
    supplies = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    uses = {pin["use"] for pin in supplies}
    report.check(uses == {"POWER", "GROUND"}, "the lane has power and ground pins")
    report.check(all(pin["layers"] == {top} for pin in supplies), f"every supply pin shape is on {top}")
    above = sorted(layer for layer in design["special_layers"]
                   if layer in layers and layers.index(layer) > layers.index("M6"))
    report.check(not above, "the power grid stays at M6 and below" + (f" (uses {above})" if above else ""))


def check_scan(report, design, masters, settings):
    chains = setting(settings, "scan_chains", int)
    sync_first = re.compile(setting(settings, "sync_first_stage"))
    report.check(chains == 4, f"{chains} scan chains set, 4 expected")
    components = design["components"]

    sinks = {}
    drivers = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            direction = masters[components[instance]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                sinks.setdefault(net, []).append((instance, pin))
    pin_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net

    def is_repeater(instance):
        master = components[instance]["master"]
        return master.startswith("BUF") or master.startswith("INV") or master.startswith("HB")

    def reach(net, seen=None):
        """Scan inputs and ports that a net reaches through repeaters."""
        seen = seen if seen is not None else set()
        if net in seen:
            return [], []
        seen.add(net)
        scan_inputs, ports = [], []
        for instance, pin in sinks.get(net, []):
            if pin == "SI":
                scan_inputs.append(instance)
            elif is_repeater(instance) and (instance, "Y") in pin_nets:
                more_inputs, more_ports = reach(pin_nets[(instance, "Y")], seen)
                scan_inputs += more_inputs
                ports += more_ports
        ports += [pin for instance, pin in design["nets"].get(net, []) if instance == "PIN"]
        return scan_inputs, ports

    def source(net, through_gates):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin
            master = components[instance]["master"]
            if is_repeater(instance):
                net = pin_nets.get((instance, "A"))
            elif through_gates and master.startswith("ICG"):
                net = pin_nets.get((instance, "CLK"))
            else:
                return f"{instance}/{pin}"
        return None

    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    plain = [name for name, component in components.items()
             if re.match(r"(DFF|DHL|DLL|SDFL)", component["master"])]
    report.check(not plain, "every register is a scan flop" + (f" ({len(plain)} are not)" if plain else ""))

    visited = set()
    lengths = []
    ends_ok = True
    clocks_ok = True
    for chain in range(chains):
        start = port_net.get(f"scan_in[{chain}]")
        if start is None:
            report.check(False, f"chain {chain}: scan_in[{chain}] drives nothing")
            continue
        net = start
        members = []
        closed = False
        for _ in range(len(flops) + 1):
            scan_inputs, ports = reach(net)
            if f"scan_out[{chain}]" in ports and not scan_inputs:
                closed = True
                break
            if len(scan_inputs) != 1 or scan_inputs[0] in visited:
                break
            flop = scan_inputs[0]
            visited.add(flop)
            members.append(flop)
            net = pin_nets.get((flop, "QN"))
            if net is None:
                break
        report.check(closed and members, f"chain {chain}: scan_in[{chain}] to scan_out[{chain}] "
                     f"through {len(members)} flops")
        lengths.append(len(members))
        if members and sync_first.search(members[-1]):
            ends_ok = False
        roots = {source(pin_nets.get((flop, "CLK")), True) for flop in members}
        if len(roots) > 1:
            clocks_ok = False
    report.check(visited == flops, f"{len(visited)} of {len(flops)} scan flops lie on a chain")
    if lengths:
        report.check(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} differ by one at most")
    report.check(ends_ok, "no chain ends on a synchronizer's first stage")
    report.check(clocks_ok, "no chain mixes clocks")
    enables = {source(pin_nets.get((flop, "SE")), False) for flop in flops}
    report.check(enables == {"scan_en"}, f"every scan enable comes from scan_en ({sorted(map(str, enables))[:3]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed lane")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pending", required=True, help="signoff/pending, whose rows under KEY name a known miss by their first word")
    parser.add_argument("--key", default="lane-floorplan-check")
    arguments = parser.parse_args()

    try:
        report = Report(arguments.key, read_known(arguments.pending, arguments.key))
    except OSError as error:
        print(f"FAIL  check could not run: {error!r}")
        return 1
    try:
        settings = read_settings(arguments.settings)
        masters, layers, sites = read_lefs(arguments.lef)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        core = check_outline(report, floorplan, settings, masters, sites)
        boxes, halo = check_banks(report, placed, settings, masters, core)
        check_keep_outs(report, floorplan, masters, boxes, halo, "floorplan")
        check_keep_outs(report, placed, masters, boxes, halo, "placed")
        check_pins(report, placed, layers, settings)
        check_layers(report, placed, layers, settings)
        check_scan(report, placed, masters, settings)
        report.close()
    except (Failure, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  check could not run: {error!r}")
        return 1
    if report.failures:
        print(f"{report.failures} failed")
        return 1
    listed = "".join(f", {item} missed as listed under {report.key}" for item in report.known_misses)
    print(f"floorplan and scan targets met{listed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
