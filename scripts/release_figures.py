#!/usr/bin/env python3
"""Release figures of one chip, from its sign-off folder and the build folder of its own checks."""

import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_modes  # noqa: E402

MODES = ("func", "shift", "mbist")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
NETS = ("VDD", "VSS")
GATE_CELL = "sg13g2_slgcp_1"
TRIGGER_PORT = "trig"
TRIGGER_ENDPOINT = re.compile(r"^u_core\.u_seq\.trig_meta_q\S*/D$")

# Release 1.2 had to bring the core power at least 20% below that of each chip's
# first released layout (hand-off results, section Power and IR). The 140 MHz grade
# came later and has no such target.
FIRST_LAYOUT = {"sovite_txbf": ("s4, release 1.0", 53.61), "sovite_txbf16": ("ds1, release 1.1", 61.63)}
POWER_CUT = 0.20


class Missing(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Missing(message)


def signed(value):
    return f"{value:+.3f}"


def read_report(folder):
    path = os.path.join(folder, "report.json")
    need(os.path.isfile(path), f"no {path}")
    with open(path) as stream:
        return json.load(stream)


def check_figure(report, check, name):
    """A figure of one sign-off check, which must have run."""
    entry = (report.get("checks") or {}).get(check)
    need(entry is not None, f"the sign-off check {check} did not run")
    need(entry.get("status") in ("pass", "fail"), f"the sign-off check {check} ended {entry.get('status')}")
    figure = (entry.get("figures") or {}).get(name)
    need(figure is not None and isinstance(figure.get("value"), (int, float)),
         f"the sign-off check {check} gives no figure {name}")
    return figure["value"], ("" if entry["status"] == "pass" else f" (check {check} FAILED)")


# sign-off timing figures

def timing_labels():
    return [f"{check} {mode} {corner}" for check in ("setup", "hold") for mode in MODES for corner in CORNERS]


def timing_rows(report, build, args):
    rows = {}
    for check in ("setup", "hold"):
        for mode in MODES:
            for corner, name in CORNERS.items():
                figure = f"{check}_slack_{mode}_{name}_ns"
                try:
                    value, mark = check_figure(report, "slack", figure)
                except Missing as error:
                    rows[f"{check} {mode} {corner}"] = (None, str(error))
                    continue
                rows[f"{check} {mode} {corner}"] = (signed(value) + mark, f"sign-off slack, {figure}")
    return rows


# clock gate enables and the trigger, from the sign-off endpoint tables

def read_endpoints(path):
    """Clock gate instances, slack rows (check, slack, endpoint, startpoint) and trigger input delays."""
    need(os.path.isfile(path), f"no {path}")
    gates, slacks, delays = set(), [], {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell" and len(fields) > 3 and fields[1] == GATE_CELL:
                gates.update(fields[3:])
            elif fields[0] == "slack" and len(fields) >= 6 and fields[2] in ("setup", "hold"):
                try:
                    value = float(fields[4])
                except ValueError:
                    raise Missing(f"{path}:{number}: slack '{fields[4]}' is not a number")
                slacks.append((fields[2], value, fields[5], fields[6] if len(fields) > 6 else ""))
            elif fields[:2] == ["sdc", "set_input_delay"] and fields[-1] == f"ports:{TRIGGER_PORT}" \
                    and "clocks:core_clk" in fields:
                for bound in ("-min", "-max"):
                    if bound in fields:
                        delays[bound] = float(fields[2])
    return gates, slacks, delays


def endpoint_tables(signoff):
    tables = {}
    for mode in MODES:
        for corner, name in CORNERS.items():
            path = os.path.join(signoff, "timing", mode, name, "sta.tsv")
            tables[(mode, corner)] = (path, *read_endpoints(path))
    return tables


def gate_labels():
    return [f"gate {check} {mode} {corner}" for check in ("setup", "hold") for mode in MODES for corner in CORNERS]


def gate_rows(report, build, args):
    rows = {}
    for (mode, corner), (path, gates, slacks, _) in args.tables.items():
        need(gates, f"{path} lists no {GATE_CELL}")
        for check in ("setup", "hold"):
            found = [(value, endpoint) for kind, value, endpoint, _ in slacks
                     if kind == check and endpoint.endswith(("/GATE", "/SCE")) and endpoint.rsplit("/", 1)[0] in gates]
            need(found, f"{path} has no {check} endpoint at a clock gate")
            value, endpoint = min(found)
            rows[f"gate {check} {mode} {corner}"] = (signed(value), f"{path}, {len(gates)} gates, worst {endpoint}")
    return rows


def trigger_labels():
    return ["trigger window"] + [f"trigger {check} {corner}" for check in ("setup", "hold") for corner in CORNERS] \
        + ["trigger setup worst", "trigger hold worst"]


def trigger_rows(report, build, args):
    rows = {}
    path, _, _, delays = args.tables[("func", "slow")]
    need("-min" in delays and "-max" in delays, f"{path} gives no min and max input delay on {TRIGGER_PORT}")
    rows["trigger window"] = (f"{delays['-max'] - delays['-min']:.2f} ns",
                              f"{path}, input delay {delays['-min']:g} to {delays['-max']:g} ns")
    worst = {}
    for check in ("setup", "hold"):
        for corner in CORNERS:
            found = []
            for mode in ("func", "mbist"):
                path, _, slacks, _ = args.tables[(mode, corner)]
                found += [(value, mode) for kind, value, endpoint, start in slacks
                          if kind == check and start == TRIGGER_PORT and TRIGGER_ENDPOINT.match(endpoint)]
                need(any(item[1] == mode for item in found), f"{path} has no {check} path from {TRIGGER_PORT}")
            value, mode = min(found)
            rows[f"trigger {check} {corner}"] = (signed(value), f"sign-off endpoint tables, {mode} {corner}, func and mbist")
            if corner != "typ":
                worst[check] = min(worst.get(check, (value, corner)), (value, corner))
        value, corner = worst[check]
        rows[f"trigger {check} worst"] = (f"{signed(value)} ({corner})", "the worse of slow and fast")
    return rows


# own checks

def sram_labels():
    return ["sram read margin least", "sram read slack least"]


def sram_rows(report, build, args):
    path = os.path.join(build, "sram-read", args.run, "sram_read.csv")
    need(os.path.isfile(path), f"no {path}")
    with open(path, newline="") as stream:
        macros = list(csv.DictReader(stream))
    need(macros, f"{path} has no rows")
    try:
        margin = min((float(row["margin_ns"]), row["macro"], row["mode"], float(row["access_derated_ns"]),
                      float(row["cycle_ns"])) for row in macros)
        slack = min((float(row["read_slack_ns"]), row["macro"], row["mode"]) for row in macros)
    except (KeyError, TypeError, ValueError) as error:
        raise Missing(f"{path} cannot be read ({error})")
    return {
        "sram read margin least": (f"{signed(margin[0])}, {margin[1]} (derated access {margin[3]:.3f}, "
                                   f"cycle {margin[4]:.3f})", f"{path}, {margin[2]}"),
        "sram read slack least": (f"{signed(slack[0])}, {slack[1]}", f"{path}, {slack[2]}"),
    }


def clock_labels():
    return ["clock worst branch", "clock worst pair"]


def clock_rows(report, build, args):
    path = os.path.join(build, "clock-tree", args.run, "clock_tree.rst")
    need(os.path.isfile(path), f"no {path}")
    with open(path) as stream:
        text = stream.read()
    target = re.search(r"Skew target ([\d.]+) ns", text)
    need(target, f"{path} names no skew target")
    target = float(target.group(1))
    verdict = " (target MISSED)" if "missed:" in text else ""
    rows = {}
    for label, kind in (("clock worst branch", "branch"), ("clock worst pair", "pair of branches")):
        found = re.search(rf"^Least margin of a {kind}: (-?[\d.]+) ns, (.+)\.$", text, re.M)
        need(found, f"{path} gives no least margin of a {kind}")
        margin = float(found.group(1))
        rows[label] = (f"{target - margin:.3f} (margin {margin:.3f}), {found.group(2)}{verdict}",
                       f"{path}, target {target:.3f}")
    return rows


def physical_labels():
    return ["utilization", "cells after synthesis", "logic cells", "cells placed", "spare cells"]


def physical_rows(report, build, args):
    utilization, mark = check_figure(report, "placement", "utilisation_pct")
    synthesized, size_mark = check_figure(report, "size", "synth_cells")
    logic, _ = check_figure(report, "size", "logic_cells")
    placed, _ = check_figure(report, "placement", "placed_cells")
    return {
        "utilization": (f"{utilization:.1f}% after routing{mark}",
                        "sign-off placement, utilisation_pct (cell and macro area over the core)"),
        "cells after synthesis": (f"{synthesized:,}{size_mark}", "sign-off size, synth_cells (every mapped instance)"),
        "logic cells": (f"{logic:,}", "sign-off size, logic_cells (buffers and ties aside)"),
        "cells placed": (f"{placed:,}", "sign-off placement, placed_cells (final DEF)"),
        "spare cells": spare_row(args.spares, report.get("name")),
    }


def spare_row(path, chip):
    try:
        return spare_count(path, chip)
    except (Missing, OSError) as error:
        return None, str(error)


def spare_count(path, chip):
    need(os.path.isfile(path), f"no {path}")
    counts = {"chip": 0, "cluster": 0, "cell": 0, "tie": 0, "revision": 0}
    with open(path) as stream:
        for line in stream:
            fields = line.split("#", 1)[0].split()
            if len(fields) >= 2 and fields[0] in counts and fields[1] == chip:
                counts[fields[0]] += 1
    need(counts["chip"] == 1, f"{path} has no section for {chip}")
    return (f"{counts['cell'] + counts['tie']:,} in {counts['cluster']} clusters, "
            f"{counts['revision']} revision cells", f"{path} (cell and tie lines)")


def power_labels():
    return ["power on the workload", "core power", "core power release 1.0", "core power target", "core power saving"]


def power_rows(report, build, args):
    total, mark = check_figure(report, "power", "power_mw")
    pads, _ = check_figure(report, "power", "pad_power_mw")
    core = total - pads
    rows = {
        "power on the workload": (f"{total:.2f} ({pads:.2f} in the pads){mark}", "sign-off power, power_mw and pad_power_mw"),
        "core power": (f"{core:.2f}", "power_mw less pad_power_mw"),
    }
    first = FIRST_LAYOUT.get(report.get("name"))
    if first is None:
        rows["core power release 1.0"] = ("none", "no earlier layout of this chip")
        rows["core power target"] = ("none", "not a target of this chip")
        rows["core power saving"] = ("none", "not a target of this chip")
        return rows
    run, base = first
    limit = (1 - POWER_CUT) * base
    rows["core power release 1.0"] = (f"{base:.2f} (run {run})", "hand-off results, section Power and IR")
    rows["core power target"] = (f"at most {limit:.2f}, {'met' if core <= limit else 'MISSED'}",
                                 f"{100 * POWER_CUT:.0f}% below {base:.2f}")
    rows["core power saving"] = (f"{100 * (1 - core / base):.1f}%", f"against run {run}")
    return rows


def ir_labels(mode):
    return [f"ir {mode} {net}" for net in NETS]


def ir_rows(mode):
    def rows(report, build, args):
        if mode == "func":
            folder = args.signoff
            drops, _ = ir_modes.from_signoff(folder, mode)
        elif mode == "mbist":
            folder = os.path.join(build, "ir-modes", "mbist")
            drops, _ = ir_modes.from_signoff(folder, mode)
        else:
            folder = os.path.join(build, "ir-modes", "shift")
            drops, _ = ir_modes.from_openroad(folder, mode)
        found = {}
        for net in NETS:
            need(net in drops, f"{mode}: no drop of {net} in {folder}")
            millivolts, percent, where = drops[net]
            found[f"ir {mode} {net}"] = (f"{millivolts:.2f} mV ({percent:.2f}%)", f"{folder}, at {where}")
        return found
    return rows


def em_labels(mode):
    return [f"em {mode}"]


def em_rows(mode):
    def rows(report, build, args):
        path = os.path.join(build, "ir-modes", f"em-{mode}.log")
        need(os.path.isfile(path), f"no {path}")
        with open(path) as stream:
            text = stream.read()
        summary = re.search(r"^em: (\d+) rows judged in (\d+) files, (\d+) over their limit, (\d+) unreadable$", text, re.M)
        need(summary, f"{path} has no summary line")
        rows_judged, files, over, unread = (int(summary.group(index)) for index in range(1, 5))
        need(rows_judged > 0 and files > 0, f"{path} judged no rows")
        need(unread == 0, f"{path} has {unread} unreadable rows")
        worst = re.findall(r"^em: worst (\S+)\s+\(\d+ rows\) .*\(([\d.]+)%\) at \(([^)]*)\)$", text, re.M)
        need(worst, f"{path} gives no worst row")
        layer, percent, place = max(worst, key=lambda item: float(item[1]))
        verdict = "no row over" if over == 0 else f"{over} rows OVER"
        return {f"em {mode}": (f"{float(percent):.1f}% ({layer}), {verdict}",
                               f"{path}, {rows_judged:,} rows in {files} files, worst at ({place})")}
    return rows


SECTIONS = [
    (timing_labels(), timing_rows),
    (gate_labels(), gate_rows),
    (trigger_labels(), trigger_rows),
    (sram_labels(), sram_rows),
    (clock_labels(), clock_rows),
    (physical_labels(), physical_rows),
    (power_labels(), power_rows),
] + [(ir_labels(mode), ir_rows(mode)) for mode in ("func", "shift", "mbist")] \
  + [(em_labels(mode), em_rows(mode)) for mode in ("func", "shift", "mbist")]


def read_before(path, chip):
    """The rows of one chip's block in the before file, label to value."""
    rows, inside = {}, False
    with open(path) as stream:
        for line in stream:
            if line.startswith("chip "):
                inside = line.split()[1] == chip
                continue
            fields = [field.strip() for field in line.split(" | ")]
            if inside and len(fields) == 3 and fields[0] != "figure":
                rows[fields[0]] = fields[1]
    if not rows:
        raise Missing(f"{path} has no rows for {chip}")
    return rows


def print_table(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]) - 1)]
    for row in rows:
        print(" | ".join(cell.ljust(width) for cell, width in zip(row, widths)) + " | " + row[-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="the folder that 'signoff run --out' wrote")
    parser.add_argument("build", help="the build folder of the own checks (make's BUILD)")
    parser.add_argument("--run", default="closing", help="run name of the clock tree and SRAM read tables")
    parser.add_argument("--spares", default="spares/spares.txt")
    parser.add_argument("--before", help="a before file, whose rows of this chip are printed beside the figures")
    args = parser.parse_args()

    try:
        report = read_report(args.signoff)
    except (Missing, OSError, ValueError) as error:
        print(f"release_figures: FAIL {error}")
        return 1
    chip = report.get("name", "?")

    # The endpoint tables are large, so they are read once for the gates and the trigger.
    try:
        args.tables = endpoint_tables(args.signoff)
        table_error = None
    except (Missing, OSError, ValueError) as error:
        args.tables, table_error = None, error

    figures, missing = {}, []
    for labels, reader in SECTIONS:
        try:
            if args.tables is None and reader in (gate_rows, trigger_rows):
                raise Missing(str(table_error))
            found = reader(report, args.build, args)
            error = None
        except (Missing, OSError, ValueError, KeyError, csv.Error, ir_modes.Unreadable) as problem:
            found, error = {}, problem
        # A section may miss single figures, which it gives as None with the reason.
        for label in labels:
            if label in found and found[label][0] is not None:
                figures[label] = found[label]
            elif label in found:
                missing.append((label, found[label][1]))
            else:
                missing.append((label, str(error) if error else "not given"))
    order = [label for labels, _ in SECTIONS for label in labels]

    print(f"chip {chip}, sign-off {report.get('verdict')}, {args.signoff}")
    if args.before:
        try:
            before = read_before(args.before, chip)
        except (Missing, OSError) as error:
            print(f"release_figures: FAIL {error}")
            return 1
        rows = [("figure", "before", "after", "source of the after figure")]
        rows += [(label, before.get(label, "NOT IN THE BEFORE FILE"), *figures.get(label, ("MISSING", "")))
                 for label in order]
        unknown = sorted(set(before) - set(order))
    else:
        rows = [("figure", "after", "source")] + [(label, *figures.get(label, ("MISSING", ""))) for label in order]
        unknown = []
    print_table(rows)

    status = 0
    if missing:
        print(f"release_figures: FAIL {len(missing)} figures not found")
        for label, reason in missing:
            print(f"  {label}: {reason}")
        status = 1
    absent = [label for label in order if args.before and label not in before]
    if unknown or absent:
        print(f"release_figures: FAIL the before file's rows differ: not printed {unknown}, not in it {absent}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
