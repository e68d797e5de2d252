#!/usr/bin/env python3
"""Write the cases of the views check: a small netlist, its matching views and bad ones."""

import os

TOP = "views_case"

# name, direction, width (0 for a scalar)
PORTS = [("clk", "input", 0), ("flag", "output", 0), ("q", "output", 2), ("data", "input", 4)]
SUPPLIES = [("VDD", "power"), ("VSS", "ground")]


def netlist():
    names = [name for name, _, _ in PORTS]
    lines = ["// Views check case, written by make_cases.py", f"module {TOP} ({names[0]},"]
    lines += [f"    {name}," for name in names[1:-1]] + [f"    {names[-1]});"]
    for name, direction, width in PORTS:
        lines.append(f" {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
    lines += ["", " wire _1_;", "", " sg13g2_buf_1 u_buf (.A(data[0]),", "    .X(_1_));", "endmodule", ""]
    return "\n".join(lines)


def lef_pins(ports):
    pins = []
    for name, direction, width in ports:
        if width:
            pins += [(f"{name}[{bit}]", direction) for bit in range(width)]
        else:
            pins.append((name, direction))
    return pins


def lef(title, pins, supplies=SUPPLIES):
    lines = [f"# Views check case, written by make_cases.py: {title}", "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;',
             'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "",
             f"MACRO {TOP}", f"  FOREIGN {TOP} 0 0 ;", "  CLASS BLOCK ;", "  SIZE 100 BY 100 ;"]
    entries = [(name, direction.upper(), "SIGNAL", "Metal5") for name, direction in pins]
    entries += [(name, "INPUT", kind.upper(), "TopMetal2") for name, kind in supplies]
    for index, (name, direction, use, layer) in enumerate(entries):
        y = 10 + 8 * index
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT  0 {y} 3 {y + 5} ;", "    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER Metal1 ;", "     RECT  0 0 100 100 ;", "  END", f"END {TOP}", "END LIBRARY", ""]
    return "\n".join(lines)


def liberty(title, ports, supplies=SUPPLIES):
    lines = [f"/* Views check case, written by make_cases.py: {title} */", f"library ({TOP}_slow) {{",
             "  delay_model : table_lookup;", "  capacitive_load_unit (1,pF);", '  time_unit : "1ns";',
             '  voltage_map("VDD", 1.08);', '  voltage_map("VSS", 0.00);',
             "  lu_table_template(template_1) {", "    variable_1 : total_output_net_capacitance;",
             '    index_1("0,6.0000003");', "  }"]
    for name, _, width in ports:
        if width:
            lines += [f'  type ("{name}") {{', "    base_type : array;", "    data_type : bit;",
                      f"    bit_width : {width};", f"    bit_from : {width - 1};", "    bit_to : 0;", "  }"]
    lines += [f'  cell ("{TOP}") {{', "    area : 10000.0;", "    is_macro_cell : true;"]
    for name, kind in supplies:
        lines += [f'    pg_pin("{name}") {{', f"      pg_type : primary_{kind};", f'      voltage_name : "{name}";', "    }"]
    for name, direction, width in ports:
        if not width:
            lines += [f'    pin("{name}") {{', f"      direction : {direction};", "      capacitance : 0.0100;"]
            if direction == "output":
                lines += ["      timing() {", '        related_pin : "clk";', "        timing_type : rising_edge;",
                          "        cell_rise(template_1) {", '          values("0.5,0.7");', "        }", "      }"]
            lines.append("    }")
    for name, direction, width in ports:
        if width:
            lines += [f'    bus("{name}") {{', f"      bus_type : {name};", f"      direction : {direction};"]
            for bit in reversed(range(width)):
                lines += [f'    pin("{name}[{bit}]") {{', f"      direction : {direction};",
                          "      capacitance : 0.0100;", "    }"]
            lines.append("    }")
    lines += ["  }", "}", ""]
    return "\n".join(lines)


def main():
    folder = os.path.dirname(os.path.abspath(__file__))
    renamed = [("flag", "input", 0) if name == "flag" else (name, direction, width) for name, direction, width in PORTS]
    narrow = [(name, direction, 3 if name == "data" else width) for name, direction, width in PORTS]
    swapped = [port for port in PORTS if port[0] != "clk"] + [("clk_in", "input", 0)]
    cases = {
        "good.v": netlist(),
        "good.lef": lef("abstract that matches good.v", lef_pins(PORTS)),
        "good.lib": liberty("timing view that matches good.v", PORTS),
        "bad_direction.lef": lef("flag is an input", lef_pins(renamed)),
        "bad_missing.lef": lef("q[1] is lost and a pin spare is added",
                               [pin for pin in lef_pins(PORTS) if pin[0] != "q[1]"] + [("spare", "output")]),
        "bad_width.lib": liberty("data is three bits wide", narrow),
        "bad_names.lib": liberty("clk is named clk_in", swapped),
        "bad_supply.lib": liberty("VSS is missing", PORTS, SUPPLIES[:1]),
    }
    for name, text in cases.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
