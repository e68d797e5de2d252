#!/usr/bin/env python3
"""Fault report of a chip: classes by unit, coverage and scan test time."""

import argparse
import hashlib
import math
import sys
from pathlib import Path

CLASSES = ['DT', 'DC', 'DF', 'TI', 'UU', 'RE', 'CO', 'BL', 'UD']
DETECTED = ('DT', 'DC', 'DF')
EXCLUDED = ('TI', 'UU', 'RE')
TARGET = 95.0
PERIOD_NS = 40


class ReportError(Exception):
    pass


def read_faults(path):
    faults = {}
    members = {}
    model_sha = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if line.startswith('# model ') and len(fields) == 5:
            model_sha = fields[4]
            continue
        if not fields or line.startswith('#'):
            continue
        try:
            if fields[0] == 'fault':
                fid = int(fields[1])
                faults[fid] = {'site': fields[2], 'sa': fields[3], 'front': fields[4],
                               'unit': fields[5], 'members': int(fields[6])}
            elif fields[0] == 'member':
                members[(fields[2], fields[3])] = int(fields[1])
            else:
                raise ValueError(fields[0])
        except (IndexError, ValueError):
            raise ReportError(f'{path}:{number}: cannot read "{line[:80]}"')
    if not faults:
        raise ReportError(f'{path}: no faults')
    return faults, members, model_sha


def read_classes(path, faults):
    classes = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split(maxsplit=4)
        if not fields or line.startswith('#'):
            continue
        if fields[0] != 'class' or len(fields) < 4:
            raise ReportError(f'{path}:{number}: cannot read "{line[:80]}"')
        fid, code, pattern = int(fields[1]), fields[2], fields[3]
        if fid not in faults:
            raise ReportError(f'{path}:{number}: fault {fid} is not in the fault list')
        if fid in classes:
            raise ReportError(f'{path}:{number}: fault {fid} is classed twice')
        if code not in CLASSES:
            raise ReportError(f'{path}:{number}: unknown class {code}')
        if code in ('DT', 'DC') and pattern == '-':
            raise ReportError(f'{path}:{number}: {code} fault {fid} names no pattern')
        front = faults[fid]['front']
        if front != '-' and code != front:
            raise ReportError(f'{path}:{number}: fault {fid} is {front} in the fault list, not {code}')
        classes[fid] = {'class': code, 'pattern': pattern, 'note': fields[4] if len(fields) > 4 else ''}
    # tied and unused faults keep the fault list's class when the generator leaves them out
    missing = [fid for fid in faults if fid not in classes and faults[fid]['front'] == '-']
    if missing:
        raise ReportError(f'{len(missing)} faults have no class, first fault {missing[0]}')
    for fid, fault in faults.items():
        if fid not in classes:
            classes[fid] = {'class': fault['front'], 'pattern': '-', 'note': 'structural'}
    return classes


def apply_credits(path, members, classes):
    """Functional pattern credits: DF replaces CO, BL, UD and RE, and never a detection."""
    credited = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith('#'):
            continue
        if fields[0] != 'credit' or len(fields) != 6 or fields[3] not in ('DF', 'none'):
            raise ReportError(f'{path}:{number}: cannot read "{line[:80]}"')
        key = (fields[1], fields[2])
        if key not in members:
            raise ReportError(f'{path}:{number}: {fields[1]} stuck-at {fields[2]} is not in the fault list')
        if fields[3] != 'DF':
            continue
        fid = members[key]
        code = classes[fid]['class']
        if code in ('TI', 'UU'):
            raise ReportError(f'{path}:{number}: credit for {fields[1]} stuck-at {fields[2]}, which is {code}')
        if code in ('CO', 'BL', 'UD', 'RE'):
            credited.setdefault(code, 0)
            credited[code] += 1
            classes[fid] = {'class': 'DF', 'pattern': 'functional', 'note': f'cycle {fields[4]}, was {code}'}
    return credited


def read_patterns(path):
    kinds = {}
    masked = 0
    chain_cycles = 0
    header = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or line.startswith('#'):
            continue
        if fields[0] == 'patterns':
            header = fields
        elif fields[0] == 'pattern':
            kinds[fields[2]] = kinds.get(fields[2], 0) + 1
        elif fields[0] == 'unload':
            masked += fields[2].count('X')
        elif fields[0] == 'po':
            masked += fields[2] == 'X'
        elif fields[0] == 'stream_in' and fields[1] == '0':
            chain_cycles += len(fields[2])
    if header is None or not kinds:
        raise ReportError(f'{path}: no patterns')
    if kinds.get('chain') and not chain_cycles:
        raise ReportError(f'{path}: the chain test has no pin streams')
    return header, kinds, masked, chain_cycles


def read_spare_sites(path):
    """Spare and revision instances of the model, and the list they came from."""
    kinds = {}
    source = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith('#'):
            continue
        if fields[0] == 'spare_list' and len(fields) == 2:
            source = fields[1]
        elif fields[0] in ('spare', 'revision') and len(fields) == 5:
            kinds[fields[1]] = fields[0]
        else:
            raise ReportError(f'{path}:{number}: cannot read "{line[:80]}"')
    if source is None:
        raise ReportError(f'{path}: no spare_list line')
    return kinds, source


