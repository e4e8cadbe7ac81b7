#!/usr/bin/env python3
"""Runs the flat timing check on the lane alone with a clock 30% too fast, with the parasitics of one net only, and
without the banks' derate."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

PORT_ONLY_SPEF = """*SPEF "IEEE 1481-1998"
*DESIGN "lzd_lane"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*D_NET cfg_format 0.1
*CONN
*P cfg_format I
*CAP
1 cfg_format 0.1
*END
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # A 700 ps clock in place of the 1 ns one
    sdc = (ROOT / "constraints" / "lzd_lane_func.sdc").read_text()
    fast, count = re.subn(r"^set core_period 1000$", "set core_period 700", sdc, flags=re.M)
    if count != 1:
        print("the lane's SDC sets no core_period of 1000")
        print("0 passed, 1 failed")
        return 1
    (work / "fast.sdc").write_text(fast)
    (work / "port_only.spef").write_text(PORT_ONLY_SPEF)

    # The banks at the cells' 5% only
    plain, count = re.subn(r"^set_timing_derate .*fakeram_256x64.*\n", "", sdc, flags=re.M)
    if count != 2:
        print("the lane's SDC does not derate the banks early and late")
        print("0 passed, 1 failed")
        return 1
    (work / "no_bank_derate.sdc").write_text(plain)

    # Case: SDC, parasitics, and the failure that the check must give
    cases = {
        "fast_clock": (str(work / "fast.sdc"), args.spef, "FAIL flat slack"),
        "no_parasitics": (str(ROOT / "constraints" / "lzd_lane_func.sdc"), str(work / "port_only.spef"),
                          "drivers without parasitics"),
        "no_bank_derate": (str(work / "no_bank_derate.sdc"), args.spef, "fakeram_256x64 is timed without its derate"),
    }
    escaped = 0
    for case, (case_sdc, case_spef, expected) in cases.items():
        command = [sys.executable, str(ROOT / "scripts" / "check_flat_timing.py"), "--top", "lzd_lane",
                   "--netlist", args.netlist, "--spef", case_spef, "--sdc", "func", case_sdc,
                   "--macro", "fakeram_256x64", "--report", args.report, "--platform", args.platform,
                   "--work", str(work / case)]
        result = subprocess.run(command, capture_output=True, text=True)
        line = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr.strip()[-200:]
        caught = result.returncode != 0 and expected in line
        escaped += not caught
        print(f"{case}: {'caught' if caught else 'ESCAPED'}: {line}")

    print(f"{len(cases) - escaped} passed, {escaped} failed")
    return 1 if escaped else 0


if __name__ == "__main__":
    sys.exit(main())
