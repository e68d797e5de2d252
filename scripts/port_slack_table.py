#!/usr/bin/env python3
"""Port group slack table from the sessions of scripts/port_slack.tcl, and its agreement with sign-off."""

import argparse
import csv
import os
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
FIELDS = ["mode", "corner", "load", "check", "group", "slack_ns", "endpoints", "startpoint", "endpoint"]

# groups of each mode, as the session script defines them
GROUPS = {
    "func": ["link", "trig", "elem_out", "rb_data", "elem_clk", "rb_clk"],
    "mbist": ["link", "trig", "elem_out", "rb_data", "elem_clk", "rb_clk"],
    "shift": ["link", "trig", "elem_out", "elem_clk", "rb_data", "rb_clk", "scan_in", "scan_out",
              "scan_en", "rst_n"],
}
# In func and mbist these two rows are the forwarded clock's arrival at its port, not a slack.
ARRIVALS = {"func": {"elem_clk", "rb_clk"}, "mbist": {"elem_clk", "rb_clk"}}

PORTS = {
    "link": lambda port: port.startswith("link_data[") or port == "link_valid",
    "trig": lambda port: port == "trig",
    "elem_out": lambda port: port.startswith("elem_out["),
    "elem_clk": lambda port: port == "elem_clk",
    "rb_data": lambda port: port.startswith("rb_data["),
    "rb_clk": lambda port: port == "rb_clk",
    "scan_in": lambda port: port.startswith("link_data["),
    "scan_out": lambda port: port in {f"elem_out[{bit}]" for bit in range(8)},
    "scan_en": lambda port: port == "scan_en",
    "rst_n": lambda port: port == "rst_n",
}
OUTPUTS = {"elem_out", "elem_clk", "rb_data", "rb_clk", "scan_out"}


def fail(message):
    print(f"port_slack_table: FAIL {message}")
    sys.exit(1)


def read_sessions(folder, modes, corners, loads):
    rows = {}
    for mode in modes:
        for corner in corners:
            for load in loads:
                name = os.path.join(folder, f"port_slack_{mode}_{corner}_{load}.csv")
                if not os.path.exists(name):
                    fail(f"{name} is missing")
                with open(name) as file:
                    reader = csv.DictReader(file)
                    if reader.fieldnames != FIELDS:
                        fail(f"{name}: header {reader.fieldnames} is not {FIELDS}")
                    for line in reader:
                        try:
                            float(line["slack_ns"])
                            int(line["endpoints"])
                        except ValueError:
                            fail(f"{name}: cannot read row {line}")
                        key = (line["mode"], line["corner"], line["load"], line["check"], line["group"])
                        if key[:3] != (mode, corner, load):
                            fail(f"{name}: row {key} belongs to another session")
                        rows[key] = line
                for group in GROUPS[mode]:
                    for check in ("setup", "hold"):
                        if (mode, corner, load, check, group) not in rows:
                            fail(f"{name}: no {check} row for group {group}")
    return rows


def signoff_worst(signoff, mode, corner, check, group):
    """Worst slack of the group among the endpoints that the sign-off run lists, or None."""
    name = os.path.join(signoff, "timing", mode, CORNERS[corner], "sta.tsv")
    if not os.path.exists(name):
        fail(f"{name} is missing")
    side = "max" if check == "setup" else "min"
    worst = None
    with open(name) as file:
        for line in file:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                fail(f"{name}: cannot read '{line.strip()}'")
            if fields[1] != side:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{name}: cannot read '{line.strip()}'")
            port = fields[5] if group in OUTPUTS else fields[6]
            if group in OUTPUTS and not fields[2].startswith("output"):
                continue
            if PORTS[group](port) and (worst is None or slack < worst):
                worst = slack
    return worst


