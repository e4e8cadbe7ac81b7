#!/usr/bin/env python3
"""Reads every hand-off view of a release back once, with the tools that chip integration uses, and fails on a missing or mismatching one."""
import argparse
import functools
import hashlib
import json
import math
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from handoff_manifest import CORNERS, LEVELS, MODES, expected_views  # noqa: E402

# Clocks of each level, with their functional periods in ps
LEVEL_CLOCKS = {"lzd_lane": {"core_clk": 1000}, "lzd_top": {"core_clk": 1000, "ring_clk": 10000}}
# Ports timed against the second clock. The brackets are escaped twice,
# once for the Tcl list that carries them and once for the port pattern.
LEVEL_PORT_CLOCKS = {"lzd_lane": {}, "lzd_top": {"ring_*": "ring_clk", "scan_in\\\\[31\\\\]": "ring_clk", "scan_out\\\\[31\\\\]": "ring_clk"}}

# Metal layers that each level draws on (the lane's GDS carries its own
# routing only; the top adds M7 signals and the M8 and M9 mesh)
LEVEL_METALS = {"lzd_lane": [f"M{index}" for index in range(1, 7)], "lzd_top": [f"M{index}" for index in range(1, 10)]}
LANE_COPIES = 4

# The reset pins are bounded by set_max_delay alone, with no input delay,
# which OpenSTA's check_setup lists as unconstrained endpoints at the first
# synchronizer stage. Those, and only those, are accepted.
RESET_ENDPOINT = re.compile(r"^u_(core|ring)_reset\.u_sync\.stage1\S*/D$")

# The kit's clock gates time their CLK to GCLK fall arc under the condition
# "(ENA) + (!ENA * SE)". With scan_en held at 1 OpenSTA disables that arc as
# constant and passes no clock edge through the gate, so every register
# behind a gate is unclocked in shift. The sessions read a copy of each
# sequential library with that one condition dropped, which is how sign-off
# reads the gates, and the gates then pass the clock as they do in silicon.
GATE_CLOCK_CONDITION = re.compile(r'(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n')
GATE_CELL = re.compile(r"^\s*cell\s*\(\s*\"?ICG", re.M)

# Read-back slack may differ from sign-off's by this much, because sign-off
# extracts the parasitics afresh and picks its own reference register for
# the port delays, while the read-back takes the hand-off SPEF and SDC.
SLACK_TOLERANCE_PS = 5.0


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, text):
        if condition:
            self.passed += 1
            print(f"  pass  {text}")
        else:
            self.failed += 1
            print(f"  FAIL  {text}")
        return condition


@functools.lru_cache(maxsize=None)
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# Ports of a netlist module, by bit, with their direction
def netlist_ports(path, module):
    text = path.read_text()
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        return None
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                 match.group(2), re.M):
        for name in names.split(","):
            bits = expand(name.strip(), int(msb) if msb else None, int(lsb) if lsb else None)
            ports.update({bit: direction for bit in bits})
    return ports


