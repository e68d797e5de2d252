#!/usr/bin/env python3
"""Stuck-at test model of a chip netlist: primitive nodes, state elements, scan chains and fault sites."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'scan'))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'spares'))
import spares  # noqa: E402
from trace_chains import CHAIN_COUNT, PASS_CELLS, Netlist, check_spare_flops, shift_latency, trace_chain  # noqa: E402

KIT = Path(os.environ.get('PDK_ROOT', '/opt/pdk')) / 'ihp-sg13g2' / 'libs.ref'
STDCELL_LIB = KIT / 'sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib'
READ_LIBS = [
    STDCELL_LIB,
    KIT / 'sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib',
    KIT / 'sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib',
    KIT / 'sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib',
]

# cells without logic in the fault model
SKIPPED = re.compile(r'sg13g2_(fill_|decap_|antennanp|Filler|Corner|IOPad(IO)?V(dd|ss))|bondpad_')
MACRO = re.compile(r'RM_IHPSG13_')
MACRO_FUNCTIONAL_PINS = ('A_CLK', 'A_MEN', 'A_WEN', 'A_REN', 'A_ADDR', 'A_DIN', 'A_BM', 'A_DLY', 'A_DOUT')


class ModelError(Exception):
    pass


# Liberty reader

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def read_liberty(path):
    """Cells with their pins, directions, functions and ff or latch groups."""
    text = Path(path).read_text()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = LIBERTY_TOKEN.findall(text)
    cells = {}
    stack = []
    cell = pin = state = None
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == '}':
            name = stack.pop()
            if name == 'cell':
                cell = None
            elif name == 'pin':
                pin = None
            elif name in ('ff', 'latch'):
                state = None
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ''
        if following == ':':
            value = tokens[index + 2].strip('"')
            if 'test_cell' not in stack:
                if state is not None and stack[-1] in ('ff', 'latch'):
                    state[token] = value
                elif pin is not None and stack[-1] == 'pin':
                    pin[token] = value
            index += 3
            if index < count and tokens[index] == ';':
                index += 1
            continue
        if following == '(':
            close = tokens.index(')', index)
            args = [arg.strip('"') for arg in tokens[index + 2:close] if arg != ',']
            index = close + 1
            if index < count and tokens[index] == '{':
                stack.append(token)
                index += 1
                if 'test_cell' in stack:
                    continue
                if token == 'cell' and len(stack) == 2:
                    cell = {'name': args[0], 'pins': {}, 'state': None}
                    cells[args[0]] = cell
                elif token == 'pin' and cell is not None:
                    pin = cell['pins'].setdefault(args[0], {})
                elif token in ('ff', 'latch') and cell is not None:
                    state = {'kind': token, 'vars': args}
                    cell['state'] = state
            elif index < count and tokens[index] == ';':
                index += 1
            continue
        index += 1
    return cells


# Liberty boolean functions

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&|+^]")


def parse_function(text):
    raw = FUNCTION_TOKEN.findall(text)
    tokens = []
    for token in raw:
        # juxtaposition is an AND
        if tokens and (tokens[-1] not in "!(*&|+^") and (token not in "')*&|+^"):
            tokens.append('*')
        tokens.append(token)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ('+', '|'):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ('or', terms)

    def parse_and():
        terms = [parse_xor()]
        while peek() in ('*', '&'):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ('and', terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == '^':
            take()
            terms.append(parse_unary())
        tree = terms[0]
        for term in terms[1:]:
            tree = ('xor', [tree, term])
        return tree

    def parse_unary():
        if peek() == '!':
            take()
            return ('not', parse_unary())
        tree = parse_primary()
        while peek() == "'":
            take()
            tree = ('not', tree)
        return tree

    def parse_primary():
        token = take() if peek() is not None else None
        if token == '(':
            tree = parse_or()
            if take() != ')':
                raise ModelError(f'unbalanced function "{text}"')
            return tree
        if token in ('0', '1'):
            return ('const', int(token))
        if token is None or not re.match(r'[A-Za-z_]', token):
            raise ModelError(f'cannot parse function "{text}"')
        return ('var', token)

    tree = parse_or()
    if position != len(tokens):
        raise ModelError(f'cannot parse function "{text}"')
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    results = [evaluate(term, values) for term in tree[1]]
    if kind == 'and':
        return int(all(results))
    if kind == 'or':
        return int(any(results))
    return results[0] ^ results[1]


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == 'var':
        found.add(tree[1])
    elif tree[0] == 'not':
        variables(tree[1], found)
    elif tree[0] != 'const':
        for term in tree[1]:
            variables(term, found)
    return found


def same_function(tree, reference, names):
    for combination in range(1 << len(names)):
        values = {name: (combination >> bit) & 1 for bit, name in enumerate(names)}
        if evaluate(tree, values) != reference(values):
            return False
    return True


# cell classes

def classify_cells(liberty, used_types):
    """Map every used cell type to a kind and the facts the model needs of it."""
    kinds = {}
    for cell_type in sorted(used_types):
        if SKIPPED.match(cell_type):
            kinds[cell_type] = {'kind': 'skip'}
        elif MACRO.match(cell_type):
            kinds[cell_type] = {'kind': 'macro'}
        elif cell_type == 'sg13g2_IOPadIn':
            kinds[cell_type] = {'kind': 'pad_in'}
        elif re.fullmatch(r'sg13g2_IOPadOut\d+mA', cell_type):
            kinds[cell_type] = {'kind': 'pad_out'}
        elif cell_type not in liberty:
            raise ModelError(f'unknown cell type {cell_type}')
        else:
            kinds[cell_type] = classify_stdcell(liberty[cell_type])
    return kinds


def single_pin(expression, cell):
    """Pin and inversion of a clock or enable expression such as "CLK" or "!GATE_N"."""
    tree = parse_function(expression)
    inverted = tree[0] == 'not'
    if inverted:
        tree = tree[1]
    if tree[0] != 'var':
        raise ModelError(f'cell {cell} clock or enable "{expression}" is not a single pin')
    return tree[1], inverted


def classify_stdcell(cell):
    name = cell['name']
    pins = cell['pins']
    inputs = [pin for pin, info in pins.items() if info.get('direction', '').strip('"') == 'input']
    outputs = [pin for pin, info in pins.items() if info.get('direction', '').strip('"') == 'output']
    if any('three_state' in info for info in pins.values()):
        raise ModelError(f'cell {name} has a three-state output, which the model cannot hold')

    if name.startswith(('sg13g2_slgcp', 'sg13g2_lgcp')):
        expected = {'CLK', 'GATE', 'SCE'} if 'slgcp' in name else {'CLK', 'GATE'}
        if set(inputs) != expected or outputs != ['GCLK']:
            raise ModelError(f'clock gate {name} has pins {inputs} {outputs}')
        return {'kind': 'clock_gate', 'inputs': inputs, 'outputs': outputs}

    state = cell['state']
    if state is None:
        trees = {}
        for pin in outputs:
            function = pins[pin].get('function')
            if function is None:
                raise ModelError(f'cell {name} output {pin} has no function')
            trees[pin] = parse_function(function)
            unknown = variables(trees[pin]) - set(inputs)
            if unknown:
                raise ModelError(f'cell {name} function {function} uses {sorted(unknown)}')
        if not outputs:
            raise ModelError(f'cell {name} has no output')
        if not inputs:
            return {'kind': 'tie', 'inputs': [], 'outputs': outputs, 'trees': trees}
        return {'kind': 'comb', 'inputs': inputs, 'outputs': outputs, 'trees': trees}

    # state elements: outputs are the state variable or its inverse
    true_var, inverse_var = state['vars'][0], state['vars'][1]
    output_phase = {}
    for pin in outputs:
        function = pins[pin].get('function', '').strip()
        if function == true_var:
            output_phase[pin] = 0
        elif function == inverse_var:
            output_phase[pin] = 1
        else:
            raise ModelError(f'cell {name} output {pin} function "{function}" is not its state')
    facts = {'inputs': inputs, 'outputs': outputs, 'output_phase': output_phase}

    reset_pin, reset_value = None, 0
    clear, preset = state.get('clear'), state.get('preset')
    if clear and preset:
        raise ModelError(f'cell {name} has both clear and preset')
    for expression, value in ((clear, 0), (preset, 1)):
        if expression:
            tree = parse_function(expression)
            if tree[0] != 'not' or tree[1][0] != 'var':
                raise ModelError(f'cell {name} reset "{expression}" is not active low')
            reset_pin, reset_value = tree[1][1], value
    facts['reset_pin'], facts['reset_value'] = reset_pin, reset_value

    if state['kind'] == 'ff':
        facts['clock_pin'], facts['clock_inverted'] = single_pin(state['clocked_on'], name)
        next_state = parse_function(state['next_state'])
        if variables(next_state) != {'SCE', 'SCD', 'D'}:
            raise ModelError(f'flop {name} has no scan input (next state "{state["next_state"]}")')
        scan_mux = same_function(next_state, lambda v: v['SCD'] if v['SCE'] else v['D'],
                                 ['SCE', 'SCD', 'D'])
        if not scan_mux:
            raise ModelError(f'flop {name} next state "{state["next_state"]}" is not a scan mux')
        facts['kind'] = 'ff'
        return facts

    facts['gate_pin'], inverted = single_pin(state['enable'], name)
    facts['open'] = 'low' if inverted else 'high'
    data = parse_function(state['data_in'])
    if data[0] != 'var':
        raise ModelError(f'latch {name} data "{state["data_in"]}" is not a pin')
    facts['data_pin'] = data[1]
    facts['kind'] = 'latch'
    return facts


# netlist reading

def read_netlist_json(netlist, work, top):
    script = ''.join(f'read_liberty -lib {lib}\n' for lib in READ_LIBS)
    script += f'read_verilog {netlist}\nhierarchy -top {top}\nwrite_json {work}/netlist.json\n'
    result = subprocess.run(['yosys', '-q', '-l', f'{work}/read.log', '-p', script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        tail = (result.stderr or result.stdout).strip().splitlines()[-3:]
        raise ModelError('netlist read failed: ' + ' / '.join(tail))
    return f'{work}/netlist.json'


def pin_label(pin, index, width):
    return pin if width == 1 else f'{pin}[{index}]'


class Builder:
    def __init__(self, netlist, kinds, spare_flops=()):
        self.netlist = netlist
        self.kinds = kinds
        self.spare_flops = set(spare_flops)
        self.ops = []
        self.inputs = []
        self.driver = {}
        self.const = {}
        self.sites = []
        self.pis = []
        self.pos = []
        self.ffs = []
        self.latches = []
        self.macros = []
        self.cell_count = {}

    def node(self, op, inputs=()):
        self.ops.append(op)
        self.inputs.append(list(inputs))
        return len(self.ops) - 1

    def constant(self, value):
        if value not in self.const:
            self.const[value] = self.node(f'const{value}')
        return self.const[value]

    def set_driver(self, bit, node, where):
        if isinstance(bit, str):
            raise ModelError(f'{where} drives the constant {bit}')
        if bit in self.driver:
            raise ModelError(f'net {bit} has two drivers, one is {where}')
        self.driver[bit] = node

    def branch(self, bit, where):
        """Own buffer node of one load pin."""
        if isinstance(bit, str):
            if bit not in ('0', '1'):
                raise ModelError(f'{where} is tied to {bit}')
            return self.node('buf', [self.constant(int(bit))])
        if bit not in self.driver:
            raise ModelError(f'{where} is on an undriven net')
        return self.node('buf', [self.driver[bit]])

    def emit(self, tree, pins, target=None):
        """Primitive nodes of a function tree over the cell's branch nodes."""
        kind = tree[0]
        if kind == 'var':
            node = pins[tree[1]]
            if target is None:
                return node
            return self.fill(target, 'buf', [node])
        if kind == 'const':
            return self.fill(target, f'const{tree[1]}', [])
        if kind == 'not':
            inner = tree[1]
            if inner[0] == 'not':
                return self.emit(inner[1], pins, target)
            if inner[0] in ('and', 'or', 'xor'):
                op = {'and': 'nand', 'or': 'nor', 'xor': 'xnor'}[inner[0]]
                return self.fill(target, op, [self.emit(term, pins) for term in inner[1]])
            return self.fill(target, 'not', [self.emit(inner, pins)])
        return self.fill(target, kind, [self.emit(term, pins) for term in tree[1]])

    def fill(self, target, op, inputs):
        if target is None:
            return self.node(op, inputs)
        self.ops[target] = op
        self.inputs[target] = list(inputs)
        return target

    def connections(self, name):
        return self.netlist.cells[name]['connections']

    def first_bit(self, name, pin):
        bits = self.connections(name).get(pin)
        return bits[0] if bits else None

    def build(self):
        cells = self.netlist.cells
        for name, cell in cells.items():
            if re.search(r'\s', name):
                raise ModelError(f'instance name "{name}" holds white space')
            kind = self.kinds[cell['type']]['kind']
            self.cell_count[kind] = self.cell_count.get(kind, 0) + 1

        # drivers
        placeholders = {}
        for name, cell in cells.items():
            facts = self.kinds[cell['type']]
            kind = facts['kind']
            connections = cell['connections']
            if kind in ('comb', 'tie', 'clock_gate'):
                for pin in facts['outputs']:
                    node = self.node('buf')
                    placeholders[(name, pin)] = node
                    if connections.get(pin):
                        self.set_driver(connections[pin][0], node, f'{name}/{pin}')
            elif kind in ('ff', 'latch'):
                state = self.node('ppi')
                placeholders[(name, '')] = state
                for pin in facts['outputs']:
                    node = state if facts['output_phase'][pin] == 0 else self.node('not', [state])
                    placeholders[(name, pin)] = node
                    if connections.get(pin):
                        self.set_driver(connections[pin][0], node, f'{name}/{pin}')
            elif kind == 'pad_in':
                node = self.node('pi')
                placeholders[(name, 'p2c')] = node
                self.set_driver(connections['p2c'][0], node, f'{name}/p2c')
            elif kind == 'macro':
                directions = cell['port_directions']
                for pin, bits in connections.items():
                    if directions.get(pin) != 'output':
                        continue
                    for index, bit in enumerate(bits):
                        node = self.node('ppi')
                        placeholders[(name, pin_label(pin, index, len(bits)))] = node
                        self.set_driver(bit, node, f'{name}/{pin}')

        # loads and functions
        for name, cell in cells.items():
            facts = self.kinds[cell['type']]
            kind = facts['kind']
            if kind == 'skip':
                continue
            getattr(self, f'build_{kind}')(name, cell, facts, placeholders)

    def input_branches(self, name, cell, facts):
        pins = {}
        for pin in facts['inputs']:
            bit = self.first_bit(name, pin)
            if bit is None:
                raise ModelError(f'{name} ({cell["type"]}) input {pin} is not connected')
            pins[pin] = self.branch(bit, f'{name}/{pin}')
            self.sites.append((f'{name}/{pin}', pins[pin], 'in'))
        return pins

    def build_comb(self, name, cell, facts, placeholders):
        pins = self.input_branches(name, cell, facts)
        for pin in facts['outputs']:
            tree = facts['trees'][pin]
            inputs = sorted(variables(tree))
            if len(inputs) == 3 and set(inputs) == {'S', 'A0', 'A1'} and same_function(
                    tree, lambda v: v['A1'] if v['S'] else v['A0'], inputs):
                self.fill(placeholders[(name, pin)], 'mux', [pins['S'], pins['A0'], pins['A1']])
            else:
                self.emit(tree, pins, placeholders[(name, pin)])
            self.sites.append((f'{name}/{pin}', placeholders[(name, pin)], 'out'))

    def build_tie(self, name, cell, facts, placeholders):
        for pin in facts['outputs']:
            self.emit(facts['trees'][pin], {}, placeholders[(name, pin)])
            self.sites.append((f'{name}/{pin}', placeholders[(name, pin)], 'out'))

    def build_clock_gate(self, name, cell, facts, placeholders):
        pins = self.input_branches(name, cell, facts)
        enable = pins['GATE'] if 'SCE' not in pins else self.node('or', [pins['GATE'], pins['SCE']])
        state = self.node('ppi')
        self.latches.append({'instance': name, 'q': state, 'gate': pins['CLK'], 'open': 'low',
                             'd': enable, 'rb': None, 'reset': 0, 'chain': None, 'pos': None})
        self.fill(placeholders[(name, 'GCLK')], 'and', [pins['CLK'], state])
        self.sites.append((f'{name}/GCLK', placeholders[(name, 'GCLK')], 'out'))

    def build_ff(self, name, cell, facts, placeholders):
        pins = self.input_branches(name, cell, facts)
        # A spare flop's clock and scan enable sit on tie nets and nothing loads its
        # output, so it holds an unknown state outside every chain and record.
        if name in self.spare_flops:
            for pin in facts['outputs']:
                self.sites.append((f'{name}/{pin}', placeholders[(name, pin)], 'out'))
            return
        self.ffs.append({'instance': name, 'q': placeholders[(name, '')], 'clk': pins[facts['clock_pin']],
                         'd': pins['D'], 'scd': pins['SCD'], 'sce': pins['SCE'],
                         'rb': pins.get(facts['reset_pin']), 'reset': facts['reset_value'],
                         'clock_inverted': facts['clock_inverted'], 'clock_pin': facts['clock_pin']})
        for pin in facts['outputs']:
            self.sites.append((f'{name}/{pin}', placeholders[(name, pin)], 'out'))

    def build_latch(self, name, cell, facts, placeholders):
        pins = self.input_branches(name, cell, facts)
        self.latches.append({'instance': name, 'q': placeholders[(name, '')], 'gate': pins[facts['gate_pin']],
                             'open': facts['open'], 'd': pins[facts['data_pin']],
                             'rb': pins.get(facts['reset_pin']), 'reset': facts['reset_value'],
                             'chain': None, 'pos': None, 'gate_pin': facts['gate_pin']})
        for pin in facts['outputs']:
            self.sites.append((f'{name}/{pin}', placeholders[(name, pin)], 'out'))

    def build_pad_in(self, name, cell, facts, placeholders):
        node = placeholders[(name, 'p2c')]
        port = self.netlist.port_of_bit.get(self.first_bit(name, 'pad'))
        if port is None:
            raise ModelError(f'input pad {name} is not on a port')
        self.pis.append((node, port))
        self.sites.append((f'{name}/p2c', node, 'port'))

    def build_pad_out(self, name, cell, facts, placeholders):
        bit = self.first_bit(name, 'c2p')
        if bit is None:
            raise ModelError(f'output pad {name} has no c2p connection')
        node = self.branch(bit, f'{name}/c2p')
        port = self.netlist.port_of_bit.get(self.first_bit(name, 'pad'))
        if port is None:
            raise ModelError(f'output pad {name} is not on a port')
        self.pos.append((node, port))
        self.sites.append((f'{name}/c2p', node, 'port'))

    def build_macro(self, name, cell, facts, placeholders):
        directions = cell['port_directions']
        record = {'instance': name, 'cell': cell['type'], 'in': [], 'out': []}
        for pin, bits in cell['connections'].items():
            direction = directions.get(pin)
            functional = pin in MACRO_FUNCTIONAL_PINS
            if not functional and not pin.startswith('A_BIST_'):
                raise ModelError(f'macro {name} pin {pin} is not known to the model')
            for index, bit in enumerate(bits):
                label = pin_label(pin, index, len(bits))
                if direction == 'output':
                    node = placeholders[(name, label)]
                    record['out'].append((label, node))
                    kind = 'macro_out'
                elif direction == 'input':
                    node = self.branch(bit, f'{name}/{label}')
                    record['in'].append((label, node))
                    kind = 'macro_in'
                else:
                    raise ModelError(f'macro {name} pin {pin} has direction {direction}')
                if functional:
                    self.sites.append((f'{name}/{label}', node, kind))
        self.macros.append(record)

    def topological_order(self):
        count = len(self.ops)
        users = [[] for _ in range(count)]
        pending = [0] * count
        for node, inputs in enumerate(self.inputs):
            pending[node] = len(inputs)
            for source in inputs:
                users[source].append(node)
        order = [node for node in range(count) if pending[node] == 0]
        for node in order:
            for user in users[node]:
                pending[user] -= 1
                if pending[user] == 0:
                    order.append(user)
        if len(order) != count:
            stuck = next(node for node in range(count) if pending[node] > 0)
            raise ModelError(f'combinational loop through node {stuck}')
        return order


