#!/usr/bin/env python3
"""TopMetal2 spacing between wide lines (the kit's TM2.bR), measured on a GDS."""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--wide-um", type=float, default=5.0)
    parser.add_argument("--space-um", type=float, default=5.0)
    parser.add_argument("--run-um", type=float, default=50.0)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL tm2_spacing: cannot read {args.gds}: {error}")
        return 2
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        print("FAIL tm2_spacing: no top cell")
        return 2

    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        print("FAIL tm2_spacing: the layout has no TopMetal2 layer")
        return 2
    metal = db.Region(top.begin_shapes_rec(layer)).merged()
    if metal.is_empty():
        print("FAIL tm2_spacing: no TopMetal2 shapes")
        return 2

    dbu = layout.dbu
    half_wide = int(round(args.wide_um / 2 / dbu))
    space = int(round(args.space_um / dbu))
    run = int(round(args.run_um / dbu)) + 1

    # parts of lines wider than the limit survive a shrink by half of it
    wide = metal.sized(-half_wide - 1).sized(half_wide + 1) & metal

    pairs = metal.space_check(space, False, db.Metrics.Projection, None, run, None)
    misses = []
    for pair in pairs.each():
        for edge in (pair.first, pair.second):
            probe = db.Region(edge.bbox().enlarged(1, 1))
            if not probe.interacting(wide).is_empty():
                misses.append(pair)
                break

    print(f"tm2_spacing: {metal.count()} TopMetal2 shapes, {wide.count()} wide parts, "
          f"{pairs.count()} close pairs over {args.run_um:g} um, {len(misses)} beside a wide line")
    for pair in misses[:50]:
        box = pair.bbox()
        print(f"  space {pair.distance() * dbu:.3f} um at "
              f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f})-({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if misses:
        print(f"FAIL tm2_spacing: {len(misses)} violations")
        return 1
    print("PASS tm2_spacing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
