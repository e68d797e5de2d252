#!/usr/bin/env python3
"""Functional pattern vectors: STIL writer and reader, and the vector files of the testbench."""

import argparse
import re
import sys

INPUTS = ['rst_n', 'test_mode', 'scan_en', 'trig', 'link_clk', 'link_valid'] + \
         [f'link_data[{bit}]' for bit in range(7, -1, -1)]
OUTPUTS = [f'elem_out[{bit}]' for bit in range(15, -1, -1)] + ['elem_clk', 'rb_clk'] + \
          [f'rb_data[{bit}]' for bit in range(3, -1, -1)]
COMPARED = set(OUTPUTS[:18])
SETTLE_CYCLES = 8
WAVEFORM_TABLE = 'functional'


class VectorError(Exception):
    pass


def read_stimulus(path):
    header = {}
    marks = []
    rows = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if line.startswith('# period_ns'):
            fields = line[2:].split()
            header = {fields[index]: fields[index + 1] for index in range(0, len(fields), 2)}
        elif line.startswith('# mark'):
            fields = line.split(None, 3)
            marks.append((int(fields[2]), fields[3]))
        elif line and not line.startswith('#'):
            if not re.fullmatch(r'[01]{14}', line):
                raise VectorError(f'{path}:{number}: not a stimulus line: {line}')
            rows.append(line)
    if not header or int(header['cycles']) != len(rows):
        raise VectorError(f'{path}: header and vector count disagree')
    return header, marks, rows


def read_response(path, cycles):
    values = []
    frames = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if line.startswith('frame '):
            frames.append(line.split()[1].upper())
        elif re.fullmatch(r'[01xXzZ]{22}', line):
            values.append(line.lower().replace('z', 'x'))
        elif line:
            raise VectorError(f'{path}:{number}: not a response line: {line}')
    if len(values) != cycles:
        raise VectorError(f'{path}: {len(values)} strobes for {cycles} cycles')
    return values, frames


def expected_values(header, values):
    """Expected output characters a cycle, X before the compare start and on rb_data."""
    start = int(header['release']) + SETTLE_CYCLES
    rows = []
    unknown = []
    for cycle, seen in enumerate(values):
        row = []
        for name, value in zip(OUTPUTS, seen):
            if name not in COMPARED or cycle < start:
                row.append('X')
            elif value == 'x':
                unknown.append((cycle, name))
                row.append('X')
            else:
                row.append('H' if value == '1' else 'L')
        rows.append(''.join(row))
    return rows, unknown, start


# STIL
def quoted(name):
    return f'"{name}"'


def write_stil(path, header, marks, inputs, outputs, frames, chip, source):
    period = float(header['period_ns'])
    half = period / 2.0
    input_ns = float(header['input_ns'])
    strobe_ns = float(header['strobe_ns'])
    marks_at = {}
    for cycle, what in marks:
        marks_at.setdefault(cycle, []).append(what)
    with open(path, 'w') as out:
        out.write('STIL 1.0;\n')
        out.write(f'// functional pattern of {chip}, written by scripts/atpg/functional/stil.py\n\n')
        out.write('Header {\n')
        out.write(f'  Title "{chip} functional pattern";\n')
        out.write(f'  Source "{source}";\n')
        out.write('  Ann {* test_mode 0 and scan_en 0 after the reset; rb_data is compared by frame content *}\n')
        out.write('}\n\n')

        out.write('Signals {\n')
        out.write('  "core_clk" In;\n')
        for name in INPUTS:
            out.write(f'  {quoted(name)} In;\n')
        for name in OUTPUTS:
            out.write(f'  {quoted(name)} Out;\n')
        out.write('}\n\n')

        out.write('SignalGroups {\n')
        out.write('  "pins_in" = \'' + '+'.join(quoted(name) for name in INPUTS) + '\';\n')
        out.write('  "pins_out" = \'' + '+'.join(quoted(name) for name in OUTPUTS) + '\';\n')
        out.write('}\n\n')

        out.write('Timing {\n')
        out.write(f'  WaveformTable "{WAVEFORM_TABLE}" {{\n')
        out.write(f"    Period '{period:g}ns';\n")
        out.write('    Waveforms {\n')
        out.write(f"      \"core_clk\" {{ P {{ '0ns' U; '{half:g}ns' D; }} }}\n")
        out.write(f"      \"pins_in\" {{ 01 {{ '0ns' P; '{input_ns:g}ns' D/U; }} }}\n")
        out.write(f"      \"pins_out\" {{ LHX {{ '0ns' X; '{strobe_ns:g}ns' L/H/X; }} }}\n")
        out.write('    }\n')
        out.write('  }\n')
        out.write('}\n\n')

        out.write('PatternBurst "functional_burst" {\n  PatList { "functional"; }\n}\n\n')
        out.write('PatternExec {\n  PatternBurst "functional_burst";\n}\n\n')

        out.write('Pattern "functional" {\n')
        out.write(f'  W "{WAVEFORM_TABLE}";\n')
        out.write('  Ann {* expected readback frames, in order *}\n')
        for frame in frames:
            out.write(f'  Ann {{* frame {frame} *}}\n')
        for cycle, (row_in, row_out) in enumerate(zip(inputs, outputs)):
            for what in marks_at.get(cycle, []):
                out.write(f'  Ann {{* cycle {cycle}: {what} *}}\n')
            out.write(f'  V {{ "core_clk" = P; "pins_in" = {row_in}; "pins_out" = {row_out}; }}\n')
        out.write('}\n')


