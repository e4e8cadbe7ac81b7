#!/usr/bin/env python3
"""Hold endpoints below the repair's margin, by class, from the timer's JSON paths of each corner."""

import argparse
import collections
import json
import re
import statistics
import sys

MACROS = re.compile(r"^(fakeram_|fakeregfile_)")
BLOCKS = re.compile(r"^lzd_lane$")
RESET = re.compile(r"(^|\.)u_(core_reset|ring_reset|reset_tree)\.")


def point_cell(point, design):
    cell = point.get("cell", "")
    return "<port>" if point.get("instance", "") == "" or cell == design else cell


def clock_branch(clock_path):
    """Leaf driver and last clock gate on the way to a register's clock pin."""
    gate = None
    for point in clock_path:
        if point.get("cell", "").startswith("ICG"):
            gate = point["instance"]
    leaf = clock_path[-2]["instance"] if len(clock_path) >= 2 else ""
    return leaf, gate


def classify(check, design):
    start = check["source_path"][0]
    end = check["source_path"][-1]
    start_cell = point_cell(start, design)
    end_cell = point_cell(end, design)
    end_pin = end["pin"].rsplit("/", 1)[-1] if end_cell != "<port>" else end["pin"]
    start_name = start.get("instance", "")

    if end_cell != "<port>" and end_pin == "SI" and start_cell not in ("<port>",) \
            and not MACROS.match(start_cell) and not BLOCKS.match(start_cell):
        return "scan link"
    if end_cell != "<port>" and MACROS.match(end_cell):
        return "macro input pin"
    if start_cell != "<port>" and MACROS.match(start_cell):
        return "macro output to register"
    if end_cell != "<port>" and BLOCKS.match(end_cell):
        return "lane pin, into the lane"
    if start_cell != "<port>" and BLOCKS.match(start_cell):
        return "lane pin, out of the lane"
    if end_cell == "<port>":
        return "output port"
    if start_cell == "<port>":
        return "input port" + (", scan in" if end_pin == "SI" else "")
    if RESET.search(start_name):
        return "reset tree"
    if end_pin == "D":
        return "register to register"
    return f"register to {end_pin} pin"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--margin", type=float, required=True, help="repair margin, ps")
    parser.add_argument("--design", default="")
    parser.add_argument("reports", nargs="+", help="one JSON file a corner, named *.CORNER.json")
    args = parser.parse_args()

    worst = {}
    for path in args.reports:
        corner = path.rsplit(".", 2)[-2]
        with open(path) as handle:
            text = handle.read()
        if not text.strip():
            checks = []
        else:
            checks = json.loads(text).get("checks")
            if checks is None:
                sys.exit(f"hold_classes: {path} holds no checks list")
        for check in checks:
            slack = check["slack"] * 1e12
            endpoint = check["endpoint"]
            if endpoint not in worst or slack < worst[endpoint][0]:
                worst[endpoint] = (slack, corner, check)

    design = args.design
    classes = collections.defaultdict(list)
    corners = collections.Counter()
    branches = collections.Counter()
    skews = collections.defaultdict(list)
    for endpoint, (slack, corner, check) in worst.items():
        if not design:
            for point in check["source_path"]:
                if point.get("instance", "") == "":
                    design = point.get("cell", "")
                    break
        label = classify(check, design)
        classes[label].append(args.margin - slack)
        corners[corner] += 1
        if label == "scan link":
            launch = clock_branch(check["source_clock_path"])
            capture = clock_branch(check["target_clock_path"])
            if launch[0] == capture[0]:
                branch = "same clock leaf"
            elif launch[1] == capture[1]:
                branch = "same clock gate, other leaf" if launch[1] else "no clock gate, other leaf"
            else:
                branch = "other clock gate"
            branches[branch] += 1
            # The early launch and late capture arrivals differ by the derate
            # too, and the common part of that comes back as pessimism removal.
            skew = (check["target_clock_path"][-1]["arrival"] - check["source_clock_path"][-1]["arrival"]
                    + check.get("crpr", 0.0)) * 1e12
            skews[branch].append(skew)

    total = sum(len(values) for values in classes.values())
    print(f"hold endpoints below {args.margin:g} ps before repair: {total}"
          f" (worst at {', '.join(f'{c} {n}' for c, n in sorted(corners.items()))})")
    print(f"{'class':34s} {'endpoints':>9s} {'share':>6s} {'need, median':>13s} {'need, worst':>12s}")
    for label, needs in sorted(classes.items(), key=lambda item: -len(item[1])):
        print(f"{label:34s} {len(needs):9d} {100 * len(needs) / total:5.1f}% "
              f"{statistics.median(needs):10.1f} ps {max(needs):9.1f} ps")
    if branches:
        print()
        print("scan links by the launch and capture clock branches")
        print(f"{'branch':34s} {'endpoints':>9s} {'capture later, median':>22s}")
        print(f"{'':34s} {'':>9s} {'(pessimism removed)':>22s}")
        for branch, count in sorted(branches.items(), key=lambda item: -item[1]):
            print(f"{branch:34s} {count:9d} {statistics.median(skews[branch]):19.1f} ps")


if __name__ == "__main__":
    main()
