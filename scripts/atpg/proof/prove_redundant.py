#!/usr/bin/env python3
"""Prove a seeded sample of the faults classed redundant with the equivalence checker."""

import argparse
import concurrent.futures
import os
import random
import re
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from tie_pin import EditError, read_liberty_pins, tie_pin  # noqa: E402
from capture_model import GateError, capture_model, plan  # noqa: E402

CLASSES = {'DT', 'DC', 'DF', 'TI', 'UU', 'RE', 'CO', 'BL', 'UD'}
PROOF_SCRIPT = os.path.join('tools', 'atpg', 'proof_tool.sh')
RESULT_LINE = re.compile(r'^proof tool (\S+) exit (\d+) verdict (\S+) seconds (\S+) rss_mb (\S+)$')
LISTED_FAILURES = 10

KIT_LIBERTY = [
    'sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib',
    'sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib',
    'sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib',
]


class ListError(Exception):
    pass


def read_fault_list(path):
    """Fault records (fid, site, sa, class) of a fault list, in file order."""
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            fields = text.split()
            if len(fields) < 4 or fields[2] not in ('0', '1') or fields[3] not in CLASSES:
                raise ListError(f'{path}:{number}: cannot read "{text}"')
            faults.append((fields[0], fields[1], fields[2], fields[3]))
    if not faults:
        raise ListError(f'{path}: no faults')
    return faults


def draw_sample(faults, seed, count, extra):
    redundant = [fault for fault in faults if fault[3] == 'RE']
    generator = random.Random(seed)
    chosen = set(generator.sample(range(len(redundant)), min(count, len(redundant))))
    sample = [fault for index, fault in enumerate(redundant) if index in chosen]
    for site, value in extra:
        sample.append(('added', site, value, 'RE'))
    return redundant, sample


def strip_bond_pads(text):
    # The bond pads' undirected pins sit on the port nets.
    return re.sub(r'^ *bondpad_70x70 [^;]*;\n', '', text, flags=re.MULTILINE)


def link(source, target):
    if os.path.exists(target):
        os.remove(target)
    os.link(source, target)


