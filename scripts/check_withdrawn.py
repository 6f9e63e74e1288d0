#!/usr/bin/env python3
"""Scan hand-off views for the withdrawn 1024x64 SRAM.

usage: check_withdrawn.py FOLDER_OR_FILE...
Every netlist, LEF, Liberty and DEF given, or below the folders given, is read.
The check fails if any names the withdrawn shape, if a path is missing, or if no
view of some kind is found at all.
"""
import pathlib
import sys

WITHDRAWN = "RM_IHPSG13_1P_1024x64"
KINDS = {".v": "netlist", ".lef": "LEF", ".lib": "Liberty", ".def": "DEF"}


def main():
    folders = [pathlib.Path(name) for name in sys.argv[1:]]
    if not folders:
        sys.exit("withdrawn: no folder given")
    found = {kind: 0 for kind in KINDS.values()}
    hits = []
    for folder in folders:
        if not folder.exists():
            sys.exit(f"withdrawn: {folder} does not exist")
        paths = [folder] if folder.is_file() else sorted(folder.rglob("*"))
        for path in paths:
            kind = KINDS.get(path.suffix)
            if kind is None or not path.is_file():
                continue
            found[kind] += 1
            with open(path, errors="replace") as view:
                for number, line in enumerate(view, 1):
                    if WITHDRAWN in line:
                        hits.append(f"{path}:{number}")
                        break
    missing = [kind for kind, count in found.items() if count == 0]
    for hit in hits:
        print(f"FAIL {hit} names {WITHDRAWN}")
    if missing:
        print(f"FAIL no {', '.join(missing)} view found")
    read = ", ".join(f"{count} {kind}" for kind, count in found.items())
    if hits or missing:
        print(f"withdrawn: FAIL ({read} read)")
        sys.exit(1)
    print(f"withdrawn: PASS, no view names {WITHDRAWN} ({read} read)")


if __name__ == "__main__":
    main()
