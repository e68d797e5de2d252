#!/usr/bin/env python3
"""Check of a chip's fault report: coverage, the spare and revision lines and the rerun classes."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / 'spares'))
import spares  # noqa: E402

TARGET = 95.0
CELL_LINE = re.compile(r'^(spare|revision) cells: (\d+) cells, (\d+) faults collapsed \((\d+) uncollapsed\): (.*)$')
CLASS_COUNT = re.compile(r'^(DT|DC|DF|TI|UU|RE|CO|BL|UD) (\d+)$')


class CheckError(Exception):
    pass


def cell_line(lines, kind):
    found = [CELL_LINE.match(line) for line in lines if line.startswith(f'{kind} cells:')]
    if not found:
        raise CheckError(f'no {kind} cells line')
    if len(found) > 1 or found[0] is None:
        raise CheckError(f'the {kind} cells line is repeated or not understood')
    match = found[0]
    counts = {}
    if match.group(5) != 'none':
        for part in match.group(5).split(', '):
            item = CLASS_COUNT.match(part)
            if not item:
                raise CheckError(f'{kind} cells line: cannot read "{part}"')
            counts[item.group(1)] = int(item.group(2))
    if sum(counts.values()) != int(match.group(3)):
        raise CheckError(f'{kind} cells line: its classes do not add up to its faults')
    return int(match.group(2)), int(match.group(3)), counts


def check(report, list_path, chip):
    lines = Path(report).read_text().splitlines()
    coverage = [line for line in lines if line.startswith('TEST COVERAGE ')]
    if len(coverage) != 1:
        raise CheckError('no TEST COVERAGE line')
    value = float(coverage[0].split()[2])
    if value < TARGET:
        raise CheckError(f'test coverage {value}% < {TARGET:.0f}%')

    cells, faults, counts = cell_line(lines, 'spare')
    live = {code: count for code, count in counts.items() if code not in ('TI', 'UU')}
    if live:
        raise CheckError(f'spare faults outside TI and UU: {live}')
    revision_cells, revision_faults, _ = cell_line(lines, 'revision')
    if list_path:
        listed = spares.read_chip(list_path, chip)
        if cells != len(listed.spares()) or revision_cells != len(listed.revisions):
            raise CheckError(f'the report counts {cells} spare and {revision_cells} revision cells, the list'
                             f' {len(listed.spares())} and {len(listed.revisions)}')
    if cells and not faults:
        raise CheckError(f'{cells} spare cells carry no fault')

    start = next((index for index, line in enumerate(lines) if line.startswith('aborted searches rerun at ')), None)
    if start is None:
        raise CheckError('no classes before and after the rerun of aborted searches')
    table = lines[start + 2:start + 11]
    if lines[start + 1].split() != ['class', 'before', 'rerun', 'after', 'rerun'] or \
            [row.split()[0] for row in table if row.split()] != ['DT', 'DC', 'DF', 'TI', 'UU', 'RE', 'CO', 'BL', 'UD']:
        raise CheckError('the rerun table is not understood')
    before = sum(int(row.split()[1]) for row in table)
    after = sum(int(row.split()[2]) for row in table)
    if before != after:
        raise CheckError(f'the rerun table holds {before} faults before and {after} after')
    return value, cells, faults, revision_faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('--spares', help='spare list whose cell counts the report must give')
    parser.add_argument('--chip')
    args = parser.parse_args()
    try:
        if args.spares and not args.chip:
            raise CheckError('--spares needs --chip')
        value, cells, faults, revision_faults = check(args.report, args.spares, args.chip)
    except (CheckError, spares.SpareListError, OSError, ValueError, IndexError) as error:
        print(f'REPORT CHECK FAIL: {error}')
        return 1
    print(f'REPORT CHECK PASS: test coverage {value}%, {cells} spare cells with {faults} tied or unused faults,'
          f' {revision_faults} revision faults, rerun classes given')
    return 0


if __name__ == '__main__':
    sys.exit(main())
