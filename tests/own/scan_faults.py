#!/usr/bin/env python3
"""Seeds scan faults into a copy of a final netlist and expects the shift check to fail on each."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent


def tie_pin(text, cell_pattern, pin, skip=0):
    """Ties one pin of the (skip+1)-th matching instance low."""
    instance = re.compile(r"^ (" + cell_pattern + r")\s+(\S+)\s+\((.*?)\);", re.M | re.S)
    matches = list(instance.finditer(text))
    if len(matches) <= skip:
        raise SystemExit(f"no instance of {cell_pattern} to seed")
    match = matches[skip]
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}(1'b0)", match.group(3))
    if count != 1:
        raise SystemExit(f"{match.group(2)} has no pin {pin}")
    return text[:match.start(3)] + body + text[match.end(3):], match.group(2)


def add_plain_flop(text, top):
    """Adds a plain flop on the clock of the first scan flop of the top, on no chain."""
    module = re.search(r"^module " + re.escape(top) + r"\b.*?^endmodule", text, re.M | re.S)
    if module is None:
        raise SystemExit(f"no module {top} to seed")
    flop = re.search(r"^ SDF[HL]x\w+\s+\S+\s+\((.*?)\);", module.group(0), re.M | re.S)
    clock = re.search(r"\.CLK\(([^()]*)\)", flop.group(1)) if flop else None
    if clock is None:
        raise SystemExit(f"no clocked scan flop in {top} to seed")
    name = "seeded_plain_flop"
    cell = f" DFFHQNx1_ASAP7_75t_R {name} (.CLK({clock.group(1)}), .D(1'b0), .QN());\n"
    end = module.end() - len("endmodule")
    return text[:end] + cell + text[end:], name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", required=True, help="the level's own final netlist, which gets the fault")
    parser.add_argument("--other", action="append", default=[], help="further netlists, unchanged")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # One scan flop that never sees scan_en, one clock gate whose test pin is
    # held low, a scan input cut from its chain, and a plain flop on no chain.
    faults = {
        "scan_enable_low": tie_pin(text, r"SDF[HL]x\w+", "SE", skip=500),
        "gate_test_low": tie_pin(text, r"ICGx\w+", "SE"),
        "chain_cut": tie_pin(text, r"SDF[HL]x\w+", "SI", skip=1500),
        "plain_flop": add_plain_flop(text, args.top),
    }

    # The first two pass the trace and must fail in simulation; the cut and the
    # plain flop fail the trace.
    expected = {"scan_enable_low": r"FAIL chain \d+ length", "gate_test_low": r"FAIL chain \d+ length",
                "chain_cut": r"FAIL chain \d+ stops", "plain_flop": r"FAIL 1 flops on no chain"}

    escaped = 0
    for fault, (faulty, instance) in faults.items():
        folder = work / fault
        folder.mkdir(parents=True, exist_ok=True)
        faulty_netlist = folder / "final.v"
        faulty_netlist.write_text(faulty)
        command = [sys.executable, str(ROOT / "scripts" / "check_scan_shift.py"), "--top", args.top,
                   "--chains", str(args.chains), "--netlist", str(faulty_netlist),
                   *[item for other in args.other for item in ("--netlist", other)],
                   *[item for model in args.model for item in ("--model", model)],
                   "--work", str(folder)]
        result = subprocess.run(command, capture_output=True, text=True)
        line = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
        caught = result.returncode != 0 and re.search(expected[fault], line) is not None
        print(f"{fault} at {instance}: {'caught' if caught else 'ESCAPED'}: {line}")
        escaped += not caught

    print(f"{len(faults) - escaped} passed, {escaped} failed")
    return 1 if escaped else 0


if __name__ == "__main__":
    sys.exit(main())
