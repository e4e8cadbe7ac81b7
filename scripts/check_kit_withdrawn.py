#!/usr/bin/env python3
"""Fails when a kit copy still holds a view of the withdrawn SRAM, by file name or inside any file."""
import argparse
import gzip
import pathlib
import sys

KINDS = [
    ("LEF", (".lef", ".tlef")),
    ("Liberty", (".lib",)),
    ("GDS", (".gds", ".gdsii", ".oas")),
    ("Verilog", (".v", ".sv")),
    ("config", (".mk", ".tcl", ".cfg", ".sdc", ".json", ".yaml", ".yml", ".lyt", ".lyp", ".rules", ".py", ".md")),
]


def kind_of(path):
    name = path.name[:-3] if path.name.endswith(".gz") else path.name
    for kind, suffixes in KINDS:
        if name.endswith(suffixes):
            return kind
    return "other"


# GDS names are plain ASCII records, so a byte search finds a cell or
# structure reference as surely as a text search finds a LEF macro.
def content(path):
    data = path.read_bytes()
    if path.name.endswith(".gz"):
        data = gzip.decompress(data)
    return data


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kit", type=pathlib.Path)
    parser.add_argument("--macro", default="fakeram_256x128")
    arguments = parser.parse_args()

    if not (arguments.kit / "config.mk").is_file():
        print(f"check_kit_withdrawn: no kit at {arguments.kit}")
        print("FAIL")
        return 1

    needle = arguments.macro.encode()
    scanned = {}
    hits = []
    unread = []
    for path in sorted(arguments.kit.rglob("*")):
        if path.is_dir() and arguments.macro in path.name:
            hits.append((path, "folder name"))
        if not path.is_file():
            continue
        kind = kind_of(path)
        scanned[kind] = scanned.get(kind, 0) + 1
        if arguments.macro in path.name:
            hits.append((path, f"{kind} file name"))
        try:
            if needle in content(path):
                hits.append((path, f"{kind} content"))
        except (OSError, EOFError, gzip.BadGzipFile) as error:
            unread.append((path, error))

    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(scanned.items()))
    print(f"check_kit_withdrawn: {sum(scanned.values())} files scanned in {arguments.kit} ({summary})")
    for path, where in hits:
        print(f"  {arguments.macro} in {where}: {path.relative_to(arguments.kit)}")
    for path, error in unread:
        print(f"  cannot read {path.relative_to(arguments.kit)}: {error}")
    if hits or unread or not scanned:
        print("FAIL")
        return 1
    print(f"no file name or content names {arguments.macro}")
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
