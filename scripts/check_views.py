#!/usr/bin/env python3
"""Compare the pins of the LEF abstract and of each Liberty view with the ports of the final netlist."""

import argparse
import re
import sys
from collections import defaultdict

DIRECTIONS = {"input", "output", "inout"}
BIT = re.compile(r"^(.+)\[(\d+)\]$")


class Unreadable(Exception):
    pass


class Port:
    def __init__(self, direction, indices=None):
        self.direction = direction
        self.indices = indices

    def shape(self):
        if self.indices is None:
            return "scalar"
        return f"[{max(self.indices)}:{min(self.indices)}]"


def describe(port):
    return f"{port.direction} {port.shape()}"


def bits_to_ports(bits, where):
    """Fold single-bit pins (name[3]) into buses; every bit of a bus must share its direction."""
    ports = {}
    buses = defaultdict(dict)
    for name, direction in bits.items():
        match = BIT.match(name)
        if match:
            buses[match.group(1)][int(match.group(2))] = direction
        else:
            ports[name] = Port(direction)
    for name, members in buses.items():
        if name in ports:
            raise Unreadable(f"{where}: {name} is both a scalar pin and a bus")
        directions = set(members.values())
        if len(directions) != 1:
            ports[name] = Port("mixed(" + ",".join(sorted(directions)) + ")", set(members))
        else:
            ports[name] = Port(directions.pop(), set(members))
    return ports


# netlist

def read_netlist(path, top):
    with open(path, errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {match.group(1): match.start() for match in re.finditer(r"\bmodule\s+\\?(\S+?)\s*[(#;]", text)}
    if top is None:
        if len(modules) != 1:
            raise Unreadable(f"{path}: {len(modules)} modules and no --top to choose one")
        top = next(iter(modules))
    if top not in modules:
        raise Unreadable(f"{path}: no module {top}")
    start = modules[top]
    end = text.find("endmodule", start)
    if end < 0:
        raise Unreadable(f"{path}: module {top} has no endmodule")
    body = text[start:end]

    header = re.match(r"module\s+\S+?\s*\((.*?)\)\s*;", body, re.S)
    if not header:
        raise Unreadable(f"{path}: cannot read the port list of {top}")
    listed = [re.sub(r"^\\|\s+$", "", name.strip()) for name in header.group(1).split(",") if name.strip()]
    if any(re.search(r"\b(input|output|inout)\b", name) for name in listed):
        raise Unreadable(f"{path}: ANSI port declarations in {top} are not read")

    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)
    for direction, msb, lsb, names in declaration.findall(body[header.end():]):
        for name in names.split(","):
            name = re.sub(r"^\\", "", name.strip())
            if not name:
                continue
            if name in ports:
                raise Unreadable(f"{path}: port {name} is declared twice")
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports[name] = Port(direction, set(range(low, high + 1)))
            else:
                ports[name] = Port(direction)
    undeclared = [name for name in listed if name not in ports]
    unlisted = [name for name in ports if name not in listed]
    if undeclared or unlisted:
        raise Unreadable(f"{path}: ports without a declaration {undeclared}, declarations off the port list {unlisted}")
    return top, ports


# LEF