# Library name, cell name and pins of a timing view
def liberty_view(path):
    text = path.read_text()
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)", text, re.M)
    types = {}
    for name, body in re.findall(r"type\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if start and end:
            types[name] = (int(start.group(1)), int(end.group(1)))
    pins = {}
    for kind, name, body in re.findall(r"\b(bus|pin)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{([^{}]*)", text):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            continue
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", body)
            msb, lsb = types.get(bus_type.group(1) if bus_type else "", (None, None))
            for bit in expand(name, msb, lsb):
                pins.setdefault(bit, direction.group(1))
        else:
            pins[name] = direction.group(1)
    return (library.group(1) if library else None), cells, pins


# Macro name, size and pins of an abstract
def lef_view(path):
    text = path.read_text()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        pins[name] = ((direction.group(1).lower() if direction else None), (use.group(1) if use else "SIGNAL"))
    ended = re.search(r"^\s*END\s+LIBRARY\s*$", text, re.M) is not None
    return macros, (tuple(float(value) for value in size.groups()) if size else None), pins, ended


# Design name and die of a DEF, in microns
def def_die(path):
    design = units = die = components = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("COMPONENTS"):
                components = int(line.split()[1])
                break
    if design is None or units is None or die is None:
        return None
    return design, [value / units for value in die], components


def kit_files(kit, corner):
    lefs = [kit / "lef/asap7_tech_1x_201209.lef"]
    lefs += [kit / f"lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
    libraries = []
    families = set()
    for flavor in ("RVT", "LVT", "SLVT"):
        for path in sorted((kit / "lib/NLDM").glob(f"asap7sc7p5t_*_{flavor}_{corner}_nldm_*.lib")):
            family = re.sub(r"_\d+\.lib$", "", path.name)
            if "FAKE" in path.name or family in families:
                continue
            families.add(family)
            libraries.append(path)
    return lefs, libraries


# Copies of the sequential libraries with the gates' clock condition dropped
def open_gate_libraries(arguments, results, libraries):
    folder = arguments.work / "liberty"
    folder.mkdir(parents=True, exist_ok=True)
    opened = []
    for path in libraries:
        if "_SEQ_" not in path.name:
            opened.append(path)
            continue
        text = path.read_text()
        gates = len(GATE_CELL.findall(text))
        text, dropped = GATE_CLOCK_CONDITION.subn(r"\1", text)
        if gates == 0 or dropped != gates:
            results.check(False, f"{path.name}: clock condition dropped on {dropped} of {gates} clock gates")
            opened.append(path)
            continue
        copy = folder / path.name
        copy.write_text(text)
        print(f"  note  {path.name}: clock condition dropped on {dropped} of {gates} clock gates")
        opened.append(copy)
    return opened


def level_macros(level):
    if level == "lzd_lane":
        return ["fakeram_256x64"]
    return ["fakeregfile_128x64", "fakeregfile_64x64"]


def run_timing(arguments, name, environment):
    log = arguments.work / f"{name}.log"
    env = dict(os.environ)
    for key, value in environment.items():
        if isinstance(value, dict):
            value = [item for pair in value.items() for item in pair]
        env[key] = " ".join(str(item) for item in value) if isinstance(value, list) else str(value)
    script = pathlib.Path(__file__).resolve().parent / "read_back_timing.tcl"
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                                 str(script)], env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    return status, log.read_text(), log


def worst_slacks(text):
    values = re.findall(r"^worst slack\s+(?:max\s+|min\s+)?(-?[\d.]+|INF|-INF)", text, re.M)
    try:
        return [float(value) for value in values]
    except ValueError:
        return []


# A driver whose net reaches no other pin or port has nothing to annotate
def driver_loaded(netlist_text, driver):
    instance, pin = driver.rsplit("/", 1)
    match = re.search(rf"\s{re.escape(instance)}\s*\((.*?)\);", netlist_text, re.S)
    if match is None:
        return True
    net = re.search(rf"\.{re.escape(pin)}\s*\(\s*([^)\s]+)\s*\)", match.group(1))
    if net is None:
        return False
    name = re.escape(net.group(1))
    pins = len(re.findall(rf"\(\s*{name}\s*\)", netlist_text))
    port = re.search(rf"^\s*(?:output|assign)\s[^;]*\b{name}\b", netlist_text, re.M)
    return pins > 1 or port is not None


def check_manifest(arguments, results):
    print("Manifest")
    manifest = arguments.handoff / "MANIFEST.tsv"
    if not results.check(manifest.is_file(), f"{manifest} exists"):
        return
    lines = manifest.read_text().splitlines()
    release = next((line for line in lines if line.startswith("# Release ")), None)
    named = release.split()[2].rstrip(",") if release else None
    results.check(named == arguments.release,
                  f"{manifest.name} names release {arguments.release} ({release[2:] if release else 'no release line'})")
    commit = next((line for line in lines if line.startswith("# Built from commit")), None)
    results.check(commit is not None, f"manifest names its commit ({commit[2:] if commit else 'none'})")
    listed = {}
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            results.check(False, f"manifest line has {len(fields)} fields: {line[:60]}")
            continue
        listed[fields[3]] = fields
    for level in LEVELS:
        for _, _, name in expected_views(level):
            relative = f"{level}/{name}"
            path = arguments.handoff / relative
            entry = listed.get(relative)
            if entry is None:
                results.check(False, f"{relative} is listed")
                continue
            if not path.is_file():
                results.check(False, f"{relative} exists")
                continue
            same = path.stat().st_size == int(entry[4]) and sha256(path) == entry[5]
            results.check(same, f"{relative} has the listed size and SHA-256")


def report_path(arguments, level):
    return arguments.signoff / arguments.reports[LEVELS.index(level)] / "report.json"


# The routed DEF and the GDS must be the files that the release's sign-off
# judged. Its report lists each input with its SHA-256. The top's report
# also lists the lane's GDS, which other checks tell apart from the top's.
def check_judged(arguments, results, level, name):
    report = report_path(arguments, level)
    path = arguments.handoff / level / name
    if not report.is_file() or not path.is_file():
        results.check(False, f"{name} is a file that sign-off judged ({report} or {path} missing)")
        return
    suffix = path.suffix
    judged = {digest for key, digest in json.loads(report.read_text()).get("inputs", {}).items() if key.endswith(suffix)}
    results.check(sha256(path) in judged, f"{name} is the {suffix[1:].upper()} that {report.parent.name} judged "
                  f"({len(judged)} such inputs in its report)")


# The router's database, read back by the router itself
def check_database(arguments, results, level, die, components):
    path = arguments.handoff / level / f"{level}.odb"
    if not results.check(path.is_file(), f"{path.name} exists"):
        return
    if not arguments.layout_tool:
        results.check(False, f"{path.name} read back (no layout tool given)")
        return
    log = arguments.work / f"{level}_database.log"
    script = pathlib.Path(__file__).resolve().parent / "read_back_database.tcl"
    env = dict(os.environ, READ_BACK_ODB=str(path))
    with open(log, "w") as handle:
        status = subprocess.run([arguments.layout_tool, "-exit", str(script)], env=env, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    found = re.search(r"read_back: database (\S+) die (\S+) (\S+) (\S+) (\S+) instances (\d+)", log.read_text())
    if not results.check(status == 0 and found is not None, f"{path.name} opens in the router (see {log})"):
        return
    same = found.group(1) == level and [float(value) for value in found.groups()[1:5]] == die
    results.check(same and int(found.group(6)) == components,
                  f"{path.name} holds design {found.group(1)}, the DEF's die and {found.group(6)} instances "
                  f"(DEF: {components} components)")


def check_level_views(arguments, results, level):
    print(f"{level}: ports, abstract and timing views")
    folder = arguments.handoff / level
    ports = netlist_ports(folder / f"{level}.v", level) if (folder / f"{level}.v").is_file() else None
    if not results.check(bool(ports), f"netlist {level}.v holds module {level} with ports"):
        return None
    die = def_die(folder / f"{level}.def") if (folder / f"{level}.def").is_file() else None
    if results.check(die is not None and die[0] == level, f"DEF names design {level} and its die"):
        components = die[2]
        die = die[1]
        check_judged(arguments, results, level, f"{level}.def")
        check_database(arguments, results, level, die, components)
        print(f"        die ({die[0]:g}, {die[1]:g}) to ({die[2]:g}, {die[3]:g}) um")
    else:
        die = None

    lef = folder / f"{level}.lef"
    if lef.is_file():
        macros, size, pins, ended = lef_view(lef)
        results.check(ended, f"{level}.lef ends with END LIBRARY")
        results.check(macros == [level], f"{level}.lef holds macro {level} only ({', '.join(macros) or 'none'})")
        if die and size:
            results.check(abs(size[0] - (die[2] - die[0])) < 0.001 and abs(size[1] - (die[3] - die[1])) < 0.001,
                          f"{level}.lef size {size[0]:g} x {size[1]:g} um equals the DEF's die")
        else:
            results.check(False, f"{level}.lef has a SIZE and the DEF a die")
        signal = {name: direction for name, (direction, use) in pins.items() if use not in ("POWER", "GROUND")}
        supply = sorted(name for name, (_, use) in pins.items() if use in ("POWER", "GROUND"))
        results.check(signal == ports, f"{level}.lef signal pins equal the netlist's {len(ports)} port bits "
                      f"({len(set(signal) ^ set(ports))} differ, {sum(1 for n in signal if n in ports and signal[n] != ports[n])} directions differ)")
        results.check(supply == ["VDD", "VSS"], f"{level}.lef supply pins {', '.join(supply) or 'none'}")
    else:
        results.check(False, f"{level}.lef exists")

    for corner in CORNERS:
        path = folder / f"{level}_{corner}.lib"
        if not results.check(path.is_file(), f"{path.name} exists"):
            continue
        library, cells, pins = liberty_view(path)
        results.check(library == f"{level}_{corner}" and cells == [level],
                      f"{path.name} is library {library}, cell {', '.join(cells) or 'none'}")
        results.check(pins == ports, f"{path.name} pins equal the netlist's port bits "
                      f"({len(set(pins) ^ set(ports))} differ)")
    return die


def check_timing(arguments, results, level):
    print(f"{level}: timing sessions")
    folder = arguments.handoff / level
    kit = arguments.kit
    report = report_path(arguments, level)
    figures = json.loads(report.read_text()).get("figures", {}) if report.is_file() else {}
    lefs, libraries = kit_files(kit, "SS")
    libraries = open_gate_libraries(arguments, results, libraries)
    lefs += [kit / f"lef/{macro}.lef" for macro in level_macros(level)]
    libraries += [kit / f"lib/NLDM/{macro}.lib" for macro in level_macros(level)]
    if level == "lzd_top":
        lane = arguments.handoff / "lzd_lane"
        lefs.append(lane / "lzd_lane.lef")
        libraries.append(lane / "lzd_lane_SS.lib")

    # Netlist, parasitics and each mode's constraints, at SS
    netlist_text = (folder / f"{level}.v").read_text() if (folder / f"{level}.v").is_file() else ""
    for mode in MODES:
        status, text, log = run_timing(arguments, f"{level}_{mode}", {
            "READ_BACK_LEFS": lefs, "READ_BACK_LIBS": libraries, "READ_BACK_NETLIST": folder / f"{level}.v",
            "READ_BACK_TOP": level, "READ_BACK_SPEF": folder / f"{level}.spef",
            "READ_BACK_SDC": folder / f"{level}_{mode}.sdc"})
        if not results.check(status == 0 and "read_back: hold" in text, f"{mode}: session ran to its end (see {log})"):
            continue
        errors = re.findall(r"^\[(?:ERROR|WARNING) [A-Z]+-\d+\].*$", text, re.M)
        sdc_warnings = [line for line in errors if "read_sdc" in line or "not found" in line]
        results.check(not sdc_warnings, f"{mode}: SDC read with no object unmatched ({len(sdc_warnings)} warnings)")
        annotation = re.search(r"^Found (\d+) unannotated drivers\.\n((?:^ \S+\n)*)", text, re.M)
        if annotation:
            drivers = annotation.group(2).split()
            loaded = [driver for driver in drivers if driver_loaded(netlist_text, driver)]
            results.check(not loaded, f"{mode}: every driver with a load annotated from the SPEF "
                          f"({len(drivers)} unannotated, {len(loaded)} of them with a load)")
        else:
            results.check(False, f"{mode}: annotation reported")
        setup_block = text.split("read_back: check_setup begin")[-1].split("read_back: check_setup end")[0]
        findings = [line.strip() for line in setup_block.splitlines() if line.strip()]
        summary = "; ".join(line for line in findings if line.startswith("Warning")) or "no findings"
        if mode == "func":
            endpoints = [line for line in findings if not line.startswith("Warning")]
            resets = [line for line in endpoints if RESET_ENDPOINT.match(line)]
            sdc_text = (folder / f"{level}_{mode}.sdc").read_text().replace("\\\n", " ")
            ports = {f"{RESET_ENDPOINT.match(line).group(1)}_rst_n" for line in resets}
            bounded = all(re.search(rf"^set_max_delay [^\n]*-from \[get_ports \{{{port}\}}\]", sdc_text, re.M)
                          for port in ports)
            results.check(len(resets) == len(endpoints) and bounded,
                          f"{mode}: check_setup clean but for the reset synchronizers' first stages "
                          f"({summary}, {len(resets)} of them reset synchronizers, "
                          f"reset pins {'bounded' if bounded else 'NOT bounded'} by set_max_delay)")
            for line in endpoints[:8]:
                print(f"          {line}")
        else:
            print(f"  note  {mode}: check_setup gives {summary}")
        slacks = [slack for slack in worst_slacks(text) if math.isfinite(slack)]
        if not results.check(len(slacks) == 2, f"{mode}: worst setup and hold slack reported"):
            continue
        for kind, slack in zip(("setup", "hold"), slacks):
            key = f"{kind}_slack_{mode}_SS_ns"
            signed = figures.get(key)
            if signed is None:
                results.check(False, f"{mode}: sign-off figure {key} found in {report}")
                continue
            difference = slack - signed * 1000
            results.check(abs(difference) <= SLACK_TOLERANCE_PS,
                          f"{mode}: worst {kind} slack {slack:+.1f} ps at SS with {level}_{mode}.sdc, "
                          f"{report.parent.name} {signed * 1000:+.1f} ps ({difference:+.1f} ps apart, at most {SLACK_TOLERANCE_PS:g})")

    # The level's own abstract and timing view, placed as one instance
    ports = netlist_ports(folder / f"{level}.v", level) or {}
    wrapper = arguments.work / f"{level}_placed.v"
    names = sorted({re.sub(r"\[\d+\]$", "", bit) for bit in ports})
    declarations = []
    for name in names:
        bits = [int(bit.split("[")[1][:-1]) for bit in ports if bit.startswith(name + "[")]
        direction = next(ports[bit] for bit in ports if bit == name or bit.startswith(name + "["))
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        declarations.append(f"  {direction} {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    wrapper.write_text(f"module {level}_placed ({', '.join(names)});\n" + "\n".join(declarations) +
                       f"\n  {level} u_{level} (\n{connections});\nendmodule\n")
    for corner in CORNERS:
        status, text, log = run_timing(arguments, f"{level}_view_{corner}", {
            "READ_BACK_LEFS": [kit / "lef/asap7_tech_1x_201209.lef", folder / f"{level}.lef"],
            "READ_BACK_LIBS": [folder / f"{level}_{corner}.lib"], "READ_BACK_NETLIST": wrapper,
            "READ_BACK_TOP": f"{level}_placed", "READ_BACK_CELL": level, "READ_BACK_CLOCKS": LEVEL_CLOCKS[level],
            "READ_BACK_PORT_CLOCKS": LEVEL_PORT_CLOCKS[level]})
        slacks = [slack for slack in worst_slacks(text) if math.isfinite(slack)]
        linked = re.search(r"read_back: linked \S+, (\d+) top cells, (\d+) ports", text)
        timed = re.search(rf"read_back: timing cells named {level}: ([1-9])", text)
        results.check(status == 0 and linked is not None and timed is not None and len(slacks) == 2
                      and linked.group(2) == str(len(ports)),
                      f"{level}.lef and {level}_{corner}.lib link as one instance with {len(ports)} port bits "
                      f"and time ({'setup %+.1f, hold %+.1f ps at zero port delays' % tuple(slacks) if len(slacks) == 2 else 'no slack'}, see {log})")


def check_gds(arguments, results, level, die, lane_die):
    print(f"{level}: GDS")
    import klayout.db as db

    path = arguments.handoff / level / f"{level}.gds"
    if not results.check(path.is_file(), f"{path.name} exists"):
        return
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        results.check(False, f"{path.name} reads ({error})")
        return
    check_judged(arguments, results, level, path.name)
    tops = [cell.name for cell in layout.top_cells()]
    if not results.check(tops == [level], f"{path.name} has one top cell, {', '.join(tops) or 'none'}"):
        return
    top = layout.top_cell()
    box = top.dbbox()
    print(f"        bounding box ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um, "
          f"{layout.cells()} cells")
    if die:
        results.check(box == db.DBox(*die), f"{path.name} bounding box equals the DEF's die")

    # Layers, by the kit's layer table
    table = (arguments.kit / "KLayout/asap7.lyp").read_text()
    numbers = {}
    for block in re.findall(r"<properties>(.*?)</properties>", table, re.S):
        name = re.search(r"<name>[^<]*?(\S+) drawing</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)@", block)
        if name and source:
            numbers.setdefault(name.group(1), (int(source.group(1)), int(source.group(2))))
    drawn = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox_per_layer(index).empty():
            drawn.add((info.layer, info.datatype))
    wanted = LEVEL_METALS[level]
    present = [metal for metal in wanted if numbers.get(metal) in drawn]
    above = [f"M{index}" for index in range(len(wanted) + 1, 10) if numbers.get(f"M{index}") in drawn]
    results.check(present == wanted, f"{path.name} draws {', '.join(present)} (of {', '.join(wanted)})")
    results.check(not above, f"{path.name} draws nothing above {wanted[-1]} ({', '.join(above) or 'none'})")
    print(f"        {len(drawn)} layer and datatype pairs drawn")

    if level == "lzd_top":
        lane = layout.cell("lzd_lane")
        if not results.check(lane is not None, f"{path.name} holds cell lzd_lane"):
            return
        copies = sum(instance.size() for instance in top.each_inst() if instance.cell_index == lane.cell_index())
        results.check(copies == LANE_COPIES, f"{path.name} places lzd_lane {copies} times (of {LANE_COPIES})")
        lane_box = lane.dbbox()
        if lane_die:
            results.check(lane_box == db.DBox(*lane_die),
                          f"lzd_lane in {path.name} spans {lane_box.width():g} x {lane_box.height():g} um, "
                          "the lane DEF's die")
        lane_layout = db.Layout()
        lane_path = arguments.handoff / "lzd_lane" / "lzd_lane.gds"
        if lane_path.is_file():
            lane_layout.read(str(lane_path))
            own = lane_layout.top_cell()
            shapes_here = sum(lane.shapes(index).size() for index in layout.layer_indexes())
            shapes_there = sum(own.shapes(index).size() for index in lane_layout.layer_indexes())
            instances_here = sum(1 for _ in lane.each_inst())
            instances_there = sum(1 for _ in own.each_inst())
            results.check(shapes_here == shapes_there and instances_here == instances_there,
                          f"lzd_lane in {path.name} has the lane GDS's {instances_there} instances and "
                          f"{shapes_there} shapes of its own ({instances_here} and {shapes_here} here)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, type=pathlib.Path)
    parser.add_argument("--release", required=True)
    parser.add_argument("--kit", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", required=True, type=pathlib.Path)
    parser.add_argument("--reports", nargs=len(LEVELS), default=list(LEVELS), metavar="REPORT",
                        help="the release's sign-off report of each level, in the order " + ", ".join(LEVELS))
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--layout-tool", help="the router, which alone reads its own database")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)
    arguments.kit = arguments.kit.resolve()

    results = Results()
    check_manifest(arguments, results)
    dies = {}
    for level in arguments.levels:
        dies[level] = check_level_views(arguments, results, level)
    if "lzd_lane" not in dies:
        lane_def = arguments.handoff / "lzd_lane" / "lzd_lane.def"
        dies["lzd_lane"] = def_die(lane_def)[1] if lane_def.is_file() and def_die(lane_def) else None
    for level in arguments.levels:
        check_timing(arguments, results, level)
        check_gds(arguments, results, level, dies[level], dies["lzd_lane"])

    print(f"read-back of release {arguments.release}: {results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
