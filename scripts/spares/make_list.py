#!/usr/bin/env python3
"""Derive the spare clusters and revision pair sites of every chip from its floorplan DEF."""

import argparse
import bisect
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

CHIPS = ("sovite_txbf", "sovite_txbf16", "sovite_txbf16_140")
ROW_HEIGHT = 3780
SITE = 480

# The generator aims a little inside the 200 um rule, so that the check, which
# samples its own points, never lands on the edge.
AIM_UM = 196.0
SAMPLE_UM = 4.0
EDGE_SITES = 6
GAP_SITES = 2

# Placement pads every cell by one site on each side, and the padding check
# holds fixed cells to it too, so cells of a cluster stand two sites apart.
CELL_GAP = 2 * SITE
CANDIDATE_STEP_UM = 20.0

# cluster rows, west to east
# Each tie stands beside the loads it holds, and no net gets more than 8 of them.
LOWER_ROW = ["tielo_0", "sdff_0", "tiehi_0", "sdff_1", "tielo_1", "diode_0", "diode_1", "buf_0", "buf_1"]
UPPER_ROW = ["nand2_0", "nand2_1", "tielo_2", "nand2_2", "nand2_3", "nor2_0", "nor2_1", "tielo_3",
             "inv_0", "inv_1", "mux2_0", "mux2_1", "tielo_4", "xor2_0", "a21oi_0", "o21ai_0"]

MASTER_OF = {kind: master for master, kind, _ in spares.CLUSTER_CELLS}
MASTER_OF.update({kind: master for master, (kind, _, _) in spares.TIE_CELLS.items()})


def cell_master(item):
    return MASTER_OF[item.rsplit("_", 1)[0]]


def cluster_layout(sizes):
    """Cells of one cluster as (item, master, dx, row) in DBU, and its width."""
    layout = []
    widths = []
    for row, items in enumerate((LOWER_ROW, UPPER_ROW)):
        x = 0
        for item in items:
            master = cell_master(item)
            layout.append((item, master, x, row))
            x += round(sizes[master][0] * 1000) + CELL_GAP
        widths.append(x - CELL_GAP)
    return layout, max(widths)


def check_layout_contents():
    items = LOWER_ROW + UPPER_ROW
    for master, kind, count in spares.CLUSTER_CELLS:
        have = sum(1 for item in items if item.rsplit("_", 1)[0] == kind)
        if have != count:
            raise SystemExit(f"make_list: cluster layout holds {have} {kind}, want {count}")


def assign_ties(layout, sizes):
    """Give every input pin a tie net: the nearest tie of its level with room left."""
    ties = {}
    for item, master, dx, row in layout:
        if master in spares.TIE_CELLS:
            side = spares.TIE_CELLS[master][2]
            index = int(item.rsplit("_", 1)[1])
            ties[item] = (side, f"{side}{index}", dx + round(sizes[master][0] * 500), row)
    room = {item: spares.TIE_FANOUT for item in ties}
    pins = {}
    for item, master, dx, row in sorted(layout, key=lambda entry: (entry[3], entry[2])):
        if master not in spares.INPUTS:
            continue
        centre = dx + round(sizes[master][0] * 500)
        for pin in spares.INPUTS[master]:
            side = "hi" if (master, pin) in spares.HIGH_PINS else "lo"
            choices = [(abs(tie[2] - centre) + abs(tie[3] - row) * ROW_HEIGHT, name)
                       for name, tie in ties.items() if tie[0] == side and room[name] > 0]
            if not choices:
                raise SystemExit(f"make_list: no {side} tie has room for {item}/{pin}")
            _, name = min(choices)
            room[name] -= 1
            pins.setdefault(item, []).append((pin, ties[name][1]))
    return pins