# chains

def output_inversion(netlist, mux):
    """Inversion from a scan output mux to its pad."""
    bit = netlist.pin_bit(mux, 'X')
    inverted = False
    for _ in range(20):
        step = None
        for load, pin in netlist.loads.get(bit, []):
            kind = netlist.kind(load)
            if kind == 'pad_out' and pin == 'c2p':
                return inverted
            if kind in PASS_CELLS and pin == PASS_CELLS[kind][0]:
                step = (netlist.pin_bit(load, PASS_CELLS[kind][1]), PASS_CELLS[kind][2])
        if step is None:
            break
        bit, flip = step
        inverted ^= flip
    raise ModelError(f'scan output mux {mux} reaches no output pad')


def trace_all_chains(netlist, chain_count):
    errors = []
    chains = []
    for chain in range(chain_count):
        stages, end_inverted = trace_chain(netlist, chain, errors)
        if end_inverted is None:
            continue
        bit = netlist.pin_bit(f'u_pad_link_data{chain}', 'p2c')
        if bit is None:
            bit = netlist.port_bit('link_data', chain)
        inverted = False
        for stage in stages:
            loads = dict(netlist.scan_loads(bit, inverted))
            inverted = loads[stage['cell']]
            stage['parity'] = int(inverted)
            bit = netlist.pin_bit(stage['cell'], 'Q')
        muxes = netlist.scan_loads(bit, inverted)
        mux, mux_inverted = muxes[0]
        flops = [stage for stage in stages if stage['kind'] == 'scan_flop']
        if not flops:
            errors.append(f'chain {chain} holds no scan flop')
            continue
        out_parity = int(mux_inverted) ^ int(output_inversion(netlist, mux)) ^ flops[-1]['parity']
        chains.append({'index': chain, 'stages': stages, 'length': len(flops),
                       'latency': shift_latency(stages), 'out_parity': out_parity,
                       'in': f'link_data[{chain}]', 'out': f'elem_out[{chain}]', 'mux': mux})
    if errors:
        raise ModelError('scan chain: ' + '; '.join(errors))
    return chains


