#!/usr/bin/env python3
"""Write the scan patterns of a chip in STIL."""

import argparse
import hashlib
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from model import ModelError, ModelFile  # noqa: E402

CAPTURE_INPUTS = ['link_valid', 'trig'] + [f'link_data[{index}]' for index in range(8)]
HELD_INPUTS = {'link_clk': '0', 'test_mode': '1', 'rst_n': '1', 'scan_en': '1',
               'link_valid': '0', 'trig': '0'}

SUBSET = """\
// Subset of IEEE 1450-1999, one statement a line. Each Call passes one string per scan
// pin, keyed by the pin's name, as long as the vectors of its procedure (the first vector,
// then one per Shift pass); each # takes the next character. load_unload begins with C3 of
// the capture before it (no pulse, scan_en rising, first scan-in bits driven, first unload
// bits strobed); capture and reset_capture hold C1 and C2. The chain test (pattern 0) is
// plain vectors in the Pattern block, one a shift cycle with a pulse, labelled on its first
// vector; it loads nothing, so the load_unload after it strobes no unload. States persist
// between vectors. Data are pin values in the order applied or strobed; X is not compared.
// No repeat counts, no white space inside data, no macros.
"""


class PatternError(Exception):
    pass


def read_patterns(path, model):
    chains = {chain['index']: chain for chain in model.chains}
    outputs = [port for _, port in model.pos]
    patterns = []
    current = None
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith('#'):
            continue
        fields = line.split()
        where = f'{path}:{number}'
        kind = fields[0]
        if kind == 'patterns':
            if len(fields) != 4 or fields[1] != '1':
                raise PatternError(f'{where}: bad header "{line}"')
            header = fields
            continue
        if header is None:
            raise PatternError(f'{where}: record before the patterns header')
        if kind == 'pattern':
            index = int(fields[1])
            if index != len(patterns):
                raise PatternError(f'{where}: pattern {index} out of order')
            if fields[2] not in ('capture', 'reset', 'chain'):
                raise PatternError(f'{where}: unknown pattern kind {fields[2]}')
            current = {'index': index, 'kind': fields[2], 'load': {}, 'unload': {}, 'pi': {}, 'po': {},
                       'stream_in': {}, 'stream_out': {}}
            patterns.append(current)
            continue
        if current is None:
            raise PatternError(f'{where}: {kind} before the first pattern')
        if kind in ('load', 'unload'):
            chain = int(fields[1])
            bits = fields[2] if len(fields) > 2 else ''
            allowed = '01' if kind == 'load' else '01X'
            if chain not in chains:
                raise PatternError(f'{where}: no chain {chain}')
            if len(bits) != chains[chain]['length'] or set(bits) - set(allowed):
                raise PatternError(f'{where}: {kind} of chain {chain} is not {chains[chain]["length"]} of {allowed}')
            if chain in current[kind]:
                raise PatternError(f'{where}: second {kind} of chain {chain}')
            current[kind][chain] = bits
        elif kind in ('stream_in', 'stream_out'):
            chain = int(fields[1])
            bits = fields[2] if len(fields) > 2 else ''
            allowed = '01' if kind == 'stream_in' else '01X'
            if chain not in chains:
                raise PatternError(f'{where}: no chain {chain}')
            if not bits or set(bits) - set(allowed):
                raise PatternError(f'{where}: {kind} of chain {chain} is not a string of {allowed}')
            if chain in current[kind]:
                raise PatternError(f'{where}: second {kind} of chain {chain}')
            current[kind][chain] = bits
        elif kind in ('pi', 'po'):
            port, value = fields[1], fields[2]
            known = CAPTURE_INPUTS if kind == 'pi' else outputs
            if port not in known or value not in ('01' if kind == 'pi' else '01X'):
                raise PatternError(f'{where}: bad {kind} "{line}"')
            current[kind][port] = value
        else:
            raise PatternError(f'{where}: unknown record {kind}')

    if header is None or not patterns:
        raise PatternError(f'{path}: no patterns')
    if header[2] != model.chip or header[3] != model.sha256:
        raise PatternError(f'{path}: made for {header[2]} model {header[3][:12]},'
                           f' not {model.chip} model {model.sha256[:12]}')
    if patterns[0]['kind'] != 'chain' or any(pattern['kind'] == 'chain' for pattern in patterns[1:]):
        raise PatternError('pattern 0, and only pattern 0, must be the chain test')
    for pattern in patterns:
        if pattern['kind'] == 'chain' and (pattern['load'] or pattern['unload'] or pattern['pi'] or pattern['po']):
            raise PatternError('the chain test is given by its pin streams alone')
        given = ('stream_in', 'stream_out') if pattern['kind'] == 'chain' else ('load', 'unload')
        for kind in given:
            missing = sorted(set(chains) - set(pattern[kind]))
            if missing:
                raise PatternError(f'pattern {pattern["index"]} has no {kind} of chain {missing[0]}')
        if pattern['kind'] == 'chain':
            lengths = {len(bits) for kind in given for bits in pattern[kind].values()}
            if len(lengths) != 1:
                raise PatternError('the chain test streams differ in length')
            for chain, bits in sorted(pattern['stream_out'].items()):
                if set(bits) == {'X'}:
                    raise PatternError(f'the chain test compares nothing on chain {chain}')
            continue
        if pattern['stream_in'] or pattern['stream_out']:
            raise PatternError(f'pattern {pattern["index"]} is not the chain test but has pin streams')
        missing = [port for port in CAPTURE_INPUTS if port not in pattern['pi']]
        missing += [port for port in outputs if port not in pattern['po']]
        if missing:
            raise PatternError(f'pattern {pattern["index"]} has no value for {missing[0]}')
    return patterns


