#!/usr/bin/env python3
"""Manifest of one release's hand-off folder: each view with its level, corner or mode, size and SHA-256."""
import argparse
import datetime
import hashlib
import json
import pathlib
import subprocess
import sys

LEVELS = ("lzd_lane", "lzd_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# Design inputs whose state at the recorded commit the views stand for;
# their documents may differ
DESIGN_PATHS = ["rtl", "constraints", "flow", "tools", "eco", "designs", "design.json", ":(exclude)*.rst"]


def expected_views(level):
    views = [
        ("routed database, router's own", "", f"{level}.odb"),
        ("routed database, DEF", "", f"{level}.def"),
        ("GDS", "", f"{level}.gds"),
        ("abstract, LEF", "", f"{level}.lef"),
    ]
    views += [("timing view, Liberty", corner, f"{level}_{corner}.lib") for corner in CORNERS]
    views += [
        ("netlist", "", f"{level}.v"),
        ("parasitics, SPEF", "", f"{level}.spef"),
    ]
    views += [("constraints, SDC", mode, f"{level}_{mode}.sdc") for mode in MODES]
    return views


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


# Sign-off's record of the files it judged, by their build paths
def judged_inputs(signoff_dir, reports):
    inputs = {}
    for report_name in reports:
        report = signoff_dir / report_name / "report.json"
        if report.exists():
            data = json.loads(report.read_text())
            for path, digest in data.get("inputs", {}).items():
                inputs.setdefault(path, set()).add(digest)
    return inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, type=pathlib.Path)
    parser.add_argument("--release", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--signoff", required=True, type=pathlib.Path)
    parser.add_argument("--reports", nargs=len(LEVELS), default=list(LEVELS), metavar="REPORT",
                        help="the sign-off report of each level, in the order " + ", ".join(LEVELS))
    parser.add_argument("--source", action="append", default=[], metavar="VIEW=PATH",
                        help="the build file that a view was copied from")
    arguments = parser.parse_args()
    sources = dict(source.split("=", 1) for source in arguments.source)

    # The commit must be known, and the design inputs at HEAD must equal it
    commit = git("rev-parse", "--short=7", arguments.commit)
    head = git("rev-parse", "--short=7", "HEAD")
    changed = git("diff", "--name-only", commit, "--", *DESIGN_PATHS)
    if changed:
        print(f"handoff_manifest: design files differ from {commit}:\n{changed}", file=sys.stderr)
        return 1

    inputs = judged_inputs(arguments.signoff, arguments.reports)
    if not inputs:
        print(f"handoff_manifest: no report of {', '.join(arguments.reports)} under {arguments.signoff}, "
              "so no view is marked as judged")
    rows = []
    missing = []
    for level in LEVELS:
        for view, condition, name in expected_views(level):
            path = arguments.handoff / level / name
            if not path.is_file() or path.stat().st_size == 0:
                missing.append(str(path))
                continue
            digest = sha256(path)
            if name.endswith(".sdc"):
                source = f"constraints/{name}"
                judged = sha256(source) in inputs.get(source, set())
                note = f"from {source}" + (", as judged by sign-off" if judged else
                                           ", not the judged file" if inputs else ", no sign-off report read")
            else:
                judged_digests = inputs.get(sources.get(f"{level}/{name}", ""))
                if not inputs:
                    note = "no sign-off report read"
                elif judged_digests is None:
                    note = "not a sign-off input"
                elif digest in judged_digests:
                    note = "judged by sign-off"
                else:
                    note = "differs from the file judged by sign-off"
            rows.append((level, view, condition or "-", f"{level}/{name}", path.stat().st_size, digest, note))

    if missing:
        print("handoff_manifest: missing or empty views:\n" + "\n".join(missing), file=sys.stderr)
        return 1

    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    header = [
        "# Hand-off manifest, written by scripts/handoff_manifest.py",
        f"# Release {arguments.release}, sign-off reports {' and '.join(arguments.reports)}",
        f"# Built from commit {commit} (design files equal at {head}), written {written}",
        "# level\tview\tcorner or mode\tfile\tbytes\tsha256\tsign-off",
    ]
    lines = ["\t".join(str(field) for field in row) for row in rows]
    (arguments.handoff / "MANIFEST.tsv").write_text("\n".join(header + lines) + "\n")
    (arguments.handoff / "SHA256SUMS").write_text("".join(f"{row[5]}  {row[3]}\n" for row in rows))

    for row in rows:
        print(f"{row[3]:28} {row[2]:6} {row[4]:>11}  {row[5][:16]}  {row[6]}")
    print(f"handoff_manifest: {len(rows)} views of release {arguments.release}, commit {commit}, "
          f"in {arguments.handoff / 'MANIFEST.tsv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
