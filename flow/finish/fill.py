# Metal, Activ and GatPoly fill inside the seal ring, placed tile by tile
# klayout -zz -r flow/finish/fill.py -rd input=GDS -rd output=GDS

import re
import sys
import time

import pya

TILE_UM = 240.0

# layers
ACTIV, GATPOLY, CONT, NSD_BLOCK, PSD, SALBLOCK = (1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (28, 0)
NWELL, NBULAY, PWELL_BLOCK, TRANS = (31, 0), (32, 0), (46, 21), (26, 0)
PASSIV, DFPAD, EDGESEAL, NO_METAL_FILL = (9, 0), (41, 0), (39, 0), (160, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

# fill patterns in um: (square, pitch, keep-out from the layer's own shapes)
# Two sizes per metal: the larger first, then the smaller in what is left.
METAL_FILL = {
    "Metal1": [(2.0, 3.2, 0.8), (1.0, 1.8, 0.8)],
    "Metal2": [(2.0, 3.2, 0.8), (1.0, 1.8, 0.8)],
    "Metal3": [(2.0, 3.2, 0.8), (1.0, 1.8, 0.8)],
    "Metal4": [(2.0, 3.2, 0.8), (1.0, 1.8, 0.8)],
    "Metal5": [(2.0, 3.2, 0.8), (1.0, 1.8, 0.8)],
    # TopMetal2 keeps 5 um from its own lines, as TM2.bR asks beside wide ones.
    "TopMetal1": [(8.0, 11.5, 3.5)],
    "TopMetal2": [(8.0, 11.5, 5.0)],
}

# Activ and GatPoly squares alternate on one 4.9 um checkerboard, so that
# neither ever overlaps the other (no dummy gates, no end-cap rule GFil.j).
FRONT_SQUARE, FRONT_PITCH = 4.3, 4.9
FRONT_KEEP_OUT = 1.2
SEAL_MARGIN = 6.0

PAD_RING = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad)")
MEMORY = re.compile(r"^RM_IHPSG13_")
SEAL = re.compile(r"^sealring")

started = time.time()
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
if len(layout.top_cells()) != 1:
    print("fill: FAIL the layout must have exactly one top cell")
    sys.exit(1)
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


def layer(pair):
    return layout.layer(*pair)


def shapes(pair, box):
    index = layout.find_layer(*pair)
    region = pya.Region()
    if index is not None:
        region.insert(top.begin_shapes_rec_overlapping(index, box))
    return region


def fill_cell(name, pair, size):
    cell = layout.create_cell(name)
    cell.shapes(layer(pair)).insert(pya.Box(0, 0, units(size), units(size)))
    return cell


# area inside the seal ring
seal_index = layout.find_layer(*EDGESEAL)
if seal_index is None:
    print("fill: FAIL no seal ring (EdgeSeal) in the layout; run the seal ring step first")
    sys.exit(1)
seal = pya.Region(top.begin_shapes_rec(seal_index)).merged()
inside = seal.holes().merged().sized(-units(SEAL_MARGIN))
if inside.is_empty():
    print("fill: FAIL the seal ring encloses no area")
    sys.exit(1)

# fill cells
metal_cells = {}
for name, patterns in METAL_FILL.items():
    metal_cells[name] = [(fill_cell(f"fill_{name}_{index}", (METALS[name], 22), square), square, pitch, keep_out)
                         for index, (square, pitch, keep_out) in enumerate(patterns)]
activ_cell = fill_cell("fill_Activ", (ACTIV[0], 22), FRONT_SQUARE)
poly_cell = fill_cell("fill_GatPoly", (GATPOLY[0], 22), FRONT_SQUARE)


def place(region, cell, square, pitch, origin, row_step=None, column_step=None, margin=0.0):
    """Fill the region with the square cell on a global grid; return the part left unfilled."""
    left = pya.Region()
    if region.is_empty():
        return left
    half_gap = units((pitch - square) / 2)
    box = pya.Box(-half_gap, -half_gap, units(square) + half_gap, units(square) + half_gap)
    row_step = row_step or pya.Vector(units(pitch), 0)
    column_step = column_step or pya.Vector(0, units(pitch))
    top.fill_region(region, cell.cell_index(), box, row_step, column_step, origin, left,
                    pya.Vector(units(margin), units(margin)), None)
    return left


die = top.bbox()
origin = die.p1
tile = units(TILE_UM)
border = units(12.0)
tiles_x = (die.width() + tile - 1) // tile
tiles_y = (die.height() + tile - 1) // tile

for column in range(tiles_x):
    for row in range(tiles_y):
        window = pya.Box(die.left + column * tile, die.bottom + row * tile,
                         min(die.right, die.left + (column + 1) * tile), min(die.top, die.bottom + (row + 1) * tile))
        area = inside & pya.Region(window)
        if area.is_empty():
            continue
        probe = window.enlarged(border, border)

        # instance outlines in and around the tile
        outlines, pads, memories = pya.Region(), pya.Region(), pya.Region()
        for instance in top.each_overlapping_inst(probe):
            name = instance.cell.name
            if SEAL.match(name) or name.startswith("fill_"):
                continue
            outlines.insert(instance.bbox())
            if PAD_RING.match(name):
                pads.insert(instance.bbox())
            elif MEMORY.match(name):
                memories.insert(instance.bbox())
        pads.merge()
        passivation = shapes(PASSIV, probe) + shapes(DFPAD, probe)
        trans = shapes(TRANS, probe)

        # metals
        for name, patterns in metal_cells.items():
            number = METALS[name]
            own = shapes((number, 0), probe) + shapes((number, 2), probe)
            blocked = shapes((number, 23), probe) + shapes((number, 24), probe) + shapes(NO_METAL_FILL, probe)
            blocked += pads.sized(units(3.0)) + passivation.sized(units(5.0)) + trans.sized(units(5.0))
            if number in (8, 10, 30, 50):
                blocked += memories.sized(units(1.0))
            if number == 8:
                # Rows are already dense on Metal1, and fill between the pins only costs the router's access later.
                blocked += outlines.sized(units(0.5))
            room = area - blocked - own.sized(units(patterns[0][3]))
            for cell, square, pitch, keep_out in patterns:
                room = place(room, cell, square, pitch, origin, margin=keep_out)

        # Activ and GatPoly on a checkerboard, outside every cell
        front = area - outlines.sized(units(FRONT_KEEP_OUT)) - trans.sized(units(1.2))
        for pair in (ACTIV, GATPOLY, CONT, NWELL, NBULAY, PSD, NSD_BLOCK, SALBLOCK):
            front -= shapes(pair, probe).sized(units(FRONT_KEEP_OUT))
        front -= shapes(PWELL_BLOCK, probe).sized(units(1.6))
        row_step = pya.Vector(2 * units(FRONT_PITCH), 0)
        column_step = pya.Vector(units(FRONT_PITCH), units(FRONT_PITCH))
        for cell, start in ((activ_cell, origin), (poly_cell, origin + pya.Vector(units(FRONT_PITCH), 0))):
            place(front, cell, FRONT_SQUARE, FRONT_PITCH, start, row_step, column_step)

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
for cell in layout.each_cell():
    if cell.name.startswith("fill_"):
        print(f"fill: {cell.name:18s} {len(list(cell.each_parent_inst())):9d}")
print(f"fill: wrote {output} in {time.time() - started:.0f} s")
