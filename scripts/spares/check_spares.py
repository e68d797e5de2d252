#!/usr/bin/env python3
"""Compare the spare cells and revision pairs of a layout stage's DEF with the spare list."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

FIXED_STATUS = ("FIRM", "FIXED", "COVER")


def compare(chip, layout, directions):
    problems = []
    units = layout.units

    def connections(net):
        return layout.connections.get(net, [])

    def is_output(inst, pin):
        master = layout.components.get(inst, (None,))[0]
        return directions.get((master, pin)) == "OUTPUT"

    # cells, masters and sites
    for cell in chip.everything():
        found = layout.components.get(cell.name)
        if found is None:
            problems.append(f"{cell.name} ({cell.master}) is missing")
            continue
        master, status, x, y, orient = found
        if master != cell.master:
            problems.append(f"{cell.name} is {master}, listed {cell.master}")
        if x is None:
            problems.append(f"{cell.name} is unplaced")
            continue
        if (x, y, orient) != (round(cell.x * units), round(cell.y * units), cell.orient):
            problems.append(f"{cell.name} is at {x / units} {y / units} {orient}, listed {cell.x} {cell.y} {cell.orient}")
        if status not in FIXED_STATUS:
            problems.append(f"{cell.name} is {status}, not fixed")

    # listed pins
    listed = set()
    for cell in chip.everything():
        if cell.name not in layout.components:
            continue
        for pin, net in cell.pins.items():
            listed.add((cell.name, pin))
            found = layout.pin_net.get((cell.name, pin))
            if found != net:
                problems.append(f"{cell.name}/{pin} is on {found or 'no net'}, listed {net}")

    # open outputs
    for cell in chip.cells:
        for pin in spares.OUTPUTS[cell.master]:
            net = layout.pin_net.get((cell.name, pin))
            if net is not None and len(connections(net)) > 1:
                others = [f"{inst}/{name}" for inst, name in connections(net) if (inst, name) != (cell.name, pin)]
                problems.append(f"{cell.name}/{pin} drives {net} ({len(others)} pins, first {others[0]})")

    # tie nets
    for net, tie in sorted(chip.tie_nets().items()):
        pins = connections(net)
        if not pins:
            problems.append(f"tie net {net} is missing")
            continue
        strangers = [f"{inst}/{pin}" for inst, pin in pins if (inst, pin) not in listed]
        if strangers:
            problems.append(f"tie net {net} also reaches {len(strangers)} pins, first {strangers[0]}")
        loads = [pin for pin in pins if pin[0] != tie.name]
        if len(loads) > spares.TIE_FANOUT:
            problems.append(f"tie net {net} has {len(loads)} loads, at most {spares.TIE_FANOUT}")

    # revision nets
    for cell in chip.revisions:
        net = next(iter(cell.pins.values()))
        pins = connections(net)
        drivers = [f"{inst}/{pin}" for inst, pin in pins if inst != "PIN" and is_output(inst, pin)
                   and inst != cell.name]
        loads = [f"{inst}/{pin}" for inst, pin in pins if inst == "PIN" or not is_output(inst, pin)]
        if drivers:
            problems.append(f"revision net {net} has another driver {drivers[0]}")
        if cell.role == "bit" and not loads:
            problems.append(f"revision bit {cell.bit} net {net} drives nothing")
        if cell.role == "open" and loads:
            problems.append(f"revision net {net} of the open cell drives {len(loads)} pins, first {loads[0]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--chip", required=True)
    parser.add_argument("--stage", default=None, help="stage name for the messages")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    args = parser.parse_args()
    stage = args.stage or os.path.basename(args.def_file)

    try:
        chip = spares.read_chip(args.spares, args.chip)
        _, directions = spares.read_lef(args.lef)
        layout = spares.Layout(args.def_file)
    except spares.SpareListError as error:
        print(f"FAIL spares {stage}: {error}")
        return 1

    problems = compare(chip, layout, directions)
    for problem in problems:
        print(f"FAIL spares {stage}: {problem}")
    if problems:
        print(f"FAIL spares {stage}: {len(problems)} problems")
        return 1
    print(f"PASS spares {stage}: {len(chip.spares())} spare cells in {len(chip.clusters)} clusters, "
          f"{len(chip.tie_nets())} tie nets and {len(chip.revisions)} revision cells as listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
