#!/usr/bin/env python3
"""Write the pin map check's cases: the pads of a final DEF, bad copies of them and a bad pin map."""

import argparse
import os
import re
import sys

FOLDER = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(FOLDER)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import check_pinmap  # noqa: E402

SUPPLY_NETS = {"VDD", "VSS", "IOVDD", "IOVSS"}


def read_layout(path):
    """Header lines and the pad and bond pad components, as the DEF has them."""
    header = []
    components = {}
    section = None
    with open(path, errors="replace") as handle:
        for line in handle:
            text = line.strip()
            if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA)\b", text) and section is None:
                header.append(text)
            elif text.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif text == "END COMPONENTS":
                break
            elif section and re.match(r"-\s+\S+\s+(sg13g2_IOPad\S*|bondpad\S*)\s", text):
                match = re.match(r"-\s+(\S+)\s+(\S+)\s+\+\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if not match:
                    raise SystemExit(f"make_cases: cannot read {text}")
                name, master, status, x, y, orient = match.groups()
                components[name] = [master, status, int(x), int(y), orient]
    return header, components


def write_def(path, title, header, components, nets, directions):
    lines = [f"# Pin map check case, written by make_cases.py: {title}"] + header
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, (master, status, x, y, orient) in sorted(components.items()):
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    ports = sorted(name for name in nets if name in directions)
    lines.append(f"PINS {len(ports)} ;")
    for name in ports:
        use = "SIGNAL" if name not in SUPPLY_NETS else ("POWER" if "DD" in name else "GROUND")
        special = " + SPECIAL" if name in SUPPLY_NETS else ""
        lines.append(f"    - {name} + NET {name}{special} + DIRECTION {directions[name]} + USE {use} ;")
    lines.append("END PINS")
    for section, names in (("SPECIALNETS", sorted(n for n in nets if n in SUPPLY_NETS)),
                           ("NETS", sorted(n for n in nets if n not in SUPPLY_NETS))):
        lines.append(f"{section} {len(names)} ;")
        for name in names:
            pins = " ".join(f"( {instance} pad )" for instance in sorted(nets[name]) if instance in components)
            port = f"( PIN {name} ) " if name in directions else ""
            lines.append(f"    - {name} {port}{pins} ;")
        lines.append(f"END {section}")
    lines += ["END DESIGN", ""]
    with open(os.path.join(FOLDER, path), "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build/pnr/6_final.def"))
    parser.add_argument("--doc", default=os.path.join(ROOT, "doc/pinmap.rst"))
    args = parser.parse_args()

    header, components = read_layout(args.def_file)
    _, _, directions, pad_nets = check_pinmap.read_def(args.def_file)
    nets = {}
    for instance, names in pad_nets.items():
        for name in names:
            nets.setdefault(name, set()).add(instance)

    def copy():
        return {name: list(fields) for name, fields in components.items()}, {name: set(pins) for name, pins in nets.items()}

    write_def("pads.def", f"the pads of {os.path.basename(args.def_file)}", header, components, nets, directions)

    # link_data2 and link_data3 trade places on the west edge
    swapped, swapped_nets = copy()
    for first, second in (("u_pad_link_data2", "u_pad_link_data3"), ("IO_BOND_u_pad_link_data2", "IO_BOND_u_pad_link_data3")):
        swapped[first][2:4], swapped[second][2:4] = swapped[second][2:4], swapped[first][2:4]
    write_def("swapped.def", "u_pad_link_data2 and u_pad_link_data3 trade places", header, swapped, swapped_nets, directions)

    # an I/O supply cell where the east core supply pad belongs
    wrong_cell, wrong_cell_nets = copy()
    wrong_cell["u_pad_vdd_e"][0] = "sg13g2_IOPadIOVdd"
    write_def("wrong_cell.def", "u_pad_vdd_e is an I/O supply cell", header, wrong_cell, wrong_cell_nets, directions)

    # one readback pad left out
    missing, missing_nets = copy()
    del missing["u_pad_rb_data3"], missing["IO_BOND_u_pad_rb_data3"]
    write_def("missing_pad.def", "u_pad_rb_data3 is missing", header, missing, missing_nets, directions)

    # two element pads wired to each other's ports
    crossed, crossed_nets = copy()
    for instance in ("u_pad_elem_out4", "IO_BOND_u_pad_elem_out4", "u_pad_elem_out5", "IO_BOND_u_pad_elem_out5"):
        for pins in crossed_nets.values():
            pins.discard(instance)
    crossed_nets["elem_out[4]"] |= {"u_pad_elem_out5", "IO_BOND_u_pad_elem_out5"}
    crossed_nets["elem_out[5]"] |= {"u_pad_elem_out4", "IO_BOND_u_pad_elem_out4"}
    write_def("wrong_signal.def", "u_pad_elem_out4 and u_pad_elem_out5 drive each other's port", header, crossed,
              crossed_nets, directions)

    # a pin map whose W5 and W6 leads are exchanged, so their bond wires cross
    with open(args.doc) as handle:
        text = handle.read()
    text = re.sub(r"^15(\s+W6\s)", r"16\1", re.sub(r"^16(\s+W5\s)", r"15\1", text, flags=re.M), flags=re.M)
    with open(os.path.join(FOLDER, "crossed_leads.rst"), "w") as handle:
        handle.write(".. Pin map check case, written by make_cases.py: leads of W5 and W6 exchanged\n\n" + text)


if __name__ == "__main__":
    main()