# spare cells and revision pairs

def net_of(netlist, names, cell, pin):
    bit = netlist.pin_bit(cell, pin)
    if bit is None:
        return None
    return names.get(bit, f'bit {bit}')


def check_spares(netlist, chip, on_chain):
    """Every listed spare and revision cell in the netlist with its master and nets,
    spare outputs open, spare tie nets holding listed pins alone, and the spare flops
    off every chain with their pins held as listed."""
    errors = []
    listed = set()
    wanted = {net for cell in chip.everything() for net in cell.pins.values()}
    names = {bits[0]: name for name, bits in netlist.net_bits.items() if len(bits) == 1 and name in wanted}
    for cell in chip.everything():
        if cell.name not in netlist.cells:
            errors.append(f'{cell.name} is not in the netlist')
            continue
        cell_type = netlist.cells[cell.name]['type']
        if cell_type != cell.master:
            errors.append(f'{cell.name} is {cell_type}, listed as {cell.master}')
            continue
        for pin, net in cell.pins.items():
            listed.add((cell.name, pin))
            found = net_of(netlist, names, cell.name, pin)
            if found != net:
                errors.append(f'{cell.name}/{pin} is on {found or "no net"}, listed on {net}')
        if cell.kind == 'cell':
            for pin in spares.OUTPUTS[cell.master]:
                bit = netlist.pin_bit(cell.name, pin)
                if bit is not None and netlist.loads.get(bit):
                    errors.append(f'spare output {cell.name}/{pin} drives {netlist.loads[bit][0][0]}')
    for tie in chip.ties:
        pin = next(iter(tie.pins))
        bit = netlist.pin_bit(tie.name, pin) if tie.name in netlist.cells else None
        for load, load_pin in netlist.loads.get(bit, []) if bit is not None else []:
            if (load, load_pin) not in listed:
                errors.append(f'spare tie net {tie.pins[pin]} also drives {load}/{load_pin}')
    for cell in chip.revisions:
        if cell.name not in netlist.cells:
            continue
        pin = next(iter(cell.pins))
        bit = netlist.pin_bit(cell.name, pin)
        loads = netlist.loads.get(bit, []) if bit is not None else []
        if cell.role == 'bit' and not loads:
            errors.append(f'revision bit {cell.bit} net {cell.pins[pin]} has no load')
        if cell.role == 'open' and loads:
            errors.append(f'open revision cell {cell.name} drives {loads[0][0]}')
    check_spare_flops(netlist, chip, on_chain, errors)
    if errors:
        raise ModelError(f'spare list: {len(errors)} faults, first: {errors[0]}')


