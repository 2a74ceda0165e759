# GDS view of a level: the streamed layout, once it is seen to hold the whole design
import os
import shutil
import sys
from collections import Counter

import klayout.db as db

level = os.environ["LEVEL"]
source = os.environ["GDS"]
view = os.environ["VIEW"]
# placements of hardened cells that the level must hold, as NAME=COUNT
expected = dict(item.split("=") for item in os.environ.get("PLACED", "").split())

layout = db.Layout()
try:
    layout.read(source)
except RuntimeError as error:
    sys.exit(f"gds view: {source} does not read: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    sys.exit(f"gds view: {source} has the top cells {tops}, not {level} alone")
top = layout.cell(level)

# The kit's SRAM layout holds a few empty cells of its own, so only cells that are called but never
# defined count as missing.
missing = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell()})
if missing:
    sys.exit(f"gds view: {len(missing)} cells of {level} are not in {source}: {' '.join(missing[:20])}")

placed = Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
for name, count in expected.items():
    if placed[name] != int(count):
        sys.exit(f"gds view: {level} places {name} {placed[name]} times, not {count}")
    if layout.cell(name).bbox().empty():
        sys.exit(f"gds view: {name} in {level} has no layout")

shutil.copyfile(source, view + ".part")
os.replace(view + ".part", view)
print(f"views: {view}, {len(top.called_cells())} cells under {level}, "
      + ", ".join(f"{name} {count} times" for name, count in expected.items()))
