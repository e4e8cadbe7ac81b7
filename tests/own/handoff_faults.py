#!/usr/bin/env python3
"""Feeds the hand-off read-back one bad view at a time; each must fail it, on a line that names the view."""
import argparse
import pathlib
import shutil
import subprocess
import sys

READ_BACK = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "read_back_handoff.py"


def truncate(path):
    text = path.read_text()
    path.write_text(text[: len(text) // 2])


# Swap in the top's view under the lane's name, and list it in the manifest
# with its new size and checksum, so that only the content can give it away.
def wrong_cell(path):
    shutil.copyfile(path.parents[1] / "lzd_top" / path.name.replace("lzd_lane", "lzd_top"), path, follow_symlinks=True)
    relist(path)


def relist(path):
    import hashlib

    manifest = path.parents[1] / "MANIFEST.tsv"
    relative = f"{path.parent.name}/{path.name}"
    lines = []
    for line in manifest.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 7 and fields[3] == relative:
            fields[4] = str(path.stat().st_size)
            fields[5] = hashlib.sha256(path.read_bytes()).hexdigest()
            line = "\t".join(fields)
        lines.append(line)
    manifest.write_text("\n".join(lines) + "\n")


# The shift constraints with the functional clock period, which leave hold
# and every name intact and show only in the shift setup slack
def shift_at_functional_period(path):
    text = path.read_text()
    path.write_text(text.replace("create_clock -name core_clk -period 10000.0000",
                                 "create_clock -name core_clk -period 1000.0000"))
    relist(path)


# The manifest of the other release, as when one release's folder is handed
# off under the other's name
def other_release(path):
    text = path.read_text()
    named = next(line for line in text.splitlines() if line.startswith("# Release "))
    release = named.split()[2].rstrip(",")
    other = RELEASES[(RELEASES.index(release) + 1) % len(RELEASES)] if release in RELEASES else RELEASES[0]
    path.write_text(text.replace(named, named.replace(f"Release {release}", f"Release {other}")))


# A DEF that sign-off did not judge, here the routed DEF with one more line
# at its end. Its die and design still read as before, and the manifest
# lists it with its new size and checksum.
def unjudged_def(path):
    with open(path, "a") as handle:
        handle.write("# edited after sign-off\n")
    relist(path)


RELEASES = ("1.0", "1.1")

FAULTS = [
    ("truncated abstract", "lzd_lane/lzd_lane.lef", truncate),
    ("Liberty of the wrong cell", "lzd_lane/lzd_lane_TT.lib", wrong_cell),
    ("missing constraints of one mode", "lzd_lane/lzd_lane_shift.sdc", lambda path: path.unlink()),
    ("shift constraints at the functional period", "lzd_lane/lzd_lane_shift.sdc", shift_at_functional_period),
    ("manifest of the other release", "MANIFEST.tsv", other_release),
    ("DEF that sign-off did not judge", "lzd_lane/lzd_lane.def", unjudged_def),
]


def staged_copy(handoff, work):
    if work.exists():
        shutil.rmtree(work)
    for path in handoff.rglob("*"):
        if path.is_file():
            target = work / path.relative_to(handoff)
            target.parent.mkdir(parents=True, exist_ok=True)
            if path.suffix in (".tsv",) or path.name == "SHA256SUMS":
                shutil.copyfile(path, target)
            else:
                target.symlink_to(path.resolve())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, type=pathlib.Path)
    parser.add_argument("--release", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--reports", nargs=2, required=True)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--threads", default="2")
    parser.add_argument("--layout-tool", required=True)
    arguments = parser.parse_args()

    caught = 0
    for index, (name, relative, plant) in enumerate(FAULTS):
        staged = arguments.work / f"fault{index}" / "handoff"
        staged_copy(arguments.handoff, staged)
        target = staged / relative
        if target.is_symlink():
            source = target.resolve()
            target.unlink()
            shutil.copyfile(source, target)
        plant(target)
        result = subprocess.run([sys.executable, str(READ_BACK), "--handoff", str(staged), "--release", arguments.release,
                                 "--kit", arguments.kit, "--signoff", arguments.signoff, "--reports", *arguments.reports,
                                 "--work", str(staged.parent / "read_back"),
                                 "--threads", arguments.threads, "--layout-tool", arguments.layout_tool,
                                 "--levels", "lzd_lane"],
                                capture_output=True, text=True)
        (staged.parent / "read_back.log").write_text(result.stdout + result.stderr)
        view = pathlib.Path(relative).name
        failures = [line.strip() for line in result.stdout.splitlines() if line.startswith("  FAIL") and view in line]
        total = next((line for line in result.stdout.splitlines() if line.startswith("read-back")), "no summary")
        if result.returncode != 0 and failures:
            caught += 1
            print(f"caught  {name} ({relative}): {total}")
            for line in failures:
                print(f"          {line}")
        else:
            print(f"MISSED  {name} ({relative}): exit {result.returncode}, {total}")

    print(f"hand-off faults: {caught} passed, {len(FAULTS) - caught} failed")
    return 0 if caught == len(FAULTS) else 1


if __name__ == "__main__":
    sys.exit(main())
