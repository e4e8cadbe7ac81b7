#!/usr/bin/env python3
"""Seeds faults into copies of the top's placed DEF and settings, and expects the floorplan check to reject each."""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "check_top_floorplan.py")


def component_place(text, pattern):
    return re.search(rf"^\s+- ({pattern}) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)", text, re.M)


def move_component(text, pattern, dx, dy):
    match = component_place(text, pattern)
    x, y = int(match.group(3)) + dx, int(match.group(4)) + dy
    start, end = match.span(3)[0], match.span(4)[1]
    return text[:start] + f"{x} {y}" + text[end:]


def units(text):
    return int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))


def widen_channel(text):
    """u_lane0 moves 3 um north, so its channel grows past 12 um."""
    return move_component(text, "u_lane0", 0, 3 * units(text))


def step_out_of_column(text):
    return move_component(text, "u_lane2", 432 * units(text) // 1000, 0)


def input_on_east_edge(text):
    die = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text).group(1))
    match = re.search(r"(- in_valid \+ NET .*?\+ PLACED \( )(\d+) (\d+)( \) )", text, re.S)
    return text[:match.start(2)] + f"{die - int(match.group(2))} {match.group(3)}" + text[match.end(3):]


def fifo_beside_other_lane(text):
    """One input FIFO macro of lane 0 moves down beside lane 1."""
    lane0 = component_place(text, "u_lane0")
    lane1 = component_place(text, "u_lane1")
    return move_component(text, r"g_lane\\\[0\\\]\.u_in_fifo\S*g_half\\\[0\\\]\S*", 0,
                          int(lane1.group(4)) - int(lane0.group(4)))


def cell_in_channel(text):
    """A register is put in the middle of the channel below u_lane0."""
    lane0 = component_place(text, "u_lane0")
    lane1 = component_place(text, "u_lane1")
    cell = re.search(r"^\s+- (\S+) SDFH\S* \+ PLACED \( (\d+) (\d+) \)", text, re.M)
    x = int(lane0.group(3)) + 100 * units(text)
    y = (int(lane0.group(4)) + int(lane1.group(4))) // 2 + 80 * units(text)
    return text[:cell.start(2)] + f"{x} {y}" + text[cell.end(3):]


def miss_bump_sites(text):
    """Every VDD M9 strap within 40 um of the west edge moves 40 um east, so the first VDD pads lose theirs."""
    special = re.search(r"^SPECIALNETS", text, re.M).start()
    net = re.compile(r"^\s+- VDD .*?;", re.M | re.S).search(text, special)
    scale = units(text)
    pattern = re.compile(r"(ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)")

    def move(stripe):
        x = int(stripe.group(3))
        if x >= 40 * scale:
            return stripe.group(0)
        far = x + 40 * scale
        end_x = stripe.group(5) if stripe.group(5) == "*" else str(int(stripe.group(5)) + 40 * scale)
        return (f"{stripe.group(1)} M9 {stripe.group(2)} + SHAPE STRIPE ( {far} {stripe.group(4)} ) "
                f"( {end_x} {stripe.group(6)} )")

    body, count = pattern.subn(move, net.group(0))
    if count == 0:
        raise SystemExit("fault: no VDD M9 strap found")
    return text[:net.start()] + body + text[net.end():]


def cut_chain(text):
    """The first scan input of chain 20 is taken off its net, which opens the chain."""
    nets = re.search(r"^NETS \d+ ;", text, re.M).start()
    net = re.compile(r"^\s+- scan_in\[20\] .*?;", re.M | re.S).search(text, nets)
    buffer = re.search(r"\( (\S+) A \)", net.group(0)).group(1)
    output = re.compile(rf"^\s+- \S+ \( {re.escape(buffer)} Y \).*?;", re.M | re.S).search(text, nets)
    body = re.sub(r" \( \S+ SI \)", "", output.group(0), count=1)
    return text[:output.start()] + body + text[output.end():]


