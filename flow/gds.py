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
