#!/usr/bin/env python3
"""Static IR drop of lane and top added per rail, from each level's sign-off report."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

DROP = re.compile(r"^\s*([0-9.]+)\s*%")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def rail_drops(path, level, check_inputs):
    """Drop in percent of the supply for each rail, as the report's ir check gives it."""
    report = json.loads(Path(path).read_text())
    if report.get("top") != level:
        raise ValueError(f"{path} is a report of {report.get('top')}, not {level}")
    ir = report.get("checks", {}).get("ir")
    if ir is None or "ir" in report.get("not_run", []):
        raise ValueError(f"{path} has no ir check")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise ValueError(f"{path} has no ir_drop_pct")

    drops = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if match is None:
            raise ValueError(f"{path}: cannot read {item.get('name')}: {item.get('text')!r}")
        drops[item["name"][5:]] = float(match.group(1))
    if not drops:
        raise ValueError(f"{path} gives no drop for any rail")

    # The worst rail is the level's figure; anything else means the items were misread.
    if abs(max(drops.values()) - float(figure)) > 1e-3:
        raise ValueError(f"{path}: worst rail {max(drops.values())} % differs from ir_drop_pct {figure}")

    # A report of an older layout does not count.
    if check_inputs:
        for name, digest in report.get("inputs", {}).items():
            if name.endswith((".def", ".odb", ".gds")):
                if not Path(name).is_file():
                    raise ValueError(f"{path} was run on {name}, which is gone")
                if sha256(name) != digest:
                    raise ValueError(f"{path} was run on an older {name}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="the lane's report.json")
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--limit-pct", type=float, default=2.5)
    parser.add_argument("--no-input-check", action="store_true", help="skip the layout hash comparison")
    args = parser.parse_args()

    name = "ir_drop_sum"
    try:
        lane = rail_drops(args.lane, "lzd_lane", not args.no_input_check)
        top = rail_drops(args.top, "lzd_top", not args.no_input_check)
    except (OSError, ValueError) as error:
        print(f"{name}: FAIL {error}")
        return 1

    if set(lane) != set(top):
        print(f"{name}: FAIL rails differ, lane {sorted(lane)} and top {sorted(top)}")
        return 1

    totals = {rail: lane[rail] + top[rail] for rail in sorted(lane)}
    verdict = "PASS" if all(total <= args.limit_pct for total in totals.values()) else "FAIL"
    text = ", ".join(f"{rail} {lane[rail]:.3f} + {top[rail]:.3f} = {totals[rail]:.3f}%" for rail in totals)
    print(f"{name}: {verdict} lane + top per rail (at most {args.limit_pct:g}%): {text}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
