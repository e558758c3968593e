#!/usr/bin/env python3
"""Writes a small assembled GDS of leoben_arn, whole or with one fault, for the read-back's test."""
import argparse

import klayout.db as db

VARIANTS = ['good', 'three_slices', 'empty_cell', 'hollow_slice']

# ASAP7 stream layers
M1 = (19, 0)
M2 = (20, 0)
M5 = (50, 0)
V1 = (21, 0)
M5_LABEL = (50, 2)


def box(cell, layout, layer, left, bottom, right, top):
    micron = 1 / layout.dbu
    cell.shapes(layout.layer(*layer)).insert(
        db.Box(round(left * micron), round(bottom * micron), round(right * micron), round(top * micron)))


def place(parent, child, layout, x, y, orientation='R0'):
    rotation = {'R0': db.Trans.R0, 'MY': db.Trans.M90, 'MX': db.Trans.M0, 'R180': db.Trans.R180}[orientation]
    parent.insert(db.CellInstArray(child.cell_index(), db.Trans(rotation, round(x / layout.dbu), round(y / layout.dbu))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--variant', choices=VARIANTS, required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('leoben_arn')
    slice_cell = layout.create_cell('arn_slice')
    ram = layout.create_cell('fakeram_256x128')

    # a standard cell and a via, as the stream-out brings them from the kit and the DEF
    flop = layout.create_cell('DFFHQNx1_ASAP7_75t_R')
    box(flop, layout, M1, 0.0, 0.0, 0.018, 0.27)
    box(flop, layout, M2, 0.0, 0.0, 1.2, 0.018)
    via = layout.create_cell('VIA_M1M2_PR')
    box(via, layout, V1, 0.0, 0.0, 0.018, 0.018)

    # slice: its own wires, cells, four row-buffer memories and the gamma store; the kit has no memory
    # layout, so the memory cells stay empty
    if args.variant != 'hollow_slice':
        regfile = layout.create_cell('fakeregfile_128x64')
        box(slice_cell, layout, M5, 100.0, 0.0, 100.12, 117.18)
        slice_cell.shapes(layout.layer(*M5_LABEL)).insert(db.Text('clk', db.Trans(104310, 117180)))
        for x, orientation in [(1.0, 'MY'), (20.0, 'MY'), (171.0, 'R0'), (190.0, 'R0')]:
            place(slice_cell, ram, layout, x, 1.0, orientation)
        place(slice_cell, regfile, layout, 100.0, 1.0)
        for column in range(10):
            place(slice_cell, flop, layout, 50.0 + column * 2.0, 90.0)
            place(slice_cell, via, layout, 50.5 + column * 2.0, 90.1)

    # top: the slice array, the egress memories in the west column and the top's own cells
    slices = [(140.016, 0.54, 'R0'), (360.648, 0.54, 'MY'), (140.016, 171.72, 'MX'), (360.648, 171.72, 'R180')]
    if args.variant == 'three_slices':
        slices = slices[:3]
    for x, y, orientation in slices:
        place(top, slice_cell, layout, x, y, orientation)
    for x, y, orientation in [(12.528, 29.76, 'MY'), (59.292, 29.76, 'R0'), (12.528, 175.68, 'MY'), (59.292, 175.68, 'R0')]:
        place(top, ram, layout, x, y, orientation)
    box(top, layout, M5, 354.66, 290.0, 354.684, 299.7)
    for column in range(20):
        place(top, flop, layout, 100.0 + column * 2.0, 150.0)
        place(top, via, layout, 100.5 + column * 2.0, 150.1)

    # a cell with a pin label and nothing else
    if args.variant == 'empty_cell':
        spare = layout.create_cell('arn_spare')
        spare.shapes(layout.layer(*M5_LABEL)).insert(db.Text('spare', db.Trans(0, 0)))
        place(top, spare, layout, 300.0, 150.0)

    layout.write(args.out)


if __name__ == '__main__':
    main()
