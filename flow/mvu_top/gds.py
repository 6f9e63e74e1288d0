"""Stream the top's DEF to GDS with the kit's layers and the partition's layout merged in."""

import argparse
import os
import sys

import klayout.db as db


def read_sources(paths):
    # The first file read keeps a cell whose name comes again, so the partition's GDS, which
    # is read first, keeps the cells it was built with and the kit adds only the rest.
    source = db.Layout()
    for path in paths:
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
        source.read(path, options)
    return source


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--gds", action="append", required=True, help="the partition's GDS first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = read_sources(args.gds)

    # design
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    # The reader takes relative LEF paths from the DEF's folder, so every path is made absolute.
    lefdef.map_file = os.path.abspath(args.map)
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 0
    lefdef.macro_layouts = [source]
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # checks
    # Every cell that the DEF places must have come from a GDS: one without layout would pass
    # as an empty box, and a renamed copy ('$' in its name) would not be known as the kit's
    # cell. Cells inside the SRAMs are left alone, since the two SRAMs bring differing cells of
    # the same names.
    faults = []
    placed = {instance.cell_index for instance in top.each_inst()}
    for index in placed:
        cell = layout.cell(index)
        if cell.name.startswith("VIA"):
            continue
        if cell.bbox().empty():
            faults.append(f"{cell.name} has no layout")
        if "$" in cell.name:
            faults.append(f"{cell.name} is a renamed copy")
    if faults:
        sys.exit("\n".join(faults))

    # Cells of the kit's files that the design does not use are left out.
    used = top.called_cells()
    keep = set(used) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep and not cell._destroyed():
            cell.prune_cell()

    layout.write(args.out)
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + 1
    print(f"wrote {args.out}: {len(used)} cells under {args.top}, "
          + ", ".join(f"{name} x{count}" for name, count in sorted(counts.items()) if not name.startswith(("sg13g2_", "VIA"))))


if __name__ == "__main__":
    main()
