#!/usr/bin/env python3
"""Valid window and tester strobe of each output group of the functional pattern."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

GROUPS = {
    'elem_out': re.compile(r'elem_out\[\d+\]'),
    'elem_clk': re.compile(r'elem_clk'),
    'rb_clk': re.compile(r'rb_clk'),
    'rb_data': re.compile(r'rb_data\[\d+\]'),
}
PORTS = [f'elem_out[{bit}]' for bit in range(16)] + ['elem_clk', 'rb_clk'] + [f'rb_data[{bit}]' for bit in range(4)]
RESOLUTION_NS = 0.01


class WindowError(Exception):
    pass


def group_of(port):
    for name, pattern in GROUPS.items():
        if pattern.fullmatch(port):
            return name
    raise WindowError(f'output {port} is in no group')


def read_delays(path, corner, delay):
    """Per port: None for a constant output, else (edge as a fraction of the period, delay in ns)."""
    rows = {}
    try:
        lines = [line for line in open(path) if not line.startswith('#')]
    except OSError as error:
        raise WindowError(f'cannot read {path}: {error}')
    reader = csv.DictReader(lines)
    for number, row in enumerate(reader, 2):
        try:
            if row['corner'] != corner or row['delay'] != delay:
                raise WindowError(f'{path}:{number}: a {row["corner"]} {row["delay"]} row, not {corner} {delay}')
            port = row['port']
            if port in rows:
                raise WindowError(f'{path}:{number}: {port} given twice')
            if row['delay_ns'] == 'const':
                rows[port] = None
            else:
                rows[port] = (float(row['edge_ns']), float(row['delay_ns']), row['startpoint'])
        except (KeyError, TypeError, ValueError):
            raise WindowError(f'{path}:{number}: cannot read the row')
    missing = [port for port in PORTS if port not in rows]
    if missing:
        raise WindowError(f'{path}: no delay for {", ".join(missing)}')
    extra = [port for port in rows if port not in PORTS]
    if extra:
        raise WindowError(f'{path}: unknown output {extra[0]}')
    return rows


def edge_phase(edge, period, where):
    """0 for a rising core_clk edge, 0.5 for a falling one."""
    phase = edge / period
    for value in (0.0, 0.5):
        if abs(phase - value) < 1e-3:
            return value
    raise WindowError(f'{where} is launched {edge} ns into a {period} ns cycle')


def group_delays(late_rows, early_rows, period):
    groups = {}
    for name in GROUPS:
        ports = [port for port in PORTS if group_of(port) == name]
        live = [port for port in ports if late_rows[port] is not None or early_rows[port] is not None]
        for port in live:
            if late_rows[port] is None or early_rows[port] is None:
                raise WindowError(f'{port} is constant at one corner only')
        if not live:
            groups[name] = None
            continue
        phases = {edge_phase(late_rows[port][0], period, port) for port in live}
        phases |= {edge_phase(early_rows[port][0], period, port) for port in live}
        if len(phases) != 1:
            raise WindowError(f'group {name} is launched on both core_clk edges')
        late_port = max(live, key=lambda port: late_rows[port][1])
        early_port = min(live, key=lambda port: early_rows[port][1])
        groups[name] = {'phase': phases.pop(), 'ports': len(ports), 'constant': len(ports) - len(live),
                        'late': late_rows[late_port][1], 'late_port': late_port,
                        'early': early_rows[early_port][1], 'early_port': early_port}
    return groups


def strobes(groups, period, margin):
    """Window and strobe of every group at one period. A group's output launched in
    cycle k is valid from its latest delay after the launching edge until the earliest
    delay after the edge one period later; the strobe sits in the middle of that
    window, in the cycle that holds the middle."""
    table = {}
    for name, group in groups.items():
        if group is None:
            table[name] = {'start': None, 'end': None, 'offset': 0, 'strobe': round(period / 2, 2),
                           'before': None, 'after': None}
            continue
        edge = group['phase'] * period
        start = edge + group['late']
        end = period + edge + group['early']
        middle = (start + end) / 2
        offset = math.floor(middle / period)
        strobe = round(round((middle - offset * period) / RESOLUTION_NS) * RESOLUTION_NS, 2)
        if strobe >= period:
            strobe -= period
            offset += 1
        at = offset * period + strobe
        table[name] = {'start': start, 'end': end, 'offset': offset, 'strobe': strobe,
                       'before': at - start, 'after': end - at}
    return table


def least_period(groups, margin):
    """Shortest period at which every group's window holds its strobe with the margin.
    A window is one period long less the spread of its delays, wherever its edge."""
    needed = [group['late'] - group['early'] + 2 * margin for group in groups.values() if group is not None]
    return math.ceil(max(needed) / RESOLUTION_NS - 1e-6) * RESOLUTION_NS if needed else 0.0


def check_table(table, margin):
    short = [name for name, entry in table.items()
             if entry['before'] is not None and min(entry['before'], entry['after']) < margin - 1e-9]
    return short


def write(path, groups, table, period, chip_period, margin, sources):
    lines = ['# generated by scripts/atpg/functional/strobe_windows.py',
             f'# late edge from {sources[0]}, early edge from {sources[1]}',
             f'period_ns {period:g} chip_period_ns {chip_period:g} margin_ns {margin:g}'
             f' least_period_ns {least_period(groups, margin):.2f}']
    for name in GROUPS:
        entry = table[name]
        group = groups[name]
        if group is None:
            lines.append(f'group {name} constant strobe_ns {entry["strobe"]:.2f} offset 0')
            continue
        lines.append(f'group {name} ports {group["ports"]} constant {group["constant"]}'
                     f' edge_ns {group["phase"] * period:.3f}'
                     f' late_ns {group["late"]:.3f} late_port {group["late_port"]}'
                     f' early_ns {group["early"]:.3f} early_port {group["early_port"]}'
                     f' window_ns {entry["start"]:.3f} {entry["end"]:.3f}'
                     f' strobe_ns {entry["strobe"]:.2f} offset {entry["offset"]}'
                     f' margin_ns {entry["before"]:.3f} {entry["after"]:.3f}')
    with open(path, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    return lines


def read_table(path):
    """Strobe table as the STIL writer takes it: period, margin and per group its
    window, strobe and cycle offset. Every strobe must lie inside its window."""
    header = None
    table = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise WindowError(f'cannot read {path}: {error}')
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or line.startswith('#'):
            continue
        try:
            if fields[0] == 'period_ns':
                values = dict(zip(fields[0::2], fields[1::2]))
                header = {key: float(values[key]) for key in ('period_ns', 'chip_period_ns', 'margin_ns')}
            elif fields[0] == 'group':
                name = fields[1]
                if name not in GROUPS or name in table:
                    raise WindowError(f'{path}:{number}: unknown or repeated group {name}')
                if fields[2] == 'constant':
                    values = dict(zip(fields[3::2], fields[4::2]))
                    table[name] = {'start': None, 'end': None, 'strobe': float(values['strobe_ns']),
                                   'offset': int(values['offset'])}
                    continue
                window = fields.index('window_ns')
                values = dict(zip(fields[2:window:2], fields[3:window:2]))
                rest = fields[window + 3:]
                values.update(zip(rest[0::2], rest[1::2]))
                table[name] = {'start': float(fields[window + 1]), 'end': float(fields[window + 2]),
                               'strobe': float(values['strobe_ns']), 'offset': int(values['offset']),
                               'late': float(values['late_ns']), 'early': float(values['early_ns'])}
            else:
                raise WindowError(f'{path}:{number}: unknown line {fields[0]}')
        except (IndexError, KeyError, ValueError):
            raise WindowError(f'{path}:{number}: cannot read "{line[:80]}"')
    if header is None:
        raise WindowError(f'{path}: no period line')
    missing = [name for name in GROUPS if name not in table]
    if missing:
        raise WindowError(f'{path}: no strobe for {", ".join(missing)}')
    period, margin = header['period_ns'], header['margin_ns']
    for name, entry in table.items():
        if not 0.0 <= entry['strobe'] < period or entry['offset'] < 0:
            raise WindowError(f'{path}: strobe of {name} at {entry["strobe"]} ns, offset {entry["offset"]},'
                              f' is not inside a {period} ns cycle')
        if entry['start'] is None:
            continue
        at = entry['offset'] * period + entry['strobe']
        if at - entry['start'] < margin - 1e-9 or entry['end'] - at < margin - 1e-9:
            raise WindowError(f'{path}: strobe of {name} at {at:.3f} ns after its launching cycle starts is not'
                              f' {margin} ns inside its window {entry["start"]:.3f} to {entry["end"]:.3f} ns')
    return header, table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--late', help='slow corner, max delays with the bond pad')
    parser.add_argument('--early', help='fast corner, min delays at the board load')
    parser.add_argument('--chip-period', type=float)
    parser.add_argument('--period', type=float, help='tester period, if the chip period leaves no window')
    parser.add_argument('--margin', type=float)
    parser.add_argument('--out')
    parser.add_argument('--check', metavar='TABLE', help='only read a strobe table as the STIL writer does')
    args = parser.parse_args()
    if args.check:
        try:
            header, table = read_table(args.check)
        except WindowError as error:
            print(f'STROBE TABLE FAIL: {error}')
            return 1
        print(f'STROBE TABLE PASS: {len(table)} groups at {header["period_ns"]:g} ns')
        return 0
    if not (args.late and args.early and args.chip_period and args.margin and args.out):
        parser.error('--late, --early, --chip-period, --margin and --out are needed')
    period = args.period or args.chip_period
    try:
        if args.margin <= 0 or period <= 0:
            raise WindowError('period and margin must be positive')
        if period < args.chip_period:
            raise WindowError(f'a tester period of {period} ns is shorter than the chip period')
        late = read_delays(args.late, 'slow', 'max')
        early = read_delays(args.early, 'fast', 'min')
        groups = group_delays(late, early, args.chip_period)
        table = strobes(groups, period, args.margin)
        lines = write(args.out, groups, table, period, args.chip_period, args.margin, (args.late, args.early))
        print('\n'.join(lines[2:]))
        short = check_table(table, args.margin)
        if short:
            raise WindowError(f'no window of {2 * args.margin} ns or more at {period} ns for {", ".join(short)};'
                              f' the least period with every window is {least_period(groups, args.margin):.2f} ns')
        read_table(args.out)
    except WindowError as error:
        Path(args.out).unlink(missing_ok=True)
        print(f'STROBE WINDOWS FAIL: {error}')
        return 1
    print(f'STROBE WINDOWS PASS: every group strobed {args.margin} ns or more inside its window at {period} ns')
    return 0


if __name__ == '__main__':
    sys.exit(main())
