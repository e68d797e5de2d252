# Stream the routed DEF to GDS with the kit's cell, pad and SRAM layouts
# klayout -zz -r flow/finish/stream.py -rd def_file=DEF -rd lefs="LEF ..." -rd libs="GDS ..." -rd map_file=MAP -rd output=GDS

import os
import re
import sys

import pya


def fail(message):
    print(f"stream: FAIL {message}")
    sys.exit(1)


lef_list = [os.path.abspath(path) for path in lefs.split()]
lib_list = [os.path.abspath(path) for path in libs.split()]
for path in [def_file, map_file, *lef_list, *lib_list]:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# reader setup
# Every LEF is named with its absolute path and none is read from the DEF's
# folder. A LEF that the reader looks up relative to the DEF is silently
# missed, and the routed vias then vanish from the GDS.
config = pya.LEFDEFReaderConfiguration()
config.dbu = 0.001
config.map_file = os.path.abspath(map_file)
config.lef_files = lef_list
config.read_lef_with_def = False
config.macro_layout_files = lib_list
config.macro_resolution_mode = 0
config.produce_via_geometry = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_pins = True
config.produce_labels = True
config.produce_fills = True
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False

# The kit's map sends cell outlines to 189/0, which the density deck takes as
# the chip boundary. Outlines are left out so that the seal ring sets it.
config.produce_cell_outlines = False

options = pya.LoadLayoutOptions()
options.lefdef_config = config
options.warn_level = 1

layout = pya.Layout()
layout.read(def_file, options)

# design cell
with open(def_file) as stream:
    def_text = stream.read()
design = re.search(r"^DESIGN\s+(\S+)\s*;", def_text, re.M).group(1)
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} after reading {def_file}")

for other in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    other.prune_cell()

# every master needs its layout
# A master that none of the GDS libraries holds would come out as an empty box.
library_cells = set()
for path in lib_list:
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

components = def_text[def_text.find("\nCOMPONENTS "):def_text.find("\nEND COMPONENTS")]
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))
missing = sorted(masters - library_cells)
if missing:
    fail(f"no layout for {len(missing)} masters: {' '.join(missing[:10])}")

# every via of the signal routing must have come through
nets = def_text[def_text.find("\nNETS "):def_text.find("\nEND NETS")]
routed_vias = set(re.findall(r"\)\s+([A-Za-z]\w*)", nets)) - {"NEW", "MASK", "RECT", "VIRTUAL"}
lost = sorted(name for name in routed_vias if not layout.has_cell(config.via_cellname_prefix + name))
if lost:
    fail(f"the routing uses vias that did not reach the GDS: {' '.join(lost[:10])}")
via_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(config.via_cellname_prefix)}
via_count = sum(1 for instance in top.each_inst() if instance.cell_index in via_cells)

print(f"stream: {design}, {len(masters)} masters, {via_count} vias, "
      f"die {top.dbbox().width():.1f} x {top.dbbox().height():.1f} um")

save = pya.SaveLayoutOptions()
save.write_context_info = False
os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
layout.write(output, save)
print(f"stream: wrote {output}")
