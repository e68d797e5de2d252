#!/usr/bin/env python3
"""Writes two small GDS files for the TopMetal2 spacing check: one clean, one with a violation."""

import sys

import klayout.db as db


def strips(path, gap_um, length_um):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    layer = layout.layer(134, 0)
    width = 10000
    length = int(length_um * 1000)
    gap = int(gap_um * 1000)
    top.shapes(layer).insert(db.Box(0, 0, length, width))
    top.shapes(layer).insert(db.Box(0, width + gap, length, 2 * width + gap))
    layout.write(path)


folder = sys.argv[1]
strips(f"{folder}/tm2_good.gds", 5.0, 200.0)
strips(f"{folder}/tm2_bad.gds", 4.0, 120.0)
