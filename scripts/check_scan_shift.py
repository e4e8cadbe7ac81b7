#!/usr/bin/env python3
"""Scan shift simulation through every chain of a final netlist."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import netlist
import scan_chains

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "sim" / "run.sh"
FLAVORS = ("R", "L", "SL")


def cell_models(folder):
    """Run-time copies of the kit's cell models, one set for each threshold voltage."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    source = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    kit_files = sorted(source.glob("asap7sc7p5t_*.v"))
    if not kit_files:
        raise FileNotFoundError(f"no cell models under {source}")
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for kit_file in kit_files:
        text = kit_file.read_text()
        for flavor in FLAVORS:
            target = folder / f"{kit_file.stem}_{flavor}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            written.append(target)
    return written


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", action="append", required=True, help="final netlist; the top's first")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--work", required=True)
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seconds", type=int, default=1800)
    args = parser.parse_args()

    name = f"scan_shift {args.top}"
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    bench = ROOT / "tb" / "scan" / f"{args.top}_scan_tb.sv"

    # Chains from the netlist
    try:
        for path in args.netlist + args.model + [str(bench)]:
            if not Path(path).is_file():
                raise FileNotFoundError(f"{path} is missing")
        design = scan_chains.Design(netlist.read(args.netlist), args.top)
        chains = [design.trace(chain) for chain in range(args.chains)]
        models = cell_models(work / "cells")
    except (netlist.NetlistError, OSError) as error:
        print(f"{name}: FAIL {error}")
        return 1

    # Every flop sits on a chain
    # A plain flop passes only as a stage of a chain's path, as the lanes'
    # port stages do.
    lengths = [len(flops) for flops, _ in chains]
    on_chains = {flop for flops, _ in chains for flop in flops}
    off_chains = [flop for flop in design.scan_flops() + design.plain_flops() if flop not in on_chains]
    if off_chains or 0 in lengths:
        where = "/".join([step for step, _ in off_chains[0][0]] + [off_chains[0][1]]) if off_chains else ""
        print(f"{name}: FAIL {len(off_chains)} flops on no chain {where}, shortest chain {min(lengths)} flops")
        return 1

    plusargs = work / "chains.f"
    with open(plusargs, "w") as handle:
        for chain, (flops, inverted) in enumerate(chains):
            handle.write(f"+length{chain}={len(flops)} +invert{chain}={inverted}\n")

    # Shift at the scan clock
    log = work / "simulation.log"
    command = [str(SIMULATE), "gates", f"{args.top}_scan_tb", str(log), str(args.seconds),
               f"+period_ns={args.period_ns}", f"+seed={args.seed}",
               str(ROOT / "tb" / "scan" / "scan_shift_check.sv"), str(bench),
               *args.netlist, *args.model, *map(str, models), "-f", str(plusargs)]
    status = subprocess.run(command).returncode
    text = log.read_text() if log.is_file() else ""
    results = [line for line in text.splitlines() if line.startswith("SCAN ")]
    passed = status == 0 and any(line.startswith("SCAN PASS") for line in results) \
        and not any("FAIL" in line for line in results)
    chain_lines = [line for line in results if line.startswith("SCAN chain")]
    if passed and len(chain_lines) != args.chains:
        passed = False

    if not passed:
        failed = [line[5:] for line in chain_lines if not re.search(r"wrong 0 unknown 0$", line)]
        detail = "; ".join(failed[:3]) or (text.strip().splitlines()[-1] if text.strip() else f"exit {status}")
        print(f"{name}: FAIL {detail} (see {log})")
        return 1
    print(f"{name}: PASS {args.chains} chains of {min(lengths)} to {max(lengths)} flops "
          f"shifted at {1000 / args.period_ns:g} MHz")
    return 0


if __name__ == "__main__":
    sys.exit(main())
