"""Writes a bad input for the strict antenna check.

Usage: antenna_bad_gds.py OUT.gds

Generated layout, not kept in the repository: the kit's sg13g2_inv_1 from
$PDK_ROOT with a Metal2 wire of 0.2 x 500 um on its input through one Via1 and
nothing else on that net. The wire's 100 um2 over the input's 0.24 um2 of gate
is a ratio of about 410, over the limit of 200, so the check must mark it.
Top cell: antenna_bad.
"""

import os
import sys

import klayout.db as db

METAL2 = (10, 0)
VIA1 = (19, 0)


def main():
    out = sys.argv[1]
    cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(cells)
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        sys.exit("antenna: the kit's cell layout has no sg13g2_inv_1")
    top = layout.create_cell("antenna_bad")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    um = 1 / layout.dbu
    # The input pin is the Metal1 rectangle 0.31..0.625 x 1.52..1.85 um.
    via = db.Box(int(0.372 * um), int(1.59 * um), int(0.562 * um), int(1.78 * um))
    wire = db.Box(int(0.367 * um), int(1.54 * um), int(0.567 * um), int(501.54 * um))
    top.shapes(layout.layer(*VIA1)).insert(via)
    top.shapes(layout.layer(*METAL2)).insert(wire)
    options = db.SaveLayoutOptions()
    options.add_cell(top.cell_index())
    layout.write(out, options)


if __name__ == "__main__":
    main()
