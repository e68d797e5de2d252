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
               "register_arrival_ns", "lead_ns", "input", "read_pins", "read_registers", "read_clock_arrival_ns",
               "earliest_read_register", "read_lead_min_ns", "latest_read_register", "read_lead_max_ns"]
GATE_FIELDS = ["mode", "corner", "branch", "gate", "cell", "sinks"]
PAIR_FIELDS = ["mode", "corner", "launch", "capture", "paths", "difference_min_ns", "difference_max_ns",
               "worst_launch", "worst_capture", "bound_min_ns", "bound_max_ns"]
COUNTS = ["registers", "latches", "sram_pins", "delayed_registers", "delayed_not_feeding_sram",
          "buffers", "inverters", "delay_cells", "depth"]

# A figure may be "-" only where the branch has nothing to measure it on.
NEEDS = {
    "insertion_min_ns": None, "insertion_max_ns": None, "sink_slew_ns": None, "worst_slew_ns": None,
    "register_min_ns": "registers", "register_max_ns": "registers", "register_skew_ns": "registers",
    "undelayed_skew_ns": "undelayed_registers", "delayed_min_ns": "delayed_registers", "delayed_max_ns": "delayed_registers",
    "sram_min_ns": "sram_pins", "sram_max_ns": "sram_pins", "sram_lead_min_ns": "sram_pins",
}

# Branches that every layout of the chip has, named after the wrappers of the
# clock gates and the test clock multiplexer. Each register clock gate adds its
# own. The scan clock is the whole core clock in shift mode.
BRANCHES = ["register_tree", "sram", "mod_gate", "rb_gate", "link_clk_mux"]
MODE_BRANCHES = {"func": [], "mbist": [], "shift": ["scan_clock"]}

# A side of a branch pair that ends in this suffix holds the flops behind the
# SRAM lead's delay cells.
LEAD = "+lead"

# The tree builder's skew target holds for each tree that it builds, that is every
# branch but the hand-built SRAM branch and the scan clock, which spans several trees.
NO_TARGET = {"sram", "scan_clock"}


def fail(message):
    print(f"clock_tree_table: FAIL {message}")
    sys.exit(1)


def read_csv(name, fields, mode, corner, empty=False):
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
    if not rows and not empty:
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


def read_gates(folder, mode, corner, count):
    """Clock gates of the netlist, which must be as many as synthesis made."""
    name = os.path.join(folder, f"clock_gates_{mode}_{corner}.csv")
    rows = read_csv(name, GATE_FIELDS, mode, corner, empty=True)
    if len(rows) != count:
        fail(f"{name}: clock gates in the netlist {len(rows)}, after synthesis {count}")
    gates = {}
    for row in rows:
        if row["branch"] in gates:
            fail(f"{name}: {row['gate']} and {gates[row['branch']]['gate']} both head branch {row['branch']}")
        if not row["sinks"].isdigit() or int(row["sinks"]) == 0:
            fail(f"{name}: clock gate {row['gate']} drives '{row['sinks']}' sinks")
        gates[row["branch"]] = row
    return gates