def counter_out_of_north_strip(text):
    """A counter register of lane 3 moves down beside its lane."""
    lane3 = component_place(text, "u_lane3")
    cell = re.search(r"^\s+- (g_lane\\\[3\\\]\.u_counters\.\S+) SDFH\S* \+ PLACED \( (\d+) (\d+) \)", text, re.M)
    return text[:cell.start(3)] + str(int(lane3.group(4)) + 80 * units(text)) + text[cell.end(3):]


def skip_lane_port_flop(text):
    """scan_in[4] drives lane 1's chain directly, past its port flop."""
    nets = re.search(r"^NETS \d+ ;", text, re.M).start()
    stage = re.compile(r"^\s+- (\S+) [^;]*?\( (g_lane\\\[1\\\]\.u_scan_stage\.lane_scan_in\\\[0\\\]\S*) D \)[^;]*;",
                       re.M).search(text, nets)
    lane = re.compile(r"^\s+- \S+ [^;]*?\( u_lane1 scan_in\[0\] \)[^;]*;", re.M).search(text, nets)
    body = stage.group(0).replace(f"( {stage.group(2)} D )", "( u_lane1 scan_in[0] )")
    text = text[:lane.start()] + lane.group(0).replace(" ( u_lane1 scan_in[0] )", "") + text[lane.end():]
    start = text.find(stage.group(0), nets)
    return text[:start] + body + text[start + len(stage.group(0)):]


def route_signals_on_m8(settings):
    return re.sub(r"^set signal_layers .*$", "set signal_layers M2-M8", settings, flags=re.M)


DEF_FAULTS = [
    ("wide_channel", widen_channel, "channels between lanes"),
    ("lane_out_of_column", step_out_of_column, "lanes stand in one column"),
    ("input_on_east_edge", input_on_east_edge, "in_ west, out_ east"),
    ("fifo_beside_other_lane", fifo_beside_other_lane, "stands west of u_lane0"),
    ("cell_in_channel", cell_in_channel, "no cell stands in a channel"),
    ("bump_sites_missed", miss_bump_sites, "VDD bump pads covers two VDD M9 straps"),
    ("open_chain", cut_chain, "chain 20: scan_in[20] to scan_out[20]"),
    ("counter_out_of_north_strip", counter_out_of_north_strip, "north-strip registers lie north of the lane column"),
    ("lane_port_flop_skipped", skip_lane_port_flop, "lane chains pass one port flop at each end"),
]
SETTINGS_FAULTS = [
    ("signals_on_m8", route_signals_on_m8, "signal_layers M2-M8 stay within M1 to M7"),
]


def run_check(placed, settings, lefs, lane_placed):
    command = [sys.executable, CHECK, "--placed", placed, "--settings", settings, "--lane-placed", lane_placed]
    for lef in lefs:
        command += ["--lef", lef]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lane-placed", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    with open(args.placed) as handle:
        placed = handle.read()
    with open(args.settings) as handle:
        settings = handle.read()

    clean = run_check(args.placed, args.settings, args.lef, args.lane_placed)
    failures = 0
    if clean.returncode != 0:
        print(f"FAIL  the unchanged layout does not pass:\n{clean.stdout}")
        failures += 1

    cases = [(name, seed(placed), settings, expected) for name, seed, expected in DEF_FAULTS]
    cases += [(name, placed, seed(settings), expected) for name, seed, expected in SETTINGS_FAULTS]
    for name, faulty_def, faulty_settings, expected in cases:
        def_path = args.placed
        settings_path = args.settings
        if faulty_def is not placed:
            def_path = os.path.join(args.work, f"{name}.def")
            with open(def_path, "w") as handle:
                handle.write(faulty_def)
        if faulty_settings is not settings:
            settings_path = os.path.join(args.work, f"{name}.tcl")
            with open(settings_path, "w") as handle:
                handle.write(faulty_settings)
        result = run_check(def_path, settings_path, args.lef, args.lane_placed)
        caught = result.returncode == 1 and any(
            line.startswith("FAIL") and expected in line for line in result.stdout.splitlines())
        print(f"{'ok  ' if caught else 'FAIL'}  {name}: {'rejected' if caught else 'not rejected'} ({expected})")
        failures += not caught

    print("every seeded fault rejected" if not failures else f"{failures} seeded faults passed the check")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
