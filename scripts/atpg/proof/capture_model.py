#!/usr/bin/env python3
"""Rewrite a flat netlist so that each register's D pin carries its next state in the capture.

The checker compares a register's data function, clock and clear one by one, while
in the capture a gated register holds and a register in reset loads 0 whatever its
data is. The gate's latch is open while the clock is low, so at the pulse it holds
GATE | SCE of the loaded state. Each register's scan mux moves out of the cell, a
register behind a gate takes that mux's output through a hold mux on the gate's
enable, the result is ANDed with RESET_B, and the gate becomes a buffer on the
clock. Under the scan protocol none of this alters what the netlist does, with or
without a stuck pin.
"""

import argparse
import re
import sys

STATEMENT = re.compile(r'^[ \t]*(\w+)[ \t]+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*\n', re.MULTILINE | re.DOTALL)
SCALAR_PIN = re.compile(r'\.(\w+)\(\s*(\\\S+ |[^(){},\s]+)?\s*\)')

CLOCK_PASS = re.compile(r'sg13g2_(buf|inv|dlygate)\w*$')
GATE = re.compile(r'sg13g2_slgcp_\d+$')
SCAN_FLOP = re.compile(r'sg13g2_sdfrbpq_\d+$')
LOCKUP = re.compile(r'sg13g2_dll\w*$')
MACRO_CLOCKS = {'A_CLK', 'A_BIST_CLK'}
DRIVERS = {'X', 'Y', 'Q', 'GCLK', 'L_HI', 'L_LO', 'p2c'}


class GateError(Exception):
    pass


def statements(text):
    """(match, cell, name, scalar pins) of every instance statement."""
    for match in STATEMENT.finditer(text):
        cell, token, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        name = token.strip().lstrip('\\')
        pins = {pin.group(1): (pin.group(2) or '').strip() for pin in SCALAR_PIN.finditer(body)}
        yield match, cell, name, pins


def plan(text):
    """Gates in a fixed order, and for each gated register the gates on its clock path."""
    cells = {}
    loads = {}
    for _, cell, name, pins in statements(text):
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in DRIVERS and net and not net.startswith("1'b"):
                loads.setdefault(net, []).append((name, pin))

    gates = sorted(name for name, (cell, _) in cells.items() if GATE.match(cell))
    nested = set()
    for gate in gates:
        walk(cells, loads, cells[gate][1]['GCLK'], [gate], {}, set(), nested)

    # Gates behind other gates are reached through the outer one.
    registers = {}
    for gate in gates:
        if gate not in nested:
            walk(cells, loads, cells[gate][1]['GCLK'], [gate], registers, set(), set())
    return gates, registers


def walk(cells, loads, net, path, registers, seen, nested):
    if net in seen:
        raise GateError(f'clock loop at {net}')
    seen.add(net)
    for name, pin in loads.get(net, []):
        cell, pins = cells[name]
        if CLOCK_PASS.match(cell) and pin == 'A':
            output = pins.get('X') or pins.get('Y')
            if output:
                walk(cells, loads, output, path, registers, seen, nested)
        elif GATE.match(cell) and pin == 'CLK':
            nested.add(name)
            walk(cells, loads, pins['GCLK'], path + [name], registers, seen, nested)
        elif SCAN_FLOP.match(cell) and pin == 'CLK':
            registers[name] = list(path)
        elif LOCKUP.match(cell) and pin == 'GATE_N':
            continue
        elif cell.startswith('RM_') and pin in MACRO_CLOCKS:
            continue
        else:
            raise GateError(f'gated clock {net} reaches {name}/{pin} ({cell})')


