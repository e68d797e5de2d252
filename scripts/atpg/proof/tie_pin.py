#!/usr/bin/env python3
"""Cut one pin of a flat netlist from its net and tie it to a constant."""

import argparse
import re
import sys

PLAIN_NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*\Z')
TOKEN = re.compile(r"""
    \s*(?:
      (?P<escaped>\\\S+)\s
    | (?P<plain>[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?)
    | (?P<constant>\d+\s*'\s*[bB][01xXzZ]+)
    | (?P<symbol>[{},()])
    )""", re.VERBOSE)

# Pad cells are outside the kit's standard cell Liberty that the proof reads for
# directions, and only their core-side pins are fault sites.
PAD_PINS = {
    'sg13g2_IOPadIn': {'p2c': ('output', None), 'pad': ('input', None)},
    'sg13g2_IOPadOut30mA': {'c2p': ('input', None), 'pad': ('output', None)},
}


class EditError(Exception):
    pass


def read_liberty_pins(paths):
    """Cell -> pin -> (direction, (from, to) or None) from Liberty files."""
    cells = {}
    for path in paths:
        text = open(path).read()
        types = {}
        for match in re.finditer(r'type\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}', text):
            fields = dict(re.findall(r'(\w+)\s*:\s*([^;\s]+)\s*;', match.group(2)))
            if 'bit_from' in fields and 'bit_to' in fields:
                types[match.group(1)] = (int(fields['bit_from']), int(fields['bit_to']))
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            body = block_at(text, match.end() - 1)
            pins = cells.setdefault(match.group(1), {})
            for group in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                group_body = block_at(body, group.end() - 1)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?\s*;', group_body)
                if not direction or '[' in group.group(2):
                    continue
                bits = None
                if group.group(1) == 'bus':
                    bus_type = re.search(r'\bbus_type\s*:\s*"?(\w+)"?\s*;', group_body)
                    if not bus_type or bus_type.group(1) not in types:
                        raise EditError(f'{path}: bus {group.group(2)} of {match.group(1)} has no width')
                    bits = types[bus_type.group(1)]
                pins[group.group(2)] = (direction.group(1), bits)
    cells.update(PAD_PINS)
    return cells


def block_at(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index]
    raise EditError('unbalanced braces in Liberty')


def instance_token(name):
    return name if PLAIN_NAME.match(name) else '\\' + name + ' '


def find_instance(text, name):
    """Span and cell type of an instance statement, by its unescaped name."""
    tokens = [instance_token(name)]
    if PLAIN_NAME.match(name):
        tokens.append('\\' + name + ' ')
    hits = []
    for token in tokens:
        pattern = re.compile(r'^[ \t]*(\w+)[ \t]+' + re.escape(token) + r'\s*\(', re.MULTILINE)
        hits.extend(pattern.finditer(text))
    if len(hits) != 1:
        raise EditError(f'instance {name}: {len(hits)} matches in the netlist')
    start = hits[0].start()
    end = statement_end(text, hits[0].end() - 1)
    return hits[0].group(1), start, end


def statement_end(text, position):
    """Index just past the ';' that closes the statement whose port list opens at position."""
    depth = 0
    index = position
    while index < len(text):
        char = text[index]
        if char == '\\':
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == '(':
            depth += 1
        elif char == ')':
            depth -= 1
            if depth == 0:
                semicolon = text.index(';', index)
                return semicolon + 1
        index += 1
    raise EditError('unterminated instance statement')


def tokenize(expression):
    items = []
    position = 0
    while position < len(expression):
        if expression[position:].strip() == '':
            break
        match = TOKEN.match(expression, position)
        if not match:
            raise EditError(f'cannot read connection "{expression.strip()}"')
        kind = match.lastgroup
        items.append((kind, match.group(kind), match.start(kind), match.end(kind)))
        position = match.end()
    return items


def find_connection(statement, pin):
    """Span of the expression inside .PIN( ... ) within an instance statement."""
    match = re.search(r'\.' + re.escape(pin) + r'\s*\(', statement)
    if not match:
        raise EditError(f'pin {pin} is not connected in the statement')
    start = match.end()
    depth = 1
    index = start
    while depth:
        char = statement[index]
        if char == '\\':
            while not statement[index].isspace():
                index += 1
            continue
        if char == '(':
            depth += 1
        elif char == ')':
            depth -= 1
        index += 1
    return start, index - 1


