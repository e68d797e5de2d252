#!/usr/bin/env python3
"""Seeded sample of detected faults, injected at their pins and simulated with their own pattern."""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stil_vectors  # noqa: E402
from pattern_summary import read_rows  # noqa: E402


class SampleError(Exception):
    pass


# fault classes
def read_fault_list(path):
    """report.py's list: fid site sa class pattern unit members."""
    faults = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split()
        if len(fields) < 5 or fields[2] not in ('0', '1'):
            raise SampleError(f'{path}:{number}: cannot read "{line.strip()[:80]}"')
        faults.append({'fid': fields[0], 'site': fields[1], 'sa': fields[2], 'class': fields[3],
                       'pattern': fields[4]})
    return faults


def read_generator_files(faults_path, classes_path):
    """The front end's faults.txt with the engine's classes.txt."""
    faults = {}
    for number, line in enumerate(open(faults_path), 1):
        fields = line.split()
        if fields and fields[0] == 'fault':
            faults[fields[1]] = {'fid': fields[1], 'site': fields[2], 'sa': fields[3],
                                 'class': fields[4], 'pattern': '-'}
    for number, line in enumerate(open(classes_path), 1):
        fields = line.split()
        if not fields or fields[0] != 'class':
            continue
        if fields[1] not in faults:
            raise SampleError(f'{classes_path}:{number}: fault {fields[1]} is not in {faults_path}')
        faults[fields[1]]['class'] = fields[2]
        faults[fields[1]]['pattern'] = fields[3]
    return list(faults.values())


def read_members(path):
    members = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == 'member':
            members.setdefault(fields[1], []).append((fields[2], fields[3]))
    return members


def draw(faults, members, classes, count, seed, as_pattern=None):
    """One fault from each of count patterns drawn at random, then a random member of its class."""
    generator = random.Random(seed)
    by_pattern = {}
    for fault in faults:
        if fault['class'] not in classes:
            continue
        if as_pattern is not None:
            by_pattern.setdefault(as_pattern, []).append(fault)
        elif fault['pattern'].isdigit():
            by_pattern.setdefault(int(fault['pattern']), []).append(fault)
    if not by_pattern:
        raise SampleError(f'no fault of class {",".join(classes)} with a pattern')
    patterns = sorted(by_pattern)
    chosen = []
    while len(chosen) < count and any(by_pattern.values()):
        order = generator.sample(patterns, len(patterns))
        for pattern in order[:count - len(chosen)]:
            if not by_pattern[pattern]:
                continue
            fault = by_pattern[pattern].pop(generator.randrange(len(by_pattern[pattern])))
            site, sa = fault['site'], fault['sa']
            if members.get(fault['fid']):
                site, sa = generator.choice(members[fault['fid']])
            chosen.append({'fid': fault['fid'], 'site': site, 'sa': sa, 'class': fault['class'],
                           'pattern': pattern})
    if len(chosen) < count:
        raise SampleError(f'only {len(chosen)} faults of class {",".join(classes)} to draw {count} from')
    return sorted(chosen, key=lambda fault: (fault['pattern'], fault['site'], fault['sa']))


def read_extra(path):
    """Credited faults to add: SITE SA PATTERN, as a generator would name them."""
    extra = []
    for number, line in enumerate(open(path), 1):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3 or fields[1] not in ('0', '1') or not fields[2].isdigit():
            raise SampleError(f'{path}:{number}: expected "SITE SA PATTERN", got "{line}"')
        extra.append({'fid': '-', 'site': fields[0], 'sa': fields[1], 'class': 'extra',
                      'pattern': int(fields[2])})
    return extra


