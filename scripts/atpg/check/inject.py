#!/usr/bin/env python3
"""Copy a netlist with stuck-at faults wired in at their own pins behind a fault_select port."""

import argparse
import glob
import os
import re
import sys

SELECT_PORT = 'fault_select'
SELECT_WIDTH = 16

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'assign',
            'supply0', 'supply1', 'tri', 'wand', 'wor', 'parameter', 'localparam'}


class InjectError(Exception):
    pass


# Liberty pin directions
def liberty_directions(paths):
    """Map cell -> pin -> direction, with bus pins under their bus name."""
    cells = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.DOTALL)
        depth = 0
        cell = None
        cell_depth = 0
        group = None
        group_depth = 0
        for match in re.finditer(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|\{|\}|direction\s*:\s*"?(\w+)', text):
            token = match.group(0)
            if match.group(1):
                depth += 1
                kind, name = match.group(1), match.group(2).strip()
                if kind == 'cell':
                    cell, cell_depth = name, depth
                    cells.setdefault(cell, {})
                elif cell and depth == cell_depth + 1 and kind in ('pin', 'bus'):
                    group, group_depth = name, depth
            elif token == '{':
                depth += 1
            elif token == '}':
                if group and depth == group_depth:
                    group = None
                if cell and depth == cell_depth:
                    cell = None
                depth -= 1
            elif cell and group and group not in cells[cell]:
                cells[cell][group] = match.group(3)
    return cells


def kit_liberty():
    root = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
    paths = [os.path.join(root, 'sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib'),
             os.path.join(root, 'sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib')]
    paths += sorted(glob.glob(os.path.join(root, 'sg13g2_sram/lib/RM_IHPSG13_1P_*_typ_1p20V_25C.lib')))
    return paths


# netlist reading
def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ('space', 'comment'):
            continue
        yield kind, match.group(kind), match.start(), match.end()


def plain_name(token):
    return token[1:] if token.startswith('\\') else token


def parse_netlist(text):
    """Module header span, declared widths and every instance with its connections."""
    stream = list(tokens(text))
    module = {'widths': {}, 'instances': {}}
    index = 0
    statement = []
    while index < len(stream):
        kind, value, start, end = stream[index]
        index += 1
        if value == 'endmodule':
            module['end'] = start
            statement = []
            continue
        statement.append((kind, value, start, end))
        if value != ';':
            continue
        head = statement[0][1]
        if head == 'module':
            if 'name' in module:
                raise InjectError('the netlist has more than one module, a flat netlist is expected')
            module['name'] = plain_name(statement[1][1])
            module['header'] = (statement[0][2], statement[-1][3])
            module['ports_close'] = max(s for k, v, s, e in statement if v == ')')
        elif head in ('input', 'output', 'inout', 'wire'):
            declare(module, statement)
        elif head not in KEYWORDS:
            instance = parse_instance(statement)
            if instance['name'] in module['instances']:
                raise InjectError(f'instance {instance["name"]} is declared twice')
            module['instances'][instance['name']] = instance
        statement = []
    if 'name' not in module or 'end' not in module:
        raise InjectError('no module found in the netlist')
    return module


def declare(module, statement):
    values = [value for kind, value, start, end in statement[1:-1]]
    width = 1
    if values and values[0] == '[':
        close = values.index(']')
        msb, lsb = int(values[1]), int(values[3])
        width = (msb, lsb)
        values = values[close + 1:]
    for value in values:
        if value not in (',', 'wire') and value != ';':
            name = plain_name(value)
            if width != 1 or name not in module['widths']:
                module['widths'][name] = width


def parse_instance(statement):
    cell = plain_name(statement[0][1])
    position = 1
    if statement[position][1] == '#':
        depth = 0
        while True:
            value = statement[position][1]
            depth += value == '('
            depth -= value == ')'
            position += 1
            if depth == 0 and value == ')':
                break
    name = plain_name(statement[position][1])
    body = statement[position + 2:-2]
    connections = []
    item = 0
    while item < len(body):
        if body[item][1] != '.':
            item += 1
            continue
        pin = plain_name(body[item + 1][1])
        depth = 0
        expression = []
        item += 2
        while True:
            value = body[item][1]
            if value == '(':
                depth += 1
                if depth == 1:
                    item += 1
                    continue
            elif value == ')':
                depth -= 1
                if depth == 0:
                    item += 1
                    break
            expression.append(body[item][1])
            item += 1
        connections.append([pin, expression])
    return {'cell': cell, 'name': name, 'span': (statement[0][2], statement[-1][3]),
            'connections': connections}


def expression_bits(expression, widths):
    """Bits of a connection, most significant first, each as its source text."""
    if not expression:
        return []
    if expression[0] == '{':
        bits = []
        part = []
        for value in expression[1:-1]:
            if value == ',':
                bits += expression_bits(part, widths)
                part = []
            else:
                part.append(value)
        return bits + expression_bits(part, widths)
    if len(expression) == 1:
        name = plain_name(expression[0])
        width = widths.get(name, 1)
        if width == 1 or expression[0][0].isdigit():
            return [expression[0]]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)]
    return [''.join(text_of(value) for value in expression).strip()]


def text_of(bit):
    """Source text of one net bit, escaped names kept apart from what follows."""
    return bit + ' ' if bit.startswith('\\') else bit


