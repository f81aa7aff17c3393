#!/usr/bin/env python3
"""Writes the layer XOR's test layouts (generated, nothing here is kept).

before.gds   a cell 'cell' with Activ, GatPoly and Metal1, placed twice in
             the top 'suining_tpi', which also holds a Metal2 wire and a Via1
metal.gds    the same with the Metal2 wire moved and one more Via1: a
             metal-only change, which the XOR must pass
base.gds     the same as metal.gds with the second instance moved by one
             site, so that Activ and GatPoly differ: the XOR must fail
"""
import sys

import klayout.db as kdb


def write(path, wire_y, extra_via, second_x):
    layout = kdb.Layout()
    layout.dbu = 0.001
    layers = {name: layout.layer(number, 0) for name, number in
              (("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Via1", 19))}
    cell = layout.create_cell("cell")
    cell.shapes(layers["Activ"]).insert(kdb.Box(0, 0, 1000, 500))
    cell.shapes(layers["GatPoly"]).insert(kdb.Box(400, -200, 530, 700))
    cell.shapes(layers["Metal1"]).insert(kdb.Box(100, 100, 900, 260))
    top = layout.create_cell("suining_tpi")
    top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(0, 0)))
    top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(second_x, 0)))
    top.shapes(layers["Metal2"]).insert(kdb.Box(0, wire_y, 6000, wire_y + 200))
    top.shapes(layers["Via1"]).insert(kdb.Box(200, 120, 390, 310))
    if extra_via:
        top.shapes(layers["Via1"]).insert(kdb.Box(3200, 120, 3390, 310))
    layout.write(path)


folder = sys.argv[1]
write(f"{folder}/before.gds", 100, False, 3000)
write(f"{folder}/metal.gds", 60, True, 3000)
write(f"{folder}/base.gds", 60, True, 3480)
