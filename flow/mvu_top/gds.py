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


def add_activ_fill(layout, top, partition):
    """Activ squares in the channels and margins, outside every cell outline."""
    # Device layers may not lie over a cell, so the fill stays 1.2 um clear of every cell
    # outline, filler cells included (the kit asks 1.1 um to GatPoly and Contact and 1.0 um
    # to NWell), and 2 um clear of each partition, which fills its own Activ from 2 um
    # inside its edge. Squares of 4.5 um, 0.5 um apart, are laid from the corner of each
    # free piece, as in the partition.
    um = 1000
    die = db.Region(top.bbox().enlarged(-2 * um, -2 * um))
    cells = db.Region()
    partitions = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA"):
            continue
        if name == partition:
            partitions.insert(instance.bbox())
        else:
            cells.insert(instance.bbox())
    if partitions.is_empty():
        sys.exit(f"no instance of {partition} in {top.name}")
    free = die - cells.merged().sized(int(1.2 * um)) - partitions.merged().sized(2 * um)
    fill = db.Region()
    for piece in free.each_merged():
        box = piece.bbox()
        squares = db.Region()
        for x in range(box.left, box.right, 5 * um):
            for y in range(box.bottom, box.top, 5 * um):
                squares.insert(db.Box(x, y, x + 4500, y + 4500))
        fill += squares.inside(db.Region(piece))
    top.shapes(layout.layer(1, 22)).insert(fill)
    print(f"Activ fill {fill.area() / um / um:.0f} um2 in {fill.count()} squares")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--gds", action="append", required=True, help="the partition's GDS first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True, help="the partition's cell, kept clear of Activ fill")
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

    # The DEF's metal fill comes in as a cell of its own. Its shapes go into the top cell,
    # as in the partition.
    for instance in list(top.each_inst()):
        if instance.cell.name.endswith("_DEF_FILL"):
            fill_cell = instance.cell_index
            instance.flatten()
            layout.delete_cell(fill_cell)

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

    add_activ_fill(layout, top, args.partition)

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