# fault list
def read_faults(path):
    faults = []
    for number, line in enumerate(open(path), 1):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3 or fields[2] not in ('0', '1') or not fields[0].isdigit():
            raise InjectError(f'{path}:{number}: expected "ID SITE SA", got "{line}"')
        fault_id = int(fields[0])
        if not 1 <= fault_id < 1 << SELECT_WIDTH:
            raise InjectError(f'{path}:{number}: fault ID {fault_id} outside 1..65535')
        match = re.fullmatch(r'(.+)/([^/\[\]]+)(?:\[(\d+)\])?', fields[1])
        if not match:
            raise InjectError(f'{path}:{number}: site "{fields[1]}" is not INSTANCE/PIN')
        bit = int(match.group(3)) if match.group(3) is not None else None
        faults.append({'id': fault_id, 'site': fields[1], 'instance': match.group(1),
                       'pin': match.group(2), 'bit': bit, 'value': fields[2]})
    ids = [fault['id'] for fault in faults]
    if len(set(ids)) != len(ids):
        raise InjectError(f'{path}: a fault ID is used twice')
    if not faults:
        raise InjectError(f'{path}: no faults')
    return faults


# rewrite
def inject(text, faults, directions):
    module = parse_netlist(text)
    if SELECT_PORT in module['widths']:
        raise InjectError(f'the netlist already has a net named {SELECT_PORT}')
    instances = module['instances']
    edits = {}
    assigns = []
    wires = []

    def new_net():
        net = f'fault_net_{len(wires)}'
        wires.append(net)
        return net

    for fault in faults:
        instance = instances.get(fault['instance'])
        if instance is None:
            raise InjectError(f'{fault["site"]}: no instance {fault["instance"]}')
        pins = directions.get(instance['cell'])
        if pins is None:
            raise InjectError(f'{fault["site"]}: no Liberty view of cell {instance["cell"]}')
        direction = pins.get(fault['pin'])
        if direction not in ('input', 'output'):
            raise InjectError(f'{fault["site"]}: cell {instance["cell"]} has no input or output pin {fault["pin"]}')
        if instance['name'] not in edits:
            edits[instance['name']] = {pin: expression_bits(expression, module['widths'])
                                       for pin, expression in instance['connections']}
        connections = edits[instance['name']]
        if direction == 'output' and not connections.get(fault['pin']) and fault['bit'] is None:
            connections[fault['pin']] = ['']
        bits = connections.get(fault['pin'])
        if not bits:
            raise InjectError(f'{fault["site"]}: pin {fault["pin"]} is not connected')
        position = 0 if fault['bit'] is None else len(bits) - 1 - fault['bit']
        if fault['bit'] is None and len(bits) != 1:
            raise InjectError(f'{fault["site"]}: pin {fault["pin"]} is a bus, a bit is needed')
        if not 0 <= position < len(bits):
            raise InjectError(f'{fault["site"]}: bit {fault["bit"]} outside pin {fault["pin"]}')

        # An input pin gets a net of its own, so the net's other loads never see the
        # fault. An output pin drives a new net, and the old net follows it unless selected.
        select = f"{SELECT_PORT} == {SELECT_WIDTH}'d{fault['id']} ? 1'b{fault['value']}"
        net = new_net()
        if direction == 'input':
            assigns.append(f'assign {net} = {select} : {text_of(bits[position])};')
        elif bits[position]:
            if not re.fullmatch(r'\\?[A-Za-z_][^\s]*', bits[position]):
                raise InjectError(f'{fault["site"]}: output pin drives {bits[position]}, not a net')
            assigns.append(f'assign {text_of(bits[position])} = {select} : {net};')
        bits[position] = net

    # instance statements rebuilt where a pin changed
    pieces = []
    replaced = sorted((instances[name]['span'], name) for name in edits)
    header_end = module['header'][1]
    close = module['ports_close']
    pieces.append(text[:close])
    pieces.append(f',\n    {SELECT_PORT}')
    pieces.append(text[close:header_end])
    pieces.append(f'\n input [{SELECT_WIDTH - 1}:0] {SELECT_PORT};\n')
    pieces.append(''.join(f' wire {net};\n' for net in wires))
    last = header_end
    for (start, end), name in replaced:
        instance = instances[name]
        pieces.append(text[last:start])
        connections = []
        originals = dict(instance['connections'])
        for pin, bits in edits[name].items():
            if not bits:
                value = ''
            elif len(bits) == 1 and originals.get(pin, [''])[0] != '{':
                value = text_of(bits[0])
            else:
                value = '{' + ', '.join(text_of(bit) for bit in bits) + '}'
            connections.append(f'.{pin}({value})')
        pieces.append(f'{instance["cell"]} {escape(name)} (' + ',\n    '.join(connections) + ');')
        last = end
    pieces.append(text[last:module['end']])
    pieces.append('\n'.join(f' {line}' for line in assigns) + '\n')
    pieces.append(text[module['end']:])
    return ''.join(pieces), len(edits)


def escape(name):
    return name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name) else f'\\{name} '


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('faults')
    parser.add_argument('output')
    parser.add_argument('--liberty', action='append', help='Liberty file for pin directions (default: the kit)')
    args = parser.parse_args()

    try:
        directions = liberty_directions(args.liberty or kit_liberty())
        faults = read_faults(args.faults)
        text, changed = inject(open(args.netlist).read(), faults, directions)
    except (InjectError, OSError) as error:
        print(f'inject: error: {error}', file=sys.stderr)
        print('INJECT FAIL')
        return 1
    with open(args.output, 'w') as out:
        out.write(f'// {args.netlist} with {len(faults)} faults from {args.faults}, written by scripts/atpg/check/inject.py\n')
        out.write(text)
    print(f'{len(faults)} faults on {changed} instances, select port {SELECT_PORT}[{SELECT_WIDTH - 1}:0]')
    print('INJECT PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