class Floor:
    """Free row segments of one chip and the boxes already taken, in DBU."""

    def __init__(self, layout):
        self.units = layout.units
        self.segments = layout.row_segments()
        self.ys = sorted(self.segments)
        self.orient = {y: parts[0][2] for y, parts in self.segments.items()}
        self.taken = []
        self.core = (min(part[0] for parts in self.segments.values() for part in parts), self.ys[0],
                     max(part[1] for parts in self.segments.values() for part in parts), self.ys[-1] + ROW_HEIGHT)

    def free(self, y, width):
        """Intervals of legal x origins for a cell group of this width in row y."""
        margin = EDGE_SITES * SITE
        spans = []
        for x0, x1, _, _ in self.segments.get(y, []):
            low, high = x0 + margin, x1 - margin - width
            if high >= low:
                spans.append((low, high))
        return spans

    def pair_spans(self, y, width, rows):
        spans = self.free(y, width)
        for step in range(1, rows):
            upper = y + step * ROW_HEIGHT
            other = self.free(upper, width)
            spans = [(max(a, c), min(b, d)) for a, b in spans for c, d in other if max(a, c) <= min(b, d)]
        gap = GAP_SITES * SITE
        top = y + rows * ROW_HEIGHT
        for x0, y0, x1, y1 in self.taken:
            if y0 < top and y1 > y:
                cut = []
                for a, b in spans:
                    if b < x0 - gap - width or a > x1 + gap:
                        cut.append((a, b))
                        continue
                    if a <= x0 - gap - width:
                        cut.append((a, x0 - gap - width))
                    if b >= x1 + gap:
                        cut.append((x1 + gap, b))
                spans = cut
        return spans

    def legalize(self, target_x, target_y, width, rows):
        """The legal site nearest to the target for a box's centre, or None."""
        best = None
        half_width = width / 2
        half_height = rows * ROW_HEIGHT / 2
        start = bisect.bisect_left(self.ys, target_y - half_height)
        below, above = start - 1, start
        while below >= 0 or above < len(self.ys):
            picks = []
            if below >= 0:
                picks.append(self.ys[below])
            if above < len(self.ys):
                picks.append(self.ys[above])
            y = min(picks, key=lambda row: abs(row + half_height - target_y))
            if below >= 0 and y == self.ys[below]:
                below -= 1
            else:
                above += 1
            distance_y = abs(y + half_height - target_y)
            if best is not None and distance_y >= best[0]:
                break
            if any(y + step * ROW_HEIGHT not in self.segments for step in range(1, rows)):
                continue
            for low, high in self.pair_spans(y, width, rows):
                x = min(max(target_x - half_width, low), high)
                x = low + (x - low) // SITE * SITE
                cost = distance_y + abs(x + half_width - target_x)
                if best is None or cost < best[0]:
                    best = (cost, int(x), y)
        return None if best is None else best[1:]


def box_of(x, y, width, rows, units):
    return (x / units, y / units, (x + width) / units, (y + rows * ROW_HEIGHT) / units)


def coverage(points, boxes):
    """Boolean matrix: box i reaches point j."""
    matrix = numpy.zeros((len(boxes), len(points)), dtype=bool)
    for index, (x0, y0, x1, y1) in enumerate(boxes):
        dx = numpy.maximum(numpy.maximum(x0 - points[:, 0], points[:, 0] - x1), 0.0)
        dy = numpy.maximum(numpy.maximum(y0 - points[:, 1], points[:, 1] - y1), 0.0)
        matrix[index] = dx + dy <= AIM_UM
    return matrix


class Reach:
    """Points reached by each site, computed once per site."""

    def __init__(self, points, width, units):
        self.points = points
        self.width = width
        self.units = units
        self.cache = {}

    def __call__(self, spot):
        if spot not in self.cache:
            self.cache[spot] = coverage(self.points, [box_of(spot[0], spot[1], self.width, 2, self.units)])[0]
        return self.cache[spot]


