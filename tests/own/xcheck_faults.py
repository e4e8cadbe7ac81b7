#!/usr/bin/env python3
"""Drops the reset of one control output in a copy of the RTL and expects the four-state check to fail."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# Level: (file, reset line that is removed)
FAULTS = {
    "lzd_lane": ("rtl/lane/lzd_out_queue.sv", "      out_valid <= 1'b0;"),
    "lzd_top": ("rtl/top/lzd_packer.sv", "      out_valid <= 1'b0;"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, choices=sorted(FAULTS))
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    copy = work / "checkout"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy / "rtl")

    relative, line = FAULTS[args.top]
    target = copy / relative
    lines = target.read_text().split("\n")
    if lines.count(line) != 1:
        print(f"{relative}: the line {line.strip()!r} is not there exactly once")
        print("0 passed, 1 failed")
        return 1
    lines.remove(line)
    target.write_text("\n".join(lines))

    command = [sys.executable, str(ROOT / "scripts" / "check_xprop.py"), "--top", args.top,
               "--rtl-root", str(copy), "--work", str(work / "run"), "--seeds", "1"]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout.strip().splitlines()
    verdict = output[-1] if output else ""
    caught = result.returncode != 0 and "out_valid=x" in verdict
    print(f"no reset on {line.strip()} in {relative}: {'caught' if caught else 'ESCAPED'}: {verdict}")
    print(f"{int(caught)} passed, {int(not caught)} failed")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