def capture_model(text, gates, registers):
    """The netlist with every gate a clock buffer and each register's next state on its D pin."""
    gate_index = {gate: index for index, gate in enumerate(gates)}
    enable_of_path = {}
    added = []
    declarations = []

    def enable(path):
        key = tuple(path)
        if key in enable_of_path:
            return enable_of_path[key]
        if len(path) == 1:
            net = f'proof_enable_{gate_index[path[0]]}'
        else:
            outer = enable(path[:-1])
            inner = enable(path[-1:])
            net = f'proof_enable_{"_".join(str(gate_index[gate]) for gate in path)}'
            added.append(f' sg13g2_and2_1 {net}_and (.A({outer}), .B({inner}), .X({net}));\n')
            declarations.append(f' wire {net};\n')
        enable_of_path[key] = net
        return net

    pieces = []
    position = 0
    found = set()
    flop = 0
    for match, cell, name, pins in statements(text):
        if name in gate_index and GATE.match(cell):
            net = f'proof_enable_{gate_index[name]}'
            declarations.append(f' wire {net};\n')
            added.append(f' sg13g2_or2_1 {net}_or (.A({pins["GATE"]} ), .B({pins["SCE"]} ), .X({net}));\n')
            replacement = f' sg13g2_buf_1 {match.group(2)} (.A({pins["CLK"]} ), .X({pins["GCLK"]} ));\n'
            found.add(name)
        elif SCAN_FLOP.match(cell):
            # A flop whose output drives nothing, such as a spare flop on its tie
            # nets, holds no state that a capture can see, so it stays as it is.
            if not pins.get('Q') and name not in registers:
                continue
            if not all(pins.get(pin) for pin in ('D', 'Q', 'RESET_B', 'SCD', 'SCE')):
                raise GateError(f'register {name} with a pin unconnected')
            shifted = f'proof_scan_{flop}'
            next_state = f'proof_next_{flop}'
            declarations.append(f' wire {shifted};\n wire {next_state};\n')
            added.append(f' sg13g2_mux2_1 {shifted}_mux (.S({pins["SCE"]} ), .A0({pins["D"]} ), .A1({pins["SCD"]} ), '
                         f'.X({shifted}));\n')
            loaded = shifted
            if name in registers:
                held = f'proof_hold_{flop}'
                declarations.append(f' wire {held};\n')
                added.append(f' sg13g2_mux2_1 {held}_mux (.S({enable(registers[name])}), .A0({pins["Q"]} ), '
                             f'.A1({shifted}), .X({held}));\n')
                loaded = held
                found.add(name)
            added.append(f' sg13g2_and2_1 {next_state}_and (.A({loaded}), .B({pins["RESET_B"]} ), '
                         f'.X({next_state}));\n')
            flop += 1
            replacement = match.group(0)
            for pin, value in (('D', next_state), ('SCD', "1'b0"), ('SCE', "1'b0")):
                connection = re.search(r'\.' + pin + r'\(\s*(\\\S+ |[^(){},\s]+)\s*\)', replacement)
                replacement = replacement[:connection.start()] + f'.{pin}({value})' + replacement[connection.end():]
        else:
            continue
        pieces.append(text[position:match.start()])
        pieces.append(replacement)
        position = match.end()
    pieces.append(text[position:])
    missing = (set(gates) | set(registers)) - found
    if missing:
        raise GateError(f'{len(missing)} gates or registers not found, for example {sorted(missing)[0]}')
    result = ''.join(pieces)

    header = re.search(r'\bmodule\s+\S+\s*\([^;]*\);\n', result)
    tail = result.rindex('endmodule')
    return (result[:header.end()] + ''.join(declarations) + result[header.end():tail] + ''.join(added)
            + result[tail:])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('netlist')
    parser.add_argument('output')
    args = parser.parse_args()
    text = open(args.netlist).read()
    try:
        gates, registers = plan(text)
        result = capture_model(text, gates, registers)
    except GateError as error:
        print(f'capture_model: {error}', file=sys.stderr)
        return 1
    with open(args.output, 'w') as output:
        output.write(result)
    print(f'{len(gates)} clock gates, {len(registers)} gated registers')
    return 0


if __name__ == '__main__':
    sys.exit(main())