def place_clusters(floor, reach, offset, period):
    """Lattice sites moved onto free rows, then greedy additions, then pruning."""
    units = floor.units
    width = reach.width
    points = reach.points
    x0, y0, x1, y1 = (value / units for value in floor.core)
    sites = []
    period_x, period_y = period
    for shift_x, shift_y in ((0.0, 0.0), (period_x / 2, period_y / 2)):
        y = y0 + offset[1] + shift_y - period_y
        while y < y1 + period_y:
            x = x0 + offset[0] + shift_x - period_x
            while x < x1 + period_x:
                if x0 - AIM_UM / 2 <= x <= x1 + AIM_UM / 2 and y0 - AIM_UM / 2 <= y <= y1 + AIM_UM / 2:
                    sites.append((x, y))
                x += period_x
            y += period_y
    sites.sort(key=lambda site: (site[1], site[0]))

    placed = []
    covered = numpy.zeros(len(points), dtype=bool)
    floor.taken = list(floor.fixed)
    for x, y in sites:
        spot = floor.legalize(x * units, y * units, width, 2)
        if spot is None or not reach(spot).any():
            continue
        placed.append(spot)
        covered |= reach(spot)
        floor.taken.append((spot[0], spot[1], spot[0] + width, spot[1] + 2 * ROW_HEIGHT))

    # greedy additions
    # Candidates come from a pool of legal sites made once per chip; a candidate
    # that meets a placed cluster is dropped, and the one that reaches the most
    # points still uncovered is added.
    pool = floor.pool
    gap = GAP_SITES * SITE / units
    while not covered.all():
        left = points[~covered]
        boxes = [box_of(x, y, width, 2, units) for x, y in placed]
        usable = numpy.ones(len(pool), dtype=bool)
        for bx0, by0, bx1, by1 in boxes + [tuple(value / units for value in fixed) for fixed in floor.fixed]:
            usable &= ~((pool[:, 0] < bx1 + gap) & (pool[:, 2] > bx0 - gap) & (pool[:, 1] < by1) & (pool[:, 3] > by0))
        low = left.min(axis=0) - AIM_UM
        high = left.max(axis=0) + AIM_UM
        usable &= (pool[:, 2] >= low[0]) & (pool[:, 0] <= high[0]) & (pool[:, 3] >= low[1]) & (pool[:, 1] <= high[1])
        candidates = pool[usable]
        gains = numpy.zeros(len(candidates), dtype=int)
        for chunk in range(0, len(left), 500):
            part = left[chunk:chunk + 500]
            dx = numpy.maximum(numpy.maximum(candidates[:, 0:1] - part[None, :, 0], part[None, :, 0] - candidates[:, 2:3]), 0.0)
            dy = numpy.maximum(numpy.maximum(candidates[:, 1:2] - part[None, :, 1], part[None, :, 1] - candidates[:, 3:4]), 0.0)
            gains += (dx + dy <= AIM_UM).sum(axis=1)
        if not len(gains) or gains.max() == 0:
            raise SystemExit(f"make_list: {len(left)} row points cannot be reached, first at {tuple(left[0])}")
        choice = candidates[int(numpy.argmax(gains))]
        spot = (int(round(choice[0] * units)), int(round(choice[1] * units)))
        placed.append(spot)
        covered |= reach(spot)
        floor.taken.append((spot[0], spot[1], spot[0] + width, spot[1] + 2 * ROW_HEIGHT))

    # pruning
    # A cluster goes when the others reach every point it reaches. The one with
    # the fewest points of its own is tried first.
    while True:
        matrix = numpy.asarray([reach(spot) for spot in placed])
        counts = matrix.sum(axis=0)
        own = [(int((matrix[index] & (counts == 1)).sum()), index) for index in range(len(placed))]
        removable = [index for count, index in sorted(own) if count == 0]
        if not removable:
            break
        del placed[removable[0]]
    floor.taken = list(floor.fixed)
    return sorted(placed, key=lambda spot: (spot[1], spot[0]))


def revision_site(floor, layout, sizes):
    """Eight revision cells in one row, centred on the core, in the band north of the SRAM block."""
    units = floor.units
    bank_tops = [y + round(sizes[master][1] * units) for master, _, _, y, _ in layout.macros]
    band_low = max(bank_tops) + 10 * units
    band_high = floor.core[3]
    width = 8 * round(sizes["sg13g2_tiehi"][0] * units) + 7 * CELL_GAP
    centre_x = (floor.core[0] + floor.core[2]) / 2
    centre_y = (band_low + band_high) / 2
    spot = floor.legalize(centre_x, centre_y, width, 1)
    if spot is None or spot[1] < band_low:
        raise SystemExit("make_list: no row for the revision pairs north of the SRAM block")
    return spot, width


