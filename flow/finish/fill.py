# Metal, Activ and GatPoly fill inside the seal ring, placed tile by tile
# klayout -zz -r flow/finish/fill.py -rd input=GDS -rd output=GDS

import collections
import re
import sys
import time

import pya

TILE_UM = 240.0
BORDER_UM = 12.0
SEAL_MARGIN_UM = 6.0
GRID_UM = 0.005

# layers
ACTIV, GATPOLY, CONT, NSD_BLOCK, PSD, SALBLOCK = (1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (28, 0)
NWELL, NBULAY, PWELL_BLOCK, TRANS = (31, 0), (32, 0), (46, 21), (26, 0)
PASSIV, DFPAD, EDGESEAL, NO_METAL_FILL = (9, 0), (41, 0), (39, 0), (160, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
MEMORY_BLOCKED = ("Metal1", "Metal2", "Metal3", "Metal4")

# metal patterns: (square, pitch) in um, sparse to dense
# Every pattern leaves at least 0.25 um around its squares, so with the keep-out
# below a square stays 0.45 um from metal (MFil.c asks 0.42). The squares are
# not on a global grid: each piece of free room is filled from its own origin,
# which fits far more of them between routed wires.
# Each tile takes the sparsest pattern that lifts it to its target. A tile
# that still falls short gets small squares in what is left, which is how
# the narrow room between rails and pins gets any fill at all.
THIN_PATTERNS = [(1.0, 2.4), (1.5, 2.6), (2.0, 2.8), (2.5, 3.1), (3.0, 3.5)]
THIN_SMALL = (1.0, 1.5)
THIN_KEEP_OUT = 0.2

# TopMetal fill keeps a little over its 3 um space (TM1Fil.b), since exactly
# 3 um between squares has given spurious markers in the kit's deck.
TOP_PATTERNS = [(5.0, 12.0), (6.0, 10.0), (8.0, 11.5), (9.0, 12.1)]

# targets sit in the middle of the kit's window (25 to 75%) and global limits
# (35 to 60%, TopMetal 25 to 70%). Metal1 and Metal2 aim higher, because little of
# the rows can take Metal1 fill and the pads hold little Metal2.
TARGET = {"Metal1": 0.55, "Metal2": 0.55, "Metal3": 0.45, "Metal4": 0.45, "Metal5": 0.45,
          "TopMetal1": 0.45, "TopMetal2": 0.45}

# TopMetal2 keeps 5 um from its own lines, as TM2.bR asks beside wide ones.
KEEP_OUT = {"TopMetal1": 3.5, "TopMetal2": 5.0}

# Activ and GatPoly squares alternate on one 4.9 um checkerboard, so that
# neither ever overlaps the other (no dummy gates, no end-cap rule GFil.j).
# Corner to corner the GatPoly squares are 0.85 um apart (GFil.c asks 0.8).
# Room that the board leaves is filled with small Activ squares alone, since
# Activ is the layer closest to its global minimum (AFil.g).
FRONT_SQUARE, FRONT_PITCH = 4.3, 4.9
FRONT_SMALL = (2.0, 2.6)
FRONT_KEEP_OUT = 1.15

PAD_RING = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d)")
BOND_PAD = re.compile(r"^bondpad")
MEMORY = re.compile(r"^RM_IHPSG13_")
FILLER = re.compile(r"^sg13g2_fill_\d")
SEAL = re.compile(r"^sealring")

started = time.time()
layout = pya.Layout()
layout.read(input)
if len(layout.top_cells()) != 1:
    print("fill: FAIL the layout must have exactly one top cell")
    sys.exit(1)
top = layout.top_cell()
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


def shapes(pair, box, depth=-1):
    index = layout.find_layer(*pair)
    region = pya.Region()
    if index is not None:
        found = top.begin_shapes_rec_overlapping(index, box)
        if depth >= 0:
            found.max_depth = depth
        region.insert(found)
    return region


def fill_cell(name, pair, size):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(*pair)).insert(pya.Box(0, 0, units(size), units(size)))
    return cell


