#!/usr/bin/env python3
"""Lane bench run chain_latency: match tokens that share their input word with further tokens."""

import argparse
import glob
import json
import re
import subprocess
import sys
from pathlib import Path

from check_scan_shift import ROOT, SIMULATE, cell_models

RUN = "chain_latency"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--seconds", type=int, default=300)
    parser.add_argument("--design", default="designs/lzd_lane.json",
                        help="design file whose RTL and bench run, relative to the root")
    parser.add_argument("--bench", help="bench file in place of the design file's")
    parser.add_argument("--run", default=RUN, help="bench run, which reads tests/cases/lane_RUN.hex")
    parser.add_argument("--cases", help="the run's case file under tests/cases, where it is not lane_RUN.hex")
    args = parser.parse_args()

    run = args.run
    name = f"lane run {run} of {args.design}" + (f" with {args.bench}" if args.bench else "")
    work = Path(args.work)

    # Sources as the design file lists them, the bank model and the clock gate's cell
    try:
        design = json.loads((ROOT / args.design).read_text())
        bench = ROOT / (args.bench or design["bench"]["files"][0])
        sources = []
        for pattern in design["files"]:
            found = sorted(glob.glob(str(ROOT / pattern)))
            if not found:
                raise FileNotFoundError(f"nothing matches {pattern}")
            sources.extend(path for path in found if path not in sources)
        sources.append(str(ROOT / "tb" / "macros" / "fakeram_256x64.v"))
        sources.extend(str(path) for path in cell_models(work / "cells") if path.name.startswith("asap7sc7p5t_SEQ")
                       and path.name.endswith("_R.v"))
        for needed in (bench, ROOT / "tests" / "cases" / (args.cases or f"lane_{run}.hex")):
            if not needed.is_file():
                raise FileNotFoundError(f"{needed} is missing")
    except (OSError, KeyError, ValueError) as error:
        print(f"{name}: FAIL {error}")
        return 1

    # The bench finds its cases under tests/cases, so it runs from the root
    log = work / f"{run}.log"
    command = [str(SIMULATE), "rtl", "lzd_lane_tb", str(log), str(args.seconds), f"+test={run}", *sources, str(bench)]
    status = subprocess.run(command, cwd=ROOT).returncode
    text = log.read_text() if log.is_file() else ""
    lines = text.splitlines()
    # The population's tokens are printed only where they miss the bound
    for line in lines:
        taken = re.search(r", (\d+) cycles", line) if line.startswith("latency: stream") else None
        over = taken is not None and int(taken.group(1)) > 9
        if over or line.startswith(("latency: chained", "latency: by class", "BENCH FAIL")):
            print(line)
    passed = status == 0 and "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    figure = next((line.split()[-1] + " cycles" for line in lines if line.startswith("FIGURE match_latency_cycles")), None)
    # A run that prints no figure gives its worst from the summary by class
    if figure is None:
        summary = next((re.search(r"(\d+) without contention \(worst (\d+) cycles\)", line) for line in lines
                        if line.startswith("latency: by class")), None)
        figure = f"{summary.group(2)} cycles over {summary.group(1)} tokens" if summary else "none"
        passed = passed and summary is not None and int(summary.group(1)) > 0 and int(summary.group(2)) <= 9
    print(f"{name}: {'PASS' if passed else 'FAIL'}, worst match latency {figure} (at most 9), log {log}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
