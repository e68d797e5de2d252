#!/usr/bin/env python3
"""Clock tree tables of one layout from the sessions of scripts/clock_tree.tcl, with the register skew target."""

import argparse
import csv
import os
import sys

FIELDS = ["mode", "corner", "branch", "clock", "root", "registers", "latches", "sram_pins",
          "insertion_min_ns", "insertion_max_ns", "register_min_ns", "register_max_ns", "register_skew_ns",
          "earliest_register", "latest_register", "delayed_registers", "delayed_not_feeding_sram",
          "delayed_min_ns", "delayed_max_ns", "undelayed_skew_ns", "sram_min_ns", "sram_max_ns",
          "sram_lead_min_ns", "lead_macro", "sink_slew_ns", "worst_slew_ns", "worst_slew_pin",
          "buffers", "inverters", "delay_cells", "depth"]
LEAD_FIELDS = ["mode", "corner", "macro", "inputs", "tied", "registers", "clock_arrival_ns", "earliest_register",
               "register_arrival_ns", "lead_ns", "input"]
COUNTS = ["registers", "latches", "sram_pins", "delayed_registers", "delayed_not_feeding_sram",
          "buffers", "inverters", "delay_cells", "depth"]

# A figure may be "-" only where the branch has nothing to measure it on.
NEEDS = {
    "insertion_min_ns": None, "insertion_max_ns": None, "sink_slew_ns": None, "worst_slew_ns": None,
    "register_min_ns": "registers", "register_max_ns": "registers", "register_skew_ns": "registers",
    "undelayed_skew_ns": "registers", "delayed_min_ns": "delayed_registers", "delayed_max_ns": "delayed_registers",
    "sram_min_ns": "sram_pins", "sram_max_ns": "sram_pins", "sram_lead_min_ns": "sram_pins",
}

# Branches that every layout of the chip has, named after the wrappers of the
# clock gates and the test clock multiplexer. The scan clock is the whole core
# clock in shift mode.
BRANCHES = ["register_tree", "sram", "mod_gate", "rb_gate", "link_clk_mux"]
EXPECTED = {"func": BRANCHES, "mbist": BRANCHES, "shift": BRANCHES + ["scan_clock"]}

# The tree builder's skew target holds for each tree that it builds, that is every
# branch but the hand-built SRAM branch and the scan clock, which spans several trees.
NO_TARGET = {"sram", "scan_clock"}


def fail(message):
    print(f"clock_tree_table: FAIL {message}")
    sys.exit(1)


def read_csv(name, fields, mode, corner):
    if not os.path.exists(name):
        fail(f"{name} is missing")
    try:
        with open(name, newline="") as file:
            reader = csv.DictReader(file)
            if reader.fieldnames != fields:
                fail(f"{name}: header {reader.fieldnames} is not {fields}")
            rows = list(reader)
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        fail(f"{name} cannot be read ({error})")
    if not rows:
        fail(f"{name} has no rows")
    for row in rows:
        if None in row or None in row.values():
            fail(f"{name}: row {row} does not have {len(fields)} fields")
        if (row["mode"], row["corner"]) != (mode, corner):
            fail(f"{name}: row of {row['mode']} {row['corner']} in the session of {mode} {corner}")
    return rows


def number(name, row, field):
    try:
        return float(row[field])
    except ValueError:
        fail(f"{name}: {field} of {row.get('branch', row.get('macro'))} is '{row[field]}', not a number")


def read_session(folder, mode, corner):
    name = os.path.join(folder, f"clock_tree_{mode}_{corner}.csv")
    branches = {}
    for row in read_csv(name, FIELDS, mode, corner):
        branch = row["branch"]
        if branch in branches:
            fail(f"{name}: branch {branch} twice")
        for field in COUNTS:
            if not row[field].isdigit():
                fail(f"{name}: {field} of {branch} is '{row[field]}', not a count")
            row[field] = int(row[field])
        if row["registers"] + row["latches"] + row["sram_pins"] == 0:
            fail(f"{name}: branch {branch} has no sinks")
        for field, count in NEEDS.items():
            if row[field] == "-" and (count is None or row[count] > 0):
                fail(f"{name}: {field} of {branch} is missing")
            row[field] = None if row[field] == "-" else number(name, row, field)
        branches[branch] = row
    for branch in EXPECTED[mode]:
        if branch not in branches:
            fail(f"{name}: no row for branch {branch}")

    name = os.path.join(folder, f"clock_lead_{mode}_{corner}.csv")
    leads = {}
    for row in read_csv(name, LEAD_FIELDS, mode, corner):
        for field in ("inputs", "tied", "registers"):
            if not row[field].isdigit():
                fail(f"{name}: {field} of {row['macro']} is '{row[field]}', not a count")
            row[field] = int(row[field])
        for field in ("clock_arrival_ns", "register_arrival_ns", "lead_ns"):
            row[field] = number(name, row, field)
        leads[row["macro"]] = row
    lowest = min(row["lead_ns"] for row in leads.values())
    if abs(lowest - branches["sram"]["sram_lead_min_ns"]) > 1e-4:
        fail(f"{name}: lowest lead {lowest} is not the SRAM branch's {branches['sram']['sram_lead_min_ns']}")
    return branches, leads


def ns(value):
    return "n/a" if value is None else f"{value:.3f}"


def ps(value):
    return f"{value * 1000:.0f}"


