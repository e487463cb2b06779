#!/usr/bin/env python3
# ============================================================================
# antenna_case.py : GDS case for the strict antenna check
# ============================================================================
# Three gates of 0.25 um2, each on a Metal2 plate of 100 um2 (ratio 400
# against 200). Gate "bare" has no diffusion on its net. Gate "low" has a
# diode joined on Metal1, so it passes. Gate "high" has a diode that only
# Metal3 joins: the kit's deck passes it, the strict check must not. The
# file in tests/cases/antenna is written by this script (make cases).

import argparse

import klayout.db as kdb

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
METAL3 = (30, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    cell.shapes(index).insert(kdb.DBox(x0, y0, x1, y1))


def gate_on_plate(cell, layout, x):
    # Transistor with its poly contacted beside the channel
    box(cell, layout, ACTIV, x, 0.0, x + 0.5, 0.5)
    box(cell, layout, GATPOLY, x, -0.3, x + 0.5, 1.2)
    box(cell, layout, CONT, x + 0.17, 0.85, x + 0.33, 1.01)
    box(cell, layout, METAL1, x + 0.1, 0.78, x + 0.4, 1.08)
    box(cell, layout, VIA1, x + 0.16, 0.84, x + 0.34, 1.02)

    # Metal2 plate of 100 um2
    box(cell, layout, METAL2, x, 0.78, x + 10.0, 10.78)


def diode(cell, layout, x, y):
    box(cell, layout, ACTIV, x, y, x + 1.0, y + 1.0)
    box(cell, layout, CONT, x + 0.42, y + 0.42, x + 0.58, y + 0.58)
    box(cell, layout, METAL1, x + 0.35, y + 0.35, x + 0.65, y + 0.65)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")

    # bare: no diffusion on the net
    gate_on_plate(cell, layout, 0.0)

    # low: diode joined to the gate's Metal1
    gate_on_plate(cell, layout, 20.0)
    diode(cell, layout, 21.0, -3.0)
    box(cell, layout, METAL1, 21.35, -2.65, 21.65, 1.08)
    box(cell, layout, METAL1, 20.1, 0.78, 21.65, 1.08)

    # high: diode joined through a Metal3 bridge only
    gate_on_plate(cell, layout, 40.0)
    diode(cell, layout, 52.0, 0.0)
    box(cell, layout, VIA1, 52.41, 0.41, 52.59, 0.59)
    box(cell, layout, METAL2, 52.3, 0.3, 52.7, 1.0)
    box(cell, layout, VIA2, 52.41, 0.71, 52.59, 0.89)
    box(cell, layout, METAL3, 49.0, 0.6, 52.75, 1.05)
    box(cell, layout, VIA2, 49.2, 0.8, 49.38, 0.98)

    # No timestamps, so that the file is the same at every run
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)


if __name__ == "__main__":
    main()
