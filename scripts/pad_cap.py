#!/usr/bin/env python3
"""Capacitance of the bond pad and of the pad cells' pad nets, extracted by Magic."""

import argparse
import os
import re
import subprocess
import sys

# cell, GDS below $FLOW_HOME/platforms/ihp-sg13g2/gds, node to read
CELLS = [
    ("bondpad_70x70", "bondpad_70x70.gds", None),
    ("sg13g2_IOPadOut30mA", "sg13g2_io.gds", "pad"),
    ("sg13g2_IOPadIn", "sg13g2_io.gds", "pad"),
]

CAP = re.compile(r"^C\S*\s+(\S+)\s+(\S+)\s+([0-9.eE+-]+)([fpa]?)\s*(\*\*FLOATING)?\s*$")
SCALE = {"a": 1e-6, "f": 1e-3, "p": 1.0, "": 1e12}


def fail(message):
    print(f"pad_cap: FAIL {message}")
    sys.exit(1)


def node_cap(spice, node):
    """Sum of every capacitor on the node, in pF; the bond pad has a single node."""
    total = 0.0
    found = 0
    with open(spice) as file:
        for line in file:
            if not line.startswith("C"):
                continue
            match = CAP.match(line.strip())
            if not match:
                fail(f"{spice}: cannot read '{line.strip()}'")
            first, second, value, unit = match.group(1, 2, 3, 4)
            if node is None or node in (first, second):
                total += float(value) * SCALE[unit]
                found += 1
    if not found:
        fail(f"{spice}: no capacitor on node {node or 'of the cell'}")
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    gds_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/gds")
    magicrc = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/magic/ihp-sg13g2.magicrc")
    os.makedirs(args.out, exist_ok=True)

    results = []
    for cell, gds, node in CELLS:
        script = os.path.join(args.out, f"{cell}.tcl")
        with open(script, "w") as file:
            file.write(f"gds read {os.path.join(gds_dir, gds)}\n")
            file.write(f"load {cell}\nselect top cell\nextract all\n")
            file.write(f"ext2spice cthresh 0\next2spice -o {cell}.spice\nquit -noprompt\n")
        spice = os.path.join(args.out, f"{cell}.spice")
        if os.path.exists(spice):
            os.remove(spice)
        with open(os.path.join(args.out, f"{cell}.log"), "w") as log:
            run = subprocess.run(["magic", "-dnull", "-noconsole", "-rcfile", magicrc, f"{cell}.tcl"],
                                 cwd=args.out, stdout=log, stderr=subprocess.STDOUT, timeout=1200)
        if run.returncode != 0 or not os.path.exists(spice):
            fail(f"Magic did not extract {cell} (see {args.out}/{cell}.log)")
        results.append((cell, node or "all", node_cap(spice, node)))

    for cell, node, value in results:
        print(f"{cell:24s} {node:5s} {value:.4f} pF")


if __name__ == "__main__":
    main()
