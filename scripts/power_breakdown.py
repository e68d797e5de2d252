#!/usr/bin/env python3
"""Core power by unit, by kind and by register group, from a sign-off power run.

Reads the power check's per-instance table (power/instances.tsv) and the activity
that it was computed with (activity/activity.tcl) from one sign-off output folder,
and writes reStructuredText tables to standard output (every register group also
to a CSV file with --csv). With --netlist (the layout's Verilog), each clock tree
cell's power is shared among the units of the registers below it, in proportion
to their count; without it the tree counts as "(no unit)".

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


def tree_shares(path):
    """Units of the register clock pins below each clock tree cell, from a netlist."""
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)$")
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    drivers, loads = {}, defaultdict(list)
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    for line in handle:
        if current is None:
            match = instance.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            current = [match.group(1), match.group(2).lstrip("\\"), match.group(3)]
        else:
            current[2] += line
        if ";" in line:
            cell, name, text = current
            current = None
            for port, net in pin.findall(text):
                net = net.strip()
                if port in ("X", "Y", "GCLK", "Q"):
                    drivers[net] = (name, cell)
                elif port in ("A", "CLK"):
                    loads[name].append((port, net))
    handle.close()
    if not drivers:
        fail(f"{path}: no cells read")
    shares = defaultdict(lambda: defaultdict(int))
    paths = {}
    for name, pins in loads.items():
        clock = [net for port, net in pins if port == "CLK"]
        if not clock:
            continue
        unit = unit_of(name)
        net = clock[0]
        seen = 0
        paths[name] = []
        while net in drivers and seen < 64:
            driver, cell = drivers[net]
            if not re.match(r"^sg13g2_(buf|inv|dlygate|slgcp|lgcp)", cell) or driver.startswith("u_pad"):
                break
            shares[driver][unit] += 1
            paths[name].append(driver)
            inputs = [n for p, n in loads.get(driver, []) if p in ("A", "CLK")]
            if not inputs:
                break
            net = inputs[0]
            seen += 1
    return shares, paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("run", help="a sign-off output folder that holds power/ and activity/")
    parser.add_argument("--groups", type=int, default=40, help="register groups to list")
    parser.add_argument("--csv", help="also write every register group to this CSV file")
    parser.add_argument("--netlist", help="the layout's Verilog, to share the clock tree among units")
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
    shares, paths = tree_shares(args.netlist) if args.netlist else ({}, {})
    tree_power = {}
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
            if kind == "clock tree":
                tree_power[name] = power
            if kind == "clock tree" and name in shares:
                sinks = shares[name]
                count = sum(sinks.values())
                for unit, number in sinks.items():
                    by_unit[unit][kind] += power * number / count
            elif kind != "pads":
                by_unit[unit_of(name)][kind] += power
            if kind == "registers":
                group = groups[group_of(name)]
                group["flops"] += 1
                group["mw"] += power
                group["members"] = group.get("members", []) + [name]
                group["unit"] = unit_of(name)
                q = toggles.get(f"{name}.Q")
                if q is None:
                    fail(f"no activity for {name}.Q")
                group["q"] += q / cycle_rate
    except (OSError, ValueError) as error:
        fail(f"{table}: {error}")
    if abs(total - total_mw) > 1e-3 * total_mw:
        fail(f"table sums to {total:.3f} mW, the check gave {total_mw:.3f} mW")

    for group in groups.values():
        group["tree"] = 0.0
        for name in group.get("members", []):
            for driver in paths.get(name, []):
                count = sum(shares[driver].values())
                group["tree"] += tree_power.get(driver, 0.0) / count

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
    rule = "==================================================  =====  ======  ======  =========="
    print(rule)
    print("Register group                                      Flops  mW      + tree  Load rate")
    print(rule)
    ranked = sorted(groups.items(), key=lambda item: -(item[1]["mw"] + item[1]["tree"]))
    for name, group in ranked[: args.groups]:
        rate = group["q"] / group["flops"]
        print(f"{name[:50]:<50}  {group['flops']:>5}  {group['mw']:>6.3f}  {group['mw'] + group['tree']:>6.3f}"
              f"  {rate:>10.4f}")
    print(rule)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["group", "unit", "flops", "mw", "tree_mw", "load_rate"])
            for name, group in ranked:
                writer.writerow([name, group["unit"], group["flops"], f"{group['mw']:.4f}", f"{group['tree']:.4f}",
                                 f"{group['q'] / group['flops']:.5f}"])


if __name__ == "__main__":
    main()
