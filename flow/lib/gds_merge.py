# ==========================================================================
# gds_merge.py : GDS of a routed DEF with the kit's cell layouts
# ==========================================================================

import os
import re
import sys

import klayout.db as db


def env_list(name):
    return os.environ[name].split()


# --------------------------------------------------------------------------
# Routed design
# --------------------------------------------------------------------------
# The layer map and reader settings come from the kit's technology file. Its
# LEF list counts from the DEF's folder, so the LEF files are named here in
# full, or the vias would be lost.
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + env_list("CELL_LEFS") + env_list("MACRO_LEFS")
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.environ["DEF_FILE"], options)
top = layout.top_cell()
print(f"gds: {top.name} read from {os.environ['DEF_FILE']}")

# --------------------------------------------------------------------------
# Cell layouts
# --------------------------------------------------------------------------
# Every cell that the DEF placed is emptied of its LEF view and filled from
# the kit's GDS. Via cells stay as the DEF drew them.
placed = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()]
vias = {cell.name for cell in placed if cell.name.startswith("VIA")}
for cell in placed:
    if cell.name not in vias:
        cell.clear()

for path in env_list("CELL_GDS"):
    layout.read(path)

# Cells that stay empty must match ALLOW_EMPTY, the macros whose kit has no
# layout. Anything else is a fault of the merge.
allow_empty = re.compile(os.environ["ALLOW_EMPTY"])
called = [layout.cell(index) for index in top.called_cells()]
empty = sorted(
    cell.name for cell in called
    if cell.name not in vias and (cell.is_empty() or cell.is_ghost_cell())
)
faults = [name for name in empty if not allow_empty.fullmatch(name)]
if faults:
    sys.exit(f"gds: {len(faults)} cells without a layout: {', '.join(faults[:10])}")
for name in empty:
    print(f"gds: {name} left empty, as allowed")

# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------
# Only the design's own tree is written, so that unused cells of the kit's
# libraries stay out.
write = db.SaveLayoutOptions()
write.select_cell(top.cell_index())
layout.write(os.environ["GDS_FILE"], write)
print(f"gds: {os.environ['GDS_FILE']} written, top cell {top.name}")