def place(region, cell, square, pitch, origin, row_step=None, column_step=None, margin=None, into=None):
    """Fill the region with the square on a global grid; with a margin, return what is left at that distance."""
    into = into or top
    left = pya.Region()
    if region.is_empty():
        return left
    half_gap = units((pitch - square) / 2)
    box = pya.Box(-half_gap, -half_gap, units(square) + half_gap, units(square) + half_gap)
    row_step = row_step or pya.Vector(units(pitch), 0)
    column_step = column_step or pya.Vector(0, units(pitch))
    if margin is None:
        into.fill_region(region, cell.cell_index(), box, row_step, column_step, origin, None, pya.Vector(), None)
    else:
        into.fill_region(region, cell.cell_index(), box, row_step, column_step, origin, left,
                        pya.Vector(units(margin), units(margin)), None)
    return left


def snap_to_grid(cell):
    """Move each fill placement onto the 5 nm grid.

    Squares filled from a free piece's own origin can land between grid
    points. Rounding moves them by 2.5 nm at most, well inside the 30 nm by
    which every pattern clears its spacing rules."""
    grid = units(GRID_UM)
    for instance in cell.each_inst():
        array = instance.cell_inst
        shift = array.trans.disp
        snapped = pya.Vector(round(shift.x / grid) * grid, round(shift.y / grid) * grid)
        if snapped != shift:
            array.trans = pya.Trans(array.trans.rot, array.trans.is_mirror(), snapped)
            instance.cell_inst = array


def pick(patterns, needed):
    """The sparsest pattern whose density reaches the needed share, else the densest."""
    for square, pitch in patterns:
        if (square / pitch) ** 2 >= needed:
            return square, pitch
    return patterns[-1]


# area inside the seal ring
seal_index = layout.find_layer(*EDGESEAL)
if seal_index is None:
    print("fill: FAIL no seal ring (EdgeSeal) in the layout; run the seal ring step first")
    sys.exit(1)
inside = pya.Region(top.begin_shapes_rec(seal_index)).merged().holes().merged().sized(-units(SEAL_MARGIN_UM))
if inside.is_empty():
    print("fill: FAIL the seal ring encloses no area")
    sys.exit(1)

# fill cells
metal_cells = {}
for name, number in METALS.items():
    sizes = {square for square, _ in (TOP_PATTERNS if name.startswith("Top") else THIN_PATTERNS + [THIN_SMALL])}
    for square in sorted(sizes):
        metal_cells[(name, square)] = fill_cell(f"fill_{name}_{square:g}", (number, 22), square)
activ_cell = fill_cell("fill_Activ", (ACTIV[0], 22), FRONT_SQUARE)
poly_cell = fill_cell("fill_GatPoly", (GATPOLY[0], 22), FRONT_SQUARE)
activ_small_cell = fill_cell("fill_Activ_small", (ACTIV[0], 22), FRONT_SMALL[0])

die = top.bbox()
origin = die.p1
tile = units(TILE_UM)
border = units(BORDER_UM)
columns = (die.width() + tile - 1) // tile
rows = (die.height() + tile - 1) // tile
chosen = collections.Counter()

