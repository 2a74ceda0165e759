# GDS of a routed level from its DEF, with the cells' own layouts and the kit's layer map
import os
import sys

import klayout.db as db

top_name = os.environ["LEVEL"]
def_file = os.environ["DEF"]
output = os.environ["GDS"]
# The reader takes a relative LEF path from the DEF's folder, and a partition whose LEF it misses
# becomes a cell of no size, which lands mirrored copies in the wrong place.
lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
gds_files = os.environ["GDS_FILES"].split()
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")

# Cells stay empty from the DEF, so that each is filled once from its own GDS.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream: no cell {top_name} in {def_file}")

placed = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()]

# A block's GDS brings the kit's cells again, which stay as read from the kit.
for path in gds_files:
    library = db.LoadLayoutOptions()
    library.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, library)

empty = [name for name in placed if layout.cell(name).is_ghost_cell() or layout.cell(name).is_empty()]
if empty:
    sys.exit(f"stream: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

# only what the top cell places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(output)
print(f"stream: {output}, {sum(1 for _ in top.each_child_cell())} cells under {top_name}")
