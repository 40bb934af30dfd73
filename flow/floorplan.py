import importlib
import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan

level = os.environ["LEVEL"]
out = os.environ["LEVEL_DIR"]
settings = importlib.import_module(f"floorplan_{level}")

tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.evalTclString("suppress_message ORD 2011")
design.readVerilog(f"{out}/synth.v")
design.link(level)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# scan twins first, so that the outline counts their area
swapped = scan.swap_flops(block)
print(f"floorplan: {swapped} flops swapped for scan flops")

# outline from the cell and macro area
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
outline = settings.outline(block, cell_area, macro_area)

site = next(s for lib in design.getDb().getLibs() for s in lib.getSites() if s.getName() == os.environ["PLACE_SITE"])
row_height = site.getHeight() / dbu
site_width = site.getWidth() / dbu
margin = float(os.environ["CORE_MARGIN"])
core_width = math.ceil(outline["width"] / site_width) * site_width
core_height = math.ceil(outline["height"] / row_height) * row_height
die = (0, 0, core_width + 2 * margin, core_height + 2 * margin)
core = (margin, margin, margin + core_width, margin + core_height)
design.evalTclString(f"initialize_floorplan -die_area {{{' '.join(map(str, die))}}} "
                     f"-core_area {{{' '.join(map(str, core))}}} -site {os.environ['PLACE_SITE']}")
design.evalTclString(f"source {os.environ['MAKE_TRACKS']}")

utilization = (cell_area + macro_area) / (core_width * core_height)
with open(f"{out}/reports/floorplan.txt", "w") as report:
    report.write(f"scan flops {swapped}\n")
    report.write(f"cell area {cell_area:.1f} um2\nmacro area {macro_area:.1f} um2\n")
    report.write(f"core {core_width:.3f} x {core_height:.3f} um\ndie {die[2]:.3f} x {die[3]:.3f} um\n")
    report.write(f"starting utilization {100 * utilization:.1f}%\n")
    for key, value in outline.items():
        report.write(f"{key} {value}\n")
print(open(f"{out}/reports/floorplan.txt").read())

# macros and pins
settings.place(design, block, core)

design.writeDb(f"{out}/floorplan_macros.odb")
