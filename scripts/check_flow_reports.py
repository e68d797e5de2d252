#!/usr/bin/env python3
"""Fails on the problems that the placement stage's own reports show."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "spares"))
import spares  # noqa: E402

PROBLEMS = {
    "unconstrained": [
        r"There (?:are [1-9]\d*|is 1) unconstrained endpoints?",
        r"There (?:are [1-9]\d*|is 1) unclocked register/latch pins?",
        r"generated clocks? that (?:is|are) not connected to a clock source",
    ],
    "unmatched constraint": [
        r"\[WARNING STA-\d+\] .*not found",
        r"\[WARNING STA-\d+\] .*no valid objects",
        r"\[WARNING STA-\d+\] .*does nothing",
        r"\[WARNING STA-\d+\] .*there is no clock",
    ],
    "illegal macro": [
        r"Design has unplaced macros",
        r"\[ERROR DPL-\d+\]",
        r"\[ERROR MPL-\d+\]",
        r"(?i)macro .*(?:overlap|outside|off grid)",
    ],
    "unconnected supply": [
        r"Check connectivity failed on",
        r"Unconnected (?:instance|node|shape)",
        r"is not connected to any (?:net|power/ground nets)",
        r"\[ERROR PSM-\d+\]",
    ],
}


def listed_after(lines, start):
    """The indented names that the timer prints below a warning."""
    names = []
    for line in lines[start + 1:]:
        if not line.startswith((" ", "\t")):
            break
        names.append(line.strip())
    return names


def scan(path, found, clock_outputs, spare_pins):
    lines = path.read_text(errors="replace").splitlines()
    for index, line in enumerate(lines):
        for kind, patterns in PROBLEMS.items():
            if not any(re.search(pattern, line) for pattern in patterns):
                continue

            # A forwarded clock's port is the clock itself, so it has no output
            # delay. A spare flop's clock is held on a tie net, so its pins are
            # unclocked and unconstrained. Either is accepted only when the timer
            # lists every pin that it counts.
            names = listed_after(lines, index)
            accepted = set()
            if "unconstrained endpoint" in line:
                accepted = clock_outputs | spare_pins
            elif "unclocked register/latch pin" in line:
                accepted = spare_pins
            count = re.search(r"There (?:are|is) (\d+)", line)
            if names and count and int(count.group(1)) == len(names) and set(names) <= accepted:
                continue
            others = [name for name in names if name not in accepted]
            detail = f" ({', '.join(others[:5])})" if others else ""
            found.append(f"{kind}: {path}:{index + 1}: {line.strip()}{detail}")


def spare_flop_pins(path, chip):
    """Every listed pin of every spare flop of one chip, as the timer names it."""
    return {f"{flop.name}/{pin}" for flop in spares.read_chip(path, chip).spare_flops() for pin in flop.pins}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="check_setup -verbose of the placed design")
    parser.add_argument("--placement", required=True, help="check_placement report")
    parser.add_argument("--grid", required=True, help="check_power_grid report")
    parser.add_argument("--clock-outputs", nargs="*", default=[], help="output ports of forwarded clocks")
    parser.add_argument("--spares", help="spare list, whose spare flops have held clocks")
    parser.add_argument("--chip", default="sovite_txbf", help="chip section of the spare list")
    parser.add_argument("logs", nargs="+", help="logs of the flow's stages up to placement")
    args = parser.parse_args()

    files = [Path(name) for name in [args.setup, args.placement, args.grid, *args.logs]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        print("FAIL flow reports: missing " + ", ".join(missing))
        return 1

    spare_pins = set()
    if args.spares:
        try:
            spare_pins = spare_flop_pins(args.spares, args.chip)
        except spares.SpareListError as error:
            print(f"FAIL flow reports: {error}")
            return 1

    found = []
    for path in files:
        scan(path, found, set(args.clock_outputs), spare_pins)
    for line in found:
        print(line)
    if found:
        print(f"FAIL flow reports: {len(found)} problems in {len(files)} files")
        return 1
    print(f"PASS flow reports: {len(files)} files clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
