"""Reader of the spare list (spares/spares.txt) and of the DEF parts that its checks need."""

import re
from collections import defaultdict

# cluster contents
CLUSTER_CELLS = [
    ("sg13g2_nand2_2", "nand2", 4),
    ("sg13g2_nor2_2", "nor2", 2),
    ("sg13g2_inv_2", "inv", 2),
    ("sg13g2_mux2_1", "mux2", 2),
    ("sg13g2_xor2_1", "xor2", 1),
    ("sg13g2_a21oi_1", "a21oi", 1),
    ("sg13g2_o21ai_1", "o21ai", 1),
    ("sg13g2_buf_4", "buf", 2),
    ("sg13g2_sdfrbpq_1", "sdff", 2),
    ("sg13g2_antennanp", "diode", 2),
]
TIE_CELLS = {"sg13g2_tielo": ("tielo", "L_LO", "lo"), "sg13g2_tiehi": ("tiehi", "L_HI", "hi")}
KIND_OF = {master: kind for master, kind, _ in CLUSTER_CELLS}
KIND_OF.update({master: kind for master, (kind, _, _) in TIE_CELLS.items()})

INPUTS = {
    "sg13g2_nand2_2": ("A", "B"),
    "sg13g2_nor2_2": ("A", "B"),
    "sg13g2_inv_2": ("A",),
    "sg13g2_mux2_1": ("A0", "A1", "S"),
    "sg13g2_xor2_1": ("A", "B"),
    "sg13g2_a21oi_1": ("A1", "A2", "B1"),
    "sg13g2_o21ai_1": ("A1", "A2", "B1"),
    "sg13g2_buf_4": ("A",),
    "sg13g2_sdfrbpq_1": ("CLK", "D", "SCD", "SCE", "RESET_B"),
    "sg13g2_antennanp": ("A",),
}
OUTPUTS = {
    "sg13g2_nand2_2": ("Y",),
    "sg13g2_nor2_2": ("Y",),
    "sg13g2_inv_2": ("Y",),
    "sg13g2_mux2_1": ("X",),
    "sg13g2_xor2_1": ("X",),
    "sg13g2_a21oi_1": ("Y",),
    "sg13g2_o21ai_1": ("Y",),
    "sg13g2_buf_4": ("X",),
    "sg13g2_sdfrbpq_1": ("Q",),
    "sg13g2_antennanp": (),
    "sg13g2_tielo": ("L_LO",),
    "sg13g2_tiehi": ("L_HI",),
}
# Only the flop reset is held high; every other spare input sits on a low net.
HIGH_PINS = {("sg13g2_sdfrbpq_1", "RESET_B")}
SPARE_FLOP = "sg13g2_sdfrbpq_1"
TIE_FANOUT = 8
REACH_UM = 200.0
REVISION_BITS = 4
ORIENTS = ("N", "FS")


class SpareListError(Exception):
    pass


class Cell:
    def __init__(self, kind, chip, cluster, name, master, x, y, orient, pins, role=None, bit=None, line=0):
        self.kind = kind
        self.chip = chip
        self.cluster = cluster
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.pins = pins
        self.role = role
        self.bit = bit
        self.line = line


class Chip:
    def __init__(self, name):
        self.name = name
        self.clusters = {}
        self.cells = []
        self.ties = []
        self.revisions = []

    def spares(self):
        return self.cells + self.ties

    def everything(self):
        return self.cells + self.ties + self.revisions

    def spare_flops(self):
        return [cell for cell in self.cells if cell.master == SPARE_FLOP]

    def tie_nets(self):
        return {next(iter(tie.pins.values())): tie for tie in self.ties}


def parse_number(text, path, number):
    try:
        return float(text)
    except ValueError:
        raise SpareListError(f"{path}:{number}: bad coordinate {text}") from None


def parse_pins(tokens, path, number):
    pins = {}
    for token in tokens:
        match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)=(\S+)", token)
        if not match:
            raise SpareListError(f"{path}:{number}: bad pin {token}")
        if match.group(1) in pins:
            raise SpareListError(f"{path}:{number}: pin {match.group(1)} given twice")
        pins[match.group(1)] = match.group(2)
    return pins