def read_stil(path):
    """Input and expected output vectors and the expected frames of a functional STIL file."""
    text = open(path).read()
    for name in INPUTS + OUTPUTS:
        if f'{quoted(name)} In;' not in text and f'{quoted(name)} Out;' not in text:
            raise VectorError(f'{path}: signal {name} is not declared')
    groups = dict(re.findall(r'"(pins_in|pins_out)" = \'([^\']*)\';', text))
    if groups.get('pins_in') != '+'.join(quoted(name) for name in INPUTS) or \
       groups.get('pins_out') != '+'.join(quoted(name) for name in OUTPUTS):
        raise VectorError(f'{path}: signal groups are not in the order of the testbench')
    period = re.search(r"Period '([0-9.]+)ns';", text)
    input_time = re.search(r"\"pins_in\" \{ 01 \{ '0ns' P; '([0-9.]+)ns' D/U; \} \}", text)
    strobe_time = re.search(r"\"pins_out\" \{ LHX \{ '0ns' X; '([0-9.]+)ns' L/H/X; \} \}", text)
    if not (period and input_time and strobe_time):
        raise VectorError(f'{path}: waveform table not understood')
    pattern = text[text.index('Pattern "functional"'):]
    frames = re.findall(r'Ann \{\* frame ([0-9A-F]{8}) \*\}', pattern)
    vectors = []
    for number, line in enumerate(pattern.splitlines(), 1):
        line = line.strip()
        if not line.startswith('V '):
            continue
        match = re.fullmatch(r'V \{ "core_clk" = P; "pins_in" = ([01]{14}); "pins_out" = ([LHX]{22}); \}', line)
        if not match:
            raise VectorError(f'{path}: vector not understood: {line}')
        vectors.append((match.group(1), match.group(2)))
    if not vectors:
        raise VectorError(f'{path}: no vectors')
    timing = {'period_ns': period.group(1), 'input_ns': input_time.group(1), 'strobe_ns': strobe_time.group(1)}
    return timing, vectors, frames


def flip_expected(source, target, cycle, port):
    """Copy of a STIL file with one expected bit inverted, the first compared one of the port at
    or after the cycle; returns the cycle of the flipped bit."""
    if port not in OUTPUTS:
        raise VectorError(f'no output {port}')
    column = OUTPUTS.index(port)
    vector = -1
    flipped = None
    with open(target, 'w') as out:
        for line in open(source):
            if line.lstrip().startswith('V {'):
                vector += 1
                match = re.search(r'"pins_out" = ([LHX]{22});', line)
                if flipped is None and vector >= cycle and match and match.group(1)[column] != 'X':
                    values = list(match.group(1))
                    values[column] = 'L' if values[column] == 'H' else 'H'
                    line = line[:match.start(1)] + ''.join(values) + line[match.end(1):]
                    flipped = vector
            out.write(line)
    if flipped is None:
        raise VectorError(f'no compared bit of {port} at or after cycle {cycle}')
    return flipped