def signoff_endpoint(signoff, mode, corner, check, endpoint):
    """(slack, startpoint) that the sign-off run lists for one endpoint, or None."""
    name = os.path.join(signoff, "timing", mode, CORNERS[corner], "sta.tsv")
    side = "max" if check == "setup" else "min"
    with open(name) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) >= 7 and fields[1] == side and fields[5] == endpoint:
                return float(fields[4]), fields[6]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--modes", default="func shift mbist")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--loads", default="board pad")
    parser.add_argument("--signoff", help="sign-off output folder to compare the board-load slacks with")
    parser.add_argument("--tolerance", type=float, default=0.005)
    args = parser.parse_args()
    modes, corners, loads = args.modes.split(), args.corners.split(), args.loads.split()
    rows = read_sessions(args.dir, modes, corners, loads)

    with open(os.path.join(args.dir, "port_slack.csv"), "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=FIELDS)
        writer.writeheader()
        for key in sorted(rows):
            writer.writerow(rows[key])

    text = [f"Port group slack (ns) of run {args.run}; loads: " + ", ".join(loads), ""]
    head = f"{'group':18s}" + "".join(f" {check + ' ' + load:>14s}" for check in ("setup", "hold") for load in loads)
    worst = {}
    for mode in modes:
        for corner in corners:
            text.append(f"{mode} {corner}")
            text.append(head)
            for group in GROUPS[mode]:
                label = group + (" arrival" if group in ARRIVALS.get(mode, set()) else "")
                cells = []
                for check in ("setup", "hold"):
                    for load in loads:
                        value = float(rows[(mode, corner, load, check, group)]["slack_ns"])
                        cells.append(f" {value:14.4f}")
                        if group not in ARRIVALS.get(mode, set()):
                            if (load, check) not in worst or value < worst[(load, check)][0]:
                                worst[(load, check)] = (value, mode, corner, group)
                text.append(f"{label:18s}" + "".join(cells))
            text.append("")
    for (load, check), (value, mode, corner, group) in sorted(worst.items()):
        text.append(f"worst {check} with load {load}: {value:.4f} ns, {group} in {mode} at {corner}")

    status = 0
    if args.signoff:
        text += ["", f"Board-load slacks against the sign-off run's endpoint table (tolerance {args.tolerance} ns)"]
        compared = 0
        largest = 0.0
        for mode in modes:
            for corner in corners:
                for check in ("setup", "hold"):
                    for group in GROUPS[mode]:
                        if group in ARRIVALS.get(mode, set()):
                            continue
                        own = float(rows[(mode, corner, "board", check, group)]["slack_ns"])
                        theirs = signoff_worst(args.signoff, mode, corner, check, group)
                        if theirs is None:
                            text.append(f"  {mode} {corner} {check} {group}: own {own:.4f}, not in the sign-off table")
                            continue
                        compared += 1
                        difference = own - theirs
                        mark = "" if abs(difference) <= args.tolerance else "  OVER TOLERANCE"
                        # The sign-off table keeps one startpoint an endpoint. Where our worst
                        # endpoint is listed there under a startpoint outside the group, at no
                        # more slack than ours, the group's own path is simply not in that table.
                        endpoint = rows[(mode, corner, "board", check, group)]["endpoint"]
                        listed = signoff_endpoint(args.signoff, mode, corner, check, endpoint)
                        if mark and difference < 0 and listed and not PORTS[group](listed[1]) \
                                and listed[0] <= own + args.tolerance:
                            mark = f"  (endpoint listed from {listed[1]} at {listed[0]:.4f})"
                        else:
                            largest = max(largest, abs(difference))
                        text.append(f"  {mode} {corner} {check} {group}: own {own:.4f}, sign-off {theirs:.4f}, "
                                    f"difference {difference * 1000:+.1f} ps{mark}")
                        if "OVER" in mark:
                            status = 1
        if compared == 0:
            text.append("  nothing compared")
            status = 1
        text.append(f"  {compared} figures compared, largest difference {largest * 1000:.1f} ps")

    with open(os.path.join(args.dir, "port_slack.txt"), "w") as file:
        file.write("\n".join(text) + "\n")
    print("\n".join(text))
    if status:
        print("port_slack_table: FAIL the board-load slacks do not agree with sign-off")
    return status


if __name__ == "__main__":
    sys.exit(main())
