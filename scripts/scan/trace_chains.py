#!/usr/bin/env python3
"""Trace the scan chains of a chip netlist from link_data[i] to elem_out[i]."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'spares'))
import spares  # noqa: E402

CHAIN_COUNT = 8
BALANCE_LIMIT = 0.02

# Shift timing of the bench, in ns after the core_clk rising edge. Inputs change
# before the falling edge, so a falling-edge flop or a lockup latch costs no cycle.
PERIOD = 40.0
DRIVE_AT = 5.0
SAMPLE_AT = 35.0

PASS_CELLS = {
    'buf': ('A', 'X', False),
    'dlyg': ('A', 'X', False),
    'inv': ('A', 'Y', True),
}

# held pins of a spare flop and the tie cells that hold them
SPARE_PIN_LEVELS = {'CLK': 0, 'D': 0, 'SCD': 0, 'SCE': 0, 'RESET_B': 1}
TIE_OUTPUTS = {'sg13g2_tielo': ('L_LO', 0), 'sg13g2_tiehi': ('L_HI', 1)}


def cell_kind(cell_type):
    name = cell_type.removeprefix('sg13g2_')
    for prefix in PASS_CELLS:
        if name.startswith(prefix):
            return prefix
    if name.startswith('sdf'):
        return 'scan_flop'
    if re.match('dl[hl]', name):
        return 'latch'
    if name.startswith(('slgcp', 'lgcp')):
        return 'clock_gate'
    if name.startswith('mux2'):
        return 'mux'
    if name.startswith('IOPadIn'):
        return 'pad_in'
    if name.startswith('IOPadOut'):
        return 'pad_out'
    return 'other'


class Netlist:
    def __init__(self, path, top):
        module = json.load(open(path))['modules'][top]
        self.cells = module['cells']
        self.ports = module['ports']
        self.drivers = {}
        self.loads = {}
        for name, cell in self.cells.items():
            directions = cell.get('port_directions', {})
            for pin, bits in cell['connections'].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == 'output':
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.net_bits = {name: info['bits'] for name, info in module.get('netnames', {}).items()}
        self.port_of_bit = {}
        for port, info in self.ports.items():
            for index, bit in enumerate(info['bits']):
                if not isinstance(bit, str):
                    label = port if len(info['bits']) == 1 else f'{port}[{index}]'
                    self.port_of_bit[bit] = label

    def pin_bit(self, cell, pin):
        bits = self.cells[cell]['connections'].get(pin)
        if not bits:
            return None
        return bits[0]

    def kind(self, cell):
        return cell_kind(self.cells[cell]['type'])

    def port_bit(self, port, index):
        return self.ports[port]['bits'][index]

    def trace_back(self, bit, follow_mux):
        """Walk back from a pin to a top port through pass cells, pads, clock
        gates and test-mode muxes; return the port and whether it is inverted."""
        inverted = False
        for _ in range(200):
            if isinstance(bit, str):
                return f'constant {bit}', inverted
            if bit in self.port_of_bit and bit not in self.drivers:
                return self.port_of_bit[bit], inverted
            if bit not in self.drivers:
                return 'undriven', inverted
            cell, _ = self.drivers[bit]
            kind = self.kind(cell)
            if kind in PASS_CELLS:
                inverted ^= PASS_CELLS[kind][2]
                bit = self.pin_bit(cell, PASS_CELLS[kind][0])
            elif kind == 'pad_in':
                bit = self.pin_bit(cell, 'pad')
            elif kind == 'clock_gate':
                bit = self.pin_bit(cell, 'CLK')
            elif kind == 'mux' and follow_mux:
                select, select_inverted = self.trace_back(self.pin_bit(cell, 'S'), False)
                if select != 'test_mode':
                    return f'mux {cell} not selected by test_mode', inverted
                bit = self.pin_bit(cell, 'A0' if select_inverted else 'A1')
            else:
                return f'cell {cell} ({self.cells[cell]["type"]})', inverted
        return 'loop', inverted

    def scan_loads(self, bit, inverted=False, seen=None):
        """Scan successors of a net: SCD pins, latch D pins and the A1 pin of a
        scan output mux, found through buffers and inverters."""
        seen = set() if seen is None else seen
        found = []
        for cell, pin in self.loads.get(bit, []):
            kind = self.kind(cell)
            if kind == 'scan_flop' and pin == 'SCD':
                found.append((cell, inverted))
            elif kind == 'latch' and pin == 'D':
                found.append((cell, inverted))
            elif kind == 'mux' and pin == 'A1' and self.output_port(cell) is not None:
                found.append((cell, inverted))
            elif kind in PASS_CELLS and pin == PASS_CELLS[kind][0] and cell not in seen:
                seen.add(cell)
                out = self.pin_bit(cell, PASS_CELLS[kind][1])
                found += self.scan_loads(out, inverted ^ PASS_CELLS[kind][2], seen)
        return found

    def output_port(self, cell):
        """Output port that a scan output mux drives through pass cells and a pad."""
        bit = self.pin_bit(cell, 'X')
        for _ in range(20):
            if bit in self.port_of_bit:
                return self.port_of_bit[bit]
            next_bit = None
            for load, pin in self.loads.get(bit, []):
                kind = self.kind(load)
                if kind == 'pad_out' and pin == 'c2p':
                    next_bit = self.pin_bit(load, 'pad')
                elif kind in PASS_CELLS and pin == PASS_CELLS[kind][0]:
                    next_bit = self.pin_bit(load, PASS_CELLS[kind][1])
            if next_bit is None:
                return None
            bit = next_bit
        return None


def next_edge(time, falling):
    """First rising (or falling) core_clk edge strictly after time."""
    offset = PERIOD / 2 if falling else 0.0
    count = int((time - offset) // PERIOD) + 1
    return count * PERIOD + offset


def latch_output(time, open_low):
    """Time at which a latch passes data that arrives at time."""
    phase = time % PERIOD
    is_open = (phase >= PERIOD / 2) if open_low else (phase < PERIOD / 2)
    if is_open:
        return time
    return next_edge(time, open_low)


def trace_chain(netlist, chain, errors):
    bit = netlist.pin_bit(f'u_pad_link_data{chain}', 'p2c')
    if bit is None:
        bit = netlist.port_bit('link_data', chain)
    inverted = False
    stages = []
    seen = set()
    while True:
        loads = netlist.scan_loads(bit, inverted)
        if len(loads) != 1:
            where = stages[-1]['cell'] if stages else f'link_data[{chain}]'
            names = ', '.join(cell for cell, _ in loads) or 'none'
            errors.append(f'chain {chain}: {len(loads)} scan loads after {where} ({names})')
            return stages, None
        cell, inverted = loads[0]
        if cell in seen:
            errors.append(f'chain {chain}: loop at {cell}')
            return stages, None
        seen.add(cell)
        kind = netlist.kind(cell)
        if kind == 'mux':
            port = netlist.output_port(cell)
            if port != f'elem_out[{chain}]':
                errors.append(f'chain {chain}: ends on {port} through {cell}')
            select = netlist.trace_back(netlist.pin_bit(cell, 'S'), False)
            if select != ('test_mode', False):
                errors.append(f'chain {chain}: output mux {cell} is selected by {select[0]}')
            return stages, inverted

        clock_pin = 'CLK'
        if kind == 'latch':
            clock_pin = 'GATE_N' if netlist.pin_bit(cell, 'GATE_N') is not None else 'GATE'
        source, clock_inverted = netlist.trace_back(netlist.pin_bit(cell, clock_pin), True)
        if source != 'core_clk':
            errors.append(f'chain {chain}: {cell} {clock_pin} comes from {source}, not core_clk')
        stage = {'cell': cell, 'kind': kind, 'inverted_clock': clock_inverted,
                 'open_low': clock_pin == 'GATE_N'}
        if kind == 'scan_flop':
            enable, enable_inverted = netlist.trace_back(netlist.pin_bit(cell, 'SCE'), False)
            if enable != 'scan_en' or enable_inverted:
                errors.append(f'chain {chain}: {cell} SCE comes from {enable}, not scan_en')
        bit = netlist.pin_bit(cell, 'Q')
        stages.append(stage)


def shift_latency(stages):
    """Cycles from a bit driven on link_data to the same bit sampled on elem_out."""
    time = DRIVE_AT
    for stage in stages:
        if stage['kind'] == 'scan_flop':
            time = next_edge(time, stage['inverted_clock'])
        else:
            time = latch_output(time, stage['open_low'] != stage['inverted_clock'])
    return int(max(0.0, time - SAMPLE_AT + PERIOD - 1e-9) // PERIOD)


def check_spare_flops(netlist, chip, on_chain, errors):
    """Listed spare flops: in the netlist, on no chain, and every held pin on its
    listed tie net, driven by that net's tie cell. Returns the flops found."""
    ties = chip.tie_nets()
    found = set()
    for flop in chip.spare_flops():
        if flop.name not in netlist.cells:
            errors.append(f'spare flop {flop.name} is not in the netlist')
            continue
        found.add(flop.name)
        cell_type = netlist.cells[flop.name]['type']
        if cell_type != flop.master:
            errors.append(f'spare flop {flop.name} is {cell_type}, listed as {flop.master}')
        if flop.name in on_chain:
            errors.append(f'spare flop {flop.name} is on a scan chain')
        for pin, level in SPARE_PIN_LEVELS.items():
            net = flop.pins.get(pin)
            bit = netlist.pin_bit(flop.name, pin)
            if net is None or net not in ties:
                errors.append(f'spare flop {flop.name}/{pin} has no listed tie net')
                continue
            if bit is None or netlist.net_bits.get(net, [None])[0] != bit:
                actual = [name for name, bits in netlist.net_bits.items() if bits == [bit]] or ['no net']
                errors.append(f'spare flop {flop.name}/{pin} is on {actual[0]}, not on its tie net {net}')
                continue
            tie = ties[net]
            driver = netlist.drivers.get(bit)
            tie_pin, tie_level = TIE_OUTPUTS.get(tie.master, (None, None))
            if driver != (tie.name, tie_pin) or netlist.cells[tie.name]['type'] != tie.master:
                errors.append(f'spare flop {flop.name}/{pin}: net {net} is not driven by {tie.name}/{tie_pin}')
            elif tie_level != level:
                errors.append(f'spare flop {flop.name}/{pin} is tied to {tie_level}, not {level}')
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist_json')
    parser.add_argument('--top', default='sovite_txbf')
    parser.add_argument('--include', help='write the chain table for the testbench here')
    parser.add_argument('--list', help='write every chain member here')
    parser.add_argument('--spares', help='spare list: its spare flops must stay off every chain, tied')
    parser.add_argument('--chip', default='sovite_txbf', help='chip section of the spare list')
    args = parser.parse_args()

    netlist = Netlist(args.netlist_json, args.top)
    errors = []
    spare_chip = None
    if args.spares:
        try:
            spare_chip = spares.read_chip(args.spares, args.chip)
        except spares.SpareListError as error:
            print(f'error: {error}')
            print('TRACE FAIL')
            return 1
    chains = []
    for chain in range(CHAIN_COUNT):
        stages, inverted = trace_chain(netlist, chain, errors)
        flops = [stage for stage in stages if stage['kind'] == 'scan_flop']
        chains.append({
            'stages': stages,
            'length': len(flops),
            'falling': sum(stage['inverted_clock'] for stage in flops),
            'latches': len(stages) - len(flops),
            'latency': shift_latency(stages),
            'inverted': bool(inverted),
        })

    # Every scan flop of the netlist sits on a chain, but for the listed spare
    # flops, which sit on none.
    on_chain = {stage['cell'] for chain in chains for stage in chain['stages']}
    held = set()
    if spare_chip is not None:
        held = check_spare_flops(netlist, spare_chip, on_chain, errors)
        print(f'spare flops: {len(spare_chip.spare_flops())} listed for {args.chip}, {len(held)} in the netlist')
    loose = [name for name, cell in netlist.cells.items()
             if cell_kind(cell['type']) == 'scan_flop' and name not in on_chain and name not in held]
    plain = [name for name, cell in netlist.cells.items()
             if re.match(r'sg13g2_df', cell['type'])]
    if loose:
        errors.append(f'{len(loose)} scan flops on no chain, first {loose[0]}')
    if plain:
        errors.append(f'{len(plain)} flops without scan, first {plain[0]}')

    print('chain  flops  falling  latches  shift cycles  inverted')
    for index, chain in enumerate(chains):
        print(f'{index:5d}  {chain["length"]:5d}  {chain["falling"]:7d}  {chain["latches"]:7d}'
              f'  {chain["latency"]:12d}  {"yes" if chain["inverted"] else "no":>8}')
    lengths = [chain['length'] for chain in chains]
    shortest, longest = min(lengths), max(lengths)
    spread = (longest - shortest) / longest if longest else 1.0
    print(f'total {sum(lengths)} flops, longest {longest}, shortest {shortest}, spread {100 * spread:.2f}%')
    if spread > BALANCE_LIMIT:
        errors.append(f'chains differ by {100 * spread:.2f}%, over {100 * BALANCE_LIMIT:.0f}%')

    if args.list:
        with open(args.list, 'w') as out:
            for index, chain in enumerate(chains):
                for stage in chain['stages']:
                    if stage['kind'] == 'latch':
                        timing = 'open-low' if stage['open_low'] != stage['inverted_clock'] else 'open-high'
                    else:
                        timing = 'falling' if stage['inverted_clock'] else 'rising'
                    out.write(f'{index} {stage["kind"]} {timing} {stage["cell"]}\n')

    if args.include:
        with open(args.include, 'w') as out:
            out.write('// generated by scripts/scan/trace_chains.py\n')
            out.write(f'localparam int CHAIN_COUNT = {CHAIN_COUNT};\n')
            for name, key in (('CHAIN_LENGTH', 'length'), ('CHAIN_LATENCY', 'latency')):
                values = ', '.join(str(chain[key]) for chain in chains)
                out.write(f'localparam int {name} [CHAIN_COUNT] = \'{{{values}}};\n')
            values = ', '.join(str(int(chain['inverted'])) for chain in chains)
            out.write(f'localparam bit CHAIN_INVERTED [CHAIN_COUNT] = \'{{{values}}};\n')
            out.write(f'localparam int LONGEST_CHAIN = {longest};\n')
            out.write(f'localparam int LONGEST_LATENCY = {max(chain["latency"] for chain in chains)};\n')

    for error in errors:
        print(f'error: {error}')
    print('TRACE FAIL' if errors else 'TRACE PASS')
    return 1 if errors else 0


if __name__ == '__main__':
    sys.exit(main())
