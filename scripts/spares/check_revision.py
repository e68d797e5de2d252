#!/usr/bin/env python3
"""Hold every metal revision bit of a netlist to its own cell pair and to the REVISION read data."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

REPEATERS = ("sg13g2_buf_", "sg13g2_dlygate")
READ_DATA = "u_core.u_cfg.rd_data"
DEPTH = 12

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name).strip()


class Netlist:
    def __init__(self, path):
        try:
            text = open(path, errors="replace").read()
        except OSError as error:
            raise spares.SpareListError(f"cannot read {path}: {error}") from None
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.cells = {}
        self.pins = defaultdict(list)
        self.assigns = []
        module_count = 0
        for statement in text.split(";"):
            body = statement.strip()
            if not body:
                continue
            if body.startswith("module"):
                module_count += 1
                continue
            if body.startswith(("input", "output", "wire", "inout", "endmodule", "reg", "supply")):
                continue
            if body.startswith("assign"):
                match = re.fullmatch(rf"assign\s+({NAME})\s*=\s*(\S+(?:\s*\[\d+\])?)\s*", body, re.S)
                if not match:
                    raise spares.SpareListError(f"{path}: cannot read: {body[:80]}")
                self.assigns.append((clean(match.group(1)), clean(match.group(2))))
                continue
            match = re.match(rf"(\S+)\s+({NAME})\s*\((.*)\)\s*$", body, re.S)
            if not match:
                raise spares.SpareListError(f"{path}: cannot read: {body[:80]}")
            master, name, ports = match.group(1), clean(match.group(2)), match.group(3)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", ports):
                if net:
                    connections[pin] = clean(net)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                self.pins[net].append((name, pin))
        if module_count != 1:
            raise spares.SpareListError(f"{path}: expected one flat module, found {module_count}")


def check(netlist, chip, directions, layout):
    problems = []

    def is_output(master, pin):
        return directions.get((master, pin)) == "OUTPUT"

    def drivers(net):
        found = [f"{name}/{pin}" for name, pin in netlist.pins.get(net, [])
                 if is_output(netlist.cells[name][0], pin)]
        found += [f"assign {source}" for target, source in netlist.assigns if target == net]
        return found

    def loads(net):
        found = [(name, pin) for name, pin in netlist.pins.get(net, [])
                 if not is_output(netlist.cells[name][0], pin)]
        return found

    def alias_targets(net):
        return [target for target, source in netlist.assigns if source == net]

    def reaches_read_data(start, bit):
        """Forward search from the bit net: a gate input, then the D pin of rd_data[bit]."""
        target = re.compile(re.escape(f"{READ_DATA}[{bit}]") + r"(?!\d)")
        frontier = [(start, False, 0)]
        seen = set()
        while frontier:
            net, through_gate, depth = frontier.pop(0)
            if (net, through_gate) in seen or depth > DEPTH:
                continue
            seen.add((net, through_gate))
            for alias in alias_targets(net):
                frontier.append((alias, through_gate, depth))
            for name, pin in loads(net):
                master, connections = netlist.cells[name]
                outputs = [connections[out] for out in connections if is_output(master, out)]
                if pin == "D" and (target.match(name) or any(target.fullmatch(out) for out in outputs)):
                    if through_gate:
                        return True
                    continue
                gate = not master.startswith(REPEATERS)
                for out in outputs:
                    frontier.append((out, through_gate or gate, depth + 1))
        return False

    for bit in range(spares.REVISION_BITS):
        pair = {cell.role: cell for cell in chip.revisions if cell.bit == bit}
        for role in ("bit", "open"):
            cell = pair[role]
            found = netlist.cells.get(cell.name)
            if found is None:
                problems.append(f"bit {bit}: {role} cell {cell.name} ({cell.master}) is not in the netlist")
            elif found[0] != cell.master:
                problems.append(f"bit {bit}: {cell.name} is {found[0]}, listed {cell.master}")
            if layout is not None:
                placed = layout.components.get(cell.name)
                site = (round(cell.x * layout.units), round(cell.y * layout.units), cell.orient)
                if placed is None or (placed[2], placed[3], placed[4]) != site:
                    problems.append(f"bit {bit}: {cell.name} is not at its listed site {cell.x} {cell.y} {cell.orient}")

        bit_cell = pair["bit"]
        pin, net = next(iter(bit_cell.pins.items()))
        found = netlist.cells.get(bit_cell.name)
        if found is not None and found[1].get(pin) != net:
            problems.append(f"bit {bit}: {bit_cell.name}/{pin} is on {found[1].get(pin) or 'no net'}, not the bit net {net}")
        sources = drivers(net)
        if sources != [f"{bit_cell.name}/{pin}"]:
            problems.append(f"bit {bit}: net {net} is driven by {sources or 'nothing'}, want {bit_cell.name}/{pin} alone")
        if not reaches_read_data(net, bit):
            problems.append(f"bit {bit}: net {net} reaches no gate input on the way to {READ_DATA}[{bit}] "
                            f"within {DEPTH} cells")

        open_cell = pair["open"]
        open_pin, open_net = next(iter(open_cell.pins.items()))
        found = netlist.cells.get(open_cell.name)
        if found is not None and found[1].get(open_pin) not in (None, open_net):
            problems.append(f"bit {bit}: {open_cell.name}/{open_pin} is on {found[1].get(open_pin)}, listed {open_net}")
        if found is not None and found[1].get(open_pin) == net:
            problems.append(f"bit {bit}: both cells of the pair drive {net}")
        if loads(open_net) or alias_targets(open_net):
            problems.append(f"bit {bit}: net {open_net} of the open cell has loads")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--chip", required=True)
    parser.add_argument("--def", dest="def_file", help="layout whose revision cells must stand at their sites")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    args = parser.parse_args()

    try:
        chip = spares.read_chip(args.spares, args.chip)
        _, directions = spares.read_lef(args.lef)
        netlist = Netlist(args.netlist)
        layout = spares.Layout(args.def_file, nets=False) if args.def_file else None
    except spares.SpareListError as error:
        print(f"FAIL revision: {error}")
        return 1

    problems = check(netlist, chip, directions, layout)
    for problem in problems:
        print(f"FAIL revision: {problem}")
    if problems:
        return 1
    print(f"PASS revision: {spares.REVISION_BITS} bits of {args.chip} each driven by its own pair's "
          f"{'tie-low' if all(cell.master == 'sg13g2_tielo' for cell in chip.revisions if cell.role == 'bit') else 'listed'} "
          f"cell into {READ_DATA}" + (", every pair at its site" if layout else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
