# ============================================================================
# gds_image.py    Picture of the routed GDS for the run records
# ============================================================================
# Run as: klayout -zz -r flow/gds_image.py -rd gds=... -rd png=... -rd width=...

import sys

import pya


# KLayout drops the text of sys.exit("...") and returns 0
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)

gds_path = globals().get("gds")
png_path = globals().get("png")
width = int(globals().get("width", "1600"))
if not (gds_path and png_path):
    fail("gds_image: gds and png are required")

# Metal layers of sky130 (drawing datatype 20) with their colours
LAYERS = [
    ("met1", 68, 20, 0x4a7bd4),
    ("met2", 69, 20, 0xd44a4a),
    ("met3", 70, 20, 0x3fae4f),
    ("met4", 71, 20, 0xc9a227),
    ("met5", 72, 20, 0x8a4fd1),
]

view = pya.LayoutView()
view.load_layout(gds_path, False)
view.max_hier()
layout = view.cellview(0).layout()
for name, layer, datatype, colour in LAYERS:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.zoom_fit()

box = layout.top_cell().bbox()
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)
print(f"gds_image: {png_path} {width} x {height}")
