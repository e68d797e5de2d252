#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner, read from the sign-off timing reports."""

import argparse
import json
import os
import re
import sys

MODES = ["func", "shift", "mbist"]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# a path line: fanout cap slew delay time edge description, the first three optional
STAGE = re.compile(r"^\s*(?:(\d+)\s+)?(?:([0-9.]+)\s+)?(?:(-?[0-9.]+)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)\s+\((.+)\)\s*$")
# an adjustment: delay time description
STEP = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?([A-Za-z].*?)\s*$")
TOTAL = re.compile(r"^\s*(-?[0-9.]+)\s+(data arrival time|data required time)\s*$")
SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$")
RULE = re.compile(r"^-+$")
BORROW = re.compile(r"^\S.*?\s+(-?[0-9.]+)$")
HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")


class ReportError(Exception):
    pass


def parse_path(lines, where):
    """One path of a report_checks full_clock_expanded report with cap, slew and fanout fields."""
    path = {"start": None, "end": None, "group": None, "type": None, "check": None,
            "stages": [], "steps": [], "arrival": None, "required": None, "slack": None}
    section = "head"
    for number, line in lines:
        text = line.rstrip()
        at = f"{where}:{number}"
        if not text.strip():
            continue
        if section == "head":
            if text.startswith("Startpoint: "):
                path["start"] = text.split()[1]
            elif text.startswith("Endpoint: "):
                path["end"] = text.split()[1]
                if "(" in text:
                    path["check"] = text[text.index("(") + 1:].rstrip(")")
            elif text.startswith("Path Group: "):
                path["group"] = text[len("Path Group: "):]
            elif text.startswith("Path Type: "):
                path["type"] = text[len("Path Type: "):]
            elif text.lstrip().startswith("("):
                if path["end"] is not None and path["check"] is None:
                    path["check"] = text.strip()[1:-1]
            elif HEADER.match(text):
                section = "launch"
            else:
                raise ReportError(f"{at}: unexpected line '{text}'")
            continue
        if RULE.match(text):
            continue
        if section == "done" and text == "Time Borrowing Information":
            section = "borrow"
            continue
        if section == "borrow":
            if not BORROW.match(text):
                raise ReportError(f"{at}: cannot read '{text}'")
            continue
        total = TOTAL.match(text)
        slack = SLACK.match(text)
        stage = STAGE.match(text)
        if total:
            key = "arrival" if total.group(2) == "data arrival time" else "required"
            if section == "launch" and key == "arrival":
                section = "capture"
            path[key] = float(total.group(1))
        elif slack:
            path["slack"] = float(slack.group(1))
            section = "done"
        elif stage:
            fanout, cap, slew, delay, time, edge, pin, cell = stage.groups()
            path["stages"].append({"side": section, "delay": float(delay), "time": float(time),
                                   "edge": edge, "pin": pin, "cell": cell,
                                   "cap": float(cap) if cap else None,
                                   "slew": float(slew) if slew else None})
        elif STEP.match(text):
            delay, time, what = STEP.match(text).groups()
            path["steps"].append({"side": section, "delay": float(delay), "time": float(time),
                                  "what": what})
        else:
            raise ReportError(f"{at}: cannot read '{text}'")
    for key in ("start", "end", "type", "arrival", "required", "slack"):
        if path[key] is None:
            raise ReportError(f"{where}: path ending at line {lines[-1][0]} has no {key}")
    return path


def parse_report(name):
    if not os.path.exists(name):
        raise ReportError(f"{name} is missing")
    with open(name) as file:
        lines = list(enumerate(file.read().splitlines(), 1))
    chunks, chunk = [], []
    for number, line in lines:
        if line.startswith("Startpoint: ") and chunk:
            chunks.append(chunk)
            chunk = []
        if chunk or line.strip():
            chunk.append((number, line))
    if chunk:
        chunks.append(chunk)
    if not chunks:
        raise ReportError(f"{name} holds no path")
    return [parse_path(chunk, name) for chunk in chunks]


def data_stages(path):
    """Stages from the startpoint on, with the launch clock tree left out."""
    stages = [stage for stage in path["stages"] if stage["side"] == "launch"]
    first = 0
    for index, stage in enumerate(stages):
        if stage["pin"].startswith(path["start"] + "/") or stage["pin"] == path["start"]:
            first = index
            if not stage["pin"].endswith(("/CLK", "/A_CLK", "/B_CLK")):
                break
    return stages[first:]


def clock_arrival(path, side):
    """Clock latency at the register or port that launches or captures."""
    stages = [stage for stage in path["stages"] if stage["side"] == side]
    if side == "launch":
        stages = stages[:len(stages) - len(data_stages(path))]
    if not stages:
        return None
    steps = [step for step in path["steps"] if step["side"] == side and "clock" in step["what"]
             and "edge" in step["what"]]
    edge = steps[0]["time"] if steps else 0.0
    return stages[-1]["time"] - edge


