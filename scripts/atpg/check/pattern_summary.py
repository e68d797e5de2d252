#!/usr/bin/env python3
"""Sum the lane results of a batch run of pattern_tb.sv."""

import argparse
import os
import re
import sys

FIGURES = re.compile(r'patterns (-?\d+) to (-?\d+), fault (\d+): (\d+) cycles, (\d+) bits compared, '
                     r'(\d+) masked, (\d+) mismatches')
DIVIDER = re.compile(r'divider bit .*: (\d+) compared, (\d+) mismatches')


def read_rows(batch_dir, lanes_file):
    """Result of every lane, in the order of the lanes file."""
    arguments = [line.strip() for line in open(lanes_file) if line.strip()]
    rows = []
    for index, argument in enumerate(arguments):
        row = {'index': index, 'arguments': argument, 'figures': None, 'divider': None,
               'mismatch_lines': [], 'verdict': None}
        path = os.path.join(batch_dir, 'rows', str(index), 'stdout')
        text = open(path).read() if os.path.exists(path) else ''
        for line in text.splitlines():
            match = FIGURES.search(line)
            if match:
                row['figures'] = [int(value) for value in match.groups()]
            match = DIVIDER.search(line)
            if match:
                row['divider'] = [int(value) for value in match.groups()]
            if line.startswith('mismatch:'):
                row['mismatch_lines'].append(line)
            if 'PATTERN SIM PASS' in line:
                row['verdict'] = 'PASS'
            elif 'PATTERN SIM FAIL' in line:
                row['verdict'] = line[line.index('PATTERN SIM FAIL'):]
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('batch_dir')
    parser.add_argument('lanes_file')
    parser.add_argument('--divider', action='store_true', help='fail unless the divider bit was compared')
    args = parser.parse_args()

    rows = read_rows(args.batch_dir, args.lanes_file)
    totals = {'cycles': 0, 'compared': 0, 'masked': 0, 'mismatches': 0, 'divider': 0}
    problems = []
    mismatch_lines = []
    first = last = None
    for row in rows:
        if row['figures'] is None or row['verdict'] is None:
            problems.append(f'lane {row["index"]} ({row["arguments"]}) gave no result')
            continue
        lane_first, lane_last, _, cycles, compared, masked, mismatches = row['figures']
        first = lane_first if first is None else min(first, lane_first)
        last = lane_last if last is None else max(last, lane_last)
        totals['cycles'] += cycles
        totals['compared'] += compared
        totals['masked'] += masked
        totals['mismatches'] += mismatches
        totals['divider'] += row['divider'][0] if row['divider'] else 0
        mismatch_lines += row['mismatch_lines']
        print(f'lane {row["index"]}: patterns {lane_first} to {lane_last}, {cycles} cycles, '
              f'{compared} compared, {masked} masked, {mismatches} mismatches: {row["verdict"]}')
        if row['verdict'] != 'PASS' and mismatches == 0:
            problems.append(f'lane {row["index"]}: {row["verdict"]}')

    print(f'patterns {first} to {last}: {totals["cycles"]} cycles, {totals["compared"]} bits compared, '
          f'{totals["masked"]} bits masked, {totals["mismatches"]} mismatches')
    print(f'elem_clk divider bit at the head of its chain: {totals["divider"]} compared')
    for line in mismatch_lines[:10]:
        print(line)
    if not rows:
        problems.append('no lanes')
    if totals['mismatches']:
        problems.insert(0, f'{totals["mismatches"]} mismatches')
    if not problems and totals['compared'] == 0:
        problems.append('no bit compared')
    if not problems and args.divider and totals['divider'] == 0:
        problems.append('the elem_clk divider bit was never compared')
    if problems:
        for problem in problems[1:]:
            print(problem)
        print(f'PATTERN SIM FAIL: {problems[0]}')
        return 1
    print('PATTERN SIM PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
