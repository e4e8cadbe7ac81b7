#!/usr/bin/env python3
"""Flat timing of a level with its blocks' netlists and parasitics, against the level's own report."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIMER = ROOT / "tools" / "timer" / "run.sh"

# Setup is signed off at the slow corner, hold at both
CHECKS = {"SS": ("setup", "hold"), "FF": ("hold",)}

# Unannotated drivers allowed, as a share of the instances: unloaded
# outputs such as a full adder's spare carry have no wire.
UNANNOTATED_SHARE = 0.001

# Early and late cell derate of the macros, which have a typical view only
MACRO_DERATE = {"early": 0.90, "late": 1.10}


def macro_derates(sdc_text):
    """Cell-delay derates by library cell name, as write_sdc gives them."""
    derates = {}
    pattern = r"^set_timing_derate -cell_delay -(early|late) ([0-9.]+) \[get_lib_cells \{([^}]*)\}\]"
    for kind, value, cells in re.findall(pattern, sdc_text, re.M):
        for cell in cells.split():
            derates.setdefault(cell.split("/")[-1], {})[kind] = float(value)
    return derates


def own_figure(report, kind, mode, corner):
    value = report.get("figures", {}).get(f"{kind}_slack_{mode}_{corner}_ns")
    if value is None:
        raise ValueError(f"the level's report has no {kind}_slack_{mode}_{corner}_ns")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlists, blocks first")
    parser.add_argument("--spef", required=True, help="the level's own parasitics")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("INSTANCE", "SPEF"))
    parser.add_argument("--sdc", nargs=2, action="append", required=True, metavar=("MODE", "SDC"))
    parser.add_argument("--derate", action="append", default=[], help="constraints read after each mode's SDC")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--report", required=True, help="the level's own sign-off report.json")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seconds", type=int, default=1800)
    args = parser.parse_args()

    name = f"flat_timing {args.top}"
    work = Path(args.work)
    try:
        for path in [*args.netlist, args.spef, *(spef for _, spef in args.block), *(sdc for _, sdc in args.sdc),
                     *args.derate]:
            if not Path(path).is_file():
                raise FileNotFoundError(f"{path} is missing")
        report = json.loads(Path(args.report).read_text())
    except (OSError, ValueError) as error:
        print(f"{name}: FAIL {error}")
        return 1

    results = []
    misses = []
    for mode, sdc in args.sdc:
        for corner, kinds in CHECKS.items():
            log = work / f"{mode}_{corner}.log"
            written = work / f"{mode}_{corner}.sdc"
            written.unlink(missing_ok=True)
            environment = dict(os.environ, FLAT_CORNER=corner, PLATFORM_DIR=args.platform,
                               FLAT_MACROS=" ".join(args.macro), FLAT_NETLISTS=" ".join(args.netlist),
                               FLAT_TOP=args.top, FLAT_SPEF=args.spef,
                               FLAT_BLOCK_SPEFS=" ".join(f"{instance} {spef}" for instance, spef in args.block),
                               FLAT_SDC=sdc, FLAT_DERATES=" ".join(str(Path(path).resolve()) for path in args.derate),
                               FLAT_WRITTEN_SDC=str(written.resolve()))
            status = subprocess.run([str(TIMER), str(ROOT / "scripts" / "flat_timing.tcl"), str(log),
                                     str(args.seconds)], env=environment).returncode
            text = log.read_text() if log.is_file() else ""
            figures = dict(re.findall(r"^FLAT (\w+) (-?[0-9.]+)$", text, re.M))
            unannotated = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
            if status != 0 or unannotated is None or not all(kind in figures for kind in ("instances", *kinds)):
                print(f"{name}: FAIL the {mode} {corner} run ended without its figures (see {log})")
                return 1
            misfits = len(re.findall(r"STA-1647", text))
            if misfits:
                print(f"{name}: FAIL the parasitics name {misfits} pins that the netlists lack in {mode} {corner} "
                      f"(see {log})")
                return 1
            if int(unannotated.group(1)) > UNANNOTATED_SHARE * float(figures["instances"]):
                print(f"{name}: FAIL {unannotated.group(1)} drivers without parasitics in {mode} {corner} (see {log})")
                return 1
            derates = macro_derates(written.read_text()) if written.is_file() else {}
            for macro in args.macro:
                if derates.get(macro) != MACRO_DERATE:
                    print(f"{name}: FAIL {macro} is timed without its derate of {MACRO_DERATE['early']:.2f} and "
                          f"{MACRO_DERATE['late']:.2f} in {mode} {corner} (set: {derates.get(macro, 'none')}, see {written})")
                    return 1

            for kind in kinds:
                flat = float(figures[kind])
                try:
                    own = own_figure(report, kind, mode, corner)
                except ValueError as error:
                    print(f"{name}: FAIL {error}")
                    return 1
                results.append(f"{kind} {mode} {corner} {flat:.3f} ns ({flat - own:+.3f})")
                if flat < 0:
                    misses.append(f"{kind} {mode} {corner}")

    verdict = "FAIL" if misses else "PASS"
    print(f"{name}: {verdict} flat slack, and its difference from the level's own report: {', '.join(results)}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