def run_proof(work, wall, test_pins, liberty, cpu):
    """Tool, answer, seconds and detail of one proof; the answer counts only with exit 0."""
    start = time.monotonic()
    command = ['taskset', '-c', str(cpu), PROOF_SCRIPT, work, str(wall), test_pins] + liberty
    # The proof runs in its own session, so a time-out ends the checker's workers too.
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=wall + 300)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return '-', 'no-answer', time.monotonic() - start, 'killed after the budget', False
    with open(os.path.join(work, 'proof.out'), 'w') as record:
        record.write(output)
    for line in output.splitlines():
        match = RESULT_LINE.match(line.strip())
        if match:
            tool, status, verdict, seconds, rss = match.groups()
            proven = status == '0' and verdict == 'EQUIVALENT' and process.returncode == 0
            return tool, verdict, float(seconds), f'exit {status}, {rss} MB', proven
    return '-', 'no-answer', time.monotonic() - start, f'exit {process.returncode}, no result line', False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--chip', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--faults', required=True, help='fault list: fid SITE sa class ...')
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', default='redundant-proof')
    parser.add_argument('--count', type=int, default=20)
    parser.add_argument('--jobs', type=int, default=2)
    parser.add_argument('--wall', type=float, default=60, help='time budget of one proof in seconds')
    parser.add_argument('--kit', default=os.path.join(os.environ.get('PDK_ROOT', ''), 'ihp-sg13g2', 'libs.ref'))
    parser.add_argument('--include', nargs=2, action='append', default=[], metavar=('SITE', 'SA'),
                        help='add a fault to the sample')
    parser.add_argument('--free-test-pins', action='store_true',
                        help='also prove each fault with test_mode and scan_en free')
    parser.add_argument('--netlist-as-is', action='store_true',
                        help='prove on the netlists as they are, without the capture rewrite')
    parser.add_argument('--cpus', default=None,
                        help='comma-separated CPUs, one a job; default: the last JOBS CPUs this process may use')
    args = parser.parse_args()

    def fail(reason):
        print(f'PROOF FAIL: {reason}')
        return 1

    liberty = [os.path.join(args.kit, path) for path in KIT_LIBERTY]
    for path in liberty + [args.netlist, args.faults, PROOF_SCRIPT]:
        if not os.path.isfile(path):
            return fail(f'missing {path}')
    if any(value not in ('0', '1') for _, value in args.include):
        return fail('a stuck-at value is 0 or 1')
    if not args.wall > 0:
        return fail(f'a proof budget of {args.wall:g} s')
    if args.count < 1:
        return fail(f'a sample of {args.count} faults')
    if args.cpus:
        cpus = [int(cpu) for cpu in args.cpus.split(',')]
    else:
        cpus = sorted(os.sched_getaffinity(0))[-args.jobs:]
    if args.jobs < 1 or len(cpus) < args.jobs:
        return fail(f'{args.jobs} jobs need as many CPUs, given {cpus}')

    # Sample
    try:
        faults = read_fault_list(args.faults)
    except ListError as error:
        return fail(str(error))
    redundant, sample = draw_sample(faults, args.seed, args.count, args.include)
    if not sample:
        return fail(f'no fault classed RE in {args.faults}')
    variants = ['held', 'free'] if args.free_test_pins else ['held']
    print(f'{args.chip}: {len(redundant)} faults classed RE, {len(sample)} to prove, seed "{args.seed}", '
          f'test pins {" and ".join(variants)}, budget {args.wall:g} s a proof, {args.jobs} at once')

    # Tied netlists
    os.makedirs(args.out, exist_ok=True)
    out = os.path.realpath(args.out)
    with open(args.netlist) as handle:
        original = strip_bond_pads(handle.read())
    try:
        libraries = read_liberty_pins(liberty)
        gates, registers = plan(original)
        reference = original if args.netlist_as_is else capture_model(original, gates, registers)
    except (EditError, GateError) as error:
        return fail(str(error))
    if not args.netlist_as_is:
        print(f'capture rewrite: {len(gates)} clock gates made enables of {len(registers)} registers, '
              'scan muxes and resets on D')
    base = os.path.join(out, 'net.v')
    with open(base, 'w') as handle:
        handle.write(reference)

    tasks = []
    failures = []
    for index, (fid, site, value, _) in enumerate(sample):
        fault = f'{fid} {site} sa{value}'
        try:
            tied, note = tie_pin(original, libraries, site, value)
            if tied == original:
                print(f'{fault} netlist unchanged: {note}')
            if not args.netlist_as_is:
                tied = capture_model(tied, gates, registers)
        except (EditError, GateError) as error:
            print(f'{fault} netlist edit failed: {error}')
            failures.append(f'{site} sa{value} (netlist edit)')
            continue
        tied_path = os.path.join(out, f'proof{index:03d}.tied.v')
        with open(tied_path, 'w') as handle:
            handle.write(tied)
        for variant in variants:
            work = os.path.join(out, f'proof{index:03d}', variant)
            os.makedirs(os.path.join(work, 'in'), exist_ok=True)
            link(base, os.path.join(work, 'in', 'net.v'))
            link(tied_path, os.path.join(work, 'in', 'tied.v'))
            with open(os.path.join(work, 'edit.txt'), 'w') as handle:
                handle.write(note + '\n')
            tasks.append((index, fault, variant, work))

    # Proofs, each pinned to one CPU
    free_cpus = list(cpus[:args.jobs])
    results = {}
    started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        pending = {}
        queue = list(tasks)
        while queue or pending:
            while queue and free_cpus:
                task = queue.pop(0)
                cpu = free_cpus.pop(0)
                future = pool.submit(run_proof, task[3], args.wall, task[2], liberty, cpu)
                pending[future] = (task, cpu)
            done, _ = concurrent.futures.wait(pending, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                task, cpu = pending.pop(future)
                free_cpus.append(cpu)
                index, fault, variant, work = task
                tool, verdict, seconds, detail, proven = future.result()
                print(f'{fault} test pins {variant} tool {tool} answer {verdict} seconds {seconds:.1f} ({detail})',
                      flush=True)
                results[index, variant] = (fault, tool, verdict, seconds, proven)
    print(f'{len(tasks)} proofs in {time.monotonic() - started:.0f} s')

    # Verdict
    proven_faults = 0
    with open(os.path.join(out, 'proofs.txt'), 'w') as handle:
        handle.write(f'# generated by scripts/atpg/proof/prove_redundant.py: {args.chip}, seed "{args.seed}", '
                     'fid site sa test-pins tool answer seconds\n')
        for index in range(len(sample)):
            entries = [results[index, variant] for variant in variants if (index, variant) in results]
            for (fault, tool, verdict, seconds, _), variant in zip(entries, variants):
                handle.write(f'{fault} {variant} {tool} {verdict} {seconds:.1f}\n')
            if len(entries) != len(variants):
                continue
            unproven = [f'{variant} {entry[2]}' for entry, variant in zip(entries, variants) if not entry[4]]
            if unproven:
                failures.append(f'{sample[index][1]} sa{sample[index][2]} ({", ".join(unproven)})')
            else:
                proven_faults += 1
                os.remove(os.path.join(out, f'proof{index:03d}.tied.v'))
                for variant in variants:
                    os.remove(os.path.join(out, f'proof{index:03d}', variant, 'in', 'tied.v'))

    if failures:
        listed = ', '.join(failures[:LISTED_FAILURES])
        if len(failures) > LISTED_FAILURES:
            listed += f' and {len(failures) - LISTED_FAILURES} more above'
        return fail(f'{len(failures)} of {len(sample)} not proven on {args.chip}: {listed}')
    print(f'PROOF PASS: {proven_faults} of {len(sample)} sampled redundant faults proven on {args.chip}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