def read_session(folder, mode, corner, gate_count):
    gates = read_gates(folder, mode, corner, gate_count)
    expected = BRANCHES + MODE_BRANCHES[mode]
    expected += sorted(set(gates) - set(expected))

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
        # A branch whose registers all sit behind SRAM lead delay cells has no
        # undelayed skew to give.
        row["undelayed_registers"] = row["registers"] - row["delayed_registers"]
        if row["registers"] + row["latches"] + row["sram_pins"] == 0:
            fail(f"{name}: branch {branch} has no sinks")
        for field, count in NEEDS.items():
            if row[field] == "-" and (count is None or row[count] > 0):
                fail(f"{name}: {field} of {branch} is missing")
            row[field] = None if row[field] == "-" else number(name, row, field)
        branches[branch] = row
    for branch in expected:
        if branch not in branches:
            fail(f"{name}: no row for branch {branch}")
    for branch, gate in gates.items():
        if branches[branch]["root"] != gate["gate"]:
            fail(f"{name}: branch {branch} starts at {branches[branch]['root']}, not at its gate {gate['gate']}")

    name = os.path.join(folder, f"clock_lead_{mode}_{corner}.csv")
    leads = {}
    for row in read_csv(name, LEAD_FIELDS, mode, corner):
        for field in ("inputs", "tied", "registers", "read_pins", "read_registers"):
            if not row[field].isdigit():
                fail(f"{name}: {field} of {row['macro']} is '{row[field]}', not a count")
            row[field] = int(row[field])
        if row["read_registers"] == 0 or row["read_pins"] == 0:
            fail(f"{name}: {row['macro']} has no read registers")
        for field in ("clock_arrival_ns", "register_arrival_ns", "lead_ns", "read_clock_arrival_ns",
                      "read_lead_min_ns", "read_lead_max_ns"):
            row[field] = number(name, row, field)
        if row["read_lead_min_ns"] > row["read_lead_max_ns"]:
            fail(f"{name}: read lead of {row['macro']} runs from {row['read_lead_min_ns']} down to "
                 f"{row['read_lead_max_ns']}")
        leads[row["macro"]] = row
    lowest = min(row["lead_ns"] for row in leads.values())
    if abs(lowest - branches["sram"]["sram_lead_min_ns"]) > 1e-4:
        fail(f"{name}: lowest lead {lowest} is not the SRAM branch's {branches['sram']['sram_lead_min_ns']}")

    name = os.path.join(folder, f"clock_pairs_{mode}_{corner}.csv")
    pairs = {}
    for row in read_csv(name, PAIR_FIELDS, mode, corner):
        key = (row["launch"], row["capture"])
        if key in pairs or key[0] == key[1]:
            fail(f"{name}: pair {key[0]} to {key[1]} is not a new pair of two branches")
        for side in key:
            if side.removesuffix(LEAD) not in branches:
                fail(f"{name}: {side} is no branch of {mode} {corner}")
        if not row["paths"].isdigit() or int(row["paths"]) == 0:
            fail(f"{name}: {key[0]} to {key[1]} has '{row['paths']}' paths")
        row["paths"] = int(row["paths"])
        for field in ("difference_min_ns", "difference_max_ns", "bound_min_ns", "bound_max_ns"):
            row[field] = number(name, row, field)
        if not row["bound_min_ns"] <= row["difference_min_ns"] <= row["difference_max_ns"] <= row["bound_max_ns"]:
            fail(f"{name}: {key[0]} to {key[1]} has paths outside its branch bound")
        row["offset"] = "sram" in key or any(side.endswith(LEAD) for side in key)
        pairs[key] = row
    return {"branches": branches, "leads": leads, "gates": gates, "pairs": pairs, "expected": expected}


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


