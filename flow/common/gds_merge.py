import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
parser.add_argument("--empty", default="", help="regular expression of cells that have no layout")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# READ THE DEF
# The LEF files are named here with their full paths, because the platform's
# technology file finds them relative to the DEF and loses the vias otherwise.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(arguments.def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"{arguments.def_file}: {len(top_cells)} top cells")
top = top_cells[0]

# CELLS FROM THEIR OWN LAYOUTS
# The reader draws each cell from its LEF. Those cells are emptied and filled
# again from the kit's GDS, while the vias of the routing stay as read.
masters = set()
for lef in arguments.lef:
    with open(lef) as handle:
        masters.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.MULTILINE))
used = {layout.cell(index).name for index in top.called_cells()}
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
for gds in arguments.gds:
    layout.read(gds)

# CHECKS
empty_allowed = re.compile(arguments.empty) if arguments.empty else None
missing = []
for name in sorted(used & masters):
    cell = layout.cell(name)
    if cell.is_empty() or cell.bbox().empty():
        if empty_allowed and empty_allowed.fullmatch(name):
            print(f"{name}: no layout, left empty")
        else:
            missing.append(name)
if missing:
    sys.exit(f"cells without a layout: {', '.join(missing)}")

# TOP CELL ONLY
# Cells of the GDS files that the design does not use are left out.
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(arguments.out)
print(f"{arguments.out}: top cell {top.name}, {len(used)} cells, database unit {result.dbu} um")
