# Routed DEF to GDS in KLayout: the platform's technology and layer map, the cells' own layouts
# Run as: klayout -zz -rd design_def=D -rd gds=OUT -rd tech=LYT -rd lefs="L1 L2" -rd cells="G1 G2"
#         -rd top=TOP -rd allow_empty=REGEX -r scripts/stream_gds.py

import os
import re
import sys

import pya


def fail(message):
    print(f"stream_gds: {message}")
    sys.exit(1)


for name in ("design_def", "gds", "tech", "lefs", "cells", "top", "allow_empty"):
    if name not in globals():
        fail(f"-rd {name}=... is missing")
for path in [design_def, tech] + lefs.split() + cells.split():
    if not os.path.isfile(path):
        fail(f"no file {path}")

# The LEF paths go in absolute, since KLayout takes relative ones from the DEF's folder and
# silently drops the vias that it can't find.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"the DEF has no cell {top}")

# The DEF reader makes each standard cell and macro from its LEF outline. Those are emptied and
# filled from the cells' GDS, while the vias the DEF's wires use stay as they were built.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# keep only what the design instantiates, cells as instances
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(top_cell)

empty_allowed = re.compile(allow_empty)
missing = []
for cell in final.each_cell():
    if cell.is_empty() and cell.name != top:
        if empty_allowed.match(cell.name):
            print(f"stream_gds: {cell.name} has no layout, as allowed")
        else:
            missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout, such as {missing[0]}")
orphans = [cell.name for cell in final.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    fail(f"{len(orphans)} cells stand outside {top}, such as {orphans[0]}")

final.write(gds)
print(f"stream_gds: wrote {gds}, {final.cells()} cells")
