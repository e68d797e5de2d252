#!/usr/bin/env python3
"""Write bad_placed.def: a small placed chip with known floorplan and scan faults."""

import os

# Faults, each of which the floorplan check must report:
#   bank u_bank_5 is R0 (N) where its pair wants MX (FS)
#   the element table is R0 and stands 5 um above the south core edge
#   link_data[0] has its pad and port on the east edge
#   cell u_intruder sits inside the halo of u_bank_0
#   u_bank_7 and the element table have no placement blockage over their halos
#   chain 7 holds one flop more than the others (25% apart)
#   chain 2 ends on a synchronizer's first stage
#   no elem_clk divider heads a chain
#   no scan_en tree reaches the flops
# The case holds few cells, so its utilization fails too.

UNITS = 1000
DIE = (0, 0, 2600, 3000)
CORE = (370.08, 291.06, 2230.08, 2706.48)
BANK = ("RM_IHPSG13_1P_512x32_c2_bm_bist", 416.64, 191.34)
TABLE = ("RM_IHPSG13_1P_256x48_c2_bm_bist", 596.48, 118.78)


def dbu(value):
    return int(round(value * UNITS))


def main():
    components, nets, pins, blockages = [], [], [], []

    # SRAM block, as the floorplan places it
    block_x = 733.44
    block_y = 1016.09
    slots = [(3 * 191.34 + 2 * 90 + 20, "N"), (2 * 191.34 + 90 + 20, "FS"), (191.34 + 90, "N"), (0.0, "FS")]
    for bank in range(8):
        x = block_x + (bank // 4) * (416.64 + 300)
        offset, orient = slots[bank % 4]
        if bank == 5:
            orient = "N"
        y = block_y + offset
        components.append((f"u_bank_{bank}", BANK[0], x, y, orient))
        if bank != 7:
            blockages.append((x - 10, y - 10, x + BANK[1] + 10, y + BANK[2] + 10))
    table_x = (CORE[0] + CORE[2]) / 2 - TABLE[1] / 2
    components.append(("u_elem_table", TABLE[0], table_x, CORE[1] + 5, "N"))
    components.append(("u_intruder", "sg13g2_buf_1", block_x + 100, block_y + 3 * 191.34 + 2 * 90 + 20 - 5, "N"))

    # pads and their ports: one pad per port, supplies as the plan counts them
    edges = {
        "west": [f"link_data{i}" for i in range(1, 8)] + ["link_clk", "link_valid"],
        "east": ["link_data0"] + [f"elem_out{i}" for i in range(16)] + ["elem_clk"],
        "south": ["core_clk", "rst_n", "trig", "test_mode", "scan_en"],
        "north": ["rb_data0", "rb_data1", "rb_data2", "rb_data3", "rb_clk"],
    }
    supplies = {"west": 2, "east": 2, "south": 1, "north": 1}
    for edge, names in edges.items():
        pads = [(f"u_pad_{name}", "sg13g2_IOPadOut30mA" if name.startswith(("elem", "rb")) else "sg13g2_IOPadIn", name)
                for name in names]
        pads += [(f"u_pad_vdd_{edge}", "sg13g2_IOPadVdd", None), (f"u_pad_vss_{edge}", "sg13g2_IOPadVss", None)]
        for index in range(supplies[edge]):
            pads += [(f"u_pad_iovdd_{edge}{index}", "sg13g2_IOPadIOVdd", None),
                     (f"u_pad_iovss_{edge}{index}", "sg13g2_IOPadIOVss", None)]
        for index, (name, master, port) in enumerate(pads):
            along = 400 + index * 85
            if edge == "west":
                x, y, orient, pin = 140, along, "W", (141.5, along + 40)
            elif edge == "east":
                x, y, orient, pin = DIE[2] - 320, along, "E", (DIE[2] - 141.5, along + 40)
            elif edge == "south":
                x, y, orient, pin = along, 140, "N", (along + 40, 141.5)
            else:
                x, y, orient, pin = along, DIE[3] - 320, "S", (along + 40, DIE[3] - 141.5)
            components.append((name, master, x, y, orient))
            if port:
                port_name = port.replace("link_data", "link_data[").replace("elem_out", "elem_out[").replace("rb_data", "rb_data[")
                if "[" in port_name:
                    port_name += "]"
                pins.append((port_name, pin))
                nets.append((f"pad_{port}", [("PIN", port_name), (name, "pad")]))

    # scan chains: flops in a row each, chain i from link_data[i] to u_scan_mux{i}
    clock = [("PIN", "core_clk")]
    for chain in range(8):
        count = 5 if chain == 7 else 4
        source = [(f"u_pad_link_data{chain}", "p2c")]
        for index in range(count):
            flop = f"u_sync_{chain}.stage_1_q" if chain == 2 and index == count - 1 else f"u_flop_{chain}_{index}"
            x = CORE[0] + 20 + index * 40
            y = CORE[1] + 300 + chain * 3.78 * 2
            components.append((flop, "sg13g2_sdfrbpq_1", x, y, "N"))
            nets.append((f"scan_{chain}_{index}", source + [(flop, "SCD")]))
            clock.append((flop, "CLK"))
            source = [(flop, "Q")]
        components.append((f"u_scan_mux{chain}", "sg13g2_mux2_2", CORE[2] - 40, CORE[1] + 300 + chain * 3.78 * 2, "N"))
        nets.append((f"scan_out_{chain}", source + [(f"u_scan_mux{chain}", "A1")]))

    nets.append(("core_clk", clock))

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN sovite_txbf ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( {dbu(DIE[0])} {dbu(DIE[1])} ) ( {dbu(DIE[2])} {dbu(DIE[3])} ) ;"]
    rows = int(round((CORE[3] - CORE[1]) / 3.78))
    sites = int(round((CORE[2] - CORE[0]) / 0.48))
    for row in range(rows):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} CoreSite {dbu(CORE[0])} {dbu(CORE[1] + row * 3.78)} {orient} DO {sites} BY 1 STEP 480 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient in components:
        lines.append(f"    - {name} {master} + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, (x, y) in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION INOUT + USE SIGNAL")
        lines.append(f"      + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 ) + FIXED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END PINS")
    lines.append(f"BLOCKAGES {len(blockages)} ;")
    for x0, y0, x1, y1 in blockages:
        lines.append(f"    - PLACEMENT RECT ( {dbu(x0)} {dbu(y0)} ) ( {dbu(x1)} {dbu(y1)} ) ;")
    lines.append("END BLOCKAGES")
    lines.append(f"NETS {len(nets)} ;")
    for name, connections in nets:
        body = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
        lines.append(f"    - {name} {body} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")

    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bad_placed.def")
    with open(path, "w") as handle:
        handle.write("# generated by make_bad_case.py\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
