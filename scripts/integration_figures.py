#!/usr/bin/env python3
"""Writes the measured tables of the integration notes from one build's hand-off views and reports."""
import argparse
import json
import pathlib
import re
import sys

LEVELS = ("lzd_lane", "lzd_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
DROP_SHARE_PCT = {"lzd_lane": 1.0, "lzd_top": 1.5}
DROP_LIMIT_PCT = 2.5
LANE_COPIES = 4


class Missing(Exception):
    pass


def need(condition, text):
    if not condition:
        raise Missing(text)


# Each table sits between marker comments, so that the notes can include
# it where it belongs (include with :start-after: and :end-before:).
def table(part, title, header, rows, widths):
    lines = [f".. begin {part}", "", f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines + ["", f".. end {part}"]) + "\n"


def report(signoff, name):
    path = signoff / name / "report.json"
    need(path.is_file(), f"no sign-off report {path}")
    data = json.loads(path.read_text())
    need(data.get("verdict"), f"{path} has no verdict")
    return data


def item_text(data, check, name):
    for item in data["checks"].get(check, {}).get("items", []):
        if item["name"] == name:
            return item["text"]
    raise Missing(f"{data['name']}: no item {check}:{name}")


def figure(data, key):
    value = data["figures"].get(key)
    need(isinstance(value, (int, float)), f"{data['name']}: no figure {key}")
    return value


# Signal pins of an abstract, by edge, with their layers and span
def pin_sides(lef):
    text = lef.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    need(size, f"{lef} has no SIZE")
    width, height = (float(value) for value in size.groups())
    sides = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layer = re.search(r"LAYER\s+(\S+)", body)
        rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body)
        need(layer and rect, f"{lef}: pin {name} has no shape")
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        if x0 < 0.5:
            edge, along = "west", (y0 + y1) / 2
        elif x1 > width - 0.5:
            edge, along = "east", (y0 + y1) / 2
        elif y1 > height - 0.5:
            edge, along = "north", (x0 + x1) / 2
        else:
            edge, along = "south", (x0 + x1) / 2
        group = re.sub(r"\[\d+\]$", "", name)
        group = group.split("_")[0] + "_" if "_" in group and group.split("_")[0] in ("in", "out", "ring", "scan", "cfg", "stat") else group
        entry = sides.setdefault((edge, group), {"pins": 0, "layers": set(), "low": along, "high": along})
        entry["pins"] += 1
        entry["layers"].add(layer.group(1))
        entry["low"] = min(entry["low"], along)
        entry["high"] = max(entry["high"], along)
    return (width, height), sides


