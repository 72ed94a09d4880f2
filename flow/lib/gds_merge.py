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
# LEF list counts from the DEF's folder, so the LEF files are named here by
# their absolute paths, or the vias and macros would be lost.
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
lefs = [os.environ["TECH_LEF"]] + env_list("CELL_LEFS") + env_list("MACRO_LEFS")
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.environ["DEF_FILE"], options)
top = layout.top_cell()
print(f"gds: {top.name} read from {os.environ['DEF_FILE']}")

# --------------------------------------------------------------------------
# Cell layouts
# --------------------------------------------------------------------------
# Every cell that the DEF placed is emptied of its LEF view and filled from
# a block's or the kit's GDS. Via cells stay as the DEF drew them, and a
# block's via of the same name must have the same shapes.
placed = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()]
vias = {cell.name for cell in placed if cell.name.startswith("VIA")}
for cell in placed:
    if cell.name not in vias:
        cell.clear()
        cell.ghost_cell = True

# Hardened blocks come first (BLOCK_GDS, optional), then the kit. Each
# emptied cell is filled by the first file that holds it, and later copies
# are skipped, so that a kit cell inside a block is not drawn twice.
blocks = os.environ.get("BLOCK_GDS", "").split()
for path in blocks:
    block = db.Layout()
    block.read(path)
    for cell in block.each_cell():
        if cell.name not in vias:
            continue
        ours = layout.cell(cell.name)
        for index in block.layer_indexes():
            info = block.get_info(index)
            theirs = db.Region(cell.begin_shapes_rec(index))
            mine = db.Region(ours.begin_shapes_rec(layout.layer(info)))
            if not (theirs ^ mine).is_empty():
                sys.exit(f"gds: via {cell.name} of {path} differs from the design's on {info}")
    print(f"gds: block layout {path}, top cell {block.top_cell().name}")

skip = db.LoadLayoutOptions()
skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in blocks + env_list("CELL_GDS"):
    layout.read(path, skip)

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