def read_rerun(path, faults):
    """Faults whose search ran again at the higher backtrack limit, with the class before it."""
    limits = None
    before = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith('#'):
            continue
        if fields[0] == 'rerun_limit' and len(fields) == 4:
            limits = (int(fields[1]), int(fields[3]))
        elif fields[0] == 'rerun' and len(fields) == 6:
            fid = int(fields[1])
            if fid not in faults or fid in before or fields[2] not in CLASSES or fields[4] not in CLASSES:
                raise ReportError(f'{path}:{number}: bad rerun line "{line[:80]}"')
            before[fid] = {'class': fields[2], 'pattern': '-', 'note': fields[3]}
        else:
            raise ReportError(f'{path}:{number}: cannot read "{line[:80]}"')
    if limits is None:
        raise ReportError(f'{path}: no rerun_limit line')
    return limits, before


def truncated(value):
    return f'{math.floor(value * 100) / 100:.2f}'


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('model_dir')
    parser.add_argument('classes')
    parser.add_argument('--credits')
    parser.add_argument('--rerun', help='rerun.txt of the generator, for the classes before the rerun')
    parser.add_argument('--patterns', help='default: patterns.txt beside the classes file')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    model_dir = Path(args.model_dir)
    patterns_path = Path(args.patterns) if args.patterns else Path(args.classes).parent / 'patterns.txt'
    for name in ('faults_report.txt', 'faults_list.txt'):
        (Path(args.out) / name).unlink(missing_ok=True)

    try:
        for path in (model_dir / 'model.txt', model_dir / 'faults.txt', Path(args.classes), patterns_path):
            if not path.is_file():
                raise ReportError(f'missing input {path}')
        if args.credits and not Path(args.credits).is_file():
            raise ReportError(f'missing input {args.credits}')
        if args.rerun and not Path(args.rerun).is_file():
            raise ReportError(f'missing input {args.rerun}')
        spare_kinds, spare_source = read_spare_sites(model_dir / 'spares.txt')
        model_sha = hashlib.sha256((model_dir / 'model.txt').read_bytes()).hexdigest()
        chip = None
        chain_lengths = []
        for line in (model_dir / 'model.txt').read_text().splitlines():
            if line.startswith('model '):
                chip = line.split()[2]
            elif line.startswith('chain '):
                chain_lengths.append(int(line.split()[3]))
        chain_length = max(chain_lengths)
        faults, members, fault_model_sha = read_faults(model_dir / 'faults.txt')
        if fault_model_sha != model_sha:
            raise ReportError('faults.txt was made from another model.txt')
        header, kinds, masked, chain_test = read_patterns(patterns_path)
        if header[2] != chip or header[3] != model_sha:
            raise ReportError(f'{patterns_path} was made from another model')
        classes = read_classes(args.classes, faults)
        rerun = read_rerun(args.rerun, faults) if args.rerun else None
        first_classes = None
        if rerun:
            first_classes = {fid: dict(entry) for fid, entry in classes.items()}
            first_classes.update({fid: dict(entry) for fid, entry in rerun[1].items()})
            if args.credits:
                apply_credits(args.credits, members, first_classes)
        credited = apply_credits(args.credits, members, classes) if args.credits else {}
        for fid, entry in classes.items():
            pattern = entry['pattern']
            if entry['class'] in ('DT', 'DC') and not (pattern.isdigit() and int(pattern) < sum(kinds.values())):
                raise ReportError(f'fault {fid} names pattern {pattern}, which is not in the pattern set')
    except (ReportError, OSError, ValueError) as error:
        print(f'ATPG REPORT FAIL: {error}')
        return 1

    # counts
    units = sorted({fault['unit'] for fault in faults.values()})
    collapsed = {code: 0 for code in CLASSES}
    uncollapsed = {code: 0 for code in CLASSES}
    by_unit = {unit: {code: 0 for code in CLASSES} for unit in units}
    for fid, fault in faults.items():
        code = classes[fid]['class']
        collapsed[code] += 1
        uncollapsed[code] += fault['members']
        by_unit[fault['unit']][code] += 1

    def coverages(counts):
        total = sum(counts.values())
        detected = sum(counts[code] for code in DETECTED)
        testable = total - sum(counts[code] for code in EXCLUDED)
        return percent(detected, testable), percent(detected, total)

    test_coverage, fault_coverage = coverages(collapsed)

    # spare and revision cells
    # A fault belongs to them when its unit says so (the fault list puts a collapsed
    # fault there when any member is on such a cell).
    spare_lines = []
    spare_problems = []
    for unit, label in (('spares', 'spare cells'), ('revision', 'revision cells')):
        kind = 'spare' if unit == 'spares' else 'revision'
        cells = sum(1 for value in spare_kinds.values() if value == kind)
        counts = {code: 0 for code in CLASSES}
        members_count = 0
        for fid, fault in faults.items():
            if fault['unit'] == unit:
                counts[classes[fid]['class']] += 1
                members_count += fault['members']
        shown = ', '.join(f'{code} {counts[code]}' for code in CLASSES if counts[code])
        spare_lines.append(f'{label}: {cells} cells, {sum(counts.values())} faults collapsed'
                           f' ({members_count} uncollapsed): {shown or "none"}')
        if unit == 'spares':
            live = {code: count for code, count in counts.items() if count and code not in ('TI', 'UU')}
            if live:
                spare_problems.append('spare faults outside TI and UU: ' +
                                      ', '.join(f'{code} {count}' for code, count in live.items()))
        if cells and not sum(counts.values()):
            spare_problems.append(f'{cells} {label} listed but no fault on them')

    # classes before and after the rerun of aborted searches
    rerun_lines = []
    if rerun:
        (limit, first_limit), before = rerun
        first = {code: 0 for code in CLASSES}
        for fid in faults:
            first[first_classes[fid]['class']] += 1
        moved = {}
        for fid in before:
            key = (before[fid]['class'], classes[fid]['class'])
            moved[key] = moved.get(key, 0) + 1
        rerun_lines = ['', f'aborted searches rerun at {limit} backtracks (first limit {first_limit}):'
                       f' {len(before)} faults']
        rerun_lines.append('class  before rerun  after rerun')
        for code in CLASSES:
            rerun_lines.append(f'{code:5s}  {first[code]:12d}  {collapsed[code]:11d}')
        rerun_lines.append('rerun faults: ' + (', '.join(f'{count} {old} to {new}' for (old, new), count
                                                        in sorted(moved.items())) or 'none'))
        rerun_lines.append(f'test coverage before rerun {truncated(coverages(first)[0])}%,'
                           f' after {truncated(test_coverage)}%')
    test_uncollapsed, fault_uncollapsed = coverages(uncollapsed)
    scan_patterns = kinds.get('capture', 0) + kinds.get('reset', 0)
    cycles = (scan_patterns + 1) * chain_length + 3 * scan_patterns

    lines = ['# generated by scripts/atpg/report.py', f'Fault report of {chip}', '',
             f'model sha256 {model_sha}', '',
             'class  collapsed  uncollapsed']
    for code in CLASSES:
        lines.append(f'{code:5s}  {collapsed[code]:9d}  {uncollapsed[code]:11d}')
    lines.append(f'{"all":5s}  {sum(collapsed.values()):9d}  {sum(uncollapsed.values()):11d}')
    if credited:
        lines += ['', 'functional credits moved to DF: ' + ', '.join(
            f'{count} from {code}' for code, count in sorted(credited.items()))]

    lines += rerun_lines
    lines += ['', f'spare list {spare_source}'] + spare_lines
    lines += ['', 'collapsed faults by unit', '']
    width = max(len(unit) for unit in units + ['unit'])
    lines.append(f'{"unit":{width}s}  ' + '  '.join(f'{code:>6s}' for code in CLASSES) + '     all  test cov')
    for unit in units:
        counts = by_unit[unit]
        lines.append(f'{unit:{width}s}  ' + '  '.join(f'{counts[code]:6d}' for code in CLASSES)
                     + f'  {sum(counts.values()):6d}  {truncated(coverages(counts)[0]):>7s}%')

    lines += ['',
              f'test coverage {truncated(test_coverage)}% collapsed, {truncated(test_uncollapsed)}% uncollapsed',
              f'fault coverage {truncated(fault_coverage)}% collapsed, {truncated(fault_uncollapsed)}% uncollapsed',
              f'patterns: {scan_patterns} scan ({kinds.get("capture", 0)} capture, {kinds.get("reset", 0)} reset)'
              f' and {kinds.get("chain", 0)} chain test',
              f'longest chain L: {chain_length}',
              f'scan test time: (P + 1) x L + 3P = {cycles} cycles, {cycles * PERIOD_NS / 1e6:.3f} ms at 40 ns,'
              f' and {chain_test} cycles for the chain test',
              f'masked bits: {masked}',
              '',
              f'TEST COVERAGE {truncated(test_coverage)}',
              f'FAULT COVERAGE {truncated(fault_coverage)}']
    if spare_problems:
        verdict = f'ATPG REPORT FAIL: {"; ".join(spare_problems)}'
    elif test_coverage >= TARGET:
        verdict = 'ATPG REPORT PASS'
    else:
        verdict = f'ATPG REPORT FAIL: test coverage {truncated(test_coverage)}% < {TARGET:.0f}%'
    lines.append(verdict)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / 'faults_report.txt').write_text('\n'.join(lines) + '\n')
    listing = ['# generated by scripts/atpg/report.py: fid site sa class pattern unit members']
    for fid in sorted(faults):
        fault = faults[fid]
        entry = classes[fid]
        listing.append(f'{fid} {fault["site"]} {fault["sa"]} {entry["class"]} {entry["pattern"]}'
                       f' {fault["unit"]} {fault["members"]}')
    (out / 'faults_list.txt').write_text('\n'.join(listing) + '\n')
    print('\n'.join(lines[1:]))
    return 0 if verdict == 'ATPG REPORT PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