def chain_cells(model):
    """Scan flops of every chain in shift order, with parity; falling edges only at the head."""
    cells = {chain['index']: [] for chain in model.chains}
    for record in model.ffs:
        cells[record['chain']].append(record)
    for chain in model.chains:
        members = sorted(cells[chain['index']], key=lambda record: record['pos'])
        if [record['pos'] for record in members] != list(range(chain['length'])):
            raise ModelError(f'chain {chain["index"]} positions are not 0 to {chain["length"] - 1}')
        falling = [record['pos'] for record in members if record['edge'] == 'fall']
        if any(position != 0 for position in falling):
            raise ModelError(f'chain {chain["index"]} has a falling-edge cell inside, at {falling}')
        expected = chain['length'] - (1 if falling else 0)
        if chain['latency'] != expected:
            raise ModelError(f'chain {chain["index"]} latency {chain["latency"]} is not {expected}')
        cells[chain['index']] = members
    return cells


def comment_lines(text, width=92):
    words = text[3:].split()
    lines = ['//']
    for word in words:
        if len(lines[-1]) + len(word) + 1 > width:
            lines.append('//')
        lines[-1] += ' ' + word
    return lines


def quoted(names):
    return ' + '.join(f'"{name}"' for name in names)


def write_stil(model, patterns, out_path):
    cells = chain_cells(model)
    chains = sorted(model.chains, key=lambda chain: chain['index'])
    inputs = [port for _, port in model.pis]
    outputs = [port for _, port in model.pos]
    for port in ['core_clk'] + list(HELD_INPUTS) + CAPTURE_INPUTS:
        if port not in inputs:
            raise ModelError(f'the model has no input {port}')
    scan_in = [chain['in'] for chain in chains]
    scan_out = [chain['out'] for chain in chains]
    other_out = [port for port in outputs if port not in scan_out]
    shifts = max(chain['latency'] for chain in chains)
    vectors = shifts + 1

    def load_string(chain, bits):
        # the bit for position k is applied at vector (vectors - 1 - k - offset)
        offset = chain['latency'] - chain['length'] + 1
        data = ['0'] * vectors
        for position, record in enumerate(cells[chain['index']]):
            data[vectors - 1 - position - offset] = str(int(bits[position]) ^ record['parity'])
        return ''.join(data)

    def unload_string(chain, bits):
        members = cells[chain['index']]
        last = members[-1]['parity'] ^ chain['out_parity']
        data = ['X'] * vectors
        for position, record in enumerate(members):
            bit = bits[position]
            if bit != 'X':
                bit = 'LH'[int(bit) ^ record['parity'] ^ last]
            data[chain['length'] - 1 - position] = bit
        return ''.join(data)

    held = [port for port in inputs if port != 'core_clk']
    heads = [chain['index'] for chain in chains if chain['latency'] < chain['length']]
    note = [f'// Chain {index} starts with a falling-edge flop, which takes the bit driven at 5 ns of'
            ' the same cycle, so its data sit one vector later than on the other chains. A tester'
            ' applies every string as written.' for index in heads]
    lines = ['STIL 1.0;', '', SUBSET.rstrip()] + [wrap for text in note for wrap in comment_lines(text)] + ['',
             'Header {',
             f'  Title "{model.chip} scan patterns";',
             f'  Source "model sha256 {model.sha256}";',
             '}', '', 'Signals {']
    lines += [f'  "{port}" In;' for port in inputs]
    lines += [f'  "{port}" Out;' for port in outputs]
    lines += ['}', '', 'SignalGroups {',
              f"  \"_held\" = '{quoted(held)}';",
              f"  \"_out\" = '{quoted(outputs)}';",
              f"  \"_pi\" = '{quoted(CAPTURE_INPUTS)}';",
              f"  \"_po\" = '{quoted(outputs)}';",
              f"  \"_si\" = '{quoted(scan_in)}';",
              f"  \"_so\" = '{quoted(scan_out)}';"]
    if other_out:
        lines.append(f"  \"_other_out\" = '{quoted(other_out)}';")
    lines += ['}', '', 'ScanStructures {']
    for chain in chains:
        names = []
        previous = 0
        for record in cells[chain['index']]:
            if record['parity'] != previous:
                names.append('!')
                previous = record['parity']
            names.append(f'"{record["instance"]}"')
        if chain['out_parity']:
            names.append('!')
        lines += [f'  ScanChain "chain{chain["index"]}" {{',
                  f'    ScanLength {chain["length"]};',
                  f'    ScanIn "{chain["in"]}";',
                  f'    ScanOut "{chain["out"]}";',
                  f'    ScanCells {" ".join(names)};',
                  '  }']
    lines += ['}', '', 'Timing {', '  WaveformTable "scan" {', "    Period '40ns';", '    Waveforms {',
              "      \"core_clk\" { 0 { '0ns' D; } P { '0ns' U; '20ns' D; } }",
              "      \"_held\" { 0 { '5ns' D; } 1 { '5ns' U; } }",
              "      \"_out\" { L { '0ns' X; '35ns' L; } H { '0ns' X; '35ns' H; } X { '0ns' X; } }",
              '    }', '  }', '}', '',
              'PatternBurst "scan_burst" {', '  PatList { "scan"; }', '}', '',
              'PatternExec {', '  PatternBurst "scan_burst";', '}', '']

    scan_refs = ' '.join(f'"{port}" = #;' for port in scan_in + scan_out)
    fixed = ' '.join(f'"{port}" = {value};' for port, value in HELD_INPUTS.items())
    lines += ['Procedures {',
              '  "load_unload" {',
              '    W "scan";',
              f'    V {{ "core_clk" = 0; {fixed} "_out" = {"X" * len(outputs)}; {scan_refs} }}',
              f'    Shift {{ V {{ "core_clk" = P; {scan_refs} }} }}',
              '  }',
              '  "capture" {',
              '    W "scan";',
              f'    V {{ "core_clk" = 0; "scan_en" = 0; "_pi" = {"#" * len(CAPTURE_INPUTS)};'
              f' "_po" = {"#" * len(outputs)}; }}',
              f'    V {{ "core_clk" = P; "_out" = {"X" * len(outputs)}; }}',
              '  }',
              '  "reset_capture" {',
              '    W "scan";',
              f'    V {{ "core_clk" = 0; "scan_en" = 0; "_pi" = {"#" * len(CAPTURE_INPUTS)};'
              f' "_po" = {"#" * len(outputs)}; }}',
              f'    V {{ "rst_n" = 0; "_out" = {"X" * len(outputs)}; }}',
              '  }',
              '}', '']

    setup = ''.join('1' if port in ('test_mode', 'rst_n', 'scan_en') else '0' for port in held)
    lines += ['Pattern "scan" {', '  W "scan";',
              f'  "setup": V {{ "core_clk" = 0; "_held" = {setup}; "_out" = {"X" * len(outputs)}; }}']
    masked = 0

    def load_unload_call(label, load, unload):
        nonlocal masked
        body = []
        for chain in chains:
            bits = load[chain['index']] if load else None
            data = load_string(chain, bits) if bits else '0' * vectors
            body.append(f'    "{chain["in"]}" = {data};')
        for chain in chains:
            bits = unload[chain['index']] if unload else None
            data = unload_string(chain, bits) if bits else 'X' * vectors
            if bits:
                masked += bits.count('X')
            body.append(f'    "{chain["out"]}" = {data};')
        return [f'  "{label}": Call "load_unload" {{'] + body + ['  }']

    def chain_test_vectors(label, pattern):
        streams_in = [pattern['stream_in'][chain['index']] for chain in chains]
        streams_out = [pattern['stream_out'][chain['index']] for chain in chains]
        body = []
        for cycle in range(len(streams_in[0])):
            data_in = ''.join(bits[cycle] for bits in streams_in)
            data_out = ''.join({'0': 'L', '1': 'H', 'X': 'X'}[bits[cycle]] for bits in streams_out)
            if cycle == 0:
                quiet = f' "_other_out" = {"X" * len(other_out)};' if other_out else ''
                body.append(f'  "{label}": V {{ "core_clk" = P; {fixed} "_si" = {data_in}; "_so" = {data_out};{quiet} }}')
            else:
                body.append(f'  V {{ "core_clk" = P; "_si" = {data_in}; "_so" = {data_out}; }}')
        return body

    previous_unload = None
    for pattern in patterns:
        if pattern['kind'] == 'chain':
            lines += chain_test_vectors(f'pattern {pattern["index"]}', pattern)
            continue
        lines += load_unload_call(f'pattern {pattern["index"]}', pattern['load'], previous_unload)
        previous_unload = pattern['unload']
        procedure = 'reset_capture' if pattern['kind'] == 'reset' else 'capture'
        pi = ''.join(pattern['pi'][port] for port in CAPTURE_INPUTS)
        po = ''.join({'0': 'L', '1': 'H', 'X': 'X'}[pattern['po'][port]] for port in outputs)
        masked += po.count('X')
        lines.append(f'  Call "{procedure}" {{ "_pi" = {pi}; "_po" = {po}; }}')
    lines += load_unload_call('unload', None, previous_unload)
    lines += ['}']

    text = '\n'.join(lines) + '\n'
    Path(out_path).write_text(text)
    kinds = {}
    for pattern in patterns:
        kinds[pattern['kind']] = kinds.get(pattern['kind'], 0) + 1
    captures = len(patterns) - kinds.get('chain', 0)
    chain_cycles = sum(len(pattern['stream_in'][chains[0]['index']]) for pattern in patterns
                       if pattern['kind'] == 'chain')
    chain_compared = sum(len(bits) - bits.count('X') for pattern in patterns
                         for bits in pattern['stream_out'].values())
    cycles = 1 + chain_cycles + (captures + 1) * vectors + 2 * captures
    summary = [f'STIL of {model.chip}: {Path(out_path).name}',
               'patterns: ' + ', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items())),
               f'chain test: {chain_cycles} shift cycles, {chain_compared} bits compared',
               f'longest chain: {max(chain["length"] for chain in chains)} cells, {shifts} shift cycles a load',
               f'vectors: {cycles} of 40 ns ({cycles * 40e-6:.3f} ms)',
               f'masked bits: {masked}',
               f'sha256: {hashlib.sha256(text.encode()).hexdigest()}']
    Path(str(out_path) + '.summary').write_text('\n'.join(summary) + '\n')
    print('\n'.join(summary))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('model_dir')
    parser.add_argument('patterns')
    parser.add_argument('out')
    args = parser.parse_args()
    for path in (Path(args.out), Path(args.out + '.summary')):
        path.unlink(missing_ok=True)
    try:
        model = ModelFile(Path(args.model_dir) / 'model.txt')
        patterns = read_patterns(args.patterns, model)
        write_stil(model, patterns, args.out)
    except (ModelError, PatternError, OSError, ValueError) as error:
        print(f'STIL FAIL: {error}')
        return 1
    print('STIL PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
