"""Copy of a GDS file with one standard cell moved, as a bad input for compare_layers.py."""

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# first logic cell of the top, one placement site (0.48 um) to the east
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_") and "fill" not in name and "tap" not in name:
        shift = db.Trans(int(round(0.48 / layout.dbu)), 0)
        print(f"move_cell: {name} at {instance.trans.disp} moved by 0.48 um in x")
        instance.transform(shift)
        break
else:
    sys.exit("move_cell: no standard cell in the top cell")

layout.write(target)
