#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_drc_bad.py    Clean and faulty inputs of the whole-die DRC
# ----------------------------------------------------------------------

import os
import sys

import klayout.db as db

M4 = (40, 0)
PITCH = 0.048
WIDTH = 0.024
LENGTH = 1.0


def write(path, gap):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("drc_bad")
    layer = layout.layer(*M4)
    top.shapes(layer).insert(db.DBox(0, 0, LENGTH, WIDTH))
    top.shapes(layer).insert(db.DBox(0, WIDTH + gap, LENGTH, 2 * WIDTH + gap))
    options = db.SaveLayoutOptions()
    options.gds2_libname = "GEN_DRC_BAD"
    options.gds2_write_timestamps = False
    layout.write(path, options)


# Two M4 wires on adjacent tracks, then the upper one half a track lower
# (12 nm apart, against M4.S.1's 24 nm).
# usage: gen_drc_bad.py FOLDER
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
write(os.path.join(folder, "clean.gds"), PITCH - WIDTH)
write(os.path.join(folder, "bad.gds"), (PITCH - WIDTH) / 2)
