#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_extra_bad.py
# Bad case of the extra deck check: shapes that only the kit's rules outside
# the pre-check set and its extra rules flag
#   TopMetal2  two lines 10 um wide and 100 um long, 4 um apart   TM2.bR
#   Metal4     filler boxes of 4 x 4 um that touch into 4 x 7 um   M4Fil.a2
#   Metal4     a filler box 0.8 um wide                           M4Fil.a1
# and a cell named as one of the kit's pad fillers (drawn here, not the
# kit's) that holds another such box, placed twice: its markers must be
# listed as inside a kit cell and not counted.
# -----------------------------------------------------------------------------
# usage: drc_extra_bad.py OUT_GDS

import sys

import klayout.db as db


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drc_extra_bad")
    topmetal2 = layout.layer(134, 0)
    top.shapes(topmetal2).insert(db.DBox(0.0, 0.0, 100.0, 10.0))
    top.shapes(topmetal2).insert(db.DBox(0.0, 14.0, 100.0, 24.0))
    filler = layout.layer(50, 22)
    top.shapes(filler).insert(db.DBox(0.0, 40.0, 4.0, 44.0))
    top.shapes(filler).insert(db.DBox(0.0, 43.0, 4.0, 47.0))
    top.shapes(filler).insert(db.DBox(10.0, 40.0, 10.8, 43.0))
    boxed = layout.create_cell("sg13g2_Filler200")
    boxed.shapes(filler).insert(db.DBox(1.0, 1.0, 1.8, 4.0))
    for x in (40.0, 60.0):
        top.insert(db.DCellInstArray(boxed.cell_index(), db.DTrans(x, 40.0)))
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
