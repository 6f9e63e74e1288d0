# Picture of a GDS window with a few layers drawn, to show the fill
# Run as: klayout -zz -r scripts/fill_picture.py -rd gds=F -rd out=F.png -rd box="X0 Y0 X1 Y1"
#         -rd layers="LAYER/DATATYPE:COLOR ..." -rd width=PIXELS

import sys

import pya


def fail(message):
    print(f"fill_picture: {message}")
    sys.exit(1)


view = pya.LayoutView()
view.load_layout(gds, False)
cellview = view.cellview(0)
layout = cellview.layout()

# only the layers named, each in its own colour
view.clear_layers()
drawn = 0
for entry in layers.split():
    spec, color = entry.split(":")
    layer, datatype = (int(value) for value in spec.split("/"))
    index = layout.find_layer(pya.LayerInfo(layer, datatype))
    if index is None:
        fail(f"no shapes on {spec} in {gds}")
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = int(color, 16)
    properties.frame_color = int(color, 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    drawn += 1

x0, y0, x1, y1 = (float(value) for value in box.split())
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(x0, y0, x1, y1))
columns = int(width)
rows = int(columns * (y1 - y0) / (x1 - x0))
view.save_image(out, columns, rows)
print(f"fill_picture: {out}, {drawn} layers, window {box} um, {columns} x {rows} pixels")
