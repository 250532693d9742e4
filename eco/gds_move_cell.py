# ============================================================================
# gds_move_cell.py : GDS copy with one standard cell moved
# ============================================================================

import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: gds_move_cell.py IN.gds CELL_PREFIX OUT.gds")
source_path, prefix, output_path = sys.argv[1:]

layout = db.Layout()
layout.read(source_path)
top = layout.top_cell()

# One site to the east, as a legaliser might move a cell
step = db.Trans(int(round(0.054 / layout.dbu)), 0)
for instance in top.each_inst():
    if instance.cell.name.startswith(prefix):
        print(f"gds_move_cell: {instance.cell.name} at {instance.trans} moved by {step}")
        instance.transform(step)
        break
else:
    sys.exit(f"gds_move_cell: no placement of a cell named {prefix}*")

layout.write(output_path)
