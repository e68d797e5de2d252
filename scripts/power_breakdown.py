#!/usr/bin/env python3
"""Core power by unit, by kind and by register group, from a sign-off power run.

Reads the power check's per-instance table (power/instances.tsv) and the activity
that it was computed with (activity/activity.tcl) from one sign-off output folder,
and writes reStructuredText tables (or CSV with --csv) to standard output.

Kinds: registers (flip-flops and latches: their internal power is mostly the clock
pin), clock tree (the tree's buffers, the clock gates, dividers' muxes and the SRAM
lead delay cells), SRAMs (the macros), pads (pad cells and bond pads) and datapath
(every other cell). Units are the core's instances u_core.u_*; the banks' eight
instances count as one unit. Cells that synthesis flattened out of every unit count
as "(no unit)". A register group is a register's name without its bit indices; its
load rate is the mean toggle rate of its Q pins per core clock cycle, a lower bound
of how often it loads a new value.

Exits 1 when a file or a column is missing, when a line can't be read, or when the
table's total differs from the figure that the check gave by more than 0.1%.
"""
import argparse
import csv
import json
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^sg13g2_(s?dfr|dfr|dll|dlh|sdf|dfr)")
GATE = re.compile(r"^sg13g2_(s?lgcp)")
PAD = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad)")
SRAM = re.compile(r"^RM_IHPSG13")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def kind_of(name, cell):
    if SRAM.match(cell):
        return "SRAMs"
    if PAD.match(cell):
        return "pads"
    if GATE.match(cell):
        return "clock tree"
    if REGISTER.match(cell):
        return "registers"
    leaf = name.rsplit(".", 1)[-1]
    if leaf.startswith(("clkbuf_", "clkload", "sram_lead", "cts_")) or "u_link_clk_mux" in name:
        return "clock tree"
    return "datapath"


def unit_of(name):
    parts = name.split(".")
    if parts[0] != "u_core" or len(parts) < 3:
        return "(no unit)"
    unit = parts[1]
    unit = re.sub(r"\[\d+\]", "[*]", unit)
    return "u_core." + unit


def group_of(name):
    base = name.split("$", 1)[0]
    base = re.sub(r"\\?\[\d+\\?\]", "", base)
    return base


def read_activity(path):
    toggles = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("set "):
                # the script's closing loop, which applies the values
                if line.startswith(("foreach", "    ", "}")) or not line:
                    continue
                fail(f"{path}:{number}: unread line")
            match = pattern.match(line)
            if not match:
                fail(f"{path}:{number}: unread line")
            pin = match.group(1).replace("\\", "")
            toggles[pin] = float(match.group(2))
    if "core_clk" not in toggles:
        fail(f"{path}: no activity for core_clk")
    return toggles


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("run", help="a sign-off output folder that holds power/ and activity/")
    parser.add_argument("--groups", type=int, default=40, help="register groups to list")
    parser.add_argument("--csv", help="also write every register group to this CSV file")
    args = parser.parse_args()

    table = f"{args.run}/power/instances.tsv"
    try:
        report = json.load(open(f"{args.run}/report.json"))
        figures = report["checks"]["power"]["figures"]
        total_mw = figures["power_mw"]["value"]
        pad_mw = figures["pad_power_mw"]["value"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"{args.run}/report.json: no power figures ({error})")
    toggles = read_activity(f"{args.run}/activity/activity.tcl")
    cycle_rate = toggles["core_clk"] / 2.0

    by_kind = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    count_kind = defaultdict(int)
    groups = defaultdict(lambda: {"flops": 0, "mw": 0.0, "q": 0.0, "unit": ""})
    total = 0.0
    try:
        rows = csv.DictReader(open(table), delimiter="\t")
        for column in ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"):
            if column not in (rows.fieldnames or []):
                fail(f"{table}: no column {column}")
        for row in rows:
            name, cell = row["instance"], row["cell"]
            power = float(row["total_w"]) * 1e3
            total += power
            kind = kind_of(name, cell)
            by_kind[kind] += power
            count_kind[kind] += 1
            if kind != "pads":
                by_unit[unit_of(name)][kind] += power
            if kind == "registers":
                group = groups[group_of(name)]
                group["flops"] += 1
                group["mw"] += power
                group["unit"] = unit_of(name)
                q = toggles.get(f"{name}.Q")
                if q is None:
                    fail(f"no activity for {name}.Q")
                group["q"] += q / cycle_rate
    except (OSError, ValueError) as error:
        fail(f"{table}: {error}")
    if abs(total - total_mw) > 1e-3 * total_mw:
        fail(f"table sums to {total:.3f} mW, the check gave {total_mw:.3f} mW")

    core = total - by_kind["pads"]
    print(f"Total {total:.2f} mW, pads {by_kind['pads']:.2f} mW (check's pad figure {pad_mw:.2f} mW),"
          f" core {total_mw - pad_mw:.2f} mW\n")
    kinds = ["registers", "clock tree", "SRAMs", "datapath"]
    print("By kind\n")
    print("==============  =========  ======  ======")
    print("Kind            Instances  mW      Core %")
    print("==============  =========  ======  ======")
    for kind in kinds:
        print(f"{kind:<14}  {count_kind[kind]:>9,}  {by_kind[kind]:>6.2f}  {100 * by_kind[kind] / core:>5.1f}%")
    print("==============  =========  ======  ======\n")
    print("By unit\n")
    print("========================  =========  ==========  =====  ========  ======")
    print("Unit                      Registers  Clock tree  SRAMs  Datapath  Total")
    print("========================  =========  ==========  =====  ========  ======")
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        parts = by_unit[unit]
        print(f"{unit:<24}  {parts['registers']:>9.2f}  {parts['clock tree']:>10.2f}  {parts['SRAMs']:>5.2f}"
              f"  {parts['datapath']:>8.2f}  {sum(parts.values()):>6.2f}")
    print("========================  =========  ==========  =====  ========  ======\n")
    print(f"Register groups, the {args.groups} of most power\n")
    print("==================================================  =====  ======  =========")
    print("Register group                                      Flops  mW      Load rate")
    print("==================================================  =====  ======  =========")
    ranked = sorted(groups.items(), key=lambda item: -item[1]["mw"])
    for name, group in ranked[: args.groups]:
        rate = group["q"] / group["flops"]
        print(f"{name[:50]:<50}  {group['flops']:>5}  {group['mw']:>6.3f}  {rate:>9.4f}")
    print("==================================================  =====  ======  =========")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["group", "unit", "flops", "mw", "load_rate"])
            for name, group in ranked:
                writer.writerow([name, group["unit"], group["flops"], f"{group['mw']:.4f}",
                                 f"{group['q'] / group['flops']:.5f}"])


if __name__ == "__main__":
    main()
