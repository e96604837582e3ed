# GDS of the routed block: the DEF's wiring, with the kit's cell layouts as instances
import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options

# LEF paths in the platform's .lyt count from the DEF's folder, and vias go missing
# with only a warning when they do not resolve, so every LEF is given here in full.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells from the LEF abstracts are emptied and take the kit's layouts instead.
# Via cells stay, as the DEF's wiring holds them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
placed = {cell.name for cell in layout.each_cell()}

for path in cell_gds.split():
    layout.read(path)

# Cells that the kit ships without a layout may stay empty, every other one may not.
missing = []
for cell in layout.each_cell():
    if cell.name in placed and cell.cell_index() != top.cell_index() and cell.is_empty():
        if re.fullmatch(empty_allowed, cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays an empty instance")
        else:
            missing.append(cell.name)
if missing:
    print(f"gds: no layout for {' '.join(sorted(missing))}")
    sys.exit(1)

# Only the block and what it places go out; the other cells of the kit's files are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(gds_file)
print(f"gds: wrote {gds_file} with top cell {top.name}")
