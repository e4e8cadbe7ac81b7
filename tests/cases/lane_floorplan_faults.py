#!/usr/bin/env python3
"""Seeds faults into a copy of the lane's DEF and settings, and expects the floorplan check to reject each."""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "check_floorplan.py")


def turn_first_bank(text):
    """A north bank at MY is turned to R0, so its pair no longer faces."""
    return re.sub(r"(fakeram_256x64 \+ FIXED \( \d+ \d+ \) )FN", r"\1N", text, count=1)


def drop_halo(text):
    return re.sub(r"(fakeram_256x64 \+ FIXED \( \d+ \d+ \) \w+) \+ HALO \d+ \d+ \d+ \d+", r"\1", text, count=1)


def move_input_east(text):
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text).group(1)
    pattern = r"(- in_valid \+ NET .*?\+ (?:PLACED|FIXED) \( )\d+( \d+ \) )\w+"
    return re.sub(pattern, rf"\g<1>{die}\g<2>W", text, count=1, flags=re.S)


def cut_chain(text):
    """One scan input is taken off its net, which opens a chain."""
    return re.sub(r" \( (\S+) SI \)", "", text, count=1)


def end_on_synchronizer(text):
    """The flop that drives scan_out[0] is renamed to a synchronizer's first stage."""
    nets = {}
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for statement in body.split(";"):
        tokens = statement.split()
        if tokens and tokens[0] == "-":
            pairs = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
            nets[tokens[1]] = pairs
    by_output = {}
    for net, pairs in nets.items():
        for instance, pin in pairs:
            if pin in ("Y", "QN"):
                by_output[net] = (instance, pin)
    net = next(net for net, pairs in nets.items() if ("PIN", "scan_out[0]") in pairs)
    while True:
        instance, pin = by_output[net]
        if pin == "QN":
            break
        net = next(net for net, pairs in nets.items() if (instance, "A") in pairs)
    renamed = "u_seeded_sync.stage1\\[0\\]$_DFF_P_"
    return re.sub(rf"(?<=\s){re.escape(instance)}(?=\s)", lambda _: renamed, text)


def move_output_west(text):
    pattern = r"(- out_valid \+ NET .*?\+ (?:PLACED|FIXED) \( )\d+( \d+ \) )\w+"
    return re.sub(pattern, r"\g<1>0\g<2>E", text, count=1, flags=re.S)


def turn_south_bank(text):
    """A south bank is turned to face north."""
    return re.sub(r"(fakeram_256x64 \+ FIXED \( \d+ \d+ \) )FS", r"\1N", text, count=1)


def grid_on_m7(text):
    """One power strap of the placed lane is moved up to M7."""
    return re.sub(r"(\n\s+(?:\+ ROUTED|NEW) )M6( \d+ \+ SHAPE STRIPE)", r"\1M7\2", text, count=1)


def raise_supply_layer(text):
    return re.sub(r"^set supply_pin_layer .*$", "set supply_pin_layer M7", text, flags=re.M)


def widen_routing(text):
    return re.sub(r"^set signal_layers .*$", "set signal_layers M2-M7", text, flags=re.M)


def three_chains(text):
    return re.sub(r"^set scan_chains .*$", "set scan_chains 3", text, flags=re.M)


def taller_core(text):
    return re.sub(r"^set core_rows .*$", "set core_rows 700", text, flags=re.M)


def utilization_target_met(text):
    """The target moves to the measured figure, so the listed utilization miss is met."""
    return re.sub(r"^set core_utilization_pct .*$", "set core_utilization_pct 56", text, flags=re.M)


def unlist_utilization(text):
    return re.sub(r"^lane-floorplan-check\s+utilization\s.*\n", "", text, flags=re.M)


def list_unknown_item(text):
    return text + "lane-floorplan-check  chains, a row for an item that the check does not have\n"


# Fault, file it is seeded into, and the failure that the check must report
FAULTS = [
    ("bank_orientation", "placed", turn_first_bank, "north row banks face each other"),
    ("bank_keep_out", "placed", drop_halo, "every bank has a keep-out"),
    ("input_on_east_edge", "placed", move_input_east, "in_, cfg_ and stat_ west"),
    ("open_chain", "placed", cut_chain, "scan flops lie on a chain"),
    ("synchronizer_at_chain_end", "placed", end_on_synchronizer, "no chain ends on a synchronizer"),
    ("supply_pins_on_m7", "settings", raise_supply_layer, "supply pins on M7"),
    ("routing_to_m7", "settings", widen_routing, "signal_layers M2-M7"),
    ("three_chains", "settings", three_chains, "3 scan chains set"),
    ("core_too_tall", "settings", taller_core, "times as wide as tall"),
    ("output_on_west_edge", "placed", move_output_west, "in_, cfg_ and stat_ west, out_ east"),
    ("south_bank_turned", "placed", turn_south_bank, "south row orientations are"),
    ("power_strap_on_m7", "placed", grid_on_m7, "the power grid stays at M6 and below"),
    ("utilization_met_while_listed", "settings", utilization_target_met, "remove the row"),
    ("utilization_not_listed", "pending", unlist_utilization, "utilization at floorplan"),
    ("unknown_item_listed", "pending", list_unknown_item, "which is no item of this check"),
]


def run_check(settings, floorplan, placed, pending, lefs):
    command = [sys.executable, CHECK, "--settings", settings, "--floorplan", floorplan, "--placed", placed,
               "--pending", pending]
    for lef in lefs:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True)
    failures = [line[6:] for line in result.stdout.splitlines() if line.startswith("FAIL  ")]
    return result.returncode, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--work", required=True, help="folder for the faulty copies")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # Each fault must turn a passing check into a failing one, so the unseeded
    # lane must pass with its listed misses alone.
    sources = {"placed": arguments.placed, "settings": arguments.settings, "pending": arguments.pending}
    status, baseline = run_check(sources["settings"], arguments.floorplan, sources["placed"], sources["pending"],
                                 arguments.lef)
    passed = failed = 0
    if status == 0:
        print("ok    unseeded lane passes")
    else:
        print(f"FAIL  unseeded lane: exit {status}, {len(baseline)} items failed")
        failed += 1
    for name, target, seed, expected in FAULTS:
        with open(sources[target]) as handle:
            original = handle.read()
        faulty = seed(original)
        if faulty == original:
            print(f"FAIL  {name}: the fault could not be seeded")
            failed += 1
            continue
        suffix = {"placed": "def", "settings": "tcl", "pending": "pending"}[target]
        path = os.path.join(arguments.work, f"{name}.{suffix}")
        with open(path, "w") as handle:
            handle.write(faulty)
        files = dict(sources, **{target: path})
        status, failures = run_check(files["settings"], arguments.floorplan, files["placed"], files["pending"],
                                     arguments.lef)
        caught = [line for line in failures if expected in line]
        already = [line for line in baseline if expected in line]
        if status == 1 and caught and not already:
            print(f"ok    {name}: {caught[0]}")
            passed += 1
        else:
            print(f"FAIL  {name}: exit {status}, expected a failure with '{expected}'")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
