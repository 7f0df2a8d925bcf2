# Layout picture of a DEF with the LEF views, or of a GDS
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for name in sorted(os.listdir(os.path.join(platform, "lef"))):
    if name.endswith(".lef") and name != "asap7_tech_1x_201209.lef":
        lef_files.append(os.path.join(platform, "lef", name))
lefdef.lef_files = lef_files

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
if def_file.endswith(".gds"):
    view.load_layout(def_file, True)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    # Only the signal layers M2 to M7 and the die outline are drawn, because
    # the cells' own layers and the supply straps hide the routing.
    shown = {"20/0", "30/0", "40/0", "50/0", "60/0", "70/0", "100/0", "235/0"}
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        node.visible = node.source.split("@")[0] in shown
        layer.next()
else:
    view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 640, 500)