def write_spare_sites(out_dir, chip, list_path):
    """Instances of the spare and revision cells, which the fault list and report keep apart."""
    lines = ['# generated by scripts/atpg/model.py: kind instance master cluster-or-bit role',
             f'spare_list {list_path or "none"}']
    if chip is not None:
        for cell in chip.spares():
            lines.append(f'spare {cell.name} {cell.master} {cell.cluster} -')
        for cell in chip.revisions:
            lines.append(f'revision {cell.name} {cell.master} {cell.bit} {cell.role}')
    (out_dir / 'spares.txt').write_text('\n'.join(lines) + '\n')


# model

def port_order(port):
    name, _, index = port.partition('[')
    return name, int(index.rstrip(']')) if index else -1


def make_model(netlist_path, out_dir, chip, top, chain_count, spare_list=None):
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in ('model.txt', 'chains.txt', 'model.summary', 'netlist.json', 'spares.txt'):
        (out_dir / name).unlink(missing_ok=True)
    spare_chip = None
    if spare_list:
        try:
            spare_chip = spares.read_chip(spare_list, chip)
        except spares.SpareListError as error:
            raise ModelError(f'spare list: {error}')
    digest = hashlib.sha256(Path(netlist_path).read_bytes()).hexdigest()
    json_path = read_netlist_json(netlist_path, out_dir, top)
    netlist = Netlist(json_path, top)

    liberty = read_liberty(STDCELL_LIB)
    used = {cell['type'] for cell in netlist.cells.values()}
    kinds = classify_cells(liberty, used)
    spare_flops = [cell.name for cell in spare_chip.spare_flops()] if spare_chip else []
    builder = Builder(netlist, kinds, spare_flops)
    builder.build()

    # flops and latches: clocks from core_clk
    errors = []
    for record in builder.ffs:
        bit = netlist.pin_bit(record['instance'], record['clock_pin'])
        source, inverted = netlist.trace_back(bit, True)
        if source != 'core_clk':
            errors.append(f'flop {record["instance"]} clock comes from {source}, not core_clk')
        record['edge'] = 'fall' if inverted ^ record['clock_inverted'] else 'rise'
    for record in builder.latches:
        pin = record.get('gate_pin', 'CLK')
        source, _ = netlist.trace_back(netlist.pin_bit(record['instance'], pin), True)
        if source != 'core_clk':
            errors.append(f'latch {record["instance"]} {pin} comes from {source}, not core_clk')
    if errors:
        raise ModelError(f'{len(errors)} clocks not from core_clk, first: {errors[0]}')

    chains = trace_all_chains(netlist, chain_count)
    ff_of = {record['instance']: record for record in builder.ffs}
    latch_of = {record['instance']: record for record in builder.latches}
    for chain in chains:
        position = 0
        for stage in chain['stages']:
            if stage['kind'] == 'scan_flop':
                record = ff_of[stage['cell']]
                record['chain'], record['pos'], record['parity'] = chain['index'], position, stage['parity']
                position += 1
            else:
                record = latch_of[stage['cell']]
                if stage['parity']:
                    raise ModelError(f'lockup latch {stage["cell"]} holds an inverted scan bit')
                record['chain'], record['pos'] = chain['index'], position
    loose = [record['instance'] for record in builder.ffs if 'chain' not in record]
    if loose:
        raise ModelError(f'{len(loose)} scan flops on no chain, first {loose[0]}')
    if spare_chip is not None:
        on_chain = {stage['cell'] for chain in chains for stage in chain['stages']}
        check_spares(netlist, spare_chip, on_chain)
    write_spare_sites(out_dir, spare_chip, spare_list)

    order = builder.topological_order()
    number = [0] * len(order)
    for new, old in enumerate(order):
        number[old] = new

    def ref(node):
        return 'none' if node is None else str(number[node])

    lines = ['# generated by scripts/atpg/model.py',
             '# node ids are in topological order; op pi marks a core input',
             f'model 1 {chip} {digest}']
    for node, port in sorted(builder.pis, key=lambda item: port_order(item[1])):
        lines.append(f'pi {ref(node)} {port}')
    for node, port in sorted(builder.pos, key=lambda item: port_order(item[1])):
        lines.append(f'po {ref(node)} {port}')
    for old in order:
        inputs = ' '.join(ref(source) for source in builder.inputs[old])
        lines.append(f'node {number[old]} {builder.ops[old]} {inputs}'.rstrip())
    for index, record in enumerate(builder.ffs):
        lines.append(f'ff {index} {record["instance"]} {ref(record["q"])} clk={ref(record["clk"])}'
                     f' d={ref(record["d"])} scd={ref(record["scd"])} sce={ref(record["sce"])}'
                     f' rb={ref(record["rb"])} reset={record["reset"]} edge={record["edge"]}'
                     f' chain={record["chain"]} pos={record["pos"]} parity={record["parity"]}')
    for index, record in enumerate(builder.latches):
        chain = '-' if record['chain'] is None else record['chain']
        position = '-' if record['pos'] is None else record['pos']
        lines.append(f'latch {index} {record["instance"]} {ref(record["q"])} gate={ref(record["gate"])}'
                     f' open={record["open"]} d={ref(record["d"])} rb={ref(record["rb"])}'
                     f' reset={record["reset"]} chain={chain} pos={position}')
    for record in builder.macros:
        pins_in = ' '.join(f'{pin}={ref(node)}' for pin, node in record['in'])
        pins_out = ' '.join(f'{pin}={ref(node)}' for pin, node in record['out'])
        lines.append(f'macro {record["instance"]} {record["cell"]} in {pins_in} out {pins_out}')
    for index, (site, node, kind) in enumerate(builder.sites):
        lines.append(f'site {index} {site} {ref(node)} {kind}')
    for chain in chains:
        lines.append(f'chain {chain["index"]} length {chain["length"]} latency {chain["latency"]}'
                     f' in {chain["in"]} out {chain["out"]} out_parity {chain["out_parity"]}')
    (out_dir / 'model.txt').write_text('\n'.join(lines) + '\n')

    # chain members in the tracer's list order, with position and parity
    with open(out_dir / 'chains.txt', 'w') as out:
        out.write('# generated by scripts/atpg/model.py: chain kind timing cell position parity\n')
        for chain in chains:
            position = 0
            for stage in chain['stages']:
                if stage['kind'] == 'latch':
                    timing = 'open-low' if stage['open_low'] != stage['inverted_clock'] else 'open-high'
                else:
                    timing = 'falling' if stage['inverted_clock'] else 'rising'
                out.write(f'{chain["index"]} {stage["kind"]} {timing} {stage["cell"]}'
                          f' {position} {stage["parity"]}\n')
                position += stage['kind'] == 'scan_flop'

    # summary
    ops = {}
    for op in builder.ops:
        ops[op] = ops.get(op, 0) + 1
    site_kinds = {}
    for _, _, kind in builder.sites:
        site_kinds[kind] = site_kinds.get(kind, 0) + 1
    summary = [f'model of {chip}: netlist sha256 {digest}']
    summary.append('cells: ' + ', '.join(f'{kind} {count}' for kind, count in sorted(builder.cell_count.items())))
    summary.append(f'nodes: {len(order)} (' + ', '.join(f'{op} {count}' for op, count in sorted(ops.items())) + ')')
    summary.append(f'flops {len(builder.ffs)}, latches {len(builder.latches)}'
                   f' (clock gate enables {sum(1 for r in builder.latches if "gate_pin" not in r)}),'
                   f' macros {len(builder.macros)}, inputs {len(builder.pis)}, outputs {len(builder.pos)}')
    summary.append(f'sites: {len(builder.sites)} (' + ', '.join(
        f'{kind} {count}' for kind, count in sorted(site_kinds.items())) + ')')
    if spare_chip is not None:
        summary.append(f'spares: {len(spare_chip.spares())} cells in {len(spare_chip.clusters)} clusters'
                       f' ({len(spare_flops)} flops off every chain), {len(spare_chip.revisions)} revision cells')
    else:
        summary.append('spares: no spare list given')
    summary.append('chain  length  latency  out_parity  falling  latches')
    for chain in chains:
        falling = sum(1 for stage in chain['stages'] if stage['kind'] == 'scan_flop' and stage['inverted_clock'])
        latches = sum(1 for stage in chain['stages'] if stage['kind'] != 'scan_flop')
        summary.append(f'{chain["index"]:5d}  {chain["length"]:6d}  {chain["latency"]:7d}'
                       f'  {chain["out_parity"]:10d}  {falling:7d}  {latches:7d}')
    (out_dir / 'model.summary').write_text('\n'.join(summary) + '\n')
    print('\n'.join(summary))


