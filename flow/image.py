# PNG of a DEF or GDS, for reviews and the README
#
# klayout -zz -r flow/image.py -rd platform=PLATFORM_DIR -rd input=FILE -rd output=PNG

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit  # noqa: E402

source = globals()["input"]
target = globals()["output"]
platform = globals()["platform"]
width = int(globals().get("width", "1600"))
shown = globals().get("layers", "20/0,40/0,70/0").split(",")

view = pya.LayoutView()
if source.endswith(".def"):
    # LEF views of every cell and macro, since the fakeram macros have no layout
    options = kit.load_options(platform)
    options.lefdef_config.macro_resolution_mode = 1
    index = view.load_layout(source, options, "", True)
else:
    index = view.load_layout(source, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
for layer in view.each_layer():
    layer.visible = f"{layer.source_layer}/{layer.source_datatype}" in shown
view.set_config("background-color", "#ffffff")
box = view.cellview(index).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(target, width, height)
print(f"image: {target}, {width} x {height}")
