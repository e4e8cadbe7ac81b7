#!/usr/bin/env python3
"""Writes small sign-off reports with known drops and runs the IR sum check on each pair."""

import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent


def report(name, drops, not_run=()):
    checks = {}
    figures = {}
    if drops:
        items = [{"name": f"drop/{rail}", "status": "pass",
                  "text": f"{value:.5f} % (at most 1.5), {value * 6.3:.2f} mV at a cell (1.0, 2.0)"}
                 for rail, value in drops.items()]
        checks["ir"] = {"status": "pass", "items": items, "figures": {}, "notes": []}
        figures["ir_drop_pct"] = max(drops.values())
        figures["ir_drop_mv"] = max(drops.values()) * 6.3
    return {"version": "1.6d", "name": name, "top": name, "verdict": "PASS", "release": False,
            "not_run": list(not_run), "figures": figures, "checks": checks, "inputs": {}}


# Top report: (drops per rail, checks not run, the check's expected result)
CASES = {
    "within": ({"VDD": 1.40, "VSS": 1.20}, (), "PASS"),
    "over": ({"VDD": 1.70, "VSS": 1.20}, (), "FAIL lane + top per rail"),
    "one_rail": ({"VDD": 1.40}, (), "FAIL rails differ"),
    "not_run": ({}, ("power", "ir"), "has no ir check"),
    "missing": (None, (), "No such file"),
    "lane_as_top": ({"VDD": 0.85, "VSS": 0.70}, (), "not lzd_top"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lane = work / "lane.json"
    lane.write_text(json.dumps(report("lzd_lane", {"VDD": 0.85, "VSS": 0.70}), indent=1))

    wrong = 0
    for case, (drops, not_run, expected) in CASES.items():
        top = work / f"top_{case}.json"
        top.unlink(missing_ok=True)
        if drops is not None:
            level = "lzd_lane" if case == "lane_as_top" else "lzd_top"
            top.write_text(json.dumps(report(level, drops, not_run), indent=1))
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_ir_sum.py"),
                                 "--lane", str(lane), "--top", str(top)], capture_output=True, text=True)
        line = result.stdout.strip()
        right = (result.returncode == 0) == (expected == "PASS") and expected in line
        wrong += not right
        print(f"{case}: {'as expected' if right else 'WRONG'}: {line}")

    print(f"{len(CASES) - wrong} passed, {wrong} failed")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
