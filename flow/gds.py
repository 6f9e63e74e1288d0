# GDS of the routed partition: its DEF, with the kit's cell and SRAM layouts put in
# Run as: klayout -zz -r flow/gds.py -rd def_file=F -rd out=F -rd map_file=F -rd lefs="F ..." -rd layouts="F ..."

import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# DEF with the kit's layer map
# The LEF files are named with their full paths. Left to the technology file, they are
# looked for beside the DEF, and a GDS streamed from another folder loses its vias.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map_file
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts
# Each cell that the DEF places gets the kit's layout in place of its LEF view.
libraries = []
for path in layouts.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

# metal fill
# The DEF's fill comes in as a cell of its own. Its shapes go into the top cell,
# where the decks look for fill.
for instance in list(top.each_inst()):
    if instance.cell.name.endswith("_DEF_FILL"):
        fill_cell = instance.cell_index
        instance.flatten()
        layout.delete_cell(fill_cell)

placed = {instance.cell.name for instance in top.each_inst()}
vias = {name for name in placed if name.startswith("VIA")}
missing = []
for name in sorted(placed - vias):
    cell = layout.cell(name)
    source = next((library.cell(name) for library in libraries if library.has_cell(name)), None)
    if source is None:
        missing.append(name)
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    fail(f"no layout for {len(missing)} cells, such as {missing[:5]}")
if not vias:
    fail("the DEF gave no vias, so its LEF files were not read")

# Activ fill
# Device layers may not lie over a cell, so Activ fill stays outside every cell
# outline, filler cells included, and 1.2 um clear of it: the kit asks 1.1 um to
# GatPoly and Contact and 1.0 um to NWell, which some cells draw to their edge.
# Squares of 4.5 um, 0.5 um apart, are laid from the corner of each free piece.
um = 1000
activ_fill = layout.layer(1, 22)
die = pya.Region(top.bbox().enlarged(-2 * um, -2 * um))
taken = pya.Region()
for instance in top.each_inst():
    taken.insert(instance.bbox())
free = die - taken.merged().sized(int(1.2 * um))
placed_fill = pya.Region()
for piece in free.each_merged():
    box = piece.bbox()
    room = pya.Region(piece)
    squares = pya.Region()
    for x in range(box.left, box.right, 5 * um):
        for y in range(box.bottom, box.top, 5 * um):
            squares.insert(pya.Box(x, y, x + 4500, y + 4500))
    placed_fill += squares.inside(room)
top.shapes(activ_fill).insert(placed_fill)
print(f"gds: Activ fill {placed_fill.area() / um / um:.0f} um2 in {placed_fill.count()} squares")

# ports
# Pin shapes and their labels go to the map's datatypes 2 and 25 of each metal.
labels = 0
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if info.datatype == 25:
        labels += top.shapes(layer).size()
if labels == 0:
    fail("no port labels in the top cell")

layout.write(out)
print(f"gds: {out}, top cell {top.name}, {len(placed - vias)} cell kinds, {len(vias)} vias, {labels} port labels")
