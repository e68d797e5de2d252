#!/usr/bin/env python3
"""Seal ring size and place for the kit's sealring.py, from the DEF's die area."""

import re
import sys

with open(sys.argv[1]) as stream:
    text = stream.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
corners = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
if corners is None:
    sys.exit(f"seal_args: no rectangular DIEAREA in {sys.argv[1]}")
x0, y0, x1, y1 = (int(value) / units for value in corners.groups())

# sealring.py hands its width to the PCell's Y extent and its height to X.
print(f"-rd width={y1 - y0:g} -rd height={x1 - x0:g} -rd offset_x={x0:g} -rd offset_y={y0:g}")
