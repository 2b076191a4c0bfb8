import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="Prepare the partition's GDS for the merge into the top.")
parser.add_argument("--gds", required=True, help="the partition's GDS")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the kit's cells")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# The kit's cells come into the top once, from the kit's own GDS, so their
# copies in the partition are emptied and add nothing when the files meet.
# Every other cell with a layout below the partition's top cell, such as the
# vias that the DEF reader made, is renamed after the partition, because the
# top's own DEF may give a different via the same name. Empty cells, the
# SRAMs, keep their names.
kit = set()
for gds in arguments.cells:
    cells = db.Layout()
    cells.read(gds)
    kit.update(cell.name for cell in cells.each_cell())

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
emptied = renamed = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in kit:
        cell.clear()
        emptied += 1
    elif not cell.is_empty():
        cell.name = f"{top.name}__{cell.name}"
        renamed += 1
layout.write(arguments.out)
print(f"{arguments.out}: top cell {top.name}, {emptied} kit cells emptied, {renamed} cells renamed")