def bit_items(expression):
    """The one-bit items of a connection, most significant first, with their spans."""
    tokens = [token for token in tokenize(expression) if token[0] != 'symbol' or token[1] not in '{},']
    if any(token[0] == 'symbol' for token in tokens):
        raise EditError(f'cannot read connection "{expression.strip()}"')
    for kind, value, _, _ in tokens:
        if kind == 'constant' and not re.match(r"1\s*'", value):
            raise EditError(f'multi-bit constant {value} in a connection')
    return tokens


def tie_pin(text, libraries, site, value):
    """Netlist text with the pin of SITE cut and tied to value (0 or 1)."""
    instance, _, pin = site.rpartition('/')
    if not instance:
        raise EditError(f'site {site} has no instance')
    bit = None
    bus_match = re.fullmatch(r'(\w+)\[(\d+)\]', pin)
    pin_name = bus_match.group(1) if bus_match else pin
    if bus_match:
        bit = int(bus_match.group(2))

    cell, start, end = find_instance(text, instance)
    pins = libraries.get(cell)
    if pins is None or pin_name not in pins:
        raise EditError(f'{site}: cell {cell} has no pin {pin_name} in the libraries')
    direction, bits = pins[pin_name]
    if (bits is None) != (bit is None):
        raise EditError(f'{site}: pin {pin_name} of {cell} is {"a bus" if bits else "one bit"}')

    statement = text[start:end]
    connection_start, connection_end = find_connection(statement, pin_name)
    expression = statement[connection_start:connection_end]
    items = bit_items(expression)
    if bits is None:
        if len(items) > 1:
            raise EditError(f'{site}: one-bit pin with connection "{expression.strip()}"')
        index = 0
    else:
        high, low = bits
        width = abs(high - low) + 1
        if len(items) != width:
            raise EditError(f'{site}: {len(items)} bits connected to a {width}-bit bus')
        if not min(high, low) <= bit <= max(high, low):
            raise EditError(f'{site}: bit {bit} outside {pin_name}[{high}:{low}]')
        index = high - bit if high >= low else bit - high
    constant = f"1'b{value}"
    declarations = ''
    driven = ''

    if not items:
        if direction != 'output':
            raise EditError(f'{site}: input pin without a connection')
        return text, f'{site}: output pin has no load, nothing to tie'
    kind, net, item_start, item_end = items[index]
    if kind == 'constant' and net.strip()[-1] == value:
        return text, f'{site}: pin already tied to {net.strip()}'
    if direction == 'input':
        replacement = constant
        note = f'{site}: pin tied to {constant}, was {net.strip()}'
    elif direction == 'output':
        if kind == 'constant':
            raise EditError(f'{site}: output pin connected to a constant')
        cut = 'proof_cut_' + re.sub(r'\W', '_', site)
        replacement = cut
        declarations = f' wire {cut};\n'
        driven = f' assign {net.strip()} = {constant};\n'
        note = f'{site}: pin cut to {cut}, net {net.strip()} tied to {constant}'
    else:
        raise EditError(f'{site}: pin direction {direction}')

    absolute_start = start + connection_start + item_start
    absolute_end = start + connection_start + item_end
    edited = text[:absolute_start] + replacement + text[absolute_end:]

    if declarations:
        module_body = re.search(r'\bmodule\s+\S+\s*\([^;]*\);\n', edited)
        if not module_body:
            raise EditError('no module header in the netlist')
        edited = edited[:module_body.end()] + declarations + edited[module_body.end():]
        tail = edited.rindex('endmodule')
        edited = edited[:tail] + driven + edited[tail:]
    return edited, note


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('site')
    parser.add_argument('value', choices=['0', '1'])
    parser.add_argument('output')
    parser.add_argument('--liberty', action='append', required=True)
    args = parser.parse_args()
    try:
        libraries = read_liberty_pins(args.liberty)
        edited, note = tie_pin(open(args.netlist).read(), libraries, args.site, args.value)
    except EditError as error:
        print(f'tie_pin: {error}', file=sys.stderr)
        return 1
    with open(args.output, 'w') as output:
        output.write(edited)
    print(note)
    return 0


if __name__ == '__main__':
    sys.exit(main())