for column in range(columns):
    for row in range(rows):
        window = pya.Box(die.left + column * tile, die.bottom + row * tile,
                         min(die.right, die.left + (column + 1) * tile), min(die.top, die.bottom + (row + 1) * tile))
        area = inside & pya.Region(window)
        if area.is_empty():
            continue
        probe = window.enlarged(border, border)

        # instance outlines in and around the tile
        outlines, logic, pads, bond_pads, memories = (pya.Region() for _ in range(5))
        for instance in top.each_overlapping_inst(probe):
            name = instance.cell.name
            if SEAL.match(name) or name.startswith("fill_"):
                continue
            outlines.insert(instance.bbox())
            if not FILLER.match(name):
                logic.insert(instance.bbox())
            if PAD_RING.match(name):
                pads.insert(instance.bbox())
            elif BOND_PAD.match(name):
                bond_pads.insert(instance.bbox())
            elif MEMORY.match(name):
                memories.insert(instance.bbox())
        passivation = shapes(PASSIV, probe) + shapes(DFPAD, probe)
        trans = shapes(TRANS, probe)

        # metals
        for name, number in METALS.items():
            own = shapes((number, 0), probe) + shapes((number, 2), probe)
            wanted = TARGET[name] * area.area() - (own & area).area()
            if wanted <= 0:
                continue
            blocked = shapes((number, 23), probe) + shapes((number, 24), probe) + shapes(NO_METAL_FILL, probe)
            blocked += bond_pads.sized(units(3.0)) + passivation.sized(units(5.0)) + trans.sized(units(5.0))
            if name in MEMORY_BLOCKED:
                blocked += memories.sized(units(1.0))
            if name == "Metal1":
                # Metal1 fill stays out of logic cells and pads, whose pins it would crowd,
                # but may lie between the rails of filler cells, which hold no other Metal1.
                # The metals above may cross the pads, which hold little Metal2 of their own.
                blocked += logic.sized(units(0.5)) + pads.sized(units(3.0))
            keep_out = KEEP_OUT.get(name, THIN_KEEP_OUT)
            room = area - blocked - own.sized(units(keep_out))
            if room.is_empty():
                continue
            patterns = TOP_PATTERNS if name.startswith("Top") else THIN_PATTERNS
            square, pitch = pick(patterns, wanted / room.area())
            chosen[(name, square)] += 1
            scratch = layout.create_cell("fill_tile")
            left = place(room, metal_cells[(name, square)], square, pitch, None, margin=keep_out, into=scratch)
            if not name.startswith("Top"):
                placed = pya.Region(scratch.begin_shapes_rec(layout.layer(number, 22))).area()
                if placed < wanted:
                    place(left, metal_cells[(name, THIN_SMALL[0])], *THIN_SMALL, None, into=scratch)
            snap_to_grid(scratch)
            top.move_instances(scratch)
            scratch.delete()

        # Activ and GatPoly on a checkerboard, outside every cell
        # Cell outlines stand for everything drawn inside the cells, so only
        # the top cell's own front-end shapes are looked up.
        front = area - outlines.sized(units(FRONT_KEEP_OUT)) - trans.sized(units(FRONT_KEEP_OUT))
        for pair in (ACTIV, GATPOLY, CONT, NWELL, NBULAY, PSD, NSD_BLOCK, SALBLOCK):
            front -= shapes(pair, probe, 0).sized(units(FRONT_KEEP_OUT))
        front -= shapes(PWELL_BLOCK, probe, 0).sized(units(1.6))
        row_step = pya.Vector(2 * units(FRONT_PITCH), 0)
        column_step = pya.Vector(units(FRONT_PITCH), units(FRONT_PITCH))
        left = front.dup()
        for cell, start in ((activ_cell, origin), (poly_cell, origin + pya.Vector(units(FRONT_PITCH), 0))):
            left &= place(front, cell, FRONT_SQUARE, FRONT_PITCH, start, row_step, column_step, margin=0.2)
        scratch = layout.create_cell("fill_tile")
        place(left, activ_small_cell, *FRONT_SMALL, None, into=scratch)
        snap_to_grid(scratch)
        top.move_instances(scratch)
        scratch.delete()

for cell in list(layout.each_cell()):
    if cell.name.startswith("fill_") and cell.parent_cells() == 0:
        cell.delete()

# The squares of a free piece start from that piece's own origin, which can fall
# between grid points, so every fill placement is moved onto the 5 nm drawing grid.
# The move is at most 2.5 nm, well inside the keep-outs above.
grid = units(0.005)
for instance in list(top.each_inst()):
    if instance.cell.name.startswith("fill_"):
        trans = instance.trans
        x = int(round(trans.disp.x / grid)) * grid
        y = int(round(trans.disp.y / grid)) * grid
        instance.trans = pya.Trans(trans.rot, trans.is_mirror(), x, y)

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)

placed = collections.Counter()
for instance in top.each_inst():
    if instance.cell.name.startswith("fill_"):
        placed[instance.cell.name] += max(1, instance.na) * max(1, instance.nb)
for name, count in sorted(placed.items()):
    print(f"fill: {name:20s} {count:9d}")
for (name, square), count in sorted(chosen.items()):
    print(f"fill: {name:10s} {square:4g} um squares in {count} tiles")
print(f"fill: wrote {output} in {time.time() - started:.0f} s")
