#!/usr/bin/env python3
"""Table of the layout stages' figures, from the .figures files of a reports folder."""

import argparse
import pathlib
import sys

COLUMNS = [
    ("setup_wns_ns", "setup WNS"),
    ("setup_tns_ns", "setup TNS"),
    ("hold_wns_ns", "hold WNS"),
    ("overflow", "overflow"),
    ("drc", "DRC"),
    ("cell_area_um2", "cell area"),
    ("utilization_pct", "util %"),
    ("runtime_s", "time s"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", type=pathlib.Path)
    folder = parser.parse_args().reports
    files = sorted(folder.glob("[45]_*.figures"))
    if not files:
        sys.exit(f"no stage figures in {folder}")
    rows = []
    for path in files:
        figures = dict(line.split(None, 1) for line in path.read_text().splitlines() if line.strip())
        missing = [key for key, _ in COLUMNS if key not in figures]
        if missing:
            sys.exit(f"{path} lacks {', '.join(missing)}")
        rows.append([path.stem] + [figures[key].strip() for key, _ in COLUMNS])
    header = ["stage"] + [title for _, title in COLUMNS]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))


if __name__ == "__main__":
    main()
