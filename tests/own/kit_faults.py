#!/usr/bin/env python3
"""Plants one view of the withdrawn SRAM at a time in a copy of the kit; the kit check must reject each."""
import argparse
import gzip
import pathlib
import shutil
import subprocess
import sys

import klayout.db as db

MACRO = "fakeram_256x128"
CHECK = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "check_kit_withdrawn.py"


def gds_with_cell(path):
    layout = db.Layout()
    cell = layout.create_cell(MACRO)
    cell.shapes(layout.layer(235, 5)).insert(db.Box(0, 0, 1000, 1000))
    layout.write(str(path))


def plant_config(kit):
    with open(kit / "config.mk", "a") as handle:
        handle.write(f"ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/{MACRO}.lef\n")


FAULTS = {
    "GDS holding the macro's cell": lambda kit: gds_with_cell(kit / "gds" / "sram_extra.gds"),
    "compressed Liberty naming the macro": lambda kit: (kit / "lib" / "NLDM" / "sram_extra.lib.gz").write_bytes(
        gzip.compress(f"library (sram_extra) {{ cell ({MACRO}) {{ }} }}\n".encode())),
    "config line naming the macro's LEF": plant_config,
    "Verilog file named after the macro": lambda kit: (kit / "verilog" / f"{MACRO}_stub.v").write_text("\n"),
}


def run_check(kit):
    result = subprocess.run([sys.executable, str(CHECK), str(kit)], capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    caught = 0
    for name, plant in FAULTS.items():
        copy = arguments.work / "kit"
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(arguments.kit, copy, symlinks=True)
        plant(copy)
        status, output = run_check(copy)
        hit = next((line.strip() for line in output.splitlines() if line.startswith(f"  {MACRO} in")), "no line")
        if status != 0:
            caught += 1
            print(f"caught  {name}: {hit}")
        else:
            print(f"MISSED  {name}")
    shutil.rmtree(arguments.work / "kit", ignore_errors=True)

    status, output = run_check(arguments.kit)
    print(f"{'passes' if status == 0 else 'FAILS '}  the kit as built: {output.splitlines()[0] if output else ''}")
    print(f"kit faults: {caught} passed, {len(FAULTS) - caught} failed")
    return 0 if caught == len(FAULTS) and status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
