"""Draw a placement, one colour per unit, to a small PNG (klayout -zz -r)."""

import os

import pya

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x7f7f7f, 0xbcbd22, 0x17becf, 0x393b79, 0x637939]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
die = None

with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        unit, *corners = line.split()
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in corners)
        if unit == "die":
            die = pya.Box(x0, y0, x1, y1)
            continue
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(pya.Box(x0, y0, x1, y1))

outline = layout.layer(100, 0, "die")
border = [pya.Point(die.left, die.bottom), pya.Point(die.left, die.top), pya.Point(die.right, die.top),
          pya.Point(die.right, die.bottom), pya.Point(die.left, die.bottom)]
top.shapes(outline).insert(pya.Path(border, max(die.width() // 200, 100)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for index, (unit, layer) in enumerate(sorted(layers.items())):
    properties = pya.LayerPropertiesNode()
    properties.source_layer = layout.get_info(layer).layer
    properties.source_datatype = 0
    properties.name = unit
    colour = 0xdcdcdc if unit == "logic" else COLOURS[index % len(COLOURS)]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
frame = pya.LayerPropertiesNode()
frame.source_layer = 100
frame.source_datatype = 0
frame.frame_color = 0x000000
frame.fill_color = 0x000000
frame.dither_pattern = 0
view.insert_layer(view.end_layers(), frame)
view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "600"))
height = int(width * die.height() / die.width())
view.save_image(os.environ["PICTURE_PNG"], width, height)
print("units:", ", ".join(f"{unit} (layer {layout.get_info(layer).layer})" for unit, layer in sorted(layers.items())))