def fmt(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def chip_section(chip, def_path, sizes):
    layout = spares.Layout(def_path, nets=False)
    layout.macros = [(master, status, x, y, orient) for _, (master, status, x, y, orient) in sorted(layout.components.items())
                     if master.startswith("RM_IHPSG13_") and x is not None]
    if len(layout.macros) != 9:
        raise SystemExit(f"make_list: {def_path} holds {len(layout.macros)} placed SRAMs, want 9")
    floor = Floor(layout)
    units = floor.units
    cells, width = cluster_layout(sizes)
    tie_pins = assign_ties(cells, sizes)

    floor.fixed = []
    (revision_x, revision_y), revision_width = revision_site(floor, layout, sizes)
    floor.fixed.append((revision_x, revision_y, revision_x + revision_width, revision_y + ROW_HEIGHT))

    points = numpy.asarray(spares.row_points(floor.segments, units, SAMPLE_UM, ROW_HEIGHT / units), dtype=float)

    # candidate pool
    floor.taken = list(floor.fixed)
    spots = set()
    target_y = floor.core[1]
    while target_y <= floor.core[3]:
        target_x = floor.core[0]
        while target_x <= floor.core[2]:
            spot = floor.legalize(target_x, target_y, width, 2)
            if spot is not None:
                spots.add(spot)
            target_x += CANDIDATE_STEP_UM * units
        target_y += CANDIDATE_STEP_UM * units
    floor.pool = numpy.asarray([box_of(x, y, width, 2, units) for x, y in sorted(spots, key=lambda spot: (spot[1], spot[0]))])

    reach_of = Reach(points, width, units)

    # lattice search
    # Two lattices are tried, the plain diamond of the reach and one stretched by
    # the cluster's own size, each at a few offsets; the fewest clusters win.
    reach = 2 * AIM_UM
    periods = [(reach, reach), (reach + width / units, reach + 2 * ROW_HEIGHT / units)]
    best = None
    for period in periods:
        for step_x in range(4):
            for step_y in range(4):
                offset = (period[0] * step_x / 8, period[1] * step_y / 8)
                placed = place_clusters(floor, reach_of, offset, period)
                if best is None or len(placed) < len(best):
                    best = placed

    lines = [f"chip {chip}"]
    for index, (x, y) in enumerate(best):
        name = f"s{index:02d}"
        lines.append(f"cluster {chip} {name} {fmt(x, units)} {fmt(y, units)}")
        for item, master, dx, row in cells:
            cell_y = y + row * ROW_HEIGHT
            orient = floor.orient[cell_y]
            kind, number = item.rsplit("_", 1)
            instance = f"spare_{name}_{kind}_{number}"
            site = f"{fmt(x + dx, units)} {fmt(cell_y, units)} {orient}"
            if master in spares.TIE_CELLS:
                pin = spares.TIE_CELLS[master][1]
                lines.append(f"tie {chip} {name} {instance} {master} {site} {pin}=spare_{name}_{spares.TIE_CELLS[master][2]}{number}")
            else:
                pins = " ".join(f"{pin}=spare_{name}_{net}" for pin, net in tie_pins[item])
                lines.append(f"cell {chip} {name} {instance} {master} {site} {pins}")

    orient = floor.orient[revision_y]
    cell_pitch = round(sizes["sg13g2_tiehi"][0] * units) + CELL_GAP
    for bit in range(spares.REVISION_BITS):
        prefix = f"u_core.u_cfg.u_rev{bit}"
        x_high = revision_x + 2 * bit * cell_pitch
        lines.append(f"revision {chip} {bit} {prefix}.u_hi sg13g2_tiehi {fmt(x_high, units)} {fmt(revision_y, units)} "
                     f"{orient} L_HI={prefix}.tie_high open")
        lines.append(f"revision {chip} {bit} {prefix}.u_lo sg13g2_tielo {fmt(x_high + cell_pitch, units)} "
                     f"{fmt(revision_y, units)} {orient} L_LO={prefix}.tie_low bit")
    return lines, len(best)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="CHIP=DEF", required=True,
                        help="floorplan DEF of a chip, once for every chip")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    check_layout_contents()
    sizes = spares.read_lef_sizes(args.lef)
    sram_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    for name in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"):
        sizes.update(spares.read_lef_sizes(os.path.join(sram_lef, f"{name}.lef")))

    given = dict(item.split("=", 1) for item in args.defs)
    missing = [chip for chip in CHIPS if chip not in given]
    if missing:
        raise SystemExit(f"make_list: no floorplan DEF for {' '.join(missing)}")

    lines = ["# Generated by scripts/spares/make_list.py (make spares-list) from the 2_1_floorplan.def "
             "of every chip; do not edit."]
    for chip in CHIPS:
        section, count = chip_section(chip, given[chip], sizes)
        lines += [""] + section
        print(f"make_list: {chip}: {count} clusters")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # The written list must read back through the checks' own reader.
    for chip in spares.read(args.out).values():
        faults = spares.cluster_faults(chip)
        if faults:
            raise SystemExit(f"make_list: {chip.name}: {faults[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
