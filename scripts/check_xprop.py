#!/usr/bin/env python3
"""Four-state RTL run with random inputs: no control output is unknown after reset."""

import argparse
import glob
import json
import re
import subprocess
import sys
from pathlib import Path

from check_scan_shift import ROOT, SIMULATE, cell_models

DESIGNS = {"lzd_lane": "designs/lzd_lane.json", "lzd_top": "design.json"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, choices=sorted(DESIGNS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl-root", default=str(ROOT), help="checkout whose rtl/ is simulated")
    parser.add_argument("--seeds", default="1,2,3")
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--seconds", type=int, default=600)
    args = parser.parse_args()

    name = f"xcheck {args.top}"
    work = Path(args.work)
    rtl_root = Path(args.rtl_root)

    # Sources as the design file lists them, then the macro and cell models
    try:
        design = json.loads((ROOT / DESIGNS[args.top]).read_text())
        sources = []
        for pattern in design["files"]:
            found = sorted(glob.glob(str(rtl_root / pattern)))
            if not found:
                raise FileNotFoundError(f"nothing matches {pattern} under {rtl_root}")
            sources.extend(path for path in found if path not in sources)
        sources.extend(sorted(str(path) for path in (ROOT / "tb" / "macros").glob("*.v")))
        sources.extend(str(path) for path in cell_models(work / "cells") if path.name.startswith("asap7sc7p5t_SEQ")
                       and path.name.endswith("_R.v"))
        bench = ROOT / "tb" / "xcheck" / f"{args.top}_xcheck_tb.sv"
        if not bench.is_file():
            raise FileNotFoundError(f"{bench} is missing")
    except (OSError, KeyError, ValueError) as error:
        print(f"{name}: FAIL {error}")
        return 1

    failures = []
    summaries = []
    for seed in args.seeds.split(","):
        log = work / f"seed{seed}.log"
        command = [str(SIMULATE), "rtl", f"{args.top}_xcheck_tb", str(log), str(args.seconds),
                   f"+seed={seed}", f"+cycles={args.cycles}", *sources, str(bench)]
        status = subprocess.run(command).returncode
        text = log.read_text() if log.is_file() else ""
        lines = [line for line in text.splitlines() if line.startswith("XCHECK")]
        if status != 0 or "XCHECK PASS" not in lines:
            reasons = [line[7:] for line in lines if " unknown at " in line or " stalled at " in line]
            last = text.strip().splitlines()[-1] if text.strip() else f"exit {status}"
            failures.append(f"seed {seed}: {reasons[0] if reasons else last}")
            continue
        traffic = next((line for line in lines if re.search(r"(words|beats) in", line)), "")
        summaries.append(traffic.replace(f"XCHECK {args.top} ", ""))

    if failures:
        print(f"{name}: FAIL {'; '.join(failures)} (see {work})")
        return 1
    print(f"{name}: PASS {len(summaries)} seeds of {args.cycles} cycles, control outputs known from reset on "
          f"({summaries[0]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