def limiter(path, hold):
    """A first statement of what sets the slack; the run record words the final one."""
    stages = data_stages(path)
    ports = "port" in (path["check"] or "") or path["start"] in PORTS or path["end"] in PORTS
    check = path["check"] or ""
    biggest = max(stages, key=lambda stage: stage["delay"]) if stages else None
    margin = [step for step in path["steps"] if re.search(r"external delay", step["what"])]
    padding = [stage for stage in stages if "dlygate" in stage["cell"]]
    if "recovery" in check or "removal" in check:
        return "reset release through the reset tree"
    if ports:
        budget = ", ".join(f"{step['what']} {abs(step['delay']):.2f} ns" for step in margin)
        if padding:
            budget += f", {len(padding)} hold delay cells {sum(stage['delay'] for stage in padding):.2f} ns"
        return f"port budget ({budget})"
    if biggest and biggest["cell"].startswith("RM_IHPSG13"):
        return f"SRAM clock-to-Q ({biggest['delay']:.2f} ns at {biggest['pin']})"
    if path["end"].startswith("u_core.u_bank") or path["end"].startswith("u_core.u_elem_table"):
        if hold:
            return "SRAM hold time against the early macro clock"
    wires = [stage for stage in stages if stage["cell"] != "out" and not stage["pin"].endswith(("/X", "/Y", "/Q", "/Q_N"))]
    if wires and max(wire["delay"] for wire in wires) > 0.3:
        return "long wire"
    if hold:
        pads = [stage for stage in stages if "dlygate" in stage["cell"]]
        if pads:
            return f"hold padding ({len(pads)} delay cells)"
        return "clock skew against a short data path"
    return f"logic depth ({len(stages)} stages)"


PORTS = set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the design")
    parser.add_argument("--run", required=True, help="name of the run, for the output")
    parser.add_argument("--out", required=True)
    parser.add_argument("--stages", type=int, default=4)
    args = parser.parse_args()

    report_json = os.path.join(args.signoff, "report.json")
    try:
        with open(report_json) as file:
            figures = json.load(file)["figures"]
    except (OSError, KeyError, ValueError) as error:
        print(f"worst_paths: FAIL {report_json}: {error}")
        return 1

    lines = [f"Worst paths of run {args.run}, from the sign-off timing reports", ""]
    rows = []
    try:
        for mode in MODES:
            for corner, full in CORNERS.items():
                folder = os.path.join(args.signoff, "timing", mode, full)
                effective = os.path.join(folder, "effective.sdc")
                PORTS.clear()
                if os.path.exists(effective):
                    with open(effective) as file:
                        PORTS.update(re.findall(r"get_ports \{?([^\s\}\]]+)", file.read()))
                for check, name, delay in (("setup", "setup.rpt", "max"), ("hold", "hold.rpt", "min")):
                    paths = [path for path in parse_report(os.path.join(folder, name)) if path["type"] == delay]
                    if not paths:
                        raise ReportError(f"{folder}/{name} holds no {delay} path")
                    worst = min(paths, key=lambda path: path["slack"])
                    key = f"{check}_slack_{mode}_{full}_ns"
                    if key not in figures:
                        raise ReportError(f"{report_json} has no figure {key}")
                    if abs(figures[key] - worst["slack"]) > 0.0005:
                        raise ReportError(f"{folder}/{name}: worst path {worst['slack']:.4f} ns is not the "
                                          f"run's {key} {figures[key]:.4f} ns, so the report misses it")
                    stages = data_stages(worst)
                    top = sorted(stages, key=lambda stage: -stage["delay"])[:args.stages]
                    launch = clock_arrival(worst, "launch")
                    capture = clock_arrival(worst, "capture")
                    reason = limiter(worst, check == "hold")
                    rows.append({"mode": mode, "corner": corner, "check": check, "slack_ns": worst["slack"],
                                 "start": worst["start"], "end": worst["end"], "group": worst["group"],
                                 "limit": reason})
                    lines.append(f"{mode} {corner} {check}: {worst['slack']:+.4f} ns, path group {worst['group']}")
                    lines.append(f"  from {worst['start']}")
                    lines.append(f"  to   {worst['end']} ({worst['check']})")
                    clocks = [f"{side} clock {value:.3f} ns" for side, value in
                              (("launch", launch), ("capture", capture)) if value is not None]
                    lines.append("  " + ", ".join(clocks + [f"{len(stages)} data stages"]))
                    for stage in top:
                        lines.append(f"    {stage['delay']:8.4f} {stage['edge']} {stage['pin']} ({stage['cell']})")
                    for step in worst["steps"]:
                        if re.search(r"library|external|uncertainty|pessimism", step["what"]):
                            lines.append(f"    {step['delay']:8.4f}   {step['what']}")
                    lines.append(f"  limited by: {reason}")
                    lines.append("")
    except ReportError as error:
        print(f"worst_paths: FAIL {error}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "worst_paths.txt"), "w") as file:
        file.write("\n".join(lines))
    with open(os.path.join(args.out, "worst_paths.csv"), "w") as file:
        file.write("mode,corner,check,slack_ns,path_group,startpoint,endpoint,limit\n")
        for row in rows:
            file.write(f"{row['mode']},{row['corner']},{row['check']},{row['slack_ns']:.4f},{row['group']},"
                       f"{row['start']},{row['end']},\"{row['limit']}\"\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
