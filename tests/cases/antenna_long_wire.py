#!/usr/bin/env python3
"""Write a GDS that breaks the antenna rule, to see the antenna check fail.

Usage: $PYTHON_EXE tests/cases/antenna_long_wire.py OUT.gds

The top cell antenna_long_wire holds one sg13g2_inv_1 from the kit's cell
library (read at run time from $PDK_ROOT) and a Metal1 wire of 400 um2 joined
to its input pin A, with no diode on the net. The inverter's gate area is
about 0.24 um2, so the ratio of metal to gate area is about 1,600, against the
kit's limit of 200. The wire stays left of the pin and clear of the cell's
other Metal1 shapes.
"""

import os
import sys

import klayout.db as db

METAL1 = (8, 0)


def main():
    if len(sys.argv) != 2:
        print("usage: antenna_long_wire.py OUT.gds", file=sys.stderr)
        return 1
    library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell",
                           "gds", "sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(library)
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        print("antenna_long_wire: sg13g2_inv_1 is not in %s" % library, file=sys.stderr)
        return 1
    top = layout.create_cell("antenna_long_wire")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    metal1 = layout.layer(*METAL1)
    # Input pin A of sg13g2_inv_1 is the Metal1 box (0.31, 1.52; 0.625, 1.85) um
    top.shapes(metal1).insert(db.Box(-300, 1520, 625, 1850))
    top.shapes(metal1).insert(db.Box(-200300, 1000, -300, 3000))
    # Keep only the top cell's tree in the output
    options = db.SaveLayoutOptions()
    options.select_all_cells = False
    options.add_cell(top.cell_index())
    layout.write(sys.argv[1], options)
    return 0


if __name__ == "__main__":
    sys.exit(main())
