# ============================================================================
# layout_image.py    Placement picture coloured by unit
# ============================================================================
# Run as: klayout -zz -r flow/layout_image.py -rd def=... -rd lefs="..."
#         -rd png=... -rd width=1600

import re
import sys

import pya


# KLayout drops the text of sys.exit("...") and returns 0
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)

def_path = globals().get("def")
png_path = globals().get("png")
lef_paths = globals().get("lefs", "").split()
width = int(globals().get("width", "1600"))
if not (def_path and png_path and lef_paths):
    fail("layout_image: def, png and lefs are required")

# Unit of each instance by the start of its name, first match wins
UNITS = [
    ("macros",        r"^u_store/g_bank\\?\[\d+\\?\]\.u_sram/", 0x9a9a9a),
    ("lanes",         r"^g_lane",                               0x2e7d32),
    ("deskew, frame", r"^u_(deskew|parser)/",                   0x1565c0),
    ("line writer",   r"^u_(writer|map)/",                      0x6a1b9a),
    ("line store",    r"^u_store/",                             0xef6c00),
    ("latch fill",    r"^u_fill/",                              0xc62828),
    ("ring, bridges", r"^u_(ring|regfile|bridge)",              0x00838f),
    ("clock roots",   r"^u_(occ|cfg_clk)",                      0x000000),
    ("other",         r".",                                     0xb0a060),
]
HIDDEN = ("sky130_fd_sc_hd__tapvpwrvgnd_1", "sky130_fd_sc_hd__decap_3")

# Cell sizes from the LEFs
sizes = {}
for path in lef_paths:
    text = open(path).read()
    for name, w, h in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(w), float(h))

text = open(def_path).read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units_per_um for v in re.search(
    r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                    section)
if not placed:
    fail(f"layout_image: no placed components in {def_path}")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
missing = set()
for name, master, x, y, orient in placed:
    if master in HIDDEN:
        continue
    if master not in sizes:
        missing.add(master)
        continue
    w, h = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        w, h = h, w
    x0 = float(x) / units_per_um
    y0 = float(y) / units_per_um
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.match(pattern, name):
            top.shapes(layers[index]).insert(pya.DBox(x0, y0, x0 + w, y0 + h))
            break
if missing:
    fail(f"layout_image: no size for {sorted(missing)[:5]}")
frame = layout.layer(100, 0)
top.shapes(frame).insert(pya.DBox(*die))

height = max(1, int(width * (die[3] - die[1]) / (die[2] - die[0])))
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, (_, _, colour) in enumerate(UNITS):
    node = pya.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = "100/0@1"
node.frame_color = 0x000000
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)

view.zoom_box(pya.DBox(*die).enlarged(10, 10))
view.save_image(png_path, width, height)
print(f"layout_image: {png_path} {width} x {height}, {len(placed)} components")
