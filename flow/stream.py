import os
import re
import sys

import klayout.db as db

from def_wires import mend_short_ends, routing_widths

out = os.environ["LEVEL_DIR"]
level = os.environ["LEVEL"]

# the router's short wire ends, which KLayout's DEF reader would join and cut short, are mended in a copy of the DEF
with open(f"{out}/final.def") as source:
    text = source.read()
with open(os.environ["TECH_LEF"]) as lef:
    widths = routing_widths(lef.read())
text, mended, left = mend_short_ends(text, widths)
print(f"stream: {mended} short wire ends mended")
if left:
    sys.exit(f"stream: {len(left)} short wire ends that cannot be mended, which KLayout's reader would join: "
             + ", ".join(left[:10]))
# written beside final.def, since the reader finds nothing relative to the folder of the DEF that it reads
with open(f"{out}/final_stream.def", "w") as target:
    target.write(text)

# the platform's layer map and reader settings, with every lef that the database was made from
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in
                                   [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
                                   + os.environ["MACRO_LEFS"].split()]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(f"{out}/final_stream.def", options)
top = layout.cell(level)

# cells stay instances: their abstracts are emptied and filled from the cells' own gds
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["GDS_FILES"].split():
    layout.read(gds)

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(level).copy_tree(top)

# the kit's rams have no layout
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
empty = [cell.name for cell in streamed.each_cell() if cell.is_empty() and not allowed.match(cell.name)]
orphans = [cell.name for cell in streamed.each_cell() if cell.name != level and cell.parent_cells() == 0]
if empty or orphans:
    sys.exit(f"stream: cells without layout {empty[:10]}, orphan cells {orphans[:10]}")
streamed.write(f"{out}/final.gds")
print(f"stream: {out}/final.gds, {streamed.cells()} cells")
