#!/usr/bin/env python3
"""Static IR drop of VDD and VSS in each mode (func, mbist, shift), against the specification's limit."""

import argparse
import csv
import json
import os
import re
import sys
import tomllib

MODES = ("func", "mbist", "shift")
NETS = ("VDD", "VSS")
SUPPLY_V = 1.2
WORKLOADS = {"func": "workload", "mbist": "mbist"}


class Unreadable(Exception):
    pass


def source_points(config, net):
    """The net's power.sources, from the configuration or a file that it includes."""
    with open(config, "rb") as stream:
        settings = tomllib.load(stream)
    points = settings.get("power", {}).get("sources", {}).get(net)
    included = settings.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        points = points or source_points(path, net)
    return points


def sources(config, net):
    points = source_points(config, net)
    if not points:
        raise Unreadable(f"{config} gives no power.sources for {net}")
    return "\n".join(f"{layer} {x} {y}" for layer, x, y in points)


def mbist_config(window_log, output, run, config, period_ns):
    """Per-mode configuration: the main one, with power taken in mbist over one whole MBIST run."""
    windows = {}
    with open(window_log) as stream:
        for line in stream:
            found = re.match(r"MBIST_WINDOW (\d+) ([\d.]+) ([\d.]+)$", line.strip())
            if found:
                windows[int(found.group(1))] = (float(found.group(2)), float(found.group(3)))
    if run not in windows:
        raise Unreadable(f"{window_log} has no complete MBIST run {run}")
    start, end = windows[run]
    if period_ns <= 0:
        raise Unreadable(f"core period {period_ns} ns is not positive")
    cycles = (end - start) / period_ns
    if not 9400 < cycles < 12900:
        raise Unreadable(f"MBIST run {run} lasts {end - start:.0f} ns ({cycles:.0f} cycles of {period_ns} ns), "
                         "not one run of about 10,300 cycles")
    with open(output, "w") as stream:
        stream.write(f"# written by scripts/ir_modes.py from {window_log}\n"
                     f'include = "{config}"\n\n'
                     "[power]\n"
                     'mode = "mbist"\n'
                     'workload = "test=mbist"\n'
                     f"from_ns = {start:.3f}\n"
                     f"to_ns = {end:.3f}\n")
    print(f"mbist window: run {run} of the bench's mbist run, {start:.3f} to {end:.3f} ns")


def power_split(path):
    """Total, macro and pad power in mW from the sign-off run's instance table."""
    totals = {"all": 0.0, "macros": 0.0, "pads": 0.0}
    with open(path, newline="") as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        for row in rows:
            try:
                watts = float(row["total_w"])
                cell = row["cell"]
            except (KeyError, TypeError, ValueError):
                raise Unreadable(f"{path}: unreadable row {row}")
            totals["all"] += 1e3 * watts
            if cell.startswith("RM_IHPSG13_"):
                totals["macros"] += 1e3 * watts
            elif cell.startswith("sg13g2_IOPad"):
                totals["pads"] += 1e3 * watts
    if totals["all"] <= 0:
        raise Unreadable(f"{path} holds no power")
    return totals


def from_signoff(folder, mode):
    """{net: (mV, %, where)} and a note, from one sign-off run's folder."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Unreadable(f"{mode}: no {path}")
    with open(path) as stream:
        report = json.load(stream)
    ir = (report.get("checks") or {}).get("ir")
    if not ir or ir.get("status") not in ("pass", "fail"):
        raise Unreadable(f"{mode}: the ir check did not run in {path} ({(ir or {}).get('status')})")

    # the workload run and window that gave the activity
    path = os.path.join(folder, "activity", "run.log.cmd")
    if not os.path.isfile(path):
        raise Unreadable(f"{mode}: no {path}")
    with open(path) as stream:
        command = stream.read()
    if f" +test={WORKLOADS[mode]} " not in command:
        raise Unreadable(f"{mode}: the activity of {folder} is not from the run test={WORKLOADS[mode]}")
    window = re.search(r"\+so_from_ns=([\d.]+) \+so_to_ns=([\d.]+)", command)
    if mode == "mbist" and not window:
        raise Unreadable(f"{mode}: the activity of {folder} is not taken over an MBIST window")

    # The BIST enable register held at 1 is what tells mbist's SDC from func's.
    path = os.path.join(folder, "power", "mode.sdc")
    if not os.path.isfile(path):
        raise Unreadable(f"{mode}: no {path}")
    with open(path) as stream:
        held = re.search(r"^set_case_analysis 1 \[get_pins", stream.read(), re.M) is not None
    if held != (mode == "mbist"):
        raise Unreadable(f"{mode}: {path} is not the {mode} SDC")

    power = power_split(os.path.join(folder, "power", "instances.tsv"))
    layout = next((name for name in report.get("inputs", {}) if name.endswith(".def")), None)
    if layout is None:
        with open(os.path.join(folder, "layout", "export.tcl")) as stream:
            found = re.search(r"(/\S*?\.def)\b", stream.read())
        layout = found.group(1) if found else "an unnamed DEF"
    note = (f"run test={WORKLOADS[mode]}"
            + (f" from {float(window.group(1)):.0f} to {float(window.group(2)):.0f} ns" if window else "")
            + f", {power['all']:.2f} mW of which macros {power['macros']:.2f} and pads {power['pads']:.2f}, {layout}")

    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        text = item.get("text", "")
        found = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (.+)$", text)
        if not found:
            raise Unreadable(f"{mode}: unreadable ir item {name} in {folder}: {text!r}")
        drops[name[5:]] = (float(found.group(2)), float(found.group(1)), found.group(3))
    return drops, note


def worst_pin(path, net):
    """Drop and place of the cell or macro pin farthest from its rail, from a voltage file.

    The pad ring's own cells are passed over: their power is zeroed, so they only show
    the voltage of the pad ring's rail."""
    worst = None
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Unreadable(f"{path} is not a voltage file")
        for row in rows:
            try:
                instance, _, _, x, y, volts = row
                if instance.startswith(("u_pad_", "IO_")):
                    continue
                drop = SUPPLY_V - float(volts) if net == "VDD" else float(volts)
            except ValueError:
                raise Unreadable(f"{path}: unreadable row {','.join(row)}")
            if worst is None or drop > worst[0]:
                worst = (drop, f"{instance} ({x}, {y})")
    if worst is None:
        raise Unreadable(f"{path} holds no pins")
    return worst


