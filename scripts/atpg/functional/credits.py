#!/usr/bin/env python3
"""Credits of the functional pattern from its fault runs, and the check of a credits file against them."""

import argparse
import os
import re
import sys

# Pin faults that the wrappers make invisible to any functional access. A_BM follows the
# write enable on every bit, A_MEN is 0 only while both A_WEN and A_REN are 0, a read with
# A_WEN at 1 writes with a zero bit mask, and the write-through read that A_REN at 1 adds
# is never taken by the read register.
NO_EFFECT = {
    ('A_BM', '1'): 'A_BM is all 1 on every write and all 0 on every read',
    ('A_MEN', '1'): 'A_MEN is 0 only while A_WEN and A_REN are 0, so no access changes',
    ('A_WEN', '1'): 'a read then writes with A_BM all 0, which changes no bit',
    ('A_REN', '1'): 'a write then also reads through, and the read register never takes it',
}
KINDS = (('bank', 'bank pins'), ('table', 'table pins'), ('mux', 'mux inputs'))


class CreditError(Exception):
    pass


def read_sites(path):
    sites = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith('#') or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            raise CreditError(f'{path}:{number}: expected "ID SITE SA KIND"')
        sites[int(fields[0])] = (fields[1], fields[2], fields[3])
    if not sites:
        raise CreditError(f'{path}: no faults')
    return sites


def read_rows(folder):
    """Fault ID -> (verdict, first miscompare cycle, port) of every row of a batch."""
    rows_file = os.path.join(folder, 'rows.txt')
    results = {}
    for line in open(rows_file):
        fields = line.split()
        if not fields:
            continue
        row = fields[0]
        fault = [int(field.split('=')[1]) for field in fields[1:] if field.startswith('+fault=')]
        if len(fault) != 1:
            raise CreditError(f'{rows_file}: row {row} has no +fault')
        path = os.path.join(folder, 'rows', row, 'stdout')
        text = open(path).read() if os.path.exists(path) else ''
        verdicts = re.findall(r'^FUNCTIONAL (PASS|FAIL.*)$', text, re.MULTILINE)
        if len(verdicts) != 1:
            raise CreditError(f'row {row} (fault {fault[0]}) ended without a verdict; see {path}')
        first = re.search(r'^MISCOMPARE cycle (\d+) port (\S+) ', text, re.MULTILINE)
        unknown = re.search(r'^UNKNOWN cycle (\d+) port (\S+) ', text, re.MULTILINE)
        if first:
            results[fault[0]] = ('miscompare', int(first.group(1)), first.group(2))
        elif verdicts[0] == 'PASS':
            results[fault[0]] = ('pass', None, None)
        elif unknown:
            results[fault[0]] = ('unknown', int(unknown.group(1)), unknown.group(2))
        else:
            raise CreditError(f'row {row} (fault {fault[0]}) failed without a miscompare; see {path}')
    return results


def pin_of(site):
    match = re.fullmatch(r'.+/([A-Z_0-9]+)(?:\[\d+\])?', site)
    return match.group(1) if match else site


def reason(site, value, verdict):
    if verdict == 'unknown':
        return 'unknown values only, no definite miscompare'
    return NO_EFFECT.get((pin_of(site), value), 'no miscompare in the pattern')


