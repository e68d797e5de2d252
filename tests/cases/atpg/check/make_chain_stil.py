#!/usr/bin/env python3
"""Write a shift-only STIL file (two chain test patterns) from trace_chains.py's chain list.

Only the chain that the falling-edge divider heads lists its cells, to keep the file small.
"""

import argparse
import os
import sys

INPUTS = (['core_clk', 'rst_n', 'test_mode', 'scan_en', 'trig', 'link_valid', 'link_clk']
          + [f'link_data[{bit}]' for bit in range(8)])
OUTPUTS = ([f'elem_out[{bit}]' for bit in range(16)] + ['elem_clk']
           + [f'rb_data[{bit}]' for bit in range(4)] + ['rb_clk'])
SEQUENCES = ('0011', '0110')


def read_chains(path):
    chains = {}
    for line in open(path):
        if line.startswith('#'):
            continue
        chain, kind, timing, cell = line.split()[:4]
        if kind == 'scan_flop':
            chains.setdefault(int(chain), []).append((cell, timing))
    return [chains[index] for index in sorted(chains)]


def quoted(names):
    return ' + '.join(f'"{name}"' for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('chain_list')
    parser.add_argument('stil')
    args = parser.parse_args()

    chains = read_chains(args.chain_list)
    shifts = max(len(cells) for cells in chains)

    # Scan-in data runs over the first load cycle and every shift cycle. A chain
    # headed by the falling-edge divider takes its bits one cycle later.
    def load(sequence):
        return ''.join(sequence[index % 4] for index in range(shifts + 1))

    def unload(cells, data):
        falling_head = cells[0][1] == 'falling'
        offset = shifts - len(cells) + (1 if falling_head else 0)
        expected = ''.join('H' if data[offset + index] == '1' else 'L' for index in range(len(cells)))
        return expected + 'X' * (shifts + 1 - len(cells))

    lines = [f'// written by tests/cases/atpg/check/make_chain_stil.py from {os.path.basename(args.chain_list)}',
             'STIL 1.0;', '', 'Signals {']
    lines += [f'  "{name}" In;' for name in INPUTS]
    lines += [f'  "{name}" Out;' for name in OUTPUTS]
    lines += ['}', '', 'SignalGroups {',
              f'  "all_inputs" = \'{quoted(INPUTS[1:])}\';',
              f'  "all_outputs" = \'{quoted(OUTPUTS)}\';']
    for index in range(len(chains)):
        lines.append(f'  "si{index}" = \'"link_data[{index}]"\' {{ ScanIn; }}')
        lines.append(f'  "so{index}" = \'"elem_out[{index}]"\' {{ ScanOut; }}')
    lines += ['}', '', 'Timing {', '  WaveformTable "scan" {', "    Period '40ns';", '    Waveforms {',
              "      \"core_clk\" { 0P { '0ns' D/U; '20ns' D; } }",
              "      \"all_inputs\" { 01 { '5ns' D/U; } }",
              "      \"all_outputs\" { LHX { '35ns' L/H/X; } }",
              '    }', '  }', '}', '', 'ScanStructures {']
    for index, cells in enumerate(chains):
        lines.append(f'  ScanChain "chain{index}" {{')
        lines.append(f'    ScanLength {len(cells)};')
        lines.append(f'    ScanIn "link_data[{index}]";')
        lines.append(f'    ScanOut "elem_out[{index}]";')
        if cells[0][1] == 'falling':
            lines.append('    ScanCells ' + ' '.join(f'"{cell}"' for cell, _ in cells) + ';')
        lines.append('  }')
    scan_in = ' '.join(f'"si{index}" = #;' for index in range(len(chains)))
    scan_out = ' '.join(f'"so{index}" = #;' for index in range(len(chains)))
    lines += ['}', '', 'PatternBurst "burst" { PatList { "scan"; } }', '',
              'PatternExec { Timing ""; PatternBurst "burst"; }', '', 'Procedures {',
              '  "load_unload" {', '    W "scan";',
              f'    V {{ "core_clk" = 0; "scan_en" = 1; {scan_in} {scan_out} }}',
              f'    Shift {{ V {{ "core_clk" = P; {scan_in} {scan_out} }} }}', '  }', '}', '',
              'Pattern "scan" {', '  W "scan";',
              '  V { "core_clk" = 0; "all_inputs" = ' + '1' * 3 + '0' * 11 + '; "all_outputs" = '
              + 'X' * len(OUTPUTS) + '; }']
    previous = None
    for number, sequence in enumerate(SEQUENCES):
        data = load(sequence)
        arguments = [f'"si{index}" = {data};' for index in range(len(chains))]
        if previous is not None:
            arguments += [f'"so{index}" = {unload(cells, previous)};' for index, cells in enumerate(chains)]
        lines.append(f'  Ann {{* pattern {number} *}}')
        lines.append('  Call "load_unload" {')
        lines += [f'    {argument}' for argument in arguments]
        lines.append('  }')
        previous = data
    lines.append('  Call "load_unload" {')
    lines += [f'    "so{index}" = {unload(cells, previous)};' for index, cells in enumerate(chains)]
    lines += ['  }', '}']
    with open(args.stil, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
