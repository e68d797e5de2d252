#!/usr/bin/env python3
"""Electromigration check of the supply grid against the technology LEF's DCCURRENTDENSITY."""
# openroad -python -exit -no_splash scripts/check_em.py --lef TECH.lef [--lef CELLS.lef ...] --def DESIGN.def NET.current.csv ...

import argparse
import collections
import csv
import math
import os
import re
import sys

BUCKET_UM = 20.0


def fail_to_run(message):
    print(f"FAIL em: {message}")
    sys.exit(2)


def read_limits(path):
    """{layer: (type, limit)} in LEF order; limit is mA per um (routing) or mA per cut (cut), or None if unreadable."""
    layers = collections.OrderedDict()
    with open(path) as stream:
        text = re.sub(r"#.*", "", stream.read())
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        entries = re.findall(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        limit = None
        if len(entries) == 1 and re.fullmatch(r"\s*[\d.eE+-]+\s*", entries[0]):
            limit = float(entries[0])
        layers[name] = (kind.group(1), limit)
    return layers


class Buckets:
    """Boxes in a coarse grid, for point look-ups."""

    def __init__(self, size):
        self.size = size
        self.cells = collections.defaultdict(list)

    def add(self, box, item):
        x0, y0, x1, y1 = box
        for i in range(math.floor(x0 / self.size), math.floor(x1 / self.size) + 1):
            for j in range(math.floor(y0 / self.size), math.floor(y1 / self.size) + 1):
                self.cells[(i, j)].append((box, item))

    def at(self, x, y):
        return self.cells.get((math.floor(x / self.size), math.floor(y / self.size)), [])


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def collect_shapes(odb, block, net, routing):
    """Wires as {layer: Buckets of boxes}, vias as {(lower, upper): Buckets of (centre, cuts)}."""
    units = block.getDbUnitsPerMicron()
    size = int(BUCKET_UM * units)
    wires = collections.defaultdict(lambda: Buckets(size))
    vias = collections.defaultdict(lambda: Buckets(size))

    def wire(layer, rect):
        if layer.getName() in routing:
            wires[layer.getName()].add((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), None)

    def via(boxes, x, y):
        metals = sorted({box.getTechLayer().getName() for box in boxes if box.getTechLayer().getName() in routing},
                        key=routing.index)
        cuts = [box for box in boxes if box.getTechLayer().getName() not in routing]
        if len(metals) != 2 or not cuts:
            return
        xs = [value for box in boxes for value in (box.xMin(), box.xMax())]
        ys = [value for box in boxes for value in (box.yMin(), box.yMax())]
        for box in boxes:
            if box.getTechLayer().getName() in routing:
                wire(box.getTechLayer(), odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
        vias[tuple(metals)].add((min(xs) + x, min(ys) + y, max(xs) + x, max(ys) + y), ((x, y), len(cuts)))

    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                definition = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                via(list(definition.getBoxes()), x, y)
            else:
                wire(box.getTechLayer(), box)
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                wire(box.getTechLayer(), box)

    # Cell, macro and pad supply pins are part of the solver's network.
    for terminal in net.getITerms():
        for layer, rect in terminal.getGeometries():
            if layer is not None:
                wire(layer, rect)
    return wires, vias


def metal_width(buckets, x0, y0, x1, y1):
    """Width of the metal that carries a segment; None where some part of it lies on no box of the layer.

    Along an axis, each stretch of the segment takes the widest box that
    covers it, measured across the segment, and the segment takes its
    narrowest stretch. A rail that runs on through abutting pads is covered
    by one box after the other. The solver also joins nodes inside the cells'
    supply pins at an angle. Such a segment gets the smaller side of the
    widest box that holds both ends, or, where no box holds both, the
    narrower of the two ends' widest boxes."""
    def boxes(x, y):
        return [box for box, _ in buckets.at(x, y) if inside(box, x, y)]

    def smaller_side(box):
        return min(box[2] - box[0], box[3] - box[1])

    if (x0 == x1) != (y0 == y1):
        along = 0 if y0 == y1 else 1
        fixed, start, end = (y0, min(x0, x1), max(x0, x1)) if along == 0 else (x0, min(y0, y1), max(y0, y1))
        found = set()
        for step in range(math.floor(start / buckets.size), math.floor(end / buckets.size) + 1):
            x, y = (step * buckets.size, fixed) if along == 0 else (fixed, step * buckets.size)
            found.update(box for box, _ in buckets.at(x, y))
        pieces = []
        for box in found:
            low, high = box[along], box[along + 2]
            if box[1 - along] <= fixed <= box[3 - along] and low <= end and high >= start:
                pieces.append((max(low, start), min(high, end), box[3 - along] - box[1 - along]))
        cuts = sorted({start, end} | {value for low, high, _ in pieces for value in (low, high)})
        widths = []
        for low, high in zip(cuts, cuts[1:]):
            covering = [width for left, right, width in pieces if left <= low and right >= high]
            if not covering:
                return None
            widths.append(max(covering))
        return min(widths) if widths else None

    both = [box for box in boxes(x0, y0) if inside(box, x1, y1)]
    if both:
        return max(smaller_side(box) for box in both)
    ends = [max((smaller_side(box) for box in boxes(x, y)), default=None) for x, y in ((x0, y0), (x1, y1))]
    return None if None in ends else min(ends)


def via_cuts(buckets, points):
    """Cuts of the via nearest to the first node that a via covers; None if no via covers either node."""
    for x, y in points:
        found = [(math.hypot(centre[0] - x, centre[1] - y), cuts) for box, (centre, cuts) in buckets.at(x, y) if inside(box, x, y)]
        if found:
            return min(found)[1]
    return None


def net_of(block, path, given):
    name = given or re.sub(r"\.current\.csv$", "", os.path.basename(path))
    net = block.findNet(name)
    if net is None:
        matches = [candidate for candidate in block.getNets()
                   if re.sub(r"[^\w.!-]", "_", candidate.getName()) == name and candidate.getSigType() in ("POWER", "GROUND")]
        net = matches[0] if len(matches) == 1 else None
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--net", help="net of every file (default: the file name before .current.csv)")
    parser.add_argument("--show", type=int, default=20, help="rows listed per kind of failure")
    parser.add_argument("currents", nargs="*")
    args = parser.parse_args()

    try:
        import odb
    except ImportError:
        fail_to_run("odb is missing; run this script with openroad -python")
    if not args.currents:
        fail_to_run("no current file given")
    for path in [*args.lef, args.def_file, *args.currents]:
        if not os.path.isfile(path):
            fail_to_run(f"missing file {path}")

    limits = read_limits(args.lef[0])
    routing = [name for name, (kind, _) in limits.items() if kind == "ROUTING"]
    if not routing:
        fail_to_run(f"{args.lef[0]} defines no routing layer")
    order = list(limits)
    cut_between = {}
    for lower, upper in zip(routing, routing[1:]):
        between = [name for name in order[order.index(lower) + 1:order.index(upper)] if limits[name][0] == "CUT"]
        if len(between) == 1:
            cut_between[(lower, upper)] = between[0]

    database = odb.dbDatabase.create()
    for path in args.lef:
        odb.read_lef(database, path)
    if odb.read_def(database.getTech(), args.def_file) is None:
        fail_to_run(f"cannot read {args.def_file}")
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    over, unread, totals = [], [], collections.Counter()
    worst = {}
    for path in args.currents:
        net = net_of(block, path, args.net)
        if net is None:
            fail_to_run(f"{path}: no supply net of that name in {args.def_file}")
        wires, vias = collect_shapes(odb, block, net, routing)
        rows = 0
        with open(path, newline="") as stream:
            for number, row in enumerate(csv.reader(stream), start=1):
                if number == 1 and row and not re.match(r"^-?[\d.]", row[1] if len(row) > 1 else ""):
                    continue
                rows += 1
                place = f"{os.path.basename(path)}:{number}"
                try:
                    layer0, x0, y0, layer1, x1, y1, current = row
                    x0, y0, x1, y1 = (round(float(value) * units) for value in (x0, y0, x1, y1))
                    milliamps = abs(float(current)) * 1e3
                except ValueError:
                    unread.append(f"{place}: not a row of seven fields: {','.join(row)}")
                    continue
                if not math.isfinite(milliamps):
                    unread.append(f"{place}: current {current} is not a number")
                    continue

                if layer0 == layer1:
                    kind, density = limits.get(layer0, (None, None))
                    if kind != "ROUTING" or density is None:
                        unread.append(f"{place}: no DCCURRENTDENSITY for layer {layer0}")
                        continue
                    width = metal_width(wires[layer0], x0, y0, x1, y1) if layer0 in wires else None
                    if width is None:
                        unread.append(f"{place}: no {net.getName()} wire on {layer0} holds "
                                      f"({x0 / units:g}, {y0 / units:g}) to ({x1 / units:g}, {y1 / units:g})")
                        continue
                    limit, what = density * width / units, f"{width / units:g} um"
                    key = layer0
                else:
                    pair = tuple(sorted((layer0, layer1), key=lambda name: routing.index(name) if name in routing else -1))
                    cut = cut_between.get(pair)
                    density = limits[cut][1] if cut else None
                    if density is None:
                        unread.append(f"{place}: no DCCURRENTDENSITY for a via from {layer0} to {layer1}")
                        continue
                    # The solver may put either node of a via on a node of its own
                    # layer nearby, so the via is also sought where the one node's
                    # line crosses the other's.
                    places = [(x1, y1), (x0, y0)] if pair[1] == layer1 else [(x0, y0), (x1, y1)]
                    places += [(x0, y1), (x1, y0)]
                    cuts = via_cuts(vias[pair], places) if pair in vias else None
                    if cuts is None:
                        unread.append(f"{place}: no {net.getName()} via from {pair[0]} to {pair[1]} "
                                      f"at ({places[0][0] / units:g}, {places[0][1] / units:g})")
                        continue
                    limit, what = density * cuts, f"{cuts} cuts"
                    key = cut

                totals[key] += 1
                ratio = milliamps / limit if limit > 0 else math.inf
                line = (f"{place}: {key} {milliamps:.4g} mA over {what}, limit {limit:.4g} mA "
                        f"({100 * ratio:.1f}%) at ({x1 / units:g}, {y1 / units:g})")
                if key not in worst or ratio > worst[key][0]:
                    worst[key] = (ratio, line)
                if milliamps > limit:
                    over.append(line)
        if rows == 0:
            fail_to_run(f"{path} holds no rows")

    print(f"em: {sum(totals.values())} rows judged in {len(args.currents)} files, "
          f"{len(over)} over their limit, {len(unread)} unreadable")
    for key in sorted(worst, key=lambda name: order.index(name) if name in order else 0):
        print(f"em: worst {key:10s} ({totals[key]} rows) {worst[key][1]}")
    for line in over[:args.show]:
        print(f"FAIL em over: {line}")
    for line in unread[:args.show]:
        print(f"FAIL em unreadable: {line}")
    if over or unread:
        print("FAIL em")
        return 1
    print("PASS em")
    return 0


if __name__ == "__main__":
    sys.exit(main())
