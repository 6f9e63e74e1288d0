#!/usr/bin/env python3
"""Scan hand-off views for the withdrawn 1024x64 SRAM.

usage: check_withdrawn.py FOLDER_OR_FILE...
"""
import pathlib
import sys

WITHDRAWN = "RM_IHPSG13_1P_1024x64"
KINDS = {
    ".v": "netlist",
    ".lef": "LEF",
    ".lib": "Liberty",
    ".def": "DEF",
    ".gds": "GDS",
    ".spef": "SPEF",
    ".sdc": "SDC",
}
BINARY = {".gds"}
CHUNK = 1 << 24


def first_text_hit(path):
    with open(path, errors="replace") as view:
        for number, line in enumerate(view, 1):
            if WITHDRAWN in line:
                return f"line {number}"
    return None


# Cell names stand whole in a GDS record, but a read can end inside one, so each
# chunk is searched together with the tail of the one before.
def first_binary_hit(path):
    name = WITHDRAWN.encode()
    offset = 0
    tail = b""
    with open(path, "rb") as layout:
        while chunk := layout.read(CHUNK):
            window = tail + chunk
            at = window.find(name)
            if at >= 0:
                return f"byte {offset - len(tail) + at}"
            tail = window[-(len(name) - 1):]
            offset += len(chunk)
    return None


def views_below(path):
    if path.is_file():
        return [path]
    return sorted(item for item in path.rglob("*") if item.is_file() and item.suffix in KINDS)


def main():
    given = [pathlib.Path(name) for name in sys.argv[1:]]
    if not given:
        sys.exit("withdrawn: no folder or file given")
    absent = [str(path) for path in given if not path.exists()]
    if absent:
        for path in absent:
            print(f"FAIL {path} does not exist")
        print("withdrawn: FAIL (a view to scan is missing)")
        sys.exit(1)

    seen = set()
    found = {kind: 0 for kind in KINDS.values()}
    hits = []
    for path in (view for folder in given for view in views_below(folder)):
        kind = KINDS.get(path.suffix)
        if kind is None:
            sys.exit(f"withdrawn: {path} is of no kind that the scan reads")
        if path.resolve() in seen:
            continue
        seen.add(path.resolve())
        found[kind] += 1
        scan = first_binary_hit if path.suffix in BINARY else first_text_hit
        hit = scan(path)
        if hit:
            hits.append(f"{path} ({kind}, {hit})")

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
