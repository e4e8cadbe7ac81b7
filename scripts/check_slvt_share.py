#!/usr/bin/env python3
"""SLVT share of the standard cells of one level's netlist.

Every standard-cell instance of the level's own module counts, logic,
flops, clock cells and ties alike, except fill and tap cells. Those carry
no transistors, and the router picks their flavor from the neighbouring
row, so they would measure empty row area and not leakage. Macros and
hardened blocks are left out, and a block's cells count at its own level.
"""

import argparse
import re
import sys
from collections import Counter

import netlist

CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit-pct", type=float, default=32.0)
    parser.add_argument("netlist")
    args = parser.parse_args()

    name = f"slvt_share {args.top}"
    try:
        modules = netlist.read([args.netlist])
        module = modules[args.top]
    except KeyError:
        print(f"{name}: FAIL no module {args.top} in {args.netlist}")
        return 1
    except (netlist.NetlistError, OSError) as error:
        print(f"{name}: FAIL {error}")
        return 1

    flavors = Counter()
    left_out = Counter()
    for instance in module.instances:
        match = CELL.match(instance.cell)
        if match is None:
            left_out["macros and blocks"] += 1
        elif PHYSICAL_ONLY.match(match.group(1)):
            left_out["fill and taps"] += 1
        else:
            flavors[match.group(2)] += 1

    counted = sum(flavors.values())
    if counted == 0:
        print(f"{name}: FAIL no standard cells in {args.netlist}")
        return 1
    share = 100.0 * flavors["SL"] / counted
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    others = ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) or "nothing"
    print(f"{name}: {verdict} {share:.2f}% SLVT (at most {args.limit_pct:g}%), {flavors['SL']} of {counted} "
          f"standard cells ({flavors['L']} LVT, {flavors['R']} RVT) in {args.netlist}; left out {others}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
