#!/usr/bin/env python3
"""Two small layouts for the DRC report's self-test: Metal1 bars at a legal and at a too small space."""

import pathlib
import sys

import klayout.db as db

folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)

for name, space_um in (("clean", 1.0), ("m1_space", 0.1)):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("drc_case")
    metal1 = layout.layer(8, 0)
    cell.shapes(metal1).insert(db.DBox(0, 0, 1.0, 10.0))
    cell.shapes(metal1).insert(db.DBox(1.0 + space_um, 0, 2.0 + space_um, 10.0))
    layout.write(str(folder / f"{name}.gds"))