def table(head, rows):
    """reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(head, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(head, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def verdict(row, target):
    """Skew of the branch against the target, with the reason where none applies."""
    if row["branch"] in NO_TARGET:
        return "no target", True
    if row["registers"] == 0:
        return "no flops", True
    if row["delayed_not_feeding_sram"]:
        return f"{row['delayed_not_feeding_sram']} delayed flops feed no SRAM", False
    if row["undelayed_skew_ns"] is None:
        return "all flops delayed", True
    if row["undelayed_skew_ns"] <= target:
        return "within", True
    return "over", False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--modes", default="func shift mbist")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--target", type=float, required=True, help="skew target of each built tree (ns)")
    args = parser.parse_args()
    modes, corners = args.modes.split(), args.corners.split()

    sessions = {}
    for mode in modes:
        for corner in corners:
            sessions[(mode, corner)] = read_session(args.dir, mode, corner)

    with open(os.path.join(args.dir, "clock_tree.csv"), "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(FIELDS)
        for (mode, corner), (branches, _) in sessions.items():
            for branch in sorted(branches):
                row = branches[branch]
                writer.writerow(["-" if row[field] is None else row[field] for field in FIELDS])

    # one table a mode and corner
    text = [f"Clock tree of run {args.run}. Arrivals are nominal (no OCV derate), from the clock's rising",
            f"edge at its source. Skew target {args.target:.3f} ns on the flops of each built tree, the flops",
            "behind the SRAM lead's delay cells left out.", ""]
    misses = []
    for mode in modes:
        for corner in corners:
            branches, _ = sessions[(mode, corner)]
            rows = []
            for branch in EXPECTED[mode] + sorted(set(branches) - set(EXPECTED[mode])):
                row = branches[branch]
                mark, good = verdict(row, args.target)
                if not good:
                    misses.append(f"{mode} {corner} {branch}: {mark}")
                delayed = "none"
                if row["delayed_registers"]:
                    delayed = (f"{row['delayed_registers']} at {ns(row['delayed_min_ns'])} "
                               f"to {ns(row['delayed_max_ns'])}")
                rows.append([branch, row["clock"], row["registers"], row["latches"], row["sram_pins"],
                             f"{ns(row['insertion_min_ns'])} to {ns(row['insertion_max_ns'])}",
                             ns(row["register_skew_ns"]), delayed, ns(row["undelayed_skew_ns"]), mark,
                             ns(row["sram_lead_min_ns"]), f"{ps(row['sink_slew_ns'])} / {ps(row['worst_slew_ns'])}",
                             f"{row['buffers']} / {row['inverters']} / {row['delay_cells']}", row["depth"]])
            text.append(f"{mode}, {corner} corner")
            text.append("")
            text += table(["Branch", "Clock", "Flops", "Latches", "SRAM pins", "Insertion (ns)", "Skew (ns)",
                           "Behind delay cells (ns)", "Skew without (ns)", "Target", "SRAM lead (ns)",
                           "Slew sinks / all (ps)", "Buf / inv / delay", "Depth"], rows)
            text.append("")

    # SRAM lead of each macro
    for corner in corners:
        mode = modes[0]
        _, leads = sessions[(mode, corner)]
        rows = [[macro, row["inputs"], row["tied"], row["registers"], ns(row["clock_arrival_ns"]),
                 row["earliest_register"].rsplit("/", 1)[0], ns(row["lead_ns"]), row["input"]]
                for macro, row in sorted(leads.items())]
        text.append(f"SRAM clock lead, {mode}, {corner} corner")
        text.append("")
        text += table(["Macro", "Checked inputs", "Tied", "Registers", "Clock (ns)", "Earliest register",
                       "Lead (ns)", "At input"], rows)
        text.append("")
        for other in modes[1:]:
            _, other_leads = sessions[(other, corner)]
            for macro, row in other_leads.items():
                if macro not in leads or abs(row["lead_ns"] - leads[macro]["lead_ns"]) > 5e-4:
                    text.append(f"{other} differs for {macro}: lead {ns(row['lead_ns'])} ns")
        text.append("")

    # hand-off summary, the first mode in full and the others where they differ
    def summary(mode, branch):
        cells = []
        for corner in corners:
            row = sessions[(mode, corner)][0][branch]
            cells += [f"{ns(row['insertion_min_ns'])} to {ns(row['insertion_max_ns'])}", ns(row["register_skew_ns"]),
                      ns(row["undelayed_skew_ns"]), ps(row["worst_slew_ns"])]
        return cells + [f"{row['buffers']} / {row['inverters']} / {row['delay_cells']}", row["depth"]]

    base = modes[0]
    rows = []
    for mode in modes:
        for branch in EXPECTED[mode]:
            cells = summary(mode, branch)
            if mode != base and branch in EXPECTED[base] and cells == summary(base, branch):
                continue
            rows.append([branch if mode == base else f"{branch} ({mode})"] + cells)
    head = ["Branch"]
    for corner in corners:
        head += [f"Insertion {corner} (ns)", f"Skew {corner}", f"Without delay {corner}", f"Slew {corner} (ps)"]
    text.append(f"Hand-off summary, {base} mode, other modes where they differ")
    text.append("")
    text += table(head + ["Buf / inv / delay", "Depth"], rows)
    text.append("")

    if misses:
        text += [f"Skew target of {args.target:.3f} ns missed:"] + [f"  {miss}" for miss in misses]
    else:
        text.append(f"Every built tree keeps its flops within {args.target:.3f} ns once the SRAM registers "
                    "behind delay cells are left out.")

    with open(os.path.join(args.dir, "clock_tree.rst"), "w") as file:
        file.write("\n".join(text) + "\n")
    print("\n".join(text))
    if misses:
        print(f"clock_tree_table: FAIL {len(misses)} branch figures miss the skew target")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
