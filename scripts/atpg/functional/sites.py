#!/usr/bin/env python3
"""Fault sites of the functional pattern: functional macro pins and the test-mode mux inputs."""

import argparse
import os
import re
import sys

FUNCTIONAL_PINS = ('A_CLK', 'A_MEN', 'A_WEN', 'A_REN', 'A_ADDR', 'A_DIN', 'A_BM', 'A_DOUT')
BANK_CELL = 'RM_IHPSG13_1P_512x32_c2_bm_bist'
TABLE_CELL = 'RM_IHPSG13_1P_256x48_c2_bm_bist'
BANK_COUNT = 8
TEST_MODE_PAD = 'u_pad_test_mode'
MUX_COUNT = 12

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')


class SiteError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith('\\') else name


def read_instances(path):
    instances = {}
    for match in INSTANCE.finditer(open(path).read()):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        pins = {pin: expression for pin, expression in CONNECTION.findall(body)}
        instances[plain(name)] = (cell, pins)
    if not instances:
        raise SiteError(f'{path}: no instances')
    return instances


def pin_widths(cell):
    """Widths of a macro's pins from the kit's Verilog model."""
    path = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref', 'sg13g2_sram',
                        'verilog', f'{cell}.v')
    widths = {}
    for direction, msb, lsb, name in re.findall(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;',
                                               open(path).read(), re.MULTILINE):
        widths[name] = (int(msb) - int(lsb) + 1) if msb else 1
    missing = [pin for pin in FUNCTIONAL_PINS if pin not in widths]
    if missing:
        raise SiteError(f'{path}: no pins {", ".join(missing)}')
    return widths


def macro_sites(instances):
    """Every functional pin bit of every macro, banks in order, then the element table."""
    banks = sorted((name for name, (cell, pins) in instances.items() if cell == BANK_CELL),
                   key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)])
    tables = [name for name, (cell, pins) in instances.items() if cell == TABLE_CELL]
    if len(banks) != BANK_COUNT or len(tables) != 1:
        raise SiteError(f'found {len(banks)} banks and {len(tables)} element tables, '
                        f'expected {BANK_COUNT} and 1')
    sites = []
    for kind, names, cell in (('bank', banks, BANK_CELL), ('table', tables, TABLE_CELL)):
        widths = pin_widths(cell)
        for name in names:
            pins = instances[name][1]
            for pin in FUNCTIONAL_PINS:
                if not pins.get(pin):
                    raise SiteError(f'{name}: pin {pin} is not connected')
                if widths[pin] == 1:
                    sites.append((f'{name}/{pin}', kind))
                else:
                    sites += [(f'{name}/{pin}[{bit}]', kind) for bit in range(widths[pin])]
    return sites


def mux_sites(instances):
    """The input of every two-input mux that test_mode at 0 selects, found by tracing its
    select through buffers and inverters to the test_mode pad."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        if re.match(r'sg13g2_(buf|dlygate|clkbuf)', cell) and 'X' in pins:
            drivers[plain(pins['X'])] = (plain(pins['A']), 0)
        elif re.match(r'sg13g2_(inv|clkinv)', cell) and 'Y' in pins:
            drivers[plain(pins['Y'])] = (plain(pins['A']), 1)
    if TEST_MODE_PAD not in instances:
        raise SiteError(f'no pad {TEST_MODE_PAD}')
    test_mode = plain(instances[TEST_MODE_PAD][1]['p2c'])
    sites = []
    for name, (cell, pins) in sorted(instances.items()):
        if not cell.startswith('sg13g2_mux2'):
            continue
        net = plain(pins['S'])
        inversions = 0
        for _ in range(64):
            if net == test_mode or net not in drivers:
                break
            net, inverted = drivers[net]
            inversions ^= inverted
        if net != test_mode:
            continue
        sites.append((f'{name}/{"A1" if inversions else "A0"}', 'mux'))
    if len(sites) != MUX_COUNT:
        raise SiteError(f'found {len(sites)} muxes whose select comes from test_mode, expected {MUX_COUNT}: '
                        + ' '.join(site for site, kind in sites))
    return sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--faults', required=True, help='output: ID SITE SA, one fault a line')
    parser.add_argument('--sites', required=True, help='output: ID SITE SA KIND')
    args = parser.parse_args()
    try:
        instances = read_instances(args.netlist)
        sites = macro_sites(instances) + mux_sites(instances)
    except (SiteError, OSError, KeyError) as error:
        print(f'sites: error: {error}', file=sys.stderr)
        print(f'SITES FAIL: {error}')
        return 1
    with open(args.faults, 'w') as faults, open(args.sites, 'w') as kinds:
        faults.write('# functional pattern faults, written by scripts/atpg/functional/sites.py\n')
        kinds.write('# functional pattern faults by kind, written by scripts/atpg/functional/sites.py\n')
        number = 0
        for site, kind in sites:
            for value in (0, 1):
                number += 1
                faults.write(f'{number} {site} {value}\n')
                kinds.write(f'{number} {site} {value} {kind}\n')
    counts = {kind: sum(1 for site, other in sites if other == kind) for kind in ('bank', 'table', 'mux')}
    print(f'sites: {len(sites)} pins ({counts["bank"]} bank, {counts["table"]} table, {counts["mux"]} mux inputs), '
          f'{2 * len(sites)} faults')
    print('SITES PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