def memory_word(row_in, row_out):
    return row_in + ''.join({'L': '0', 'H': '1', 'X': 'x'}[value] for value in row_out)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    stimulus_only = commands.add_parser('stimulus', help='vector file of the stimulus alone, outputs unknown')
    stimulus_only.add_argument('--stimulus', required=True)
    stimulus_only.add_argument('--mem', required=True)
    writer = commands.add_parser('write', help='STIL from the stimulus and the good machine response')
    writer.add_argument('--stimulus', required=True)
    writer.add_argument('--response', required=True)
    writer.add_argument('--chip', required=True)
    writer.add_argument('--netlist', required=True)
    writer.add_argument('--input-ns', type=float, required=True)
    writer.add_argument('--strobe-ns', type=float, required=True)
    writer.add_argument('--out', required=True)
    reader = commands.add_parser('read', help='testbench vectors and frames from a STIL file')
    reader.add_argument('--stil', required=True)
    reader.add_argument('--stimulus', help='stimulus that the STIL inputs must equal')
    reader.add_argument('--mem', required=True)
    reader.add_argument('--frames', required=True)
    reader.add_argument('--args', required=True, help='plusargs of the run')
    flipper = commands.add_parser('flip', help='copy of a STIL file with one expected bit inverted')
    flipper.add_argument('--stil', required=True)
    flipper.add_argument('--out', required=True)
    flipper.add_argument('--cycle', type=int, required=True)
    flipper.add_argument('--port', required=True)
    args = parser.parse_args()

    try:
        if args.command == 'flip':
            cycle = flip_expected(args.stil, args.out, args.cycle, args.port)
            print(f'flipped {args.port} at cycle {cycle}')
        elif args.command == 'stimulus':
            header, marks, rows = read_stimulus(args.stimulus)
            with open(args.mem, 'w') as out:
                out.write(f'// stimulus of {args.stimulus}, written by scripts/atpg/functional/stil.py\n')
                for row in rows:
                    out.write(row + 'x' * 22 + '\n')
            print(f'stimulus vectors: {len(rows)} cycles')
            print('VECTORS PASS')
        elif args.command == 'write':
            header, marks, rows = read_stimulus(args.stimulus)
            header['input_ns'] = str(args.input_ns)
            header['strobe_ns'] = str(args.strobe_ns)
            values, frames = read_response(args.response, len(rows))
            outputs, unknown, start = expected_values(header, values)
            if unknown:
                cycle, name = unknown[0]
                raise VectorError(f'the good machine shows {len(unknown)} unknown compared bits, '
                                  f'the first at cycle {cycle} on {name}')
            if not frames:
                raise VectorError('the good machine sent no readback frame')
            write_stil(args.out, header, marks, rows, outputs, frames, args.chip, args.netlist)
            compared = sum(row.count('L') + row.count('H') for row in outputs)
            print(f'STIL: {len(rows)} cycles, compare from cycle {start}, {compared} compared bits, '
                  f'{len(frames)} readback frames')
            print('STIL WRITE PASS')
        else:
            timing, vectors, frames = read_stil(args.stil)
            if args.stimulus:
                header, marks, rows = read_stimulus(args.stimulus)
                if [row_in for row_in, row_out in vectors] != rows:
                    raise VectorError(f'{args.stil}: inputs differ from {args.stimulus}')
                if float(header['period_ns']) != float(timing['period_ns']):
                    raise VectorError(f'{args.stil}: period differs from the stimulus')
            with open(args.mem, 'w') as out:
                out.write(f'// vectors of {args.stil}, written by scripts/atpg/functional/stil.py\n')
                for row_in, row_out in vectors:
                    out.write(memory_word(row_in, row_out) + '\n')
            with open(args.frames, 'w') as out:
                for frame in frames:
                    out.write(frame + '\n')
            with open(args.args, 'w') as out:
                out.write(f'+vectors={args.mem} +frames={args.frames} +cycles={len(vectors)} '
                          f'+period_ns={timing["period_ns"]} +input_ns={timing["input_ns"]} '
                          f'+strobe_ns={timing["strobe_ns"]}\n')
            print(f'STIL read: {len(vectors)} cycles, {len(frames)} frames')
            print('STIL READ PASS')
    except (VectorError, OSError, KeyError, ValueError) as error:
        print(f'stil: error: {error}', file=sys.stderr)
        print(f'STIL FAIL: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
