#!/usr/bin/env python3
"""Self-test of the redundancy proofs: good, testable, constrained and undecided cases."""

import argparse
import difflib
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from tie_pin import EditError, read_liberty_pins, tie_pin  # noqa: E402

CASES = os.path.join('tests', 'cases', 'atpg', 'proof')
PROVE = os.path.join('scripts', 'atpg', 'proof', 'prove_redundant.py')
TESTABLE_FLOP = 'u_core.gen_bank[0].u_bank.addr_q[1]$_DFFE_PP_/D'


def changed_lines(before, after):
    """Lines removed and added between two netlists."""
    removed, added = [], []
    for line in difflib.unified_diff(before.splitlines(), after.splitlines(), lineterm='', n=0):
        if line.startswith('-') and not line.startswith('---'):
            removed.append(line[1:])
        elif line.startswith('+') and not line.startswith('+++'):
            added.append(line[1:])
    return removed, added


def edit_checks(kit):
    """Netlist edits on the small netlist: each cuts exactly one pin."""
    libraries = read_liberty_pins([
        os.path.join(kit, 'sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib'),
        os.path.join(kit, 'sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib'),
    ])
    text = open(os.path.join(CASES, 'tiny.v')).read()
    errors = []

    # input pins: one line changes
    for site, value, before, after in [
        ('_101_/A', '1', '.A(a_q)', ".A(1'b1)"),
        ('u_core.b_q$_DFF_PN0_/SCE', '1', '.SCE(scan_en)', ".SCE(1'b1)"),
        ('u_core.u_table.u_sram/A_ADDR[7]', '0', '{a_q,', "{1'b0,"),
        ('u_core.u_table.u_sram/A_ADDR[1]', '1', 'c_q,', "1'b1,"),
        ('u_pad_elem_out0/c2p', '0', '.c2p(c_q)', ".c2p(1'b0)"),
    ]:
        edited, _ = tie_pin(text, libraries, site, value)
        removed, added = changed_lines(text, edited)
        if len(removed) != 1 or len(added) != 1 or added[0] != removed[0].replace(before, after, 1) \
                or before not in removed[0]:
            errors.append(f'input edit {site}')

    # driver pins: the pin moves to a new wire and the net gets a constant
    for site, value, net in [
        ('u_pad_trig/p2c', '0', 'trig_core'),
        ('_102_/Y', '1', 'c_d'),
        ('u_core.u_table.u_sram/A_DOUT[2]', '1', 'table_dout[2]'),
    ]:
        edited, _ = tie_pin(text, libraries, site, value)
        removed, added = changed_lines(text, edited)
        if len(removed) != 1 or len(added) != 3 or f" assign {net} = 1'b{value};" not in added \
                or net not in removed[0] or net in added[1]:
            errors.append(f'output edit {site}')

    # refused edits
    for site in ['_999_/A', '_101_/C', 'u_core.u_table.u_sram/A_ADDR[8]', 'u_core.u_table.u_sram/A_ADDR',
                 '_101_/A[0]']:
        try:
            tie_pin(text, libraries, site, '0')
            errors.append(f'edit of {site} accepted')
        except EditError:
            pass
    return errors


def run(label, arguments, expect_pass, expect_text, out):
    command = [sys.executable, PROVE] + arguments + ['--out', os.path.join(out, label)]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    last = lines[-1] if lines else ''
    with open(os.path.join(out, label + '.log'), 'w') as log:
        log.write(result.stdout + result.stderr)
    passed = result.returncode == 0 and last.startswith('PROOF PASS')
    failed = result.returncode != 0 and last.startswith('PROOF FAIL')
    expected = passed if expect_pass else failed
    if not expected or any(text not in last for text in expect_text):
        return f'{label}: exit {result.returncode}, "{last}"'
    print(f'{label}: {last}')
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True)
    parser.add_argument('--kit', default=os.path.join(os.environ.get('PDK_ROOT', ''), 'ihp-sg13g2', 'libs.ref'))
    parser.add_argument('--chip', help='also run the bad cases on this chip')
    parser.add_argument('--netlist')
    parser.add_argument('--faults', help="the chip's fault list with its RE faults")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    errors = edit_checks(args.kit)

    tiny = ['--chip', 'tiny', '--netlist', os.path.join(CASES, 'tiny.v'), '--kit', args.kit]
    listing = {name: ['--faults', os.path.join(CASES, f'tiny_{name}.txt')]
               for name in ('redundant', 'testable', 'constrained', 'unreadable')}
    cases = [
        ('redundant', tiny + listing['redundant'] + ['--free-test-pins'], True, ['9 of 9']),
        ('testable', tiny + listing['testable'], False,
         ['9 of 11', 'u_core.a_q$_DFF_PN0_/D sa0 (held NOT-EQUIVALENT)', '_103_/B sa0', 'u_core.u_cg.u_cell/GATE sa0',
          '_108_/A1 sa0', 'c_q$_DFF_PN0_/CLK sa0', 'c_q$_DFF_PN0_/RESET_B sa1', '_104_/Y sa0', 'e_q$_DFF_NN0_/D sa1',
          'd_q$_DFFE_PP_/SCE sa1']),
        ('as-is', tiny + listing['redundant'] + ['--netlist-as-is'], False, ['2 of 9', '_103_/A sa1', '_108_/A0 sa0']),
        ('constrained-held', tiny + listing['constrained'], True, ['2 of 2']),
        ('constrained-free', tiny + listing['constrained'] + ['--free-test-pins'], False,
         ['u_scan_out1/A0 sa1 (free NOT-EQUIVALENT)']),
        ('undecided', tiny + listing['redundant'] + ['--wall', '0.001'], False, ['9 of 9 not proven', 'INCONCLUSIVE']),
        ('no-budget', tiny + listing['redundant'] + ['--wall', '0'], False, ['budget']),
        ('unreadable', tiny + listing['unreadable'], False, ['cannot read']),
        ('no-redundant', tiny + ['--faults', os.path.join(CASES, 'tiny_no_redundant.txt')], False,
         ['no fault classed RE']),
    ]
    if args.chip:
        chip = ['--chip', args.chip, '--netlist', args.netlist, '--faults', args.faults, '--kit', args.kit]
        cases += [
            ('chip-testable', chip + ['--count', '1', '--include', TESTABLE_FLOP, '0'], False,
             ['1 of 2', f'{TESTABLE_FLOP} sa0 (held NOT-EQUIVALENT)']),
            ('chip-undecided', chip + ['--count', '2', '--wall', '0.5'], False, ['2 of 2 not proven', 'INCONCLUSIVE']),
        ]
    for label, arguments, expect_pass, expect_text in cases:
        error = run(label, arguments, expect_pass, expect_text, args.out)
        if error:
            errors.append(error)

    if errors:
        print('PROOF SELFTEST FAIL: ' + '; '.join(errors))
        return 1
    print(f'PROOF SELFTEST PASS: {len(cases)} runs and the netlist edits')
    return 0


if __name__ == '__main__':
    sys.exit(main())
