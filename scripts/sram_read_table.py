#!/usr/bin/env python3
"""SRAM read table of one layout from the sessions of scripts/sram_read.tcl."""

import argparse
import csv
import os
import sys

FIELDS = ["mode", "macro", "master", "clock_pin", "clock", "period_ns", "setup_uncertainty_ns", "clock_slew_ns",
          "worst_output", "access_ns", "access_derated_ns", "read_registers", "worst_register", "read_slack_ns"]
NUMBERS = ["period_ns", "setup_uncertainty_ns", "clock_slew_ns", "access_ns", "access_derated_ns", "read_slack_ns"]


def fail(message):
    print(f"sram_read_table: FAIL {message}")
    sys.exit(1)


def read_session(folder, mode):
    name = os.path.join(folder, f"sram_read_{mode}.csv")
    if not os.path.exists(name):
        fail(f"{name} is missing")
    try:
        with open(name, newline="") as file:
            reader = csv.DictReader(file)
            if reader.fieldnames != FIELDS:
                fail(f"{name}: header {reader.fieldnames} is not {FIELDS}")
            rows = list(reader)
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        fail(f"{name} cannot be read ({error})")
    macros = {}
    for row in rows:
        if None in row or None in row.values():
            fail(f"{name}: row {row} does not have {len(FIELDS)} fields")
        if row["mode"] != mode:
            fail(f"{name}: row of {row['mode']} in the session of {mode}")
        if row["macro"] in macros:
            fail(f"{name}: macro {row['macro']} twice")
        for field in NUMBERS:
            try:
                row[field] = float(row[field])
            except ValueError:
                fail(f"{name}: {field} of {row['macro']} is '{row[field]}', not a number")
        if not row["read_registers"].isdigit() or int(row["read_registers"]) == 0:
            fail(f"{name}: {row['macro']} has '{row['read_registers']}' read registers")
        row["read_registers"] = int(row["read_registers"])
        macros[row["macro"]] = row
    return macros


def table(head, rows):
    """reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(head, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(head, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--chip", required=True)
    parser.add_argument("--modes", default="func mbist")
    parser.add_argument("--derate", type=float, required=True, help="late OCV derate of the constraints")
    parser.add_argument("--macros", required=True, help="MASTER=COUNT for every kind of macro")
    args = parser.parse_args()
    modes = args.modes.split()

    expected = {}
    for item in args.macros.split():
        master, _, count = item.partition("=")
        if not count.isdigit():
            fail(f"--macros: '{item}' is not MASTER=COUNT")
        expected[master] = int(count)

    sessions = {mode: read_session(args.dir, mode) for mode in modes}
    for mode, macros in sessions.items():
        for master, count in expected.items():
            found = sum(row["master"] == master for row in macros.values())
            if found != count:
                fail(f"{mode} has {found} of the {count} macros {master}")
        others = sorted({row["master"] for row in macros.values()} - set(expected))
        if others:
            fail(f"{mode} has macros of {', '.join(others)}, which are not expected")

    # judgements
    # The access is judged against one cycle of the macro's own clock less the
    # setup uncertainty, whatever lead the read register has.
    late_reads = []
    short_slack = []
    for mode, macros in sessions.items():
        for macro, row in macros.items():
            if row["access_derated_ns"] < row["access_ns"] * args.derate - 0.0005:
                fail(f"{mode} {macro}: access {row['access_derated_ns']:.4f} ns is not derated by {args.derate} "
                     f"from {row['access_ns']:.4f} ns")
            row["cycle_ns"] = row["period_ns"] - row["setup_uncertainty_ns"]
            row["margin_ns"] = row["cycle_ns"] - row["access_derated_ns"]
            if row["margin_ns"] < 0:
                late_reads.append(f"{mode} {macro}")
            if row["read_slack_ns"] < 0:
                short_slack.append(f"{mode} {macro}")

    with open(os.path.join(args.dir, "sram_read.csv"), "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(FIELDS + ["cycle_ns", "margin_ns"])
        for mode, macros in sessions.items():
            for macro in sorted(macros):
                row = macros[macro]
                writer.writerow([f"{row[field]:.4f}" if isinstance(row[field], float) else row[field]
                                 for field in FIELDS + ["cycle_ns", "margin_ns"]])

    text = [f"SRAM reads of {args.chip} at the slow corner. The access is the Liberty arc from the macro's clock",
            f"pin to its latest output at that pin's load and the clock pin's slew, derated by {args.derate}, and",
            "must fit in one core period less the setup uncertainty. The read path runs from the macro's clock",
            "pin through its outputs to the read registers.", ""]
    for mode, macros in sessions.items():
        rows = []
        for macro in sorted(macros):
            row = macros[macro]
            rows.append([macro, row["master"].removeprefix("RM_IHPSG13_1P_").removesuffix("_c2_bm_bist"),
                         f"{row['clock_slew_ns'] * 1000:.0f}", row["worst_output"], f"{row['access_ns']:.3f}",
                         f"{row['access_derated_ns']:.3f}", f"{row['cycle_ns']:.3f}", f"{row['margin_ns']:+.3f}",
                         row["read_registers"], f"{row['read_slack_ns']:+.3f}"])
        first = next(iter(macros.values()))
        text.append(f"{mode}, {first['clock']} at {first['period_ns']:.2f} ns, "
                    f"setup uncertainty {first['setup_uncertainty_ns']:.2f} ns")
        text.append("")
        text += table(["Macro", "Size", "Clock slew (ps)", "Latest output", "Access (ns)", "Derated (ns)",
                       "Cycle (ns)", "Margin (ns)", "Read registers", "Read slack (ns)"], rows)
        text.append("")

    if late_reads or short_slack:
        text += ["Failed:"] + [f"  {item}: access beyond one macro cycle" for item in late_reads] \
            + [f"  {item}: read path below zero slack" for item in short_slack]
    else:
        text.append("Every macro completes its read within one macro cycle, and every read path meets setup.")
    with open(os.path.join(args.dir, "sram_read.txt"), "w") as file:
        file.write("\n".join(text) + "\n")
    print("\n".join(text))

    if late_reads:
        print(f"sram_read_table: FAIL {len(late_reads)} macros read beyond one macro cycle")
    if short_slack:
        print(f"sram_read_table: FAIL {len(short_slack)} read paths below zero slack")
    return 1 if late_reads or short_slack else 0


if __name__ == "__main__":
    sys.exit(main())
