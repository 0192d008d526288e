#!/usr/bin/env python3

import sys

import klayout.db as db


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


def write(path, case):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    activ = layout.layer(1, 0)
    poly = layout.layer(5, 0)
    contact = layout.layer(6, 0)
    metal1 = layout.layer(8, 0)
    via1 = layout.layer(19, 0)
    metal2 = layout.layer(10, 0)

    # one gate of 0.2 um2 with its poly contacted on the field
    box(top, activ, 0.0, 0.0, 2.0, 1.0)
    box(top, poly, 0.9, -0.5, 1.1, 2.5)
    box(top, poly, 0.5, 2.0, 1.5, 3.0)
    box(top, contact, 0.9, 2.4, 1.1, 2.6)

    if case == "bare":
        # a Metal1 plate of 10,000 um2 and no diode
        box(top, metal1, 0.0, 2.0, 100.0, 102.0)
    elif case == "diode":
        # the same plate with a 4 um2 diode under it
        box(top, metal1, 0.0, 2.0, 100.0, 102.0)
        box(top, activ, 10.0, 10.0, 12.0, 12.0)
        box(top, contact, 10.9, 10.9, 11.1, 11.1)
    elif case == "late":
        # a 400 um2 plate, ratio 2,000, whose diode joins it only on Metal2
        box(top, metal1, 0.0, 2.0, 20.0, 22.0)
        box(top, activ, 40.0, 10.0, 42.0, 12.0)
        box(top, contact, 40.9, 10.9, 41.1, 11.1)
        box(top, metal1, 40.5, 10.5, 41.5, 11.5)
        box(top, via1, 40.9, 10.9, 41.1, 11.1)
        box(top, via1, 15.9, 10.9, 16.1, 11.1)
        box(top, metal2, 15.5, 10.5, 41.5, 11.5)

    layout.write(path)


if __name__ == "__main__":
    write(sys.argv[2], sys.argv[1])
