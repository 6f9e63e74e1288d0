#!/usr/bin/env python3
"""Count the cells of a flat gate netlist: logic cells without buffers and ties, and the rest."""
import argparse
import collections
import re
import sys

BUFFERS = re.compile(r"sg13g2_(buf|dlygate)\w*$")
TIES = re.compile(r"sg13g2_tie(hi|lo)$")
FLOPS = re.compile(r"sg13g2_s?df\w*$")
KIT_CELL = re.compile(r"sg13g2_\w+$")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def count(netlist, top):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(netlist).read(), flags=re.S)
    modules = {match.group(1): match.group(0)
               for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;].*?\bendmodule\b", text, flags=re.S)}
    if top not in modules:
        sys.exit(f"count_cells: module {top} is not in {netlist}")
    kinds = collections.Counter()
    for cell, _name in INSTANCE.findall(modules[top]):
        if cell in KEYWORDS:
            continue
        kinds[cell] += 1
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    kinds = count(arguments.netlist, arguments.top)
    groups = collections.Counter()
    for cell, number in kinds.items():
        if BUFFERS.match(cell):
            groups["buffers"] += number
        elif TIES.match(cell):
            groups["ties"] += number
        elif KIT_CELL.match(cell):
            groups["logic"] += number
            if FLOPS.match(cell):
                groups["flops"] += number
        else:
            groups["macros and blocks"] += number
    if not kinds:
        sys.exit(f"count_cells: no instances found in {arguments.top}")
    print(f"{arguments.top}: {groups['logic']} logic cells ({groups['flops']} flops), "
          f"{groups['buffers']} buffers, {groups['ties']} ties, "
          f"{groups['macros and blocks']} macros and blocks")
    for cell, number in sorted(kinds.items()):
        if not KIT_CELL.match(cell):
            print(f"  {cell}: {number}")


if __name__ == "__main__":
    main()
