# Map of a chip's rows, spare clusters with their 200 um reach, and revision pairs
# klayout -zz -r scripts/spares/map.py -rd def_file=DEF -rd spares=LIST -rd chip=CHIP -rd output=PNG [-rd width=PIXELS]

import os
import sys
import tempfile

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares as spare_list  # noqa: E402

ROW_HEIGHT = 3.78
lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")

chip = spare_list.read_chip(spares, globals()["chip"])
sizes = spare_list.read_lef_sizes(lef)
floor = spare_list.Layout(def_file, nets=False)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
styles = [("row", 0xc8c8c8, True), ("reach", 0x9ad09a, True), ("cluster", 0xd02020, False),
          ("revision", 0x2060e0, False)]
layers = {name: layout.layer(number + 1, 0) for number, (name, _, _) in enumerate(styles)}

for y, segments in floor.row_segments().items():
    for x0, x1, _, _ in segments:
        top.shapes(layers["row"]).insert(pya.DBox(x0 / floor.units, y / floor.units, x1 / floor.units,
                                                  y / floor.units + ROW_HEIGHT))

clusters = {}
for cell in chip.spares():
    cell_width, cell_height = sizes[cell.master]
    x0, y0, x1, y1 = clusters.get(cell.cluster, (cell.x, cell.y, cell.x + cell_width, cell.y + cell_height))
    clusters[cell.cluster] = (min(x0, cell.x), min(y0, cell.y), max(x1, cell.x + cell_width), max(y1, cell.y + cell_height))
for x0, y0, x1, y1 in clusters.values():
    reach = pya.DPolygon([pya.DPoint(x0 - 200, y0), pya.DPoint(x0 - 200, y1), pya.DPoint(x0, y1 + 200),
                          pya.DPoint(x1, y1 + 200), pya.DPoint(x1 + 200, y1), pya.DPoint(x1 + 200, y0),
                          pya.DPoint(x1, y0 - 200), pya.DPoint(x0, y0 - 200)])
    top.shapes(layers["reach"]).insert(reach)
    top.shapes(layers["cluster"]).insert(pya.DBox(x0 - 5, y0 - 5, x1 + 5, y1 + 5))
for cell in chip.revisions:
    cell_width, cell_height = sizes[cell.master]
    top.shapes(layers["revision"]).insert(pya.DBox(cell.x - 8, cell.y - 8, cell.x + cell_width + 8, cell.y + cell_height + 8))

# The view draws a file, so the map is written to a GDS of its own first.
drawing = os.path.join(tempfile.mkdtemp(), "spares.gds")
layout.write(drawing)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(drawing, True)
colours = {number + 1: style for number, style in enumerate(styles)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    _, colour, transparent = colours[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if transparent else 0
    layer.next()
view.max_hier()
view.zoom_fit()
pixels = int(globals().get("width", 700))
shown = view.box()
view.save_image(output, pixels, int(round(pixels * shown.height() / shown.width())))
print(f"spare map: wrote {output}, {len(clusters)} clusters, {len(chip.revisions)} revision cells")
