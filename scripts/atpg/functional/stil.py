#!/usr/bin/env python3
"""Functional pattern vectors: STIL writer and reader, and the vector files of the testbench."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from strobe_windows import WindowError, read_table  # noqa: E402

INPUTS = ['rst_n', 'test_mode', 'scan_en', 'trig', 'link_clk', 'link_valid'] + \
         [f'link_data[{bit}]' for bit in range(7, -1, -1)]
OUTPUTS = [f'elem_out[{bit}]' for bit in range(15, -1, -1)] + ['elem_clk', 'rb_clk'] + \
          [f'rb_data[{bit}]' for bit in range(3, -1, -1)]
COMPARED = set(OUTPUTS[:18])
SETTLE_CYCLES = 8
WAVEFORM_TABLE = 'functional'

# output groups with their own strobe: window group, STIL name, columns of OUTPUTS
OUTPUT_GROUPS = [('elem_out', 'elem_out_pins', range(0, 16)), ('elem_clk', 'elem_clk', range(16, 17)),
                 ('rb_clk', 'rb_clk', range(17, 18)), ('rb_data', 'rb_data_pins', range(18, 22))]

# The simulation has no delays, so the testbench samples every output once, after
# the falling edge that moves elem_clk. The STIL's strobes, each in its own group's
# window and shifted by its cycle offset, compare the same values on a tester.
SAMPLE_BEFORE_EDGE_NS = 1.0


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


def shift_rows(rows, offsets, later):
    """Expected rows with each group moved by its cycle offset: later for the tester
    (row k + offset holds the value of cycle k), back to the simulated cycle otherwise."""
    count = len(rows)
    shifted = [list('X' * len(OUTPUTS)) for _ in range(count)]
    for group, _, columns in OUTPUT_GROUPS:
        offset = offsets[group]
        for target in range(count):
            source = target - offset if later else target + offset
            if 0 <= source < count:
                for column in columns:
                    shifted[target][column] = rows[source][column]
    return [''.join(row) for row in shifted]


def vector_line(row_in, row_out):
    fields = [f'"core_clk" = P', f'"pins_in" = {row_in}']
    for _, name, columns in OUTPUT_GROUPS:
        fields.append(f'{quoted(name)} = {"".join(row_out[column] for column in columns)}')
    return 'V { ' + '; '.join(fields) + '; }'


VECTOR = re.compile(r'V \{ "core_clk" = P; "pins_in" = ([01]{14}); "elem_out_pins" = ([LHX]{16}); '
                    r'"elem_clk" = ([LHX]); "rb_clk" = ([LHX]); "rb_data_pins" = ([LHX]{4}); \}')


def parse_vector(line):
    match = VECTOR.fullmatch(line.strip())
    if not match:
        return None
    return match.group(1), ''.join(match.groups()[1:])


def write_stil(path, header, marks, inputs, outputs, frames, chip, source, strobe_table):
    period = float(header['period_ns'])
    half = period / 2.0
    input_ns = float(header['input_ns'])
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
        for group, name, _ in OUTPUT_GROUPS:
            entry = strobe_table[group]
            window = ('constant' if entry['start'] is None else
                      f'window {entry["start"]:.3f} to {entry["end"]:.3f} ns after its launching cycle starts')
            out.write(f'  Ann {{* strobe {name} {entry["strobe"]:.2f}ns offset {entry["offset"]}: each vector holds'
                      f' the value launched {entry["offset"]} cycles before it, {window} *}}\n')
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
        for _, name, columns in OUTPUT_GROUPS:
            if len(columns) > 1:
                out.write(f'  {quoted(name)} = \'' + '+'.join(quoted(OUTPUTS[column]) for column in columns) + '\';\n')
        out.write('}\n\n')

        out.write('Timing {\n')
        out.write(f'  WaveformTable "{WAVEFORM_TABLE}" {{\n')
        out.write(f"    Period '{period:g}ns';\n")
        out.write('    Waveforms {\n')
        out.write(f"      \"core_clk\" {{ P {{ '0ns' U; '{half:g}ns' D; }} }}\n")
        out.write(f"      \"pins_in\" {{ 01 {{ '0ns' P; '{input_ns:g}ns' D/U; }} }}\n")
        for group, name, _ in OUTPUT_GROUPS:
            strobe_ns = strobe_table[group]['strobe']
            out.write(f"      {quoted(name)} {{ LHX {{ '0ns' X; '{strobe_ns:g}ns' L/H/X; }} }}\n")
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
            out.write(f'  {vector_line(row_in, row_out)}\n')
        out.write('}\n')


def read_stil(path):
    """Input vectors, expected outputs of each simulated cycle and expected frames of a
    functional STIL file, with its timing."""
    text = open(path).read()
    for name in INPUTS + OUTPUTS:
        if f'{quoted(name)} In;' not in text and f'{quoted(name)} Out;' not in text:
            raise VectorError(f'{path}: signal {name} is not declared')
    groups = dict(re.findall(r'"(\w+)" = \'([^\']*)\';', text))
    if groups.get('pins_in') != '+'.join(quoted(name) for name in INPUTS):
        raise VectorError(f'{path}: input group is not in the order of the testbench')
    for _, name, columns in OUTPUT_GROUPS:
        if len(columns) > 1 and groups.get(name) != '+'.join(quoted(OUTPUTS[column]) for column in columns):
            raise VectorError(f'{path}: output group {name} is not in the order of the testbench')
    period = re.search(r"Period '([0-9.]+)ns';", text)
    input_time = re.search(r"\"pins_in\" \{ 01 \{ '0ns' P; '([0-9.]+)ns' D/U; \} \}", text)
    if not (period and input_time):
        raise VectorError(f'{path}: waveform table not understood')
    offsets = {}
    strobes = {}
    for group, name, _ in OUTPUT_GROUPS:
        wave = re.search(rf"{quoted(name)} \{{ LHX \{{ '0ns' X; '([0-9.]+)ns' L/H/X; \}} \}}", text)
        note = re.search(rf'Ann \{{\* strobe {name} ([0-9.]+)ns offset (\d+):', text)
        if not (wave and note) or float(wave.group(1)) != float(note.group(1)):
            raise VectorError(f'{path}: no strobe and offset of {name}, or they disagree')
        strobes[group] = float(wave.group(1))
        offsets[group] = int(note.group(2))
    pattern = text[text.index('Pattern "functional"'):]
    frames = re.findall(r'Ann \{\* frame ([0-9A-F]{8}) \*\}', pattern)
    inputs = []
    outputs = []
    for line in pattern.splitlines():
        line = line.strip()
        if not line.startswith('V '):
            continue
        vector = parse_vector(line)
        if vector is None:
            raise VectorError(f'{path}: vector not understood: {line}')
        inputs.append(vector[0])
        outputs.append(vector[1])
    if not inputs:
        raise VectorError(f'{path}: no vectors')
    vectors = list(zip(inputs, shift_rows(outputs, offsets, later=False)))
    timing = {'period_ns': period.group(1), 'input_ns': input_time.group(1), 'strobes': strobes,
              'offsets': offsets}
    return timing, vectors, frames


def flip_expected(source, target, cycle, port):
    """Copy of a STIL file with one expected bit inverted, the first compared one of the port
    at or after the simulated cycle; returns the vector and the simulated cycle of that bit."""
    if port not in OUTPUTS:
        raise VectorError(f'no output {port}')
    column = OUTPUTS.index(port)
    group = next(group for group, _, columns in OUTPUT_GROUPS if column in columns)
    offset = read_stil(source)[0]['offsets'][group]
    vector = -1
    flipped = None
    with open(target, 'w') as out:
        for line in open(source):
            if line.lstrip().startswith('V {'):
                vector += 1
                parsed = parse_vector(line)
                if flipped is None and vector >= cycle + offset and parsed and parsed[1][column] != 'X':
                    values = list(parsed[1])
                    values[column] = 'L' if values[column] == 'H' else 'H'
                    line = '  ' + vector_line(parsed[0], ''.join(values)) + '\n'
                    flipped = vector
            out.write(line)
    if flipped is None:
        raise VectorError(f'no compared bit of {port} at or after cycle {cycle}')
    return flipped, flipped - offset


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
    writer.add_argument('--strobes', required=True, help='strobe table of scripts/atpg/functional/strobe_windows.py')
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
            vector, cycle = flip_expected(args.stil, args.out, args.cycle, args.port)
            print(f'flipped {args.port} in vector {vector}, simulated cycle {cycle}')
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
            timing, strobe_table = read_table(args.strobes)
            if abs(timing['period_ns'] - float(header['period_ns'])) > 1e-6:
                raise VectorError(f'{args.strobes} is for {timing["period_ns"]} ns, the stimulus for'
                                  f' {header["period_ns"]} ns')
            values, frames = read_response(args.response, len(rows))
            outputs, unknown, start = expected_values(header, values)
            if unknown:
                cycle, name = unknown[0]
                raise VectorError(f'the good machine shows {len(unknown)} unknown compared bits, '
                                  f'the first at cycle {cycle} on {name}')
            if not frames:
                raise VectorError('the good machine sent no readback frame')
            offsets = {group: entry['offset'] for group, entry in strobe_table.items()}
            tester_rows = shift_rows(outputs, offsets, later=True)
            write_stil(args.out, header, marks, rows, tester_rows, frames, args.chip, args.netlist, strobe_table)
            compared = sum(row.count('L') + row.count('H') for row in tester_rows)
            lost = sum(row.count('L') + row.count('H') for row in outputs) - compared
            print(f'STIL: {len(rows)} cycles, compare from cycle {start}, {compared} compared bits, '
                  f'{len(frames)} readback frames')
            print('STIL strobes: ' + ', '.join(f'{group} {entry["strobe"]:.2f} ns offset {entry["offset"]}'
                                                for group, entry in strobe_table.items())
                  + f'; {lost} bits of the last cycles fall past the end')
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
                sample = round(float(timing['period_ns']) - SAMPLE_BEFORE_EDGE_NS, 3)
                out.write(f'+vectors={args.mem} +frames={args.frames} +cycles={len(vectors)} '
                          f'+period_ns={timing["period_ns"]} +input_ns={timing["input_ns"]} '
                          f'+strobe_ns={sample:g}\n')
            print(f'STIL read: {len(vectors)} cycles, {len(frames)} frames')
            print('STIL READ PASS')
    except (VectorError, WindowError, OSError, KeyError, ValueError) as error:
        print(f'stil: error: {error}', file=sys.stderr)
        print(f'STIL FAIL: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
