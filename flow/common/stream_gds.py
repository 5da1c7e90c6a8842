# -----------------------------------------------------------------------------
# stream_gds.py : GDS of a routed level from its DEF and cell layouts
# -----------------------------------------------------------------------------

import os
import klayout.db as db

# Variables given with klayout -rd NAME=VALUE
def_file   = globals()["def_file"]
out_file   = globals()["out_file"]
tech_file  = globals()["tech_file"]
lef_files  = globals()["lef_files"].split()
gds_files  = globals()["gds_files"].split()

# =============================================================================
# Routed level
# =============================================================================

# The cells are read as empty placeholders from their LEF, so the kit's and
# the partition's own layouts fill them below, shape for shape.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), lefdef.map_file)
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# =============================================================================
# Cell layouts
# =============================================================================

# A partition's GDS holds its own copies of the kit's cells. The first copy
# read is kept and later ones are dropped, so each cell has one layout.
for path in gds_files:
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(path, cell_options)

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise SystemExit("stream_gds: no layout for " + " ".join(sorted(missing)))

# =============================================================================
# Output
# =============================================================================

for cell in [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()]:
    if cell.is_top():
        cell.prune_cell()

layout.write(out_file)
print("stream_gds: %s, top cell %s, %d cells" % (out_file, top.name, layout.cells()))