# model.txt reader

class ModelFile:
    """Records of a model.txt."""

    def __init__(self, path):
        self.path = Path(path)
        self.chip = self.digest = None
        self.ops, self.inputs = [], []
        self.pis, self.pos = [], []
        self.ffs, self.latches, self.macros = [], [], []
        self.sites, self.chains = [], []
        data = self.path.read_bytes()
        self.sha256 = hashlib.sha256(data).hexdigest()
        for number, line in enumerate(data.decode().splitlines(), 1):
            if not line or line.startswith('#'):
                continue
            fields = line.split()
            try:
                self.record(fields)
            except (IndexError, ValueError, KeyError) as error:
                raise ModelError(f'{self.path}:{number}: cannot read "{line[:80]}" ({error})')
        if self.chip is None:
            raise ModelError(f'{self.path}: no model record')
        if not self.chains or not self.sites:
            raise ModelError(f'{self.path}: no chain or site records')

    def record(self, fields):
        kind = fields[0]
        if kind == 'model':
            if fields[1] != '1':
                raise ValueError(f'model format {fields[1]}')
            self.chip, self.digest = fields[2], fields[3]
        elif kind == 'pi':
            self.pis.append((int(fields[1]), fields[2]))
        elif kind == 'po':
            self.pos.append((int(fields[1]), fields[2]))
        elif kind == 'node':
            if int(fields[1]) != len(self.ops):
                raise ValueError('node ids are not dense')
            self.ops.append(fields[2])
            self.inputs.append([int(field) for field in fields[3:]])
        elif kind in ('ff', 'latch'):
            record = {'id': int(fields[1]), 'instance': fields[2], 'q': int(fields[3])}
            for field in fields[4:]:
                key, value = field.split('=')
                record[key] = None if value in ('none', '-') else value
            for key in ('clk', 'd', 'scd', 'sce', 'rb', 'gate', 'chain', 'pos', 'parity', 'reset'):
                if record.get(key) is not None:
                    record[key] = int(record[key])
            (self.ffs if kind == 'ff' else self.latches).append(record)
        elif kind == 'macro':
            split = fields.index('out')
            pins_in = [field.split('=') for field in fields[4:split]]
            pins_out = [field.split('=') for field in fields[split + 1:]]
            self.macros.append({'instance': fields[1], 'cell': fields[2],
                                'in': [(pin, int(node)) for pin, node in pins_in],
                                'out': [(pin, int(node)) for pin, node in pins_out]})
        elif kind == 'site':
            if int(fields[1]) != len(self.sites):
                raise ValueError('site ids are not dense')
            self.sites.append((fields[2], int(fields[3]), fields[4]))
        elif kind == 'chain':
            values = dict(zip(fields[2::2], fields[3::2]))
            self.chains.append({'index': int(fields[1]), 'length': int(values['length']),
                                'latency': int(values['latency']), 'in': values['in'],
                                'out': values['out'], 'out_parity': int(values['out_parity'])})
        else:
            raise ValueError(f'unknown record {kind}')