def from_openroad(folder, mode):
    """{net: (mV, %, where)} and a note, from the layout tool's logs, one a net."""
    drops, watts, layouts = {}, [], set()
    for net in NETS:
        path = os.path.join(folder, f"{net}.log")
        if not os.path.isfile(path):
            continue
        with open(path) as stream:
            text = stream.read()
        if f"IR_MODES done {net}" not in text:
            raise Unreadable(f"{mode}: {path} did not finish")
        layout = re.search(r"^IR_MODES layout (\S+)$", text, re.M)
        if not layout:
            raise Unreadable(f"{mode}: {path} names no layout")
        layouts.add(layout.group(1))
        block = re.search(r"Net\s+: (\S+)\n.*?Total power\s+: (\S+) W\n.*?Supply voltage\s+: (\S+) V\n"
                          r".*?Worstcase IR drop: (\S+) V\n\s*Percentage drop\s+: (\S+) %", text, re.S)
        if not block or block.group(1) != net:
            raise Unreadable(f"{mode}: no IR report for {net} in {path}")
        try:
            power, supply, drop, _ = (float(block.group(index)) for index in range(2, 6))
        except ValueError:
            raise Unreadable(f"{mode}: unreadable IR report for {net} in {path}")
        if abs(supply - (SUPPLY_V if net == "VDD" else 0.0)) > 1e-6 or power <= 0:
            raise Unreadable(f"{mode}: {path} solved {net} at {supply} V with {power} W")

        # The solver's worst node may lie on a wire, so the worst pin can only be as bad.
        pin_drop, where = worst_pin(os.path.join(folder, f"{net}.voltage.csv"), net)
        if pin_drop > drop + 1e-5:
            raise Unreadable(f"{mode}: {net} pin {where} drops {pin_drop} V, beyond the reported {drop} V")
        if not os.path.isfile(os.path.join(folder, f"{net}.current.csv")):
            raise Unreadable(f"{mode}: no {net}.current.csv in {folder}")
        drops[net] = (1e3 * drop, 100 * drop / SUPPLY_V, where)
        watts.append(f"{net} {1e3 * power:.2f} mW")
    return drops, "layout tool, " + ", ".join(watts + sorted(layouts))


def report(args):
    with open(args.limits, "rb") as stream:
        limit = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
    if limit is None:
        raise Unreadable(f"{args.limits} has no ir_drop_pct")

    rows, problems = [], []
    for mode in MODES:
        folder = getattr(args, mode)
        try:
            reader = from_openroad if mode == "shift" else from_signoff
            drops, note = reader(folder, mode)
            missing = [net for net in NETS if net not in drops]
            if missing:
                raise Unreadable(f"{mode}: no result for {', '.join(missing)} in {folder}")
        except (Unreadable, OSError, json.JSONDecodeError) as error:
            problems.append(f"FAIL ir_modes: {error}")
            continue
        print(f"ir_modes: {mode:5s} {note}")
        for net in NETS:
            millivolts, percent, where = drops[net]
            verdict = "pass" if percent <= limit else "FAIL"
            rows.append((mode, net, millivolts, percent, verdict, where))

    print(f"{'mode':6s} {'net':4s} {'drop mV':>8s} {'drop %':>7s}  limit {limit:g} %")
    for mode, net, millivolts, percent, verdict, where in rows:
        print(f"{mode:6s} {net:4s} {millivolts:8.2f} {percent:7.3f}  {verdict}  {where}")
    for line in problems:
        print(line)
    failed = problems or any(row[4] != "pass" for row in rows)
    print("FAIL ir_modes" if failed else "PASS ir_modes")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("sources", help="print a net's power.sources for scripts/ir_modes.tcl")
    command.add_argument("config")
    command.add_argument("net")
    command = commands.add_parser("mbist-config", help="write the mbist configuration from the window log")
    command.add_argument("window_log")
    command.add_argument("output")
    command.add_argument("--run", type=int, default=1)
    command.add_argument("--config", default="signoff/sovite_txbf.toml")
    command.add_argument("--period", type=float, required=True, help="core clock period of the bench run (ns)")
    command = commands.add_parser("report", help="judge every mode and rail")
    command.add_argument("--limits", default="signoff/sovite_txbf.limits.toml")
    for mode in MODES:
        command.add_argument(f"--{mode}", required=True)
    args = parser.parse_args()

    try:
        if args.command == "sources":
            print(sources(args.config, args.net))
        elif args.command == "mbist-config":
            mbist_config(args.window_log, args.output, args.run, args.config, args.period)
        else:
            return report(args)
    except (Unreadable, OSError) as error:
        print(f"FAIL ir_modes: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
