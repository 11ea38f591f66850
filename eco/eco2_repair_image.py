# ============================================================================
# eco2_repair_image.py    Pictures of the ECO 2 repair changes
# ============================================================================
# Run as: klayout -zz -r eco/eco2_repair_image.py -rd def=... -rd lefs="..."
#         -rd swaps=... -rd png=runs/eco2_repair.png -rd width=1800
#         -rd gds=... -rd window="470 795 510 855" -rd close_png=runs/eco2_pin.png

import re
import sys

import pya

def_path    = globals().get("def")
png_path    = globals().get("png")
swap_path   = globals().get("swaps")
lef_paths   = globals().get("lefs", "").split()
width_text  = globals().get("width", "1800")
gds_path    = globals().get("gds")
window_text = globals().get("window")
close_path  = globals().get("close_png")


# KLayout drops the text of sys.exit("...") and returns 0, so print it and exit 1
def fail(message):
    print(f"eco2_repair_image: {message}", file=sys.stderr)
    sys.exit(1)


if not (def_path and png_path and swap_path and lef_paths):
    fail("def, png, swaps and lefs are required")
if close_path and not (gds_path and window_text):
    fail("close_png needs gds and window")
try:
    width = int(width_text)
    corners = [float(value) for value in (window_text or "").split()]
except ValueError:
    fail(f"width '{width_text}' or window '{window_text}' is not a number")
if close_path and len(corners) != 4:
    fail(f"window '{window_text}' is not x0 y0 x1 y1")


def read_text(path):
    try:
        return open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        fail(str(error))


# Tcl list lines, with braces round names that hold brackets
def read_swaps(path):
    swaps = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = re.match(r"^(\{[^}]*\}|\S+)\s+(\S+)\s+(\S+)$", line.strip())
        if not match:
            fail(f"{path}:{number}: unreadable line")
        swaps[match.group(1).strip("{}")] = (match.group(2), match.group(3))
    return swaps


# Colour every layer listed and hide the rest
def paint(view, styles):
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for layer_properties in view.each_layer():
        style = styles.get(layer_properties.layer_index())
        layer_properties.visible = style is not None
        if style:
            colour, pattern, line_width, levels = style
            layer_properties.fill_color = colour
            layer_properties.frame_color = colour
            layer_properties.dither_pattern = pattern
            layer_properties.width = line_width
            if levels:
                layer_properties.upper_hier_level = levels


swaps = read_swaps(swap_path)

sizes = {}
for path in lef_paths:
    for name, w, h in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read_text(path), re.S):
        sizes[name] = (float(w), float(h))

text = read_text(def_path)
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units or "END COMPONENTS" not in text:
    fail(f"{def_path}: no units or COMPONENTS section")
units_per_um = float(units.group(1))
section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                    section)
if not placed:
    fail(f"{def_path}: no placed components")

# Groups from top to bottom, with colour and margin in um
groups = [("antenna diodes",   0xef6c00, 4.0, r"eco2_antenna_\d+"),
          ("repair diodes",    0xd500f9, 4.0, r"eco2_\d+_diode_\d+"),
          ("repeaters",        0x2e7d32, 4.0, r"eco2_repeater_\d+"),
          ("taken back",       0x000000, 4.0, None),
          ("kept downsized",   0xe57373, 2.0, None),
          ("standard cells",   0xd8d8d8, 0.0, None),
          ("macros",           0x90a4ae, 0.0, None)]

# Whole block, where KLayout draws higher layer numbers on top
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco2")
layers = {name: layout.layer(len(groups) - index, 0) for index, (name, *_) in enumerate(groups)}
found = {name: 0 for name, *_ in groups}
margins = {name: (margin, margin) for name, _, margin, _ in groups}
macro_boxes = []
third_master = 0
for name, master, x, y, orient in placed:
    name = name.replace("\\", "")
    if master not in sizes:
        fail(f"no SIZE for {master} in the LEFs")
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x0, y0 = float(x) / units_per_um, float(y) / units_per_um
    box = pya.DBox(x0, y0, x0 + w, y0 + h)
    group = next((group for group, _, _, pattern in groups if pattern and re.fullmatch(pattern, name)), None)
    if not group and name in swaps:
        group = "taken back" if master == swaps[name][0] else "kept downsized"
        third_master += master not in swaps[name]
    if not group and "sram" in master:
        group = "macros"
        macro_boxes.append(box)
    if not group and not re.search(r"fill|decap|tap", master):
        group = "standard cells"
    if group:
        top.shapes(layers[group]).insert(box.enlarged(*margins[group]))
        found[group] += 1
swapped = found["taken back"] + found["kept downsized"]
if swapped != len(swaps):
    fail(f"{swapped} of {len(swaps)} swapped cells found in {def_path}")

view = pya.LayoutView()
view.show_layout(layout, False)
paint(view, {layers[name]: (colour, 0, 1, 0) for name, colour, *_ in groups})
view.zoom_fit()
box = top.dbbox()
view.save_image(png_path, width, max(1, int(width * box.height() / box.width())))
counts = ", ".join(f"{found[name]} {name}" for name, *_ in groups[:5])
print(f"eco2_repair_image: {png_path}: {counts} ({third_master} on neither swap master)")

# Close view of the routed GDS
if close_path:
    close_view = pya.LayoutView()
    try:
        close_view.load_layout(gds_path, False)
    except RuntimeError as error:
        fail(f"{gds_path}: {error}")
    cellview = close_view.cellview(0)
    gds = cellview.layout()
    if not gds.cell("iprx"):
        fail(f"{gds_path}: no top cell iprx")
    cellview.cell = gds.cell("iprx")

    # The macro boundary comes from the DEF when the GDS has no prBoundary
    if gds.find_layer(235, 4) is None:
        outline = gds.layer(235, 4)
        for macro_box in macro_boxes:
            gds.cell("iprx").shapes(outline).insert(macro_box)
        close_view.add_missing_layers()

    # Boundary shapes stop two levels down, because the SRAM subcells carry prBoundary too
    styles = {gds.find_layer(70, 20):  (0x64b5f6, 0, 1, 0),
              gds.find_layer(71, 20):  (0xe53935, 5, 1, 0),
              gds.find_layer(70, 44):  (0x212121, 0, 1, 0),
              gds.find_layer(235, 4):  (0x37474f, 1, 3, 2)}
    if None in styles:
        fail(f"{gds_path}: met3, via3 or met4 missing")
    paint(close_view, styles)
    window = pya.DBox(*corners)
    close_view.zoom_box(window)
    close_view.save_image(close_path, 1200, max(1, int(1200 * window.height() / window.width())))
    print(f"eco2_repair_image: {close_path}: window {window_text} um, met3 (blue), via3 (black), "
          f"met4 (red hatch), macro boundary (grey)")
