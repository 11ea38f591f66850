# ============================================================================
# eco1_image.py    Pictures of the ECO 1 regions
# ============================================================================
# Run as: klayout -zz -r eco/eco1_image.py -rd def=... -rd lefs="..."
#         -rd edits=... -rd png=runs/eco1_region -rd width=900

import json
import re
import sys

import pya


# KLayout drops the text of sys.exit("...") and returns 0
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)

def_path  = globals().get("def")
png_path  = globals().get("png")
edit_path = globals().get("edits")
lef_paths = globals().get("lefs", "").split()
width     = int(globals().get("width", "900"))
if not (def_path and png_path and edit_path and lef_paths):
    fail("eco1_image: def, png, edits and lefs are required")

# Regions closer than this are drawn together
REGION_GAP_UM = 100.0
MARGIN_UM     = 25.0

edits   = json.load(open(edit_path))
added   = {cell["name"] for cell in edits["cells"]}
rewired = {item["inst"].replace("\\", "") for item in edits["rewire"]}

sizes = {}
for path in lef_paths:
    text = open(path).read()
    for name, w, h in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(w), float(h))

text = open(def_path).read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                    section)

# Layers: other cells, fill, reconnected flip-flops, new cells
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco1")
other, fill, flops, new = (layout.layer(index, 0) for index in (1, 2, 3, 4))
points = []
for name, master, x, y, orient in placed:
    name = name.replace("\\", "")
    if master not in sizes:
        continue
    w, h = sizes[master]
    x0 = float(x) / units_per_um
    y0 = float(y) / units_per_um
    box = pya.DBox(x0, y0, x0 + w, y0 + h)
    if name in added or name.startswith("eco1_"):
        top.shapes(new).insert(box)
        points.append((x0, y0))
    elif name in rewired:
        top.shapes(flops).insert(box)
        points.append((x0, y0))
    elif "fill" in master or "decap" in master or "tap" in master:
        top.shapes(fill).insert(box)
    else:
        top.shapes(other).insert(box)
if len(points) < len(added) + len(rewired):
    fail(f"eco1_image: {len(points)} of {len(added) + len(rewired)} ECO cells found in {def_path}")

# Regions by single linkage along the gap
regions = []
for point in sorted(points):
    for region in regions:
        if any(abs(point[0] - other_point[0]) < REGION_GAP_UM and abs(point[1] - other_point[1]) < REGION_GAP_UM
               for other_point in region):
            region.append(point)
            break
    else:
        regions.append([point])

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colours = {other: 0xb0b0b0, fill: 0xeeeeee, flops: 0x1565c0, new: 0xc62828}
for layer_properties in view.each_layer():
    index = layer_properties.layer_index()
    if index in colours:
        layer_properties.fill_color = colours[index]
        layer_properties.frame_color = colours[index]
        layer_properties.dither_pattern = 0
for number, region in enumerate(regions):
    xs = [point[0] for point in region]
    ys = [point[1] for point in region]
    box = pya.DBox(min(xs) - MARGIN_UM, min(ys) - MARGIN_UM, max(xs) + MARGIN_UM, max(ys) + MARGIN_UM)
    view.zoom_box(box)
    height = max(1, int(width * box.height() / box.width()))
    path = f"{png_path}_{number + 1}.png"
    view.save_image(path, width, height)
    print(f"eco1_image: {path}: {len(region)} cells in x {box.left:.0f} to {box.right:.0f} um, "
          f"y {box.bottom:.0f} to {box.top:.0f} um")
