# Layout picture of a DEF or GDS
# klayout -zz -r flow/picture.py -rd input=FILE -rd output=PNG [-rd width=PIXELS] [-rd box=X0,Y0,X1,Y1]

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{platform}/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
]

options = pya.LoadLayoutOptions()
if input.endswith(".def"):
    lefdef = pya.LEFDEFReaderConfiguration()
    lefdef.map_file = f"{platform}/sg13g2.map"
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1
    options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(input, options, True)
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.max_hier()
view.zoom_fit()
if "box" in globals():
    left, bottom, right, top = (float(value) for value in box.split(","))
    view.zoom_box(pya.DBox(left, bottom, right, top))

pixels = int(globals().get("width", 1600))
shown = view.box()
view.save_image(output, pixels, int(pixels * shown.height() / shown.width()))
print(f"picture: {output}")
