# ============================================================================
# stream_gds.py    Final GDS from the DEF and the kit's cell layouts
# ============================================================================
# Run as: klayout -zz -r flow/stream_gds.py -rd def=... -rd gds=...
#         -rd lefs="..." -rd cell_gds="..." -rd layer_map=...

import os
import sys

import pya


# KLayout drops the text of sys.exit("...") and returns 0
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)

# klayout passes -rd values as globals of this script
def_path = globals().get("def")
gds_path = globals().get("gds")
lef_paths = globals().get("lefs", "").split()
cell_gds_paths = globals().get("cell_gds", "").split()
layer_map = globals().get("layer_map")
if not (def_path and gds_path and lef_paths and cell_gds_paths and layer_map):
    fail("stream_gds: def, gds, lefs, cell_gds and layer_map are required")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
# The reader takes relative LEF paths from the DEF's folder
config.lef_files = [os.path.abspath(path) for path in lef_paths]
config.map_file = os.path.abspath(layer_map)
config.read_lef_with_def = False

# Cells come in empty and take their layout from the kit's GDS. Taking the
# LEF geometry as well would stream the abstracts' obstructions as metal.
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_path, options)
tops = list(layout.top_cells())
if len(tops) != 1:
    fail(f"stream_gds: the DEF gave {len(tops)} top cells")
top = tops[0]
used = {index for index in top.called_cells()}

for path in cell_gds_paths:
    layout.read(path)

# The kit's libraries bring every cell they hold; the unused ones go
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = [layout.cell(index).name for index in used if layout.cell(index).is_empty()]
if missing:
    fail(f"stream_gds: {len(missing)} cells without layout, first {missing[0]}")
if len(list(layout.top_cells())) != 1:
    fail("stream_gds: more than one top cell after the merge")

layout.write(gds_path)
print(f"stream_gds: {gds_path} written, top cell {top.name}, {len(used)} cells placed")