def read(path):
    """Parse and validate the list; every fault raises SpareListError."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise SpareListError(f"cannot read {path}: {error}") from None
    chips = {}
    names = set()
    for number, raw in enumerate(lines, 1):
        tokens = raw.split("#", 1)[0].split()
        if not tokens:
            continue
        kind = tokens[0]
        if kind not in ("chip", "cluster", "cell", "tie", "revision"):
            raise SpareListError(f"{path}:{number}: unknown line kind {kind}")
        if len(tokens) < 2:
            raise SpareListError(f"{path}:{number}: no chip on the line")
        if kind == "chip":
            if len(tokens) != 2:
                raise SpareListError(f"{path}:{number}: chip takes one name")
            if tokens[1] in chips:
                raise SpareListError(f"{path}:{number}: chip {tokens[1]} declared twice")
            chips[tokens[1]] = Chip(tokens[1])
            continue
        chip = chips.get(tokens[1])
        if chip is None:
            raise SpareListError(f"{path}:{number}: chip {tokens[1]} is not declared above")

        if kind == "cluster":
            if len(tokens) != 5:
                raise SpareListError(f"{path}:{number}: cluster takes CHIP CLUSTER X Y")
            if not re.fullmatch(r"s\d{2,}", tokens[2]) or tokens[2] in chip.clusters:
                raise SpareListError(f"{path}:{number}: bad or repeated cluster name {tokens[2]}")
            chip.clusters[tokens[2]] = (parse_number(tokens[3], path, number), parse_number(tokens[4], path, number))
            continue

        if kind in ("cell", "tie"):
            if len(tokens) < 9:
                raise SpareListError(f"{path}:{number}: {kind} takes CHIP CLUSTER INSTANCE MASTER X Y ORIENT PIN=NET ...")
            _, _, cluster, name, master, x, y, orient = tokens[:8]
            pins = parse_pins(tokens[8:], path, number)
            if cluster not in chip.clusters:
                raise SpareListError(f"{path}:{number}: cluster {cluster} is not declared above")
            cell = Cell(kind, chip.name, cluster, name, master, parse_number(x, path, number),
                        parse_number(y, path, number), orient, pins, line=number)
        else:
            if len(tokens) != 10:
                raise SpareListError(f"{path}:{number}: revision takes CHIP BIT INSTANCE MASTER X Y ORIENT PIN=NET ROLE")
            _, _, bit, name, master, x, y, orient, pin, role = tokens
            if not re.fullmatch(r"\d+", bit) or int(bit) >= REVISION_BITS:
                raise SpareListError(f"{path}:{number}: bad revision bit {bit}")
            if role not in ("bit", "open"):
                raise SpareListError(f"{path}:{number}: role must be bit or open, not {role}")
            cell = Cell(kind, chip.name, None, name, master, parse_number(x, path, number),
                        parse_number(y, path, number), orient, parse_pins([pin], path, number),
                        role=role, bit=int(bit), line=number)
        if cell.orient not in ORIENTS:
            raise SpareListError(f"{path}:{number}: orientation {cell.orient} is not N or FS")
        if (chip.name, cell.name) in names:
            raise SpareListError(f"{path}:{number}: instance {cell.name} listed twice")
        names.add((chip.name, cell.name))
        check_cell(cell, path)
        {"cell": chip.cells, "tie": chip.ties, "revision": chip.revisions}[kind].append(cell)

    for chip in chips.values():
        check_chip(chip, path)
    return chips


def check_cell(cell, path):
    where = f"{path}:{cell.line}"
    if cell.kind == "cell":
        if cell.master not in INPUTS:
            raise SpareListError(f"{where}: {cell.master} is not a spare cell")
        if not re.fullmatch(rf"spare_{cell.cluster}_{KIND_OF[cell.master]}_\d+", cell.name):
            raise SpareListError(f"{where}: instance {cell.name} does not follow spare_{cell.cluster}_{KIND_OF[cell.master]}_N")
        if set(cell.pins) != set(INPUTS[cell.master]):
            raise SpareListError(f"{where}: {cell.name} must list exactly the pins {' '.join(INPUTS[cell.master])}")
        for pin, net in cell.pins.items():
            side = "hi" if (cell.master, pin) in HIGH_PINS else "lo"
            if not re.fullmatch(rf"spare_{cell.cluster}_{side}\d+", net):
                raise SpareListError(f"{where}: {cell.name}/{pin} must sit on a {side} net of {cell.cluster}, not {net}")
    elif cell.kind == "tie":
        if cell.master not in TIE_CELLS:
            raise SpareListError(f"{where}: {cell.master} is not a tie cell")
        kind, pin, side = TIE_CELLS[cell.master]
        if not re.fullmatch(rf"spare_{cell.cluster}_{kind}_\d+", cell.name):
            raise SpareListError(f"{where}: instance {cell.name} does not follow spare_{cell.cluster}_{kind}_N")
        if list(cell.pins) != [pin] or not re.fullmatch(rf"spare_{cell.cluster}_{side}\d+", cell.pins[pin]):
            raise SpareListError(f"{where}: {cell.name} must drive a {side} net of {cell.cluster} from {pin}")
    else:
        prefix = f"u_core.u_cfg.u_rev{cell.bit}"
        expected = {
            "sg13g2_tiehi": (f"{prefix}.u_hi", "L_HI", f"{prefix}.tie_high"),
            "sg13g2_tielo": (f"{prefix}.u_lo", "L_LO", f"{prefix}.tie_low"),
        }.get(cell.master)
        if expected is None:
            raise SpareListError(f"{where}: revision cell {cell.name} must be sg13g2_tiehi or sg13g2_tielo")
        name, pin, net = expected
        if cell.name != name or cell.pins != {pin: net}:
            raise SpareListError(f"{where}: revision bit {cell.bit} {cell.master} must be {name} with {pin}={net}")


def check_chip(chip, path):
    where = f"{path}: chip {chip.name}"
    if not chip.clusters:
        raise SpareListError(f"{where} has no cluster")

    # tie nets and fanout
    drivers = {}
    for tie in chip.ties:
        net = next(iter(tie.pins.values()))
        if net in drivers:
            raise SpareListError(f"{where}: tie net {net} has two drivers")
        drivers[net] = tie
    loads = defaultdict(list)
    for cell in chip.cells:
        for pin, net in cell.pins.items():
            loads[net].append(f"{cell.name}/{pin}")
    for net, pins in loads.items():
        if net not in drivers:
            raise SpareListError(f"{where}: net {net} has no listed tie")
        if len(pins) > TIE_FANOUT:
            raise SpareListError(f"{where}: tie net {net} has {len(pins)} loads, at most {TIE_FANOUT}")
    for net, tie in drivers.items():
        if net not in loads:
            raise SpareListError(f"{path}:{tie.line}: tie net {net} has no load")

    # revision pairs
    for bit in range(REVISION_BITS):
        pair = [cell for cell in chip.revisions if cell.bit == bit]
        masters = sorted(cell.master for cell in pair)
        if masters != ["sg13g2_tiehi", "sg13g2_tielo"]:
            raise SpareListError(f"{where}: revision bit {bit} needs one tiehi and one tielo line, found {masters}")
        if sorted(cell.role for cell in pair) != ["bit", "open"]:
            raise SpareListError(f"{where}: revision bit {bit} needs one bit and one open cell")


def cluster_faults(chip):
    """Clusters whose cells differ from the standard set, one line each."""
    want = {master: count for master, _, count in CLUSTER_CELLS}
    faults = []
    for cluster in chip.clusters:
        have = defaultdict(int)
        for cell in chip.cells:
            if cell.cluster == cluster:
                have[cell.master] += 1
        for master in sorted(set(want) | set(have)):
            if have[master] != want.get(master, 0):
                faults.append(f"cluster {cluster} holds {have[master]} {master}, want {want.get(master, 0)}")
    return faults


def read_chip(path, chip_name):
    chips = read(path)
    if chip_name not in chips:
        raise SpareListError(f"{path} has no section for {chip_name}")
    return chips[chip_name]


def read_lef(path):
    """Cell sizes and pin directions of a LEF."""
    sizes = {}
    directions = {}
    macro = pin = None
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise SpareListError(f"cannot read {path}: {error}") from None
    with handle:
        for line in handle:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and words[1] == pin:
                pin = None
            elif words[0] == "END" and words[1] == macro:
                macro = None
    return sizes, directions


def read_lef_sizes(path):
    return read_lef(path)[0]


# DEF reading
# Only COMPONENTS, NETS and ROW statements are taken, token by token, so that a
# routed DEF of some 50 MB reads in seconds. Names keep their DEF escapes out.

def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path, nets=True):
        self.units = 1000
        self.rows = []
        self.components = {}
        self.connections = defaultdict(list)
        self.pin_net = {}
        try:
            handle = open(path, errors="replace")
        except OSError as error:
            raise SpareListError(f"cannot read {path}: {error}") from None
        section = None
        statement = []
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and len(words) >= 4:
                        self.units = int(words[3])
                    elif words[0] == "ROW":
                        self.read_row(words)
                    elif words[0] == "COMPONENTS":
                        section = "COMPONENTS"
                    elif words[0] == "NETS" and nets:
                        section = "NETS"
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    statement = []
                    continue
                statement.extend(words)
                if words[-1] == ";":
                    if section == "COMPONENTS":
                        self.read_component(statement)
                    else:
                        self.read_net(statement)
                    statement = []
        if not self.components:
            raise SpareListError(f"{path} has no COMPONENTS")

    def read_row(self, words):
        # ROW name site x y orient DO count BY 1 STEP step 0 ;
        try:
            x, y, orient = int(words[3]), int(words[4]), words[5]
            count, step = int(words[7]), int(words[11])
        except (IndexError, ValueError):
            raise SpareListError(f"unreadable ROW statement: {' '.join(words)}") from None
        self.rows.append((x, y, x + count * step, orient, step))

    def read_component(self, words):
        if words[0] != "-":
            return
        name, master = unescape(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM") and words[index - 1] == "+":
                place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
                break
        if place is None:
            place = ("UNPLACED", None, None, None)
        self.components[name] = (master,) + place

    def read_net(self, words):
        if words[0] != "-":
            return
        net = unescape(words[1])
        index = 2
        while index < len(words) and words[index] == "(":
            inst, pin = unescape(words[index + 1]), words[index + 2]
            self.connections[net].append((inst, pin))
            if inst != "PIN":
                self.pin_net[(inst, pin)] = net
            index += 4
            while index < len(words) and words[index - 1] != ")":
                index += 1

    def row_segments(self):
        rows = defaultdict(list)
        for x0, y, x1, orient, step in self.rows:
            rows[y].append((x0, x1, orient, step))
        return {y: sorted(segments) for y, segments in sorted(rows.items())}


def row_points(segments, units, step_um, row_height_um):
    """Sample points along every row segment, on the row's centre line, in um."""
    points = []
    for y, parts in segments.items():
        centre = y / units + row_height_um / 2
        for x0, x1, _, _ in parts:
            start, end = x0 / units, x1 / units
            count = max(1, int((end - start) / step_um))
            for index in range(count + 1):
                points.append((start + (end - start) * index / count, centre))
    return points


def uncovered(points, boxes, reach=REACH_UM):
    """Points farther than reach (Manhattan, to the box) from every box."""
    import numpy
    if not len(points):
        return []
    coords = numpy.asarray(points, dtype=float)
    covered = numpy.zeros(len(coords), dtype=bool)
    for x0, y0, x1, y1 in boxes:
        dx = numpy.maximum(numpy.maximum(x0 - coords[:, 0], coords[:, 0] - x1), 0.0)
        dy = numpy.maximum(numpy.maximum(y0 - coords[:, 1], coords[:, 1] - y1), 0.0)
        covered |= dx + dy <= reach + 1e-6
    return [(float(x), float(y)) for x, y in coords[~covered]]
