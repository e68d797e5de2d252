# Layout picture of the chip GDS for the README
# klayout -zz -r flow/finish/picture.py -rd input=GDS -rd output=PNG [-rd width=PIXELS] [-rd box=X0,Y0,X1,Y1] [-rd fill=1]

import os

import pya

layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

# Only these layers are drawn. Metal5 and TopMetal1 are left out because their
# straps would hide the SRAM block under one colour.
SHOWN = {(31, 0), (8, 0), (10, 0), (30, 0), (50, 0), (134, 0), (9, 0), (39, 0)}
if globals().get("fill", "0") == "1":
    SHOWN |= {(number, 22) for number in (1, 5, 8, 10, 30, 50, 67, 126, 134)}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(input, True)
view.load_layer_props(layer_properties)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = (properties.source_layer, properties.source_datatype)
    properties.visible = source in SHOWN
    layer.next()

view.zoom_fit()
if "box" in globals():
    left, bottom, right, top = (float(value) for value in box.split(","))
    view.zoom_box(pya.DBox(left, bottom, right, top))

pixels = int(globals().get("width", 900))
shown = view.box()
view.save_image(output, pixels, int(round(pixels * shown.height() / shown.width())))
print(f"picture: wrote {output}")
