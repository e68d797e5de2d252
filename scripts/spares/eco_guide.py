#!/usr/bin/env python3
"""Write a chip's ECO guide for the hand-off from the spare list."""

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spares  # noqa: E402



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--chip", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        chip = spares.read_chip(args.spares, args.chip)
    except spares.SpareListError as error:
        print(f"FAIL eco guide: {error}")
        return 1
    if not chip.clusters or len(chip.revisions) != 8:
        print(f"FAIL eco guide: {args.chip} has {len(chip.clusters)} clusters and {len(chip.revisions)} revision cells")
        return 1

    lines = [
        f"# ECO guide of {args.chip}, written by scripts/spares/eco_guide.py from {args.spares}",
        "#",
        "# A metal-only fix may change Metal1 to Metal5 and Via1 to Via4. It keeps the base",
        "# layers (Activ, GatPoly, the implants, Cont and every cell and fill cell placed on",
        "# them), TopVia1, TopMetal1, TopVia2 and TopMetal2, the pins and the outline.",
        "# Build one with: make eco ECO=NAME CHIP=" + args.chip + " (changes in eco/NAME/changes.tcl,",
        "# RTL and test changes in eco/NAME/rtl.patch), and sign it off over the chip's limits",
        "# with a [frozen] table whose start is the released 6_final.def.",
        "#",
        "# Sites are the placement origin in um; every spare input is on the tie net named",
        "# after its pin, every spare output is open, and the spare flops are on no chain.",
        "",
        "# revision cell pairs: REVISION[3:0]; the bit net joins the cell marked bit",
        "# bit  instance  cell  x  y  orient  pin=net  role",
    ]
    for cell in sorted(chip.revisions, key=lambda cell: (cell.bit, cell.name)):
        pins = " ".join(f"{pin}={net}" for pin, net in cell.pins.items())
        lines.append(f"revision {cell.bit} {cell.name} {cell.master} {cell.x:g} {cell.y:g} {cell.orient} {pins} {cell.role}")
    lines += ["", "# spare clusters: name  x  y (origin of the first cell)"]
    for name, origin in sorted(chip.clusters.items()):
        lines.append(f"cluster {name} {origin[0]:g} {origin[1]:g}")
    lines += ["", "# spare cells: cluster  instance  cell  x  y  orient  input=tie net"]
    for cell in sorted(chip.spares(), key=lambda cell: (cell.cluster, cell.name)):
        pins = " ".join(f"{pin}={net}" for pin, net in cell.pins.items())
        lines.append(f"{cell.kind} {cell.cluster} {cell.name} {cell.master} {cell.x:g} {cell.y:g} {cell.orient} {pins}")
    counts = Counter(cell.master for cell in chip.spares())
    lines += ["", f"# {len(chip.clusters)} clusters, {len(chip.spares())} spare cells: "
              + ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"eco guide: {args.chip}, {len(chip.clusters)} clusters, {len(chip.spares())} spare cells, 8 revision cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
