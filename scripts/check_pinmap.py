#!/usr/bin/env python3
"""Hold the package pin map to the pads that the layout places: order, cells, signals and lead numbers."""

import argparse
import os
import re
import sys

PAD_COUNT = 57
LEADS_PER_SIDE = 25
EDGES = ["west", "south", "east", "north"]
EDGE_LETTER = {"west": "W", "south": "S", "east": "E", "north": "N"}

# Leads run counter-clockwise from the north end of the west side, so the lead
# number rises with the pad number on the south and east edges and falls with it
# on the west and north edges.
SIDE_FIRST_LEAD = {"west": 1, "south": 26, "east": 51, "north": 76}
LEADS_RISE_WITH_PAD = {"west": False, "south": True, "east": True, "north": False}

SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
SIGNAL_CELLS = {"sg13g2_IOPadIn": "INPUT", "sg13g2_IOPadOut30mA": "OUTPUT"}
COLUMNS = ["Lead", "Pad", "Instance", "Cell", "Signal"]

failures = []


class Unreadable(Exception):
    pass


def report(item, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


# pin map

def read_pinmap(path):
    """Rows of the four edge tables, each (edge, lead, pad, instance, cell, signal)."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    rows = []
    edges_seen = []
    index = 0
    while index < len(lines):
        heading = re.fullmatch(r"(West|South|East|North) edge", lines[index].strip())
        if not heading or index + 1 >= len(lines) or not re.fullmatch(r"-{3,}", lines[index + 1].strip()):
            index += 1
            continue
        edge = heading.group(1).lower()
        edges_seen.append(edge)
        borders = []
        index += 2
        while index < len(lines) and len(borders) < 3:
            line = lines[index]
            if re.fullmatch(r"=+(\s+=+)*", line.strip()):
                borders.append(index)
            elif len(borders) == 1:
                if line.split() != COLUMNS:
                    raise Unreadable(f"{path}: {edge} edge table has the columns {line.split()}, want {COLUMNS}")
            elif len(borders) == 2 and line.strip():
                fields = line.split()
                if len(fields) != len(COLUMNS) or not fields[0].isdigit():
                    raise Unreadable(f"{path}: cannot read line {index + 1}: {line.strip()}")
                rows.append((edge, int(fields[0]), *fields[1:]))
            elif line.strip() and not borders:
                break
            index += 1
        if len(borders) != 3:
            raise Unreadable(f"{path}: the {edge} edge section has no complete table")
    if sorted(edges_seen) != sorted(EDGES):
        raise Unreadable(f"{path}: edge tables found for {edges_seen}, want one for each of {EDGES}")
    return rows


# layout

def read_pad_sizes(lef_path):
    sizes = {}
    macro = None
    with open(lef_path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Pad instances with their cell and origin, port directions, and the net at each pad's outside pin."""
    units = None
    die = None
    pads = {}
    bond_pads = set()
    directions = {}
    pad_nets = {}
    section = None
    statement = ""
    net = None
    with open(path, errors="replace") as handle:
        for line in handle:
            text = line.strip()
            head = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;", text)
            if head:
                section = head.group(1)
                statement = ""
                continue
            if text.startswith("END ") and text.split()[1] == section:
                section = None
                continue
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if match:
                    units = float(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    die = [int(value) for value in match.groups()]
            elif section in ("COMPONENTS", "PINS"):
                statement += " " + text
                if not text.endswith(";"):
                    continue
                if section == "COMPONENTS":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     statement)
                    if match and match.group(2).startswith("sg13g2_IOPad"):
                        name, master, x, y, orient = match.groups()
                        pads[name] = (master, int(x), int(y), orient)
                    elif match and match.group(2).startswith("bondpad"):
                        bond_pads.add(match.group(1))
                    elif re.match(r"\s*-\s+\S+\s+sg13g2_IOPad", statement):
                        name = statement.split()[1]
                        pads[name] = (statement.split()[2], None, None, None)
                else:
                    match = re.match(r"\s*-\s+(\S+)\s.*?\+\s+DIRECTION\s+(\S+)", statement)
                    if match:
                        directions[match.group(1)] = match.group(2)
                statement = ""
            else:
                if text.startswith("- "):
                    net = text.split()[1]
                if "u_pad_" in text or "IO_BOND_" in text:
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        if pin == "pad" and (instance in pads or instance in bond_pads):
                            pad_nets.setdefault(instance, set()).add(net)
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    die = [value / units for value in die]
    pads = {name: (master, None if x is None else x / units, None if y is None else y / units, orient)
            for name, (master, x, y, orient) in pads.items()}
    return die, pads, directions, pad_nets


def pad_edges(die, pads, sizes):
    """Each placed pad's edge, and its position along that edge from the south or west end."""
    placed = {}
    for name, (master, x, y, orient) in pads.items():
        if x is None:
            continue
        if master not in sizes:
            raise Unreadable(f"no LEF size for the pad cell {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre_x, centre_y = x + width / 2, y + height / 2
        distances = {"west": centre_x - die[0], "east": die[2] - centre_x,
                     "south": centre_y - die[1], "north": die[3] - centre_y}
        edge = min(distances, key=distances.get)
        placed[name] = (edge, centre_y if edge in ("west", "east") else centre_x)
    return placed


# checks

def pad_number(row):
    return int(row[2][1:]) if re.fullmatch(r"[WSEN]\d+", row[2]) else 0


def check_table(rows):
    report("pad count", len(rows) == PAD_COUNT, f"{len(rows)} rows in the pin map, want {PAD_COUNT}")
    for column, values in (("lead", [row[1] for row in rows]), ("pad", [row[2] for row in rows]),
                           ("instance", [row[3] for row in rows])):
        repeated = sorted({value for value in values if values.count(value) > 1})
        report(f"unique {column}s", not repeated, f"repeated {repeated}" if repeated else f"{len(values)} distinct")

    labels = []
    for edge, lead, pad, instance, cell, signal in rows:
        match = re.fullmatch(r"([WSEN])(\d+)", pad)
        if not match or match.group(1) != EDGE_LETTER[edge]:
            labels.append(f"{pad} in the {edge} table")
    report("pad labels", not labels, f"{labels}" if labels else "every pad named by its own edge")

    for edge in EDGES:
        edge_rows = [row for row in rows if row[0] == edge]
        numbers = sorted(pad_number(row) for row in edge_rows)
        first = SIDE_FIRST_LEAD[edge]
        leads = sorted(row[1] for row in edge_rows)
        off_side = [lead for lead in leads if not first <= lead < first + LEADS_PER_SIDE]
        contiguous = leads == list(range(leads[0], leads[0] + len(leads))) if leads else False
        before = leads[0] - first if leads else 0
        after = first + LEADS_PER_SIDE - 1 - leads[-1] if leads else 0
        report(f"{edge} leads", not off_side and contiguous and abs(before - after) <= 1,
               f"leads {leads[0] if leads else '-'} to {leads[-1] if leads else '-'} on the side of leads {first} to "
               f"{first + LEADS_PER_SIDE - 1}, {before} free before and {after} after"
               + (f", off the side {off_side}" if off_side else "") + ("" if contiguous else ", not contiguous"))
        report(f"{edge} pad numbers", numbers == list(range(1, len(edge_rows) + 1)),
               f"{len(numbers)} pads numbered {numbers[:1]} to {numbers[-1:]}")

        # Leads follow the ring, so no two bond wires of the edge cross.
        ordered = sorted(edge_rows, key=pad_number)
        rising = LEADS_RISE_WITH_PAD[edge]
        crossing = [f"{after[2]} at lead {after[1]} after {before[2]} at lead {before[1]}"
                    for before, after in zip(ordered, ordered[1:]) if (after[1] > before[1]) != rising]
        report(f"{edge} bond order", not crossing,
               f"leads {'rise' if rising else 'fall'} with the pad number" + (f"; {crossing}" if crossing else ""))


def check_layout(rows, pads, placed, directions, pad_nets):
    table = {row[3]: row for row in rows}
    unlisted = sorted(set(pads) - set(table))
    absent = sorted(set(table) - set(pads))
    unplaced = sorted(name for name in pads if name not in placed)
    report("pads in the layout", not unlisted and not absent and not unplaced and len(pads) == PAD_COUNT,
           f"{len(pads)} pad instances" + (f", not in the pin map {unlisted}" if unlisted else "")
           + (f", not in the layout {absent}" if absent else "") + (f", unplaced {unplaced}" if unplaced else ""))

    wrong_cells = [f"{name} is {pads[name][0]}, pin map {row[4]}" for name, row in table.items()
                   if name in pads and pads[name][0] != row[4]]
    report("pad cells", not wrong_cells, f"{wrong_cells}" if wrong_cells else f"{len(table) - len(absent)} cells agree")

    for edge in EDGES:
        layout_order = [name for name, _ in sorted(((name, position) for name, (side, position) in placed.items()
                                                    if side == edge), key=lambda item: item[1])]
        table_order = [row[3] for row in sorted((row for row in rows if row[0] == edge), key=pad_number)]
        differ = [f"{EDGE_LETTER[edge]}{index + 1}: layout {placed_name}, pin map {listed_name}"
                  for index, (placed_name, listed_name) in enumerate(zip(layout_order, table_order))
                  if placed_name != listed_name]
        if len(layout_order) != len(table_order):
            differ.append(f"{len(layout_order)} pads placed, {len(table_order)} listed")
        report(f"{edge} order", not differ,
               f"{len(layout_order)} pads from the {'south' if edge in ('west', 'east') else 'west'} end"
               + (f"; {differ[:6]}" if differ else ", as listed"))

    wrong_signals = []
    for name, row in table.items():
        if name not in pads:
            continue
        cell, signal = row[4], row[5]
        nets = pad_nets.get(name, set()) | pad_nets.get(f"IO_BOND_{name}", set())
        if cell in SUPPLY_CELLS:
            if signal != SUPPLY_CELLS[cell]:
                wrong_signals.append(f"{name}: {cell} carries {SUPPLY_CELLS[cell]}, pin map {signal}")
            elif nets != {signal}:
                wrong_signals.append(f"{name}: bond pad on {sorted(nets)}, pin map {signal}")
        elif cell in SIGNAL_CELLS:
            if nets != {signal}:
                wrong_signals.append(f"{name}: pad on {sorted(nets)}, pin map {signal}")
            elif directions.get(signal) != SIGNAL_CELLS[cell]:
                wrong_signals.append(f"{name}: port {signal} is {directions.get(signal)}, the cell {cell} wants {SIGNAL_CELLS[cell]}")
        else:
            wrong_signals.append(f"{name}: unknown pad cell {cell}")
    report("pad signals", not wrong_signals,
           f"{wrong_signals[:6]}" if wrong_signals else f"{len(table)} pads on the nets that the pin map names")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc", default=os.path.join(root, "doc/pinmap.rst"))
    parser.add_argument("--def", dest="def_file", default=os.path.join(root, "build/pnr/6_final.def"))
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_io.lef"))
    args = parser.parse_args()

    try:
        rows = read_pinmap(args.doc)
        sizes = read_pad_sizes(args.lef)
        die, pads, directions, pad_nets = read_def(args.def_file)
        placed = pad_edges(die, pads, sizes)
    except (OSError, Unreadable) as error:
        print(f"FAIL pin map check: cannot read its inputs: {error}")
        return 2
    if not rows or not pads:
        print(f"FAIL pin map check: {len(rows)} rows in {args.doc}, {len(pads)} pads in {args.def_file}")
        return 2

    print(f"pin map check of {args.doc} against {args.def_file}")
    check_table(rows)
    check_layout(rows, pads, placed, directions, pad_nets)
    print(f"{len(failures)} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
