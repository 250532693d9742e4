# ============================================================================
# layout_picture.py : PNG of a placed or routed DEF
# ============================================================================

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
macros = ["fakeram7_256x34", "fakeram_256x128", "fakeram7_64x256", "fakeram_256x64", "fakeram_32x46"]
lefs = ["asap7_tech_1x_201209.lef"]
lefs += [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
lefs += [f"{macro}.lef" for macro in macros]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lefs]
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
view.zoom_fit()

# The power straps on M5 and above would hide the cells
for layer in view.each_layer():
    if any(name in layer.source for name in ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8")):
        layer.visible = False

view.save_image(os.environ["PICTURE_PNG"], 1600, 820)
print("picture:", os.environ["PICTURE_PNG"])
