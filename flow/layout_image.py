# Layout picture

import os
import sys

import pya

kit_tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
def_file = os.environ["DEF_FILE"]
image_file = os.environ["IMAGE_FILE"]
# The LEF reader resolves relative paths from the folder of the DEF.
lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
width = int(os.environ.get("IMAGE_WIDTH", "1200"))

# Read the DEF with its LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = os.path.join(kit_tech, "sg13g2.map")
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (189/4)"
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_labels = False
config.produce_lef_labels = False
view = pya.LayoutView()
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
box = top.dbbox()
print(f"image: read {def_file}, {box.width():.1f} x {box.height():.1f} um")

# Draw the layers that show the floorplan
view.clear_layers()
shown = [
    ("cells", 8, 2, 0x3050c0, 0x3050c0, 0),
    ("macro blockage", 50, 4, 0x606060, 0xa0a0a0, 0),
    ("Metal5 grid", 67, 0, 0x20a020, 0x20a020, 0),
    ("TopMetal1 grid", 126, 0, 0xff8000, 0xff8000, 0),
    ("TopMetal2 grid", 134, 0, 0xd020d0, 0xd020d0, 0),
    ("pins", 30, 2, 0xd00000, 0xd00000, 0),
    ("outline", 189, 4, 0x000000, 0x000000, 1),
]
for name, layer, datatype, frame, fill, dither in shown:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@{index + 1}"
    properties.name = name
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither if dither else 5
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
height = int(width * box.height() / box.width())
view.save_image(image_file, width, height)
print(f"image: wrote {image_file} ({width} x {height})")
sys.exit(0)
