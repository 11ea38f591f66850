# ============================================================================
# eco2_image.py    Picture of the cells that ECO 2 swapped
# ============================================================================
# Run as: klayout -zz -r eco/eco2_image.py -rd def=... -rd lefs="..."
#         -rd swaps=... -rd chains=... -rd png=runs/eco2_swaps.png -rd width=1800

import re
import sys

import pya


# KLayout drops the text of sys.exit("...") and returns 0
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)

def_path   = globals().get("def")
png_path   = globals().get("png")
swap_path  = globals().get("swaps")
chain_path = globals().get("chains")
lef_paths  = globals().get("lefs", "").split()
width      = int(globals().get("width", "1800"))
if not (def_path and png_path and swap_path and chain_path and lef_paths):
    fail("eco2_image: def, png, swaps, chains and lefs are required")


# Tcl list lines, with braces round names that hold brackets
def read_swaps(path):
    names = set()
    for number, line in enumerate(open(path), 1):
        match = re.match(r"^(\{[^}]*\}|\S+)\s+(\S+)\s+(\S+)$", line.strip())
        if not match:
            fail(f"eco2_image: {path}:{number}: unreadable line")
        names.add(match.group(1).strip("{}"))
    return names


swapped = read_swaps(swap_path)
chains = read_swaps(chain_path)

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

# Layers: macros, other cells, downsized cells, chain cells
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco2")
macros, other, small, chain = (layout.layer(index, 0) for index in (1, 2, 3, 4))
found = {"swapped": 0, "chain": 0}
for name, master, x, y, orient in placed:
    name = name.replace("\\", "")
    if master not in sizes:
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x0 = float(x) / units_per_um
    y0 = float(y) / units_per_um
    box = pya.DBox(x0, y0, x0 + w, y0 + h)
    if name in chains:
        top.shapes(chain).insert(box.enlarged(2.0, 2.0))
        found["chain"] += 1
    elif name in swapped:
        top.shapes(small).insert(box.enlarged(1.0, 1.0))
        found["swapped"] += 1
    elif "sram" in master:
        top.shapes(macros).insert(box)
    elif not re.search(r"fill|decap|tap", master):
        top.shapes(other).insert(box)
if found["swapped"] != len(swapped) or found["chain"] != len(chains):
    fail(f"eco2_image: {found['swapped']} of {len(swapped)} downsized and {found['chain']} of "
             f"{len(chains)} chain cells found in {def_path}")

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colours = {macros: 0x90a4ae, other: 0xd0d0d0, small: 0xc62828, chain: 0x1565c0}
for layer_properties in view.each_layer():
    index = layer_properties.layer_index()
    if index in colours:
        layer_properties.fill_color = colours[index]
        layer_properties.frame_color = colours[index]
        layer_properties.dither_pattern = 0
view.zoom_fit()
box = top.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png_path, width, height)
print(f"eco2_image: {png_path}: {found['swapped']} downsized cells (red), {found['chain']} chain cells (blue)")
