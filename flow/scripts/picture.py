# ===========================================================================
# picture.py  Layout picture of a placed level
# ===========================================================================

import os
import pya

kit = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [kit + "asap7_tech_1x_201209.lef"] \
    + [kit + f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] \
    + [kit + "fakeram7_64x256.lef", kit + "fakeregfile_64x64.lef"] \
    + extra_lef.split()
lefdef.read_lef_with_def = False
lefdef.produce_labels = False
lefdef.produce_pin_names = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()

# Cells (M1), macros (M4) and soft blockages
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source.split()[0] in ("M1", "M4", "PLACEMENT_BLK")
    layer.next()

view.zoom_fit()
view.save_image(png, 1600, 1000)
