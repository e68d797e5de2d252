#!/usr/bin/env python3
"""Rules broken in a run of the kit's DRC script, with their marker counts."""

import argparse
import collections
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

# The kit's pads and memories are black boxes at sign-off: markers wholly
# inside one are listed, and not counted against the layout. Fill is ours
# wherever it lies, pads included.
KIT_CELLS = r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_|RM_IHPSG13_)"


def kit_outlines(path, top):
    """Boxes in um of the kit's pads and memories placed in the top cell."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    return [instance.dbbox().enlarged(0.002, 0.002) for instance in cell.each_inst() if re.match(KIT_CELLS, instance.cell.name)]


def marker_box(item):
    text = " ".join(value.text or "" for value in item.iterfind("values/value"))
    points = [(float(x), float(y)) for x, y in re.findall(r"(?<=[(;/])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", text)]
    if not points:
        return None
    xs, ys = zip(*points)
    return min(xs), min(ys), max(xs), max(ys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir", type=pathlib.Path)
    parser.add_argument("--top", default="sovite_txbf")
    parser.add_argument("--what", default="drc")
    parser.add_argument("--gds", type=pathlib.Path, help="the checked layout, to tell markers inside the kit's pads and memories")
    args = parser.parse_args()

    # The script logs its run time only once every part has finished.
    logs = sorted(args.run_dir.glob("drc_run_*.log"))
    if not logs or not re.search(r"Total DRC Run time", logs[-1].read_text(errors="replace")):
        print(f"FAIL {args.what}: the DRC script did not finish in {args.run_dir}")
        return 2
    reports = sorted(args.run_dir.glob("*.lyrdb"))
    if not reports:
        print(f"FAIL {args.what}: no report in {args.run_dir}")
        return 2

    outlines = kit_outlines(args.gds, args.top) if args.gds else []
    counts, in_kit, rules = collections.Counter(), collections.Counter(), set()
    for report in reports:
        try:
            root = ElementTree.parse(report).getroot()
        except ElementTree.ParseError as error:
            print(f"FAIL {args.what}: {report} is not readable: {error}")
            return 2
        if root.findtext("top-cell") != args.top:
            print(f"FAIL {args.what}: {report} reports on {root.findtext('top-cell')}, not {args.top}")
            return 2
        rules.update(category.findtext("name") for category in root.iterfind(".//categories/category"))
        for item in root.iterfind("items/item"):
            rule = item.findtext("category", "").strip("'\"")
            cell = (item.findtext("cell") or args.top).split(":")[0]
            box = marker_box(item)
            if re.search(r"[Ff]il(l|ler)?[._]", rule):
                counts[rule] += 1
            elif cell != args.top and re.match(KIT_CELLS, cell):
                in_kit[rule] += 1
            elif cell == args.top and box and any(outline.left <= box[0] and outline.bottom <= box[1] and box[2] <= outline.right
                           and box[3] <= outline.top for outline in outlines):
                in_kit[rule] += 1
            else:
                counts[rule] += 1

    print(f"{args.what}: {len(rules)} rules in {len(reports)} reports, {len(counts)} broken, {sum(counts.values())} markers"
          + (f", and {sum(in_kit.values())} inside the kit's pads and memories" if in_kit else ""))
    print(f"{args.what}: {'rule':24s} {'markers':>8s} {'in kit cells':>13s}")
    for rule in sorted(set(counts) | set(in_kit)):
        print(f"{args.what}: {rule:24s} {counts[rule]:8d} {in_kit[rule]:13d}")
    if counts:
        print(f"FAIL {args.what}")
        return 1
    print(f"PASS {args.what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