def collect(args):
    sites = read_sites(args.sites)
    results = read_rows(args.runs)
    good = results.get(0)
    if good is None or good[0] != 'pass':
        raise CreditError(f'the good machine row (fault 0) did not pass: {good}')
    missing = [fault for fault in sites if fault not in results]
    if missing:
        raise CreditError(f'{len(missing)} faults have no row, the first is {missing[0]}')

    counts = {kind: [0, 0] for kind, title in KINDS}
    reasons = {}
    with open(args.credits, 'w') as out:
        out.write('# functional pattern credits, written by scripts/atpg/functional/credits.py\n')
        for fault in sorted(sites):
            site, value, kind = sites[fault]
            verdict, cycle, port = results[fault]
            counts[kind][0] += 1
            if verdict == 'miscompare':
                counts[kind][1] += 1
                out.write(f'credit {site} {value} DF {cycle} {port}\n')
            else:
                out.write(f'credit {site} {value} none - -\n')
                why = reason(site, value, verdict)
                reasons.setdefault((kind, pin_of(site), value, why), []).append(site)

    stats = dict(line.split('=', 1) for line in args.stats) if args.stats else {}
    with open(args.summary, 'w') as out:
        out.write(f'Functional pattern of {args.chip}\n\n')
        for key in ('cycles', 'compared_bits', 'frames', 'period_ns', 'trigger'):
            if key in stats:
                out.write(f'{key:14} {stats[key]}\n')
        total = sum(count[0] for count in counts.values())
        credited = sum(count[1] for count in counts.values())
        out.write(f'{"faults":14} {total}\n{"credited":14} {credited}\n\n')
        out.write(f'{"kind":12} {"faults":>7} {"credited":>9} {"share":>7}\n')
        for kind, title in KINDS:
            faults, hits = counts[kind]
            share = f'{100.0 * hits / faults:.1f}%' if faults else '-'
            out.write(f'{title:12} {faults:7} {hits:9} {share:>7}\n')
        out.write('\nNot credited, by kind, pin and stuck value:\n')
        if not reasons:
            out.write('  none\n')
        for (kind, pin, value, why), names in sorted(reasons.items()):
            out.write(f'  {kind:6} {pin:7} SA{value} {len(names):4}  {why}\n')
            if why.startswith('no miscompare') or why.startswith('unknown'):
                for name in names:
                    out.write(f'           {name}\n')
    print(f'credits: {credited} of {total} faults credited '
          + ', '.join(f'{title} {counts[kind][1]}/{counts[kind][0]}' for kind, title in KINDS))
    print('CREDITS PASS')


def check(args):
    """Every DF credit must be the first miscompare of its own fault run, and every fault must
    have exactly one line."""
    sites = read_sites(args.sites)
    results = read_rows(args.runs)
    by_site = {(site, value): fault for fault, (site, value, kind) in sites.items()}
    seen = set()
    errors = []
    lines = 0
    for number, line in enumerate(open(args.credits), 1):
        if line.startswith('#') or not line.strip():
            continue
        lines += 1
        fields = line.split()
        if len(fields) != 6 or fields[0] != 'credit' or fields[3] not in ('DF', 'none'):
            errors.append(f'line {number}: not a credit line')
            continue
        site, value, kind, cycle, port = fields[1:]
        fault = by_site.get((site, value))
        if fault is None:
            errors.append(f'line {number}: {site} SA{value} was never injected')
            continue
        if fault in seen:
            errors.append(f'line {number}: {site} SA{value} appears twice')
        seen.add(fault)
        result = results.get(fault)
        if result is None:
            errors.append(f'line {number}: {site} SA{value} has no fault run')
        elif kind == 'DF' and (result[0] != 'miscompare' or str(result[1]) != cycle or result[2] != port):
            errors.append(f'line {number}: {site} SA{value} credited at cycle {cycle} on {port}, '
                          f'but its run shows {result[0]}' + (f' at cycle {result[1]} on {result[2]}' if result[1] else ''))
        elif kind == 'none' and result[0] == 'miscompare':
            errors.append(f'line {number}: {site} SA{value} miscompares but is not credited')
    missing = len(sites) - len(seen)
    if missing:
        errors.append(f'{missing} injected faults have no credit line')
    for error in errors[:20]:
        print(f'credit check: {error}')
    if errors:
        raise CreditError(f'{len(errors)} credit lines disagree with the fault runs')
    print(f'credit check: {lines} lines agree with the fault runs')
    print('CREDIT CHECK PASS')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    for name in ('collect', 'check'):
        command = commands.add_parser(name)
        command.add_argument('--sites', required=True, help='ID SITE SA KIND of every injected fault')
        command.add_argument('--runs', required=True, help='batch output folder of the fault runs')
        command.add_argument('--credits', required=True)
    collector = commands.choices['collect']
    collector.add_argument('--summary', required=True)
    collector.add_argument('--chip', required=True)
    collector.add_argument('--stats', nargs='*', help='KEY=VALUE figures of the pattern')
    args = parser.parse_args()
    try:
        collect(args) if args.command == 'collect' else check(args)
    except (CreditError, OSError, ValueError) as error:
        word = 'CREDITS' if args.command == 'collect' else 'CREDIT CHECK'
        print(f'{word} FAIL: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