def read_lef(path, top):
    macros = {}
    macro = pin = None
    in_port = False
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro, pin = words[1], None
                macros[macro] = {}
            elif macro is None:
                continue
            elif keyword == "PIN":
                pin = words[1]
                macros[macro][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and keyword == "PORT":
                in_port = True
            elif keyword == "END":
                if len(words) == 1 or words[1] == ";":
                    in_port = False
                elif words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
            elif pin and not in_port and keyword == "DIRECTION":
                macros[macro][pin]["direction"] = words[1].lower()
            elif pin and not in_port and keyword == "USE":
                macros[macro][pin]["use"] = words[1].upper()
    if top is None and len(macros) == 1:
        top = next(iter(macros))
    if top not in macros:
        raise Unreadable(f"{path}: no MACRO {top} (found {sorted(macros)})")
    pins = macros[top]
    undirected = [name for name, pin in pins.items() if pin["direction"] not in DIRECTIONS]
    if undirected:
        raise Unreadable(f"{path}: pins without a direction {undirected}")
    signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin["use"].lower() for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    return bits_to_ports(signals, path), supplies


# Liberty

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!$/]+|\S', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    with open(path, errors="replace") as handle:
        text = re.sub(r"\\\s*\n", " ", handle.read())
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*")]
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise Unreadable(f"{path}: expected '{token}', found '{found}' at token {position}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        expect(")")
        return values

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            keyword = tokens[position]
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    value.append(unquote(tokens[position]))
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes[keyword] = " ".join(value)
            elif tokens[position] == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(keyword, values)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise Unreadable(f"{path}: cannot read the statement at '{keyword} {tokens[position]}'")

    root = Group("file", [])
    body(root)
    if position != len(tokens):
        raise Unreadable(f"{path}: unbalanced braces near token {position}")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def read_liberty(path, top):
    library = parse_liberty(path)
    cells = library.children("cell")
    if top is None and len(cells) == 1:
        top = cells[0].name()
    matching = [cell for cell in cells if cell.name() == top]
    if len(matching) != 1:
        raise Unreadable(f"{path}: no cell {top} (found {[cell.name() for cell in cells]})")
    cell = matching[0]
    types = {group.name(): group.attributes for group in library.children("type")}

    ports = {}
    for pin in cell.children("pin"):
        direction = pin.attributes.get("direction")
        if direction not in DIRECTIONS:
            raise Unreadable(f"{path}: pin {pin.name()} has no direction")
        if BIT.match(pin.name()):
            raise Unreadable(f"{path}: bit pin {pin.name()} stands outside a bus")
        ports[pin.name()] = Port(direction)
    for bus in cell.children("bus"):
        name = bus.name()
        kind = types.get(bus.attributes.get("bus_type"))
        if kind is None:
            raise Unreadable(f"{path}: bus {name} has no type")
        try:
            first, last, width = int(kind["bit_from"]), int(kind["bit_to"]), int(kind["bit_width"])
        except (KeyError, ValueError):
            raise Unreadable(f"{path}: type {bus.attributes.get('bus_type')} of bus {name} has no range")
        low, high = sorted((first, last))
        indices = set(range(low, high + 1))
        direction = bus.attributes.get("direction")
        directions = {direction} if direction else set()
        members = set()
        for pin in bus.children("pin"):
            match = BIT.match(pin.name())
            if not match or match.group(1) != name:
                raise Unreadable(f"{path}: pin {pin.name()} in bus {name}")
            members.add(int(match.group(2)))
            if "direction" in pin.attributes:
                directions.add(pin.attributes["direction"])
        if width != len(indices) or (members and members != indices):
            raise Unreadable(f"{path}: bus {name} has bits {sorted(members)} against its type's range {first} to {last}, width {width}")
        if len(directions) != 1 or not directions <= DIRECTIONS:
            ports[name] = Port("mixed(" + ",".join(sorted(map(str, directions))) + ")", indices)
        else:
            ports[name] = Port(directions.pop(), indices)
    supplies = {}
    for pg_pin in cell.children("pg_pin"):
        kind = pg_pin.attributes.get("pg_type", "")
        supplies[pg_pin.name()] = "power" if kind.endswith("power") else "ground" if kind.endswith("ground") else kind
    return ports, supplies


# comparison

failures = []


def report(item, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def compare(view, ports, reference):
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    report(f"{view} port names", not missing and not extra,
           f"{len(ports)} ports" + (f", missing {missing}" if missing else "") + (f", extra {extra}" if extra else ""))
    differ = []
    for name in sorted(set(ports) & set(reference)):
        if describe(ports[name]) != describe(reference[name]):
            differ.append(f"{name} is {describe(ports[name])}, netlist {describe(reference[name])}")
    report(f"{view} directions and widths", not differ,
           f"{len(set(ports) & set(reference)) - len(differ)} ports agree" + (f"; {differ}" if differ else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[], required=True)
    parser.add_argument("--top", help="top module, LEF macro and Liberty cell; default the netlist's only module")
    args = parser.parse_args()

    try:
        top, reference = read_netlist(args.netlist, args.top)
        if not reference:
            raise Unreadable(f"{args.netlist}: module {top} has no ports")
        lef_ports, lef_supplies = read_lef(args.lef, top)
        views = [(args.lef, lef_ports)]
        supplies = [(args.lef, lef_supplies)]
        for path in args.liberty:
            liberty_ports, liberty_supplies = read_liberty(path, top)
            views.append((path, liberty_ports))
            supplies.append((path, liberty_supplies))
    except (OSError, Unreadable) as error:
        print(f"FAIL views check: cannot read the views: {error}")
        return 2

    print(f"views of {top} against {args.netlist}: " +
          ", ".join(f"{name} {describe(port)}" for name, port in sorted(reference.items())))
    for view, ports in views:
        compare(view, ports, reference)

    # The netlist carries no supply ports, so the views are held to each other.
    first_view, first = supplies[0]
    report(f"{first_view} supply pins", bool(first), f"{sorted(first.items())}")
    for view, pins in supplies[1:]:
        report(f"{view} supply pins", pins == first,
               f"{sorted(pins.items())}" + ("" if pins == first else f", {first_view} has {sorted(first.items())}"))

    print(f"{len(failures)} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
