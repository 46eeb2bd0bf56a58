import re
import sys

import pya

# LAYOUT FILES
# KLayout sets tech, files, def_file, top, gds_file and black_boxes from its
# -rd options. The file list holds one 'lef PATH' or 'gds PATH' a line.
lefs = []
cell_gds = []
with open(files) as manifest:
    for line in manifest:
        kind, path = line.split()
        (lefs if kind == "lef" else cell_gds).append(path)

# DEF WITH THE PLATFORM'S LAYER MAP
# The LEF paths are given whole, since the technology file's own paths count
# from the DEF's folder and would lose the vias without an error.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# CELLS FROM THE LIBRARY GDS
# Cells other than the top and the via cells lose their LEF shapes and take
# the library's drawn layout. A hardened block's GDS holds the library cells
# again, so a cell that is already drawn is kept and only the emptied cells
# are filled, or each would get its shapes twice.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_gds:
    layout.read(path, gds_options)
for cell in layout.each_cell():
    cell.ghost_cell = False

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# CHECKS
# Only the SRAMs, which the kit ships without layout, may stay empty.
empty_allowed = re.compile(black_boxes)
errors = 0
for cell in merged.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty() and not empty_allowed.fullmatch(cell.name):
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"stream_gds: cell {cell.name} is not placed in {top}")
        errors += 1
if errors:
    sys.exit(1)

# No time stamps, so that the same layout streams to the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(gds_file, save_options)
print(f"stream_gds: wrote {gds_file} with {merged.cells()} cells")
