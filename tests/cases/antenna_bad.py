#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# antenna_bad.py
# Antenna cases: an inverter whose input pin carries a Metal1 wire 0.27 um
# wide and LENGTH um long and nothing else. 400 um (108 um2, ratio about 450
# on 0.2418 um2 of gate) breaks the rule; 188 um gives a ratio of about 210,
# over the kit's 200 but within 1.1 times it.
# -----------------------------------------------------------------------------
# usage: antenna_bad.py CELL_GDS OUT_GDS [LENGTH]
# The kit's cell layout is read at run time and copied into the output only.

import sys

import klayout.db as db


def main():
    cells_gds, out_gds = sys.argv[1:3]
    length = float(sys.argv[3]) if len(sys.argv) > 3 else 400.0
    layout = db.Layout()
    layout.read(cells_gds)
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        sys.exit(f"{cells_gds}: no sg13g2_inv_1")
    top = layout.create_cell("antenna_bad")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    metal1 = layout.layer(8, 0)
    # from pin A (0.31 1.52 0.625 1.85) west, clear of the rails
    top.shapes(metal1).insert(db.DBox(0.40 - length, 1.55, 0.40, 1.82))
    options = db.SaveLayoutOptions()
    options.clear_cells()
    options.add_cell(top.cell_index())
    layout.write(out_gds, options)


if __name__ == "__main__":
    main()
