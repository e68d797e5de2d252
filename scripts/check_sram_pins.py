#!/usr/bin/env python3
"""Lists every cell between an SRAM's functional pins and their registers in a netlist."""

import argparse
import glob
import os
import re
import sys

FUNCTIONAL_INPUTS = re.compile(r"^A_(ADDR|DIN|BM|MEN|WEN|REN)(\[\d+\])?$")
READ_DATA = re.compile(r"^A_DOUT(\[\d+\])?$")
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
FLOP_OUTPUTS = {"Q", "Q_N"}
FLOP_DATA = {"D"}


def read_directions(paths):
    directions = {}
    for path in paths:
        cell = None
        pending = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match and cell:
                    pending = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pending:
                    directions[cell].setdefault(pending, match.group(1))
                    pending = None
    return directions


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[(){},.;=\[\]:]")


def tokens(text):
    for match in TOKEN.finditer(text):
        yield re.sub(r"\s+", "", match.group(0)) if not match.group(0).startswith("\\") else match.group(0)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def parse_netlist(path, known_cells):
    text = strip_comments(open(path).read())
    words = list(tokens(text))
    instances = []
    aliases = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word == "assign":
            left = net_name(words[index + 1])
            right = net_name(words[index + 3])
            aliases[left] = right
            index += 5
            continue
        if word in known_cells and index + 2 < len(words) and words[index + 2] == "(":
            master = word
            name = net_name(words[index + 1])
            index += 3
            pins = {}
            while words[index] != ";":
                if words[index] == ".":
                    pin = words[index + 1]
                    index += 3
                    nets = []
                    depth = 1
                    while depth:
                        token = words[index]
                        if token == "(":
                            depth += 1
                        elif token == ")":
                            depth -= 1
                        elif token not in ("{", "}", ","):
                            nets.append(net_name(token))
                        index += 1
                    pins[pin] = nets
                else:
                    index += 1
            instances.append((master, name, pins))
        index += 1
    return instances, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[])
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    libs = args.lib or (
        glob.glob(f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
        + glob.glob(f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_typ_1p20V_25C.lib")
        + glob.glob(f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"))
    if not libs:
        print("FAIL sram_pins: no Liberty files found")
        return 2
    directions = read_directions(libs)
    if not os.path.exists(args.netlist):
        print(f"FAIL sram_pins: no netlist {args.netlist}")
        return 2
    instances, aliases = parse_netlist(args.netlist, directions)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    drivers = {}
    loads = {}
    for master, name, pins in instances:
        for pin, nets in pins.items():
            kind = directions[master].get(re.sub(r"\[.*", "", pin), "input")
            for bit, net in enumerate(nets):
                net = resolve(net)
                entry = (master, name, pin, bit, len(nets))
                if kind == "output":
                    drivers.setdefault(net, []).append(entry)
                else:
                    loads.setdefault(net, []).append(entry)

    macros = [item for item in instances if item[0].startswith("RM_IHPSG13")]
    if not macros:
        print("FAIL sram_pins: no SRAM macro found in the netlist")
        return 2

    misses = []
    checked = 0
    for master, name, pins in macros:
        for pin, nets in pins.items():
            base = re.sub(r"\[.*", "", pin)
            for bit, net in enumerate(nets):
                net = resolve(net)
                label = f"{name}/{base}[{len(nets) - 1 - bit}]" if len(nets) > 1 else f"{name}/{base}"
                if FUNCTIONAL_INPUTS.match(base):
                    checked += 1
                    source = drivers.get(net, [])
                    if len(source) != 1 or not FLOP.match(source[0][0]) or source[0][2] not in FLOP_OUTPUTS:
                        found = ", ".join(f"{item[0]} {item[1]}/{item[2]}" for item in source) or "no driver"
                        misses.append(f"{label} driven by {found}")
                elif READ_DATA.match(base):
                    checked += 1
                    for load in loads.get(net, []):
                        if not FLOP.match(load[0]) or load[2] not in FLOP_DATA:
                            misses.append(f"{label} loads {load[0]} {load[1]}/{load[2]}")

    print(f"sram_pins: {len(macros)} macros, {checked} functional pins, {len(misses)} with a cell in between")
    for line in misses[:50]:
        print(f"  {line}")
    if misses:
        print(f"FAIL sram_pins: {len(misses)} pins")
        return 1
    print("PASS sram_pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
