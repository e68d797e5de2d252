#!/usr/bin/env python3
"""Worst slack and near endpoints of each kind of path, from endpoint_groups.tcl's CSV files."""

import argparse
import csv
import sys
from collections import defaultdict

SESSIONS = [("func", "slow"), ("func", "fast"), ("mbist", "slow"), ("mbist", "fast")]


def read(folder):
    rows = []
    for mode, corner in SESSIONS:
        path = f"{folder}/endpoints_{mode}_{corner}.csv"
        try:
            with open(path, newline="") as handle:
                session = list(csv.DictReader(handle))
        except OSError as error:
            sys.exit(f"endpoint_table: FAIL {path} cannot be read ({error})")
        checks = {row["check"] for row in session}
        if checks != {"setup", "hold"}:
            sys.exit(f"endpoint_table: FAIL {path} holds checks {sorted(checks)}, not setup and hold")
        for row in session:
            try:
                row["slack"] = float(row["slack_ns"])
            except ValueError:
                sys.exit(f"endpoint_table: FAIL {path} has slack '{row['slack_ns']}'")
        rows += session
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--near", type=float, default=0.2)
    parser.add_argument("--check", choices=["setup", "hold"], required=True)
    parser.add_argument("--corner", choices=["slow", "fast"], required=True)
    args = parser.parse_args()

    rows = [row for row in read(args.folder) if row["check"] == args.check and row["corner"] == args.corner]
    worst = {}
    near = defaultdict(int)
    for row in rows:
        key = (row["kind"], row["mode"])
        if key not in worst or row["slack"] < worst[key]["slack"]:
            worst[key] = row
        if row["slack"] < args.near:
            near[key] += 1

    kinds = sorted({kind for kind, _ in worst}, key=lambda kind: min(worst[(kind, mode)]["slack"]
                                                                     for mode in ("func", "mbist")
                                                                     if (kind, mode) in worst))
    failing = 0
    print(f"{args.check} at the {args.corner} corner: worst slack (ns) and endpoints under {args.near} ns")
    print()
    header = ["Kind", "func", "near", "mbist", "near", "Worst endpoint"]
    lines = []
    for kind in kinds:
        cells = [kind]
        for mode in ("func", "mbist"):
            row = worst.get((kind, mode))
            cells += [f"{row['slack']:+.3f}" if row else "-", str(near[(kind, mode)]) if row else "-"]
            if row and row["slack"] < 0:
                failing += 1
        first = worst.get((kind, "func")) or worst[(kind, "mbist")]
        cells.append(first["endpoint"])
        lines.append(cells)
    widths = [max(len(str(line[index])) for line in [header] + lines) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)))
    print(rule)
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