# self-test

def run(command, log):
    with open(log, 'w') as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def selftest(work):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    cases = Path('tests/cases/atpg/model')
    here = Path(__file__).resolve().parent
    python = sys.executable
    failures = []

    def expect(label, command, log, status_ok, pattern):
        status = run(command, log)
        text = Path(log).read_text()
        seen = re.search(pattern, text, re.M) is not None
        good = (status == 0) == status_ok and seen
        print(f'{label}: exit {status}, {"as expected" if good else "NOT as expected"}')
        if not good:
            failures.append(label)

    model = [python, str(here / 'model.py')]
    expect('good netlist', model + [str(cases / 'good.v'), str(work / 'good'), '--chip', 'case', '--chains', '2'],
           work / 'good.log', True, r'^MODEL PASS')
    expect('good netlist faults', [python, str(here / 'faults.py'), str(work / 'good')],
           work / 'good_faults.log', True, r'^FAULTS PASS')

    run([python, 'scripts/scan/break_netlist.py', str(cases / 'good.v'), str(work / 'cut.v'),
         '--match', r'chain0_tail', '--pin', 'SCD', '--value', '0'], work / 'cut_make.log')
    expect('chain cut', model + [str(work / 'cut.v'), str(work / 'cut'), '--chip', 'case', '--chains', '2'],
           work / 'cut.log', False, r'^MODEL FAIL: scan chain: chain 0')
    if (work / 'cut' / 'model.txt').exists():
        print('chain cut: a model.txt was written')
        failures.append('chain cut output')
    expect('unknown cell', model + [str(cases / 'unknown_cell.v'), str(work / 'unknown'), '--chip', 'case',
                                    '--chains', '2'],
           work / 'unknown.log', False, r'^MODEL FAIL: unknown cell type sg13g2_xor3_1')

    # patterns, classes and reports made from the good model
    good = ModelFile(work / 'good' / 'model.txt')
    patterns = [f'# generated by scripts/atpg/model.py self-test', f'patterns 1 {good.chip} {good.sha256}']
    for index, kind in enumerate(('chain', 'capture', 'reset')):
        patterns.append(f'pattern {index} {kind}')
        if kind == 'chain':
            # pin streams of a plain shift register: the scan-out repeats the scan-in after the latency
            flush = max(chain['latency'] for chain in good.chains) + 8
            cycles = 2 * flush
            stream = ('0011' * cycles)[:cycles]
            last = {record['chain']: record['parity'] for record in sorted(good.ffs, key=lambda record: record['pos'])
                    if record.get('chain') is not None}
            for chain in good.chains:
                patterns.append(f'stream_in {chain["index"]} {stream}')
            for chain in good.chains:
                invert = last[chain['index']] ^ chain['out_parity']
                out = ''.join('X' if cycle < flush else str(int(stream[cycle - chain['latency']]) ^ invert)
                              for cycle in range(cycles))
                patterns.append(f'stream_out {chain["index"]} {out}')
            continue
        for chain in good.chains:
            patterns.append(f'load {chain["index"]} {"1" * chain["length"]}')
        patterns += [f'pi {port} 0' for _, port in good.pis if port not in
                     ('core_clk', 'link_clk', 'rst_n', 'scan_en', 'test_mode')]
        patterns += [f'po {port} X' for _, port in good.pos]
        for chain in good.chains:
            patterns.append(f'unload {chain["index"]} {"X" * chain["length"]}')
    (work / 'patterns.txt').write_text('\n'.join(patterns) + '\n')
    stale = [line.replace(good.sha256, '0' * 64) for line in patterns]
    (work / 'patterns_stale.txt').write_text('\n'.join(stale) + '\n')
    # a chain test given as a load and an unload, as an ordinary pattern, is refused
    loaded = [line for line in patterns if not line.startswith('stream_')]
    position = loaded.index('pattern 1 capture')
    loaded[position:position] = [f'{kind} {chain["index"]} {"0" * chain["length"]}'
                                 for kind in ('load', 'unload') for chain in good.chains]
    (work / 'patterns_loaded.txt').write_text('\n'.join(loaded) + '\n')
    stil = [python, str(here / 'stil.py'), str(work / 'good')]
    expect('STIL', stil + [str(work / 'patterns.txt'), str(work / 'good.stil')],
           work / 'stil.log', True, r'^STIL PASS')
    expect('STIL of another model', stil + [str(work / 'patterns_stale.txt'), str(work / 'stale.stil')],
           work / 'stil_stale.log', False, r'^STIL FAIL: .*not case model')
    expect('STIL of a loaded chain test', stil + [str(work / 'patterns_loaded.txt'), str(work / 'loaded.stil')],
           work / 'stil_loaded.log', False, r'^STIL FAIL: the chain test is given by its pin streams alone')

    faults = [line.split() for line in open(work / 'good' / 'faults.txt') if line.startswith('fault ')]
    entries = [f'class {fields[1]} {fields[4]} - front' if fields[4] != '-' else f'class {fields[1]} DT 1 random'
               for fields in faults]
    header = '# generated by scripts/atpg/model.py self-test\n'
    (work / 'classes.txt').write_text(header + '\n'.join(entries) + '\n')
    open_faults = [index for index, fields in enumerate(faults) if fields[4] == '-']
    dropped = entries[:open_faults[-1]] + entries[open_faults[-1] + 1:]
    (work / 'classes_missing.txt').write_text(header + '\n'.join(dropped) + '\n')
    (work / 'classes_unknown.txt').write_text(header + '\n'.join(entries[:-1] + [entries[-1].replace(' DT ', ' DX ')]) + '\n')
    report = [python, str(here / 'report.py'), str(work / 'good')]
    expect('report', report + [str(work / 'classes.txt'), '--out', str(work / 'report')],
           work / 'report.log', True, r'^ATPG REPORT PASS')
    expect('report with a fault missing', report + [str(work / 'classes_missing.txt'), '--out', str(work / 'report_missing')],
           work / 'report_missing.log', False, r'^ATPG REPORT FAIL: 1 faults have no class')
    expect('report with an unknown class', report + [str(work / 'classes_unknown.txt'), '--out', str(work / 'report_unknown')],
           work / 'report_unknown.log', False, r'^ATPG REPORT FAIL: .*unknown class DX')
    expect('report with a credit for no fault', report + [str(work / 'classes.txt'), '--credits',
                                                          str(cases / 'credits_unknown.txt'), '--out', str(work / 'report_credit')],
           work / 'report_credit.log', False, r'^ATPG REPORT FAIL: .*not in the fault list')

    print(f'MODEL SELFTEST FAIL: {", ".join(failures)}' if failures else 'MODEL SELFTEST PASS')
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist', nargs='?')
    parser.add_argument('out_dir', nargs='?')
    parser.add_argument('--chip')
    parser.add_argument('--top', default='sovite_txbf')
    parser.add_argument('--chains', type=int, default=CHAIN_COUNT)
    parser.add_argument('--spares', help='spare list, whose spare flops stay off every chain')
    parser.add_argument('--selftest', metavar='WORK_DIR')
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.selftest)
    if not (args.netlist and args.out_dir and args.chip):
        parser.error('NETLIST, OUT_DIR and --chip are needed')
    try:
        make_model(args.netlist, args.out_dir, args.chip, args.top, args.chains, args.spares)
    except (ModelError, OSError, KeyError) as error:
        message = str(error).strip("'")
        print(f'MODEL FAIL: {message}')
        return 1
    print('MODEL PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
