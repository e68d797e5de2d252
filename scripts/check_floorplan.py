#!/usr/bin/env python3
"""Hold a placed DEF and the layout flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "spares"))
import spares  # noqa: E402

UTILIZATION = 0.53
UTILIZATION_RANGE = (0.52, 0.58)
ASPECT = 1.3
ASPECT_TOLERANCE = 0.01
HALO_UM = 10.0
SPINE_UM = 300.0
PIN_CHANNEL_UM = 90.0
PAIR_GAP_UM = 20.0
CHAINS = 8
CHAIN_BALANCE = 0.02
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
BANK = "RM_IHPSG13_1P_512x32_c2_bm_bist"
TABLE = "RM_IHPSG13_1P_256x48_c2_bm_bist"
TOLERANCE_UM = 0.01
REACH_SAMPLE_UM = 2.0

# cells that pass a signal on unchanged: buffers, and the delay cells of hold
# repair and of the SRAM clock lead
REPEATERS = ("sg13g2_buf_", "sg13g2_dlygate")

EDGE_PORTS = {
    "west": ["link_clk", "link_data[*]", "link_valid"],
    "east": ["elem_out[*]", "elem_clk"],
    "south": ["core_clk", "rst_n", "trig", "test_mode", "scan_en"],
    "north": ["rb_data[*]", "rb_clk"],
}
EDGE_PAD_COUNT = {"west": 16, "east": 23, "south": 9, "north": 9}
EDGE_SUPPLY = {
    "west": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 2, "sg13g2_IOPadIOVss": 2},
    "east": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 2, "sg13g2_IOPadIOVss": 2},
    "south": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "north": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
}

# the flow's settings and the value each must hold
FLOW_SETTINGS = [
    ("utilization", "flow/floorplan.tcl", r"set utilization\s+([\d.]+)", UTILIZATION),
    ("aspect", "flow/floorplan.tcl", r"set aspect\s+([\d.]+)", ASPECT),
    ("halo", "flow/floorplan.tcl", r"set halo\s+([\d.]+)", HALO_UM),
    ("spine", "flow/floorplan.tcl", r"set spine\s+([\d.]+)", SPINE_UM),
    ("pin channel", "flow/floorplan.tcl", r"set pin_channel\s+([\d.]+)", PIN_CHANNEL_UM),
    ("pair gap", "flow/floorplan.tcl", r"set pair_gap\s+([\d.]+)", PAIR_GAP_UM),
    ("chain count", "flow/scan_stitch.tcl", r"set chain_count\s+(\d+)", CHAINS),
]

failures = []


def report(item, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.direction = {}
        self.cell_class = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif macro and words[0] == "CLASS" and pin is None:
                    self.cell_class[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    self.direction[(macro, pin)] = words[1]
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.routed_layers = defaultdict(set)
        text = open(path, errors="replace").read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, _, count, _, step, _ = match.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units, (int(x) + int(count) * int(step)) / self.units))
        self.parse_components(self.section(text, "COMPONENTS"))
        self.parse_pins(self.section(text, "PINS"))
        self.parse_nets(self.section(text, "NETS"))
        for match in re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.section(text, "BLOCKAGES")):
            self.blockages.append(tuple(int(value) / self.units for value in match.groups()))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def parse_components(self, text):
        for statement in text.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient, status)
            elif re.search(r"-\s+\S+\s+\S+", statement):
                name, master = re.search(r"-\s+(\S+)\s+(\S+)", statement).groups()
                self.components[name] = (master, None, None, None, "UNPLACED")

    def parse_pins(self, text):
        for statement in text.split(";"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
            if not name:
                continue
            places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            self.pins[name.group(1)] = ([(int(x) / self.units, int(y) / self.units) for x, y in places],
                                        use.group(1) if use else "SIGNAL")

    def parse_nets(self, text):
        for statement in re.split(r";\s*\n", text):
            name = re.match(r"\s*-\s+(\S+)", statement)
            if not name:
                continue
            head = statement.split("+")[0]
            self.nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
                self.routed_layers[name.group(1)].add(layer)


def pattern(port):
    return re.compile(re.escape(port).replace(r"\*", r"\d+"))


def nearest_edge(x, y, die):
    x0, y0, x1, y1 = die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_settings(root):
    for label, path, expression, expected in FLOW_SETTINGS:
        try:
            match = re.search(expression, open(os.path.join(root, path)).read())
        except OSError as error:
            report(f"setting {label}", False, f"cannot read {path}: {error}")
            continue
        ok = match is not None and abs(float(match.group(1)) - expected) < 1e-6
        found = match.group(1) if match else "missing"
        report(f"setting {label}", ok, f"{found} in {path}, target {expected}")

    layers = []
    for name in sorted(os.listdir(os.path.join(root, "flow"))):
        if name.endswith(".tcl"):
            text = open(os.path.join(root, "flow", name)).read()
            layers += [(name, low, high) for low, high in re.findall(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", text)]
    ok = bool(layers) and all(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS for _, low, high in layers)
    detail = ", ".join(f"{low}-{high} in {name}" for name, low, high in layers) or "no set_routing_layers"
    report("routing layers (settings)", ok, f"{detail}; signals must stay on Metal1 to {TOP_SIGNAL_LAYER}")


def check_floorplan(design, lef):
    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows) + 3.78)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height

    cell_area = macro_area = 0.0
    for master, *_ in design.components.values():
        if master not in lef.size or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        kind = lef.cell_class.get(master, "")
        width, height = lef.size[master]
        if kind == "BLOCK":
            macro_area += width * height
        elif kind == "CORE":
            cell_area += width * height
    utilization = (cell_area + macro_area) / core_area
    low, high = UTILIZATION_RANGE
    report("utilization", low <= utilization <= high,
           f"{100 * utilization:.1f}% of a {core_width:.2f} x {core_height:.2f} um core "
           f"(start {100 * UTILIZATION:.0f}%, placed {100 * low:.0f}% to {100 * high:.0f}%)")
    aspect = core_height / core_width
    report("core aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"height/width {aspect:.3f}, target {ASPECT}")
    return core


def check_macros(design, lef, core):
    banks = [(name, x, y, orient) for name, (master, x, y, orient, _) in design.components.items() if master == BANK]
    tables = [(name, x, y, orient) for name, (master, x, y, orient, _) in design.components.items() if master == TABLE]
    report("macro count", len(banks) == 8 and len(tables) == 1, f"{len(banks)} banks, {len(tables)} element tables")
    if len(banks) != 8 or len(tables) != 1 or any(item[1] is None for item in banks + tables):
        report("macro positions", False, "cannot judge the block")
        return
    width, height = lef.size[BANK]
    columns = sorted({round(x, 3) for _, x, _, _ in banks})
    spine = columns[1] - columns[0] - width if len(columns) == 2 else None
    report("bank columns", len(columns) == 2 and abs(spine - SPINE_UM) <= TOLERANCE_UM,
           f"columns at x {columns}, spine {spine if spine is None else round(spine, 3)} um, target {SPINE_UM}")

    for column in columns:
        stack = sorted((y, orient, name) for name, x, y, orient in banks if abs(x - column) < TOLERANCE_UM)
        orients = [orient for _, orient, _ in stack]
        gaps = [round(stack[i + 1][0] - stack[i][0] - height, 3) for i in range(len(stack) - 1)]
        ok = (orients == ["FS", "N", "FS", "N"]
              and len(gaps) == 3
              and abs(gaps[0] - PIN_CHANNEL_UM) <= TOLERANCE_UM
              and abs(gaps[1] - PAIR_GAP_UM) <= TOLERANCE_UM
              and abs(gaps[2] - PIN_CHANNEL_UM) <= TOLERANCE_UM)
        report(f"bank pairs at x {column}", ok,
               f"bottom to top {orients} (want MX, R0, MX, R0 as FS, N, FS, N), gaps {gaps} um "
               f"(want {PIN_CHANNEL_UM}, {PAIR_GAP_UM}, {PIN_CHANNEL_UM})")

    block_x = (columns[0] + columns[-1] + width) / 2
    block_y = (min(y for _, _, y, _ in banks) + max(y for _, _, y, _ in banks) + height) / 2
    core_x = (core[0] + core[2]) / 2
    core_y = (core[1] + core[3]) / 2
    report("bank block centred", abs(block_x - core_x) <= 0.5 and abs(block_y - core_y) <= 3.78,
           f"block centre ({block_x:.2f}, {block_y:.2f}), core centre ({core_x:.2f}, {core_y:.2f})")

    name, x, y, orient = tables[0]
    table_width = lef.size[TABLE][0]
    ok = orient == "FS" and abs(y - core[1]) <= TOLERANCE_UM and abs(x + table_width / 2 - core_x) <= 0.5
    report("element table", ok, f"{orient} at ({x}, {y}), want FS (MX) on the south core edge y {core[1]} below the spine")


def check_keepouts(design, lef, core):
    macros = []
    for name, (master, x, y, orient, _) in design.components.items():
        if lef.cell_class.get(master) == "BLOCK" and x is not None:
            width, height = lef.size[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name, x - HALO_UM, y - HALO_UM, x + width + HALO_UM, y + height + HALO_UM))
    intruders = []
    for name, (master, x, y, orient, _) in design.components.items():
        if lef.cell_class.get(master) != "CORE" or x is None:
            continue
        width, height = lef.size[master]
        for macro, left, bottom, right, top in macros:
            if x < right - 1e-3 and x + width > left + 1e-3 and y < top - 1e-3 and y + height > bottom + 1e-3:
                intruders.append(f"{name} in {macro}")
                break
    report("halo keep-outs", not intruders,
           f"{len(intruders)} cells within {HALO_UM} um of a macro" + (f", first {intruders[:3]}" if intruders else ""))

    covered = 0
    for _, left, bottom, right, top in macros:
        need = (max(left, core[0]), max(bottom, core[1]), min(right, core[2]), min(top, core[3]))
        if any(b[0] <= need[0] + 1e-3 and b[1] <= need[1] + 1e-3 and b[2] >= need[2] - 1e-3 and b[3] >= need[3] - 1e-3
               for b in design.blockages):
            covered += 1
    report("halo blockages", covered == len(macros), f"{covered} of {len(macros)} macros have a placement blockage over their halo")


def check_pins(design, lef):
    misplaced = []
    missing = []
    for edge, ports in EDGE_PORTS.items():
        for port in ports:
            matches = [name for name in design.pins if pattern(port).fullmatch(name)]
            if not matches:
                missing.append(port)
            for name in matches:
                for x, y in design.pins[name][0]:
                    if nearest_edge(x, y, design.die) != edge:
                        misplaced.append(f"{name} on {nearest_edge(x, y, design.die)}")
    report("pin sides", not misplaced and not missing,
           f"{len(misplaced)} ports off their side, missing {missing}" + (f", {misplaced[:4]}" if misplaced else ""))

    pads = defaultdict(lambda: defaultdict(int))
    for name, (master, x, y, orient, _) in design.components.items():
        if master.startswith("sg13g2_IOPad") and x is not None:
            width, height = lef.size[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            pads[nearest_edge(x + width / 2, y + height / 2, design.die)][master] += 1
    for edge, count in EDGE_PAD_COUNT.items():
        found = sum(pads[edge].values())
        supplies = {master: pads[edge][master] for master in EDGE_SUPPLY[edge]}
        report(f"pads {edge}", found == count and supplies == EDGE_SUPPLY[edge],
               f"{found} pads (want {count}), supplies {supplies}")


def check_chains(design, lef, chip):
    pin_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    master_of = {name: item[0] for name, item in design.components.items()}

    def is_output(inst, pin):
        return lef.direction.get((master_of.get(inst), pin)) == "OUTPUT"

    def driver(net):
        for inst, pin in design.nets.get(net, []):
            if inst != "PIN" and is_output(inst, pin):
                return inst, pin
        return None

    def clock_root(flop):
        net, inversions = pin_net.get((flop, "CLK")), 0
        while net is not None:
            source = driver(net)
            if source is None:
                return net, inversions % 2
            master = master_of[source[0]]
            if master.startswith("sg13g2_inv_"):
                inversions += 1
            elif master == "sg13g2_slgcp_1" and ".u_cg_" in source[0]:
                # a register gate's flops share the domain of the tree that feeds it
                net = pin_net.get((source[0], "CLK"))
                continue
            elif not master.startswith(REPEATERS):
                return f"{source[0]}/{source[1]}", inversions % 2
            net = pin_net.get((source[0], "A"))
        return None, 0

    def scan_sinks(net, chain):
        sinks, frontier, seen = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in design.nets.get(current, []):
                master = master_of.get(inst, "")
                if pin == "SCD" and master.startswith("sg13g2_sdf"):
                    sinks.append(("flop", inst))
                elif pin == "D" and master.startswith("sg13g2_dllrq") and inst.startswith("scan_lockup"):
                    sinks.append(("latch", inst))
                elif pin == "A1" and re.fullmatch(r"u_scan_mux\d", inst):
                    sinks.append(("out", inst))
                elif pin == "A" and master.startswith(REPEATERS + ("sg13g2_inv_",)):
                    frontier.append(pin_net.get((inst, "X")) or pin_net.get((inst, "Y")))
        return sinks

    spare_flops = {cell.name for cell in chip.spare_flops()}
    scan_flops = {name for name, master in master_of.items() if master.startswith("sg13g2_sdf")} - spare_flops
    lengths, problems, stitched, orders = [], [], set(), []
    for chain in range(CHAINS):
        net = pin_net.get((f"u_pad_link_data{chain}", "p2c"))
        order, latches, previous = [], 0, None
        while True:
            sinks = scan_sinks(net, chain)
            if len(sinks) != 1:
                problems.append(f"chain {chain} forks or stops after {len(order)} flops ({len(sinks)} scan sinks)")
                break
            kind, inst = sinks[0]
            if kind == "out":
                if inst != f"u_scan_mux{chain}":
                    problems.append(f"chain {chain} ends at {inst}")
                break
            if kind == "latch":
                latches += 1
                net = pin_net.get((inst, "Q"))
                continue
            if inst in stitched:
                problems.append(f"chain {chain} meets {inst} twice")
                break
            if previous is not None and latches == 0:
                root_before, falling_before = clock_root(previous)
                root_after, _ = clock_root(inst)
                if root_before != root_after and not falling_before:
                    problems.append(f"chain {chain} crosses from {root_before} to {root_after} without a lockup latch")
            stitched.add(inst)
            order.append(inst)
            previous, latches = inst, 0
            net = pin_net.get((inst, "Q"))
        lengths.append(len(order))
        orders.append(order)
        if order and "stage_1_q" in order[-1]:
            problems.append(f"chain {chain} ends on the synchronizer stage {order[-1]}")
        edges = [clock_root(flop)[1] for flop in order]
        if edges != sorted(edges, reverse=True):
            problems.append(f"chain {chain} has a falling-edge flop after a rising-edge one")

    report("scan chains", not problems, f"{CHAINS} chains traced" + (f"; {problems[:8]}" if problems else ""))
    unstitched = scan_flops - stitched
    report("scan flops stitched", not unstitched,
           f"{len(stitched & scan_flops)} of {len(scan_flops)} scan flops on a chain"
           + (f", first missing {sorted(unstitched)[:3]}" if unstitched else ""))
    absent = sorted(spare_flops - set(master_of))
    chained = sorted(spare_flops & stitched)
    report("spare flops off the chains", not absent and not chained,
           f"{len(spare_flops)} listed spare flops, {len(chained)} on a chain, {len(absent)} not in the layout"
           + (f", first {(chained + absent)[:3]}" if chained or absent else ""))

    longest = max(lengths) if lengths else 0
    spread = (longest - min(lengths)) / longest if longest else 1.0
    report("scan balance", longest > 0 and spread <= CHAIN_BALANCE,
           f"lengths {lengths}, spread {100 * spread:.2f}% (at most {100 * CHAIN_BALANCE:.0f}%)")

    dividers = [flop for flop in scan_flops if clock_root(flop)[1] and "elem_clk" in flop]
    heads = [order[0] for order in orders if order]
    report("elem_clk divider heads its chain", bool(dividers) and all(flop in heads for flop in dividers),
           f"falling-edge divider flops {dividers}, chain heads include them: {[flop in heads for flop in dividers]}")

    # The enable tree may hold inverter pairs, so every SCE must sit behind an even count.
    enable = pin_net.get(("u_pad_scan_en", "p2c"))
    largest, frontier, seen, enables, inverted = 0, [(enable, 0)], set(), 0, 0
    while frontier:
        net, parity = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        loads = [(inst, pin) for inst, pin in design.nets.get(net, []) if inst != "PIN" and not is_output(inst, pin)]
        largest = max(largest, len(loads))
        for inst, pin in loads:
            master = master_of.get(inst, "")
            if pin == "SCE":
                enables += 1
                inverted += parity
            elif master.startswith(REPEATERS):
                frontier.append((pin_net.get((inst, "X")), parity))
            elif master.startswith("sg13g2_inv_"):
                frontier.append((pin_net.get((inst, "Y")), 1 - parity))
    report("scan_en tree", enable is not None and largest <= 8 and enables >= len(scan_flops) and not inverted,
           f"{enables} SCE pins ({inverted} inverted), largest fanout {largest} (at most 8)")


def check_spare_ties(design, chip):
    pin_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    low_nets = {net for net, tie in chip.tie_nets().items() if tie.master == "sg13g2_tielo"}
    high_nets = {net for net, tie in chip.tie_nets().items() if tie.master == "sg13g2_tiehi"}
    problems = []
    for flop in chip.spare_flops():
        for pin in ("CLK", "SCE", "D", "SCD", "RESET_B"):
            net = pin_net.get((flop.name, pin))
            want = high_nets if pin == "RESET_B" else low_nets
            if net not in want:
                problems.append(f"{flop.name}/{pin} on {net or 'no net'}, want a listed {'high' if pin == 'RESET_B' else 'low'} tie net")
        net = pin_net.get((flop.name, "Q"))
        if net is not None and len(design.nets.get(net, [])) > 1:
            problems.append(f"{flop.name}/Q drives {net}")
    report("spare flop ties", not problems,
           f"{len(chip.spare_flops())} spare flops with CLK, SCE, D and SCD low, RESET_B high and Q open"
           + (f"; {len(problems)} faults, first {problems[:3]}" if problems else ""))


def check_spare_sites(design, chip):
    faults = spares.cluster_faults(chip)
    report("spare clusters", not faults,
           f"{len(chip.clusters)} clusters of the standard cells" + (f"; {faults[:3]}" if faults else ""))
    problems = []
    for cell in chip.everything():
        found = design.components.get(cell.name)
        if found is None:
            problems.append(f"{cell.name} missing")
            continue
        master, x, y, orient, _ = found
        if master != cell.master or x is None or abs(x - cell.x) > 1e-3 or abs(y - cell.y) > 1e-3 or orient != cell.orient:
            problems.append(f"{cell.name} is {master} at {x} {y} {orient}, listed {cell.master} at {cell.x} {cell.y} {cell.orient}")
    report("spare sites", not problems,
           f"{len(chip.everything())} listed spare and revision cells at their sites and masters"
           + (f"; {len(problems)} differ, first {problems[:3]}" if problems else ""))


def check_spare_reach(design, lef, chip):
    # Row points come from the DEF's own rows, less any that fall inside a
    # macro's halo; each cluster is the box of its cells as the DEF places them.
    macros = []
    for master, x, y, orient, _ in design.components.values():
        if lef.cell_class.get(master) == "BLOCK" and x is not None:
            width, height = lef.size[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x - HALO_UM, y - HALO_UM, x + width + HALO_UM, y + height + HALO_UM))
    segments = defaultdict(list)
    for x0, y, x1 in design.rows:
        segments[round(y * 1000)].append((round(x0 * 1000), round(x1 * 1000), None, None))
    points = [(x, y) for x, y in spares.row_points(segments, 1000, REACH_SAMPLE_UM, 3.78)
              if not any(left < x < right and bottom < y < top for left, bottom, right, top in macros)]
    boxes = {}
    for cell in chip.spares():
        found = design.components.get(cell.name)
        if found is None or found[1] is None or cell.master not in lef.size:
            continue
        _, x, y, _, _ = found
        width, height = lef.size[cell.master]
        box = boxes.get(cell.cluster, (x, y, x + width, y + height))
        boxes[cell.cluster] = (min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height))
    left = spares.uncovered(points, list(boxes.values()), spares.REACH_UM)
    report("spare reach", bool(points) and bool(boxes) and not left,
           f"{len(points)} row points, {len(boxes)} of {len(chip.clusters)} clusters found, "
           f"{len(left)} points farther than {spares.REACH_UM:.0f} um from every cluster"
           + (f", first at {tuple(round(value, 2) for value in left[0])}" if left else ""))


def check_routing(design):
    high = [net for net, layers in design.routed_layers.items()
            if any(layer.startswith("TopMetal") for layer in layers)]
    routed = len(design.routed_layers)
    report("routing layers (wires)", not high,
           f"{routed} routed signal nets, {len(high)} above {TOP_SIGNAL_LAYER}" if routed else "no signal wires yet")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=os.path.join(root, "build/pnr/3_place.def"))
    parser.add_argument("--flow", default=root, help="folder that holds flow/")
    parser.add_argument("--spares", help="spare list")
    parser.add_argument("--chip", help="chip section of the spare list")
    args = parser.parse_args()

    if not args.spares or not args.chip:
        print("FAIL floorplan check: --spares FILE and --chip CHIP are required")
        return 2
    try:
        chip = spares.read_chip(args.spares, args.chip)
    except spares.SpareListError as error:
        print(f"FAIL floorplan check: spare list: {error}")
        return 2

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    lef_files = [f"{platform}/sg13g2_stdcell.lef", f"{platform}/sg13g2_io.lef", f"{kit}/{BANK}.lef", f"{kit}/{TABLE}.lef"]
    try:
        lef = Lef(lef_files)
        design = Def(args.def_file)
    except (OSError, AttributeError) as error:
        print(f"FAIL floorplan check: cannot read the layout: {error}")
        return 2
    if not design.rows:
        print("FAIL floorplan check: the DEF has no rows")
        return 2

    print(f"floorplan check of {args.def_file}")
    check_settings(args.flow)
    core = check_floorplan(design, lef)
    check_macros(design, lef, core)
    check_keepouts(design, lef, core)
    check_pins(design, lef)
    check_chains(design, lef, chip)
    check_spare_ties(design, chip)
    check_spare_sites(design, chip)
    check_spare_reach(design, lef, chip)
    check_routing(design)
    print(f"{len(failures)} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