def pair_verdict(row, target):
    """Worst arrival difference of the paths found, either way, against the target."""
    if row["offset"]:
        return "lead offset", True
    if max(-row["difference_min_ns"], row["difference_max_ns"]) <= target:
        return "within", True
    return "over", False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--modes", default="func shift mbist")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--target", type=float, required=True, help="skew target of each built tree (ns)")
    parser.add_argument("--gates", type=int, required=True, help="clock gates in the synthesized netlist")
    args = parser.parse_args()
    modes, corners = args.modes.split(), args.corners.split()

    sessions = {}
    for mode in modes:
        for corner in corners:
            sessions[(mode, corner)] = read_session(args.dir, mode, corner, args.gates)
    first = sessions[(modes[0], corners[0])]["gates"]
    for (mode, corner), session in sessions.items():
        if {branch: row["gate"] for branch, row in session["gates"].items()} != \
                {branch: row["gate"] for branch, row in first.items()}:
            fail(f"the clock gates of {mode} {corner} differ from those of {modes[0]} {corners[0]}")

    with open(os.path.join(args.dir, "clock_tree.csv"), "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(FIELDS)
        for (mode, corner), session in sessions.items():
            branches = session["branches"]
            for branch in sorted(branches):
                row = branches[branch]
                writer.writerow(["-" if row[field] is None else row[field] for field in FIELDS])

    # one table a mode and corner
    text = [f"Clock tree of run {args.run}, {args.gates} clock gates. Arrivals are nominal (no OCV derate), from",
            f"the clock's rising edge at its source. Skew target {args.target:.3f} ns on the flops of each built",
            "tree and between the flops of two branches that exchange data, the flops behind the SRAM lead's",
            "delay cells left out.", "",
            "The pairs of branches come from the worst setup and the worst hold path to every register",
            "endpoint (data, scan and reset pins) in the mode. A pair whose paths are never the worst at any",
            "endpoint is not listed, and a listed pair counts only those paths. The branch bound is the least",
            "and the greatest arrival difference over every flop of the two branches, so it holds for any",
            "path between them, found or not. Lockup latches, paths between opposite clock edges and the link",
            "crossings (timed without clock latency) are left out, and paths within one branch are covered by",
            "its own skew. Pairs with the SRAM pins (sram) or with the flops behind the lead's delay cells",
            "(+lead) are the lead offset, listed but not judged.", ""]
    misses = []
    pair_misses = []
    branch_margins = []
    pair_margins = []
    for mode in modes:
        for corner in corners:
            session = sessions[(mode, corner)]
            branches = session["branches"]
            rows = []
            for branch in session["expected"] + sorted(set(branches) - set(session["expected"])):
                row = branches[branch]
                mark, good = verdict(row, args.target)
                if not good:
                    misses.append(f"{mode} {corner} {branch}: {mark}")
                margin = "-"
                if row["undelayed_skew_ns"] is not None and mark in ("within", "over"):
                    margin = args.target - row["undelayed_skew_ns"]
                    branch_margins.append((margin, f"{branch} ({mode}, {corner})"))
                    margin = ns(margin)
                delayed = "none"
                if row["delayed_registers"]:
                    delayed = (f"{row['delayed_registers']} at {ns(row['delayed_min_ns'])} "
                               f"to {ns(row['delayed_max_ns'])}")
                rows.append([branch, row["clock"], row["registers"], row["latches"], row["sram_pins"],
                             f"{ns(row['insertion_min_ns'])} to {ns(row['insertion_max_ns'])}",
                             ns(row["register_skew_ns"]), delayed, ns(row["undelayed_skew_ns"]), mark, margin,
                             ns(row["sram_lead_min_ns"]), f"{ps(row['sink_slew_ns'])} / {ps(row['worst_slew_ns'])}",
                             f"{row['buffers']} / {row['inverters']} / {row['delay_cells']}", row["depth"]])
            text.append(f"{mode}, {corner} corner")
            text.append("")
            text += table(["Branch", "Clock", "Flops", "Latches", "SRAM pins", "Insertion (ns)", "Skew (ns)",
                           "Behind delay cells (ns)", "Skew without (ns)", "Target", "Margin (ns)", "SRAM lead (ns)",
                           "Slew sinks / all (ps)", "Buf / inv / delay", "Depth"], rows)
            text.append("")

            rows = []
            for (launch, capture), row in sorted(session["pairs"].items(), key=lambda item: (item[1]["offset"], item[0])):
                mark, good = pair_verdict(row, args.target)
                if not good:
                    pair_misses.append(f"{mode} {corner} {launch} -> {capture}: {mark}")
                bound = ""
                margin = "-"
                if not row["offset"]:
                    bound = "yes" if max(-row["bound_min_ns"], row["bound_max_ns"]) <= args.target else "no"
                    margin = args.target - max(-row["difference_min_ns"], row["difference_max_ns"])
                    pair_margins.append((margin, f"{launch} to {capture} ({mode}, {corner})"))
                    margin = ns(margin)
                rows.append([launch, capture, row["paths"],
                             f"{ns(row['difference_min_ns'])} to {ns(row['difference_max_ns'])}", mark, margin,
                             f"{ns(row['bound_min_ns'])} to {ns(row['bound_max_ns'])}", bound])
            text.append(f"{mode}, {corner} corner, between branches")
            text.append("")
            text += table(["Launch", "Capture", "Paths", "Capture - launch (ns)", "Target", "Margin (ns)",
                           "Branch bound (ns)", "Bound within"], rows)
            text.append("")

    # SRAM lead of each macro
    # The lead to the access and BIST registers is the least over the checked
    # inputs, and the read lead spans the registers that the outputs reach, each
    # against the macro pin that clocks them.
    def read_lead(row):
        return f"{ns(row['read_lead_min_ns'])} to {ns(row['read_lead_max_ns'])}"

    for corner in corners:
        mode = modes[0]
        leads = sessions[(mode, corner)]["leads"]
        rows = [[macro, row["inputs"], row["tied"], row["registers"], ns(row["clock_arrival_ns"]),
                 row["earliest_register"].rsplit("/", 1)[0], ns(row["lead_ns"]), row["input"],
                 row["read_registers"], read_lead(row)]
                for macro, row in sorted(leads.items())]
        text.append(f"SRAM clock lead, {mode}, {corner} corner")
        text.append("")
        text += table(["Macro", "Checked inputs", "Tied", "Registers", "Clock (ns)", "Earliest register",
                       "Lead (ns)", "At input", "Read registers", "Read lead (ns)"], rows)
        text.append("")
        for other in modes[1:]:
            other_leads = sessions[(other, corner)]["leads"]
            for macro, row in other_leads.items():
                if macro not in leads or abs(row["lead_ns"] - leads[macro]["lead_ns"]) > 5e-4:
                    text.append(f"{other} differs for {macro}: lead {ns(row['lead_ns'])} ns")
                if macro in leads and (row["read_registers"] != leads[macro]["read_registers"] or max(
                        abs(row[field] - leads[macro][field]) for field in ("read_lead_min_ns", "read_lead_max_ns"))
                        > 5e-4):
                    text.append(f"{other} differs for {macro}: {row['read_registers']} read registers, "
                                f"read lead {read_lead(row)} ns")
        text.append("")

    # hand-off summary, the first mode in full and the others where they differ
    def summary(mode, branch):
        cells = []
        for corner in corners:
            row = sessions[(mode, corner)]["branches"][branch]
            cells += [f"{ns(row['insertion_min_ns'])} to {ns(row['insertion_max_ns'])}", ns(row["register_skew_ns"]),
                      ns(row["undelayed_skew_ns"]), ps(row["worst_slew_ns"])]
        return cells + [f"{row['buffers']} / {row['inverters']} / {row['delay_cells']}", row["depth"]]

    base = modes[0]
    rows = []
    base_expected = sessions[(base, corners[0])]["expected"]
    for mode in modes:
        for branch in sessions[(mode, corners[0])]["expected"]:
            cells = summary(mode, branch)
            if mode != base and branch in base_expected and cells == summary(base, branch):
                continue
            rows.append([branch if mode == base else f"{branch} ({mode})"] + cells)
    head = ["Branch"]
    for corner in corners:
        head += [f"Insertion {corner} (ns)", f"Skew {corner}", f"Without delay {corner}", f"Slew {corner} (ps)"]
    text.append(f"Hand-off summary, {base} mode, other modes where they differ")
    text.append("")
    text += table(head + ["Buf / inv / delay", "Depth"], rows)
    text.append("")

    # least margin to the target
    for kind, margins in (("branch", branch_margins), ("pair of branches", pair_margins)):
        if margins:
            margin, name = min(margins)
            text.append(f"Least margin of a {kind}: {ns(margin)} ns, {name}.")
    text.append("")

    if misses or pair_misses:
        text += [f"Skew target of {args.target:.3f} ns missed:"] + [f"  {miss}" for miss in misses + pair_misses]
    else:
        text.append(f"Every built tree keeps its flops within {args.target:.3f} ns once the SRAM registers "
                    "behind delay cells are left out, and so do the paths found between branches.")

    with open(os.path.join(args.dir, "clock_tree.rst"), "w") as file:
        file.write("\n".join(text) + "\n")
    print("\n".join(text))
    if misses:
        print(f"clock_tree_table: FAIL {len(misses)} branch figures miss the skew target")
    if pair_misses:
        print(f"clock_tree_table: FAIL {len(pair_misses)} branch pairs miss the skew target")
    return 1 if misses or pair_misses else 0


if __name__ == "__main__":
    sys.exit(main())
