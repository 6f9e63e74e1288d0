#!/usr/bin/env python3
"""Print the RTL files of a design description, one a line, include folders as +incdir+."""
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
for folder in design.get("inc") or []:
    print(f"+incdir+{folder}")
for name in design["files"]:
    print(name)
