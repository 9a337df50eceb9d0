# GDS of the final layout: the DEF's wires and the cells' own layouts, in the platform's layer map
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
lef_files = os.environ["GDS_LEFS"].split()
cell_gds_files = os.environ["GDS_CELLS"].split()
empty_allowed = os.environ.get("GDS_EMPTY_ALLOWED", "").split()

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# The technology file names its LEF relative to the flow's own folder, which would drop every via.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Abstracts from LEF make way for the cells' own layouts. Vias stay as the DEF drew them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds_files:
    layout.read(path)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() and cell.name not in empty_allowed:
        missing.append(cell.name)
if missing:
    print("gds: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

# Cells that the GDS files bring but the design does not use are dropped.
for cell_index in [cell.cell_index() for cell in layout.each_cell()]:
    cell = layout.cell(cell_index)
    if cell is not None and cell.cell_index() != top.cell_index() and cell.is_top():
        cell.prune_cell()

layout.write(gds_file)
print("gds: %s, top cell %s, %d cells" % (gds_file, top.name, layout.cells()))