# draw: fault list, vectors and lanes for one build
def prepare(args):
    if args.fault_list:
        faults = read_fault_list(args.fault_list)
    elif args.faults and args.classes:
        faults = read_generator_files(args.faults, args.classes)
    else:
        raise SampleError('give --fault-list, or --faults with --classes')
    members = read_members(args.faults) if args.faults else {}
    sample = draw(faults, members, args.sample_classes.split(','), args.count, args.seed,
                  args.as_pattern) if args.count else []
    if args.extra:
        sample += read_extra(args.extra)
    if not sample:
        raise SampleError('empty sample')
    if len(sample) > 65535:
        raise SampleError('more than 65535 faults for one fault_select')

    stil, names, count = stil_vectors.read_stil(args.stil)
    patterns = sorted({fault['pattern'] for fault in sample})
    if patterns[-1] >= count:
        raise SampleError(f'pattern {patterns[-1]} is not in {args.stil}, which has {count}')
    vectors = os.path.join(args.work, 'vectors')
    os.makedirs(vectors, exist_ok=True)
    lanes = [stil_vectors.Lane(os.path.join(vectors, f'pattern{pattern}.vec'), pattern, pattern, None)
             for pattern in patterns]
    stil_vectors.expand(stil, names, count, lanes)

    with open(os.path.join(args.work, 'sample.txt'), 'w') as out:
        out.write(f'# seed {args.seed}, {len(sample)} faults, written by scripts/atpg/check/sample.py\n')
        for index, fault in enumerate(sample, 1):
            fault['id'] = index
            out.write(f'{index} {fault["site"]} {fault["sa"]}\n')
    with open(os.path.join(args.work, 'lanes.txt'), 'w') as out:
        for pattern in patterns:
            out.write(f'+vectors={vectors}/pattern{pattern}.vec +fault=0\n')
        for fault in sample:
            out.write(f'+vectors={vectors}/pattern{fault["pattern"]}.vec +fault={fault["id"]} +stop_on_mismatch\n')
    with open(os.path.join(args.work, 'expect.txt'), 'w') as out:
        out.write(f'# seed {args.seed}: id fid site sa class pattern\n')
        for fault in sample:
            out.write(f'{fault["id"]} {fault["fid"]} {fault["site"]} {fault["sa"]} {fault["class"]} {fault["pattern"]}\n')
    print(f'seed {args.seed}: {len(sample)} faults over {len(patterns)} patterns, '
          f'{len(patterns) + len(sample)} lanes')


# judge: every control lane passes and every fault lane miscompares
def judge(args):
    lanes_file = os.path.join(args.work, 'lanes.txt')
    rows = read_rows(os.path.join(args.work, 'batch'), lanes_file)
    expect = {}
    seed = None
    for line in open(os.path.join(args.work, 'expect.txt')):
        if line.startswith('#'):
            seed = line.split(':')[0][len('# seed '):]
            continue
        fields = line.split()
        expect[int(fields[0])] = fields
    controls = detected = 0
    problems = []
    lines = []
    for row in rows:
        fault_id = int(re.search(r'\+fault=(\d+)', row['arguments']).group(1))
        figures = row['figures']
        if fault_id == 0:
            controls += 1
            if row['verdict'] != 'PASS':
                problems.append(f'control lane {row["arguments"]}: {row["verdict"] or "no result"}')
            continue
        fields = expect[fault_id]
        mismatches = figures[6] if figures else 0
        first = row['mismatch_lines'][0].removeprefix('mismatch: ') if row['mismatch_lines'] else '-'
        if mismatches > 0:
            detected += 1
            lines.append(f'{fault_id} {fields[2]} {fields[3]} {fields[4]} pattern {fields[5]}: detected, {first}')
        else:
            verdict = row['verdict'] or 'no result'
            lines.append(f'{fault_id} {fields[2]} {fields[3]} {fields[4]} pattern {fields[5]}: NOT DETECTED ({verdict})')
            problems.append(f'fault {fields[2]} stuck-at-{fields[3]} ({fields[4]}) shows no mismatch in pattern {fields[5]}')
    with open(os.path.join(args.work, 'sample_results.txt'), 'w') as out:
        out.write(f'# seed {seed}, written by scripts/atpg/check/sample.py\n')
        out.write('\n'.join(lines) + '\n')
    total = len(expect)
    print(f'seed {seed}: {total} faults injected, {detected} miscompare with their pattern; '
          f'{controls} control lanes with fault_select 0')
    for problem in problems[:10]:
        print(problem)
    if len(rows) != total + controls or total == 0:
        problems.insert(0, f'{len(rows)} lanes for {total} faults and {controls} controls')
    if problems:
        print(f'PATTERN SAMPLE FAIL: {len(problems)} problems, first: {problems[0]}')
        return 1
    print('PATTERN SAMPLE PASS')
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('step', choices=('draw', 'judge'))
    parser.add_argument('work')
    parser.add_argument('--stil')
    parser.add_argument('--fault-list', help="report.py's faults_list.txt")
    parser.add_argument('--faults', help="the front end's faults.txt (members are drawn from it)")
    parser.add_argument('--classes', help="the engine's classes.txt")
    parser.add_argument('--seed', default='sovite-1.4')
    parser.add_argument('--count', type=int, default=100)
    parser.add_argument('--sample-classes', default='DT')
    parser.add_argument('--extra', help='credited faults to add: SITE SA PATTERN a line')
    parser.add_argument('--as-pattern', type=int, help='credit every drawn fault to this pattern (bad cases)')
    args = parser.parse_args()

    try:
        if args.step == 'draw':
            if not args.stil:
                raise SampleError('draw needs --stil')
            os.makedirs(args.work, exist_ok=True)
            prepare(args)
            return 0
        return judge(args)
    except (SampleError, stil_vectors.StilError, OSError, KeyError) as error:
        print(f'sample: error: {error}', file=sys.stderr)
        print(f'PATTERN SAMPLE FAIL: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
