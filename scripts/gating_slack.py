#!/usr/bin/env python3
"""Worst setup and hold slack at the clock gates' enable pins, per mode and corner.

Reads the per-endpoint slack tables (timing/MODE/CORNER/sta.tsv) of a sign-off run.
A gate endpoint is the GATE or SCE pin of a clock gate cell that the table lists
under "cell sg13g2_slgcp_1". Exits 1 when a mode or corner is missing, a table has
no gate endpoint, a line can't be read, or any gate slack is negative.
"""
import argparse
import os
import sys

MODES = ["func", "shift", "mbist"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def fail(message):
    print(f"gating_slack: FAIL {message}")
    sys.exit(1)


def read_table(path):
    gates, slacks = set(), {"setup": [], "hold": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read ({error})")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "cell" and len(fields) > 3 and fields[1] == "sg13g2_slgcp_1":
            gates.update(fields[3:])
        elif fields[0] == "slack" and len(fields) >= 6 and fields[2] in ("setup", "hold"):
            try:
                value = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[4]}' is not a number")
            slacks[fields[2]].append((value, fields[5], fields[6] if len(fields) > 6 else ""))
    if not gates:
        fail(f"{path} lists no clock gate")
    found = {}
    for check, rows in slacks.items():
        at_gates = [row for row in rows if row[1].rsplit("/", 1)[0] in gates and row[1].endswith(("/GATE", "/SCE"))]
        if not at_gates:
            fail(f"{path} has no {check} endpoint at a clock gate")
        found[check] = min(at_gates)
        found[check + "_count"] = len(at_gates)
    return len(gates), found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("timing", help="a sign-off run's timing folder")
    args = parser.parse_args()
    negative = 0
    print("=====  ===============  =====  ============  ============  ==============================================")
    print("Mode   Corner           Gates  Setup (ns)    Hold (ns)     Worst hold endpoint")
    print("=====  ===============  =====  ============  ============  ==============================================")
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.timing, mode, corner, "sta.tsv")
            gates, found = read_table(path)
            setup, hold = found["setup"], found["hold"]
            negative += (setup[0] < 0) + (hold[0] < 0)
            print(f"{mode:<5}  {corner:<15}  {gates:>5}  {setup[0]:>+12.3f}  {hold[0]:>+12.3f}  {hold[1]}")
    print("=====  ===============  =====  ============  ============  ==============================================")
    if negative:
        fail(f"{negative} mode and corner figures are negative")
    print("gating_slack: every gate enable meets setup and hold in every mode at every corner")


if __name__ == "__main__":
    main()