def supply_layers(lef):
    text = lef.read_text()
    layers = {}
    for name, body in re.findall(r"^\s*PIN\s+(VDD|VSS)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        layers[name] = (sorted(set(re.findall(r"LAYER\s+(\S+)", body))), len(re.findall(r"RECT", body)))
    return layers


def obstructed(lef):
    text = lef.read_text()
    block = re.search(r"^\s*OBS(.*?)^\s*END\s*$", text, re.S | re.M)
    need(block, f"{lef} has no OBS")
    return [layer for layer in re.findall(r"LAYER\s+(M\d+)", block.group(1))]


def chains(checks, level):
    path = checks / level / "scan" / "chains.f"
    need(path.is_file(), f"no scan chain record {path}")
    lengths = [int(value) for value in re.findall(r"\+length\d+=(\d+)", path.read_text())]
    log = checks / level / "scan" / "simulation.log"
    need(log.is_file() and "SCAN PASS" in log.read_text(), f"{log} does not end in SCAN PASS")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--handoff", type=pathlib.Path, help="the hand-off folder, by default the build's")
    parser.add_argument("--signoff", type=pathlib.Path, help="the sign-off reports' folder, by default the build's")
    parser.add_argument("--reports", nargs=len(LEVELS), default=list(LEVELS), metavar="REPORT",
                        help="the sign-off report of each level, in the order " + ", ".join(LEVELS))
    parser.add_argument("--checks", type=pathlib.Path, help="the own checks' folder of the release, by default the build's checks")
    parser.add_argument("--run", required=True, help="the run record that the build belongs to")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()
    build = arguments.build
    handoff = arguments.handoff or build / "handoff"
    signoff = arguments.signoff or build / "signoff"
    checks = arguments.checks or build / "checks"

    try:
        manifest = handoff / "MANIFEST.tsv"
        need(manifest.is_file(), f"no manifest {manifest}")
        commit = re.search(r"^# Built from commit (\w+)", manifest.read_text(), re.M)
        need(commit, f"{manifest} names no commit")
        release = re.search(r"^# Release ([\w.]+)", manifest.read_text(), re.M)
        source = f"{arguments.run}, " + (f"release {release.group(1)}, " if release else "") + f"commit {commit.group(1)}"
        reports = {level: report(signoff, name) for level, name in zip(LEVELS, arguments.reports)}
        parts = [
            ".. Generated by scripts/integration_figures.py (make integration-figures) from the hand-off views,",
            f"   sign-off reports and scan check of {source}. Do not edit by hand.",
            "",
        ]

        # Outline and pins
        rows = []
        for level in LEVELS:
            (width, height), sides = pin_sides(handoff / level / f"{level}.lef")
            rows.append([f"``{level}``", "outline", f"{width:g} x {height:g} um", "", ""])
            for (edge, group), entry in sorted(sides.items()):
                axis = "x" if edge in ("north", "south") else "y"
                span = f"{entry['low']:.1f}" + (f" to {entry['high']:.1f}" if entry["high"] > entry["low"] else "")
                rows.append(["", edge, f"``{group}{'*' if group.endswith('_') else ''}``", str(entry["pins"]),
                             f"{', '.join(sorted(entry['layers']))}, {axis} = {span} um"])
        parts.append(table("outline", f"Outline and signal pins ({source}, hand-off LEF)",
                           ["Level", "Edge", "Pins", "Count", "Layers and span"], rows, [14, 10, 22, 10, 44]))

        # Supplies and blockages
        rows = []
        for level in LEVELS:
            lef = handoff / level / f"{level}.lef"
            supplies = supply_layers(lef)
            need(set(supplies) == {"VDD", "VSS"}, f"{lef} lacks VDD or VSS")
            pins = "; ".join(f"{net} on {', '.join(layers)} ({shapes} shapes)" for net, (layers, shapes) in sorted(supplies.items()))
            rows.append([f"``{level}``", pins, ", ".join(obstructed(lef)) + " over the whole outline"])
        parts.append(table("supplies", f"Supply pins and routing blockages ({source}, hand-off LEF)",
                           ["Level", "Supply pins", "Blocked layers"], rows, [14, 46, 40]))

        # Clocks
        rows = []
        for level in LEVELS:
            data = reports[level]
            clocks = ["core_clk"] + (["ring_clk"] if level == "lzd_top" else [])
            for clock in clocks:
                arrivals = [f"{figure(data, f'clock_arrival_{clock}_func_{corner}_ns') * 1000:.0f}" for corner in CORNERS]
                skews = []
                for corner in CORNERS:
                    text = item_text(data, "clocks", f"port_skew/func/{corner}/{clock}")
                    skews.append(f"{float(text.split()[0]) * 1000:.1f}")
                rows.append([f"``{level}``", f"``{clock}``", " / ".join(arrivals), " / ".join(skews)])
            rows.append([f"``{level}``", "all", f"clock skew {figure(data, 'clock_skew_ns') * 1000:.1f} ps",
                         f"clock slew {figure(data, 'clock_slew_ps'):.1f} ps at TT"])
        parts.append(table("clocks", f"Clock insertion delay and skew ({source}, sign-off clocks check)",
                           ["Level", "Clock", "Mean register arrival, SS / TT / FF (ps)",
                            "Port register skew from the mean, SS / TT / FF (ps)"], rows, [14, 14, 36, 36]))

        # Timing
        rows = []
        for level in LEVELS:
            data = reports[level]
            for mode in MODES:
                setup = " / ".join(f"{figure(data, f'setup_slack_{mode}_{corner}_ns') * 1000:+.1f}" for corner in CORNERS)
                hold = " / ".join(f"{figure(data, f'hold_slack_{mode}_{corner}_ns') * 1000:+.1f}" for corner in CORNERS)
                rows.append([f"``{level}``", f"``{mode}``", setup, hold])
        parts.append(table("slack", f"Worst slack ({source}, sign-off slack check)",
                           ["Level", "Mode", "Setup, SS / TT / FF (ps)", "Hold, SS / TT / FF (ps)"], rows, [14, 12, 37, 37]))

        # Static drop and power
        rows = []
        totals = {"VDD": 0.0, "VSS": 0.0}
        for level in LEVELS:
            data = reports[level]
            cells = []
            for rail in ("VDD", "VSS"):
                text = item_text(data, "ir", f"drop/{rail}")
                percent = float(re.match(r"([\d.]+) %", text).group(1))
                millivolts = float(re.search(r"([\d.]+) mV", text).group(1))
                totals[rail] += percent
                cells.append(f"{percent:.2f}% ({millivolts:.2f} mV)")
            rows.append([f"``{level}``", cells[0], cells[1], f"{DROP_SHARE_PCT[level]:.1f}%"])
        rows.append(["sum", f"{totals['VDD']:.2f}%", f"{totals['VSS']:.2f}%", f"{DROP_LIMIT_PCT:.1f}%"])
        parts.append(table("drop", f"Static drop at TT ({source}, sign-off ir check)",
                           ["Level", "VDD", "VSS", "Share"], rows, [16, 28, 28, 28]))

        rows = []
        for level in LEVELS:
            data = reports[level]
            rows.append([f"``{level}``", f"{figure(data, 'power_mw'):.1f}", f"{figure(data, 'macro_power_mw'):.1f}",
                         f"{figure(data, 'leakage_power_mw'):.2f}", item_text(data, "power", "total")])
        parts.append(table("power", f"Workload power at TT ({source}, sign-off power check)",
                           ["Level", "Total (mW)", "Macros and blocks (mW)", "Leakage (mW)", "Run"], rows,
                           [14, 14, 20, 14, 38]))

        # Scan
        top_chains = chains(checks, "lzd_top")
        lane_chains = chains(checks, "lzd_lane")
        need(len(top_chains) == 32 and len(lane_chains) == 4, "unexpected chain count")
        rows = [
            ["0 to 15", "``core_clk``", f"{min(top_chains[:16])} to {max(top_chains[:16])}",
             f"lane chains of {min(lane_chains)} to {max(lane_chains)}, two staging flops added"],
            ["16 to 30", "``core_clk``", f"{min(top_chains[16:31])} to {max(top_chains[16:31])}", "the top's own"],
            ["31", "``ring_clk``", str(top_chains[31]), "ring domain"],
        ]
        parts.append(table("scan", f"Scan chains of ``lzd_top`` ({source}, scan shift check)",
                           ["``scan_in`` and ``scan_out`` bits", "Clock", "Flops", "Contents"], rows, [22, 16, 20, 42]))

    except Missing as error:
        print(f"integration_figures: {error}", file=sys.stderr)
        return 1

    arguments.out.write_text("\n".join(parts))
    print(f"integration_figures: wrote {arguments.out} from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
