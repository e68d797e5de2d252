#!/usr/bin/env python3
"""Expand a scan STIL file into the cycle vectors that pattern_tb.sv applies at the pins."""

import argparse
import os
import re
import sys

# Pins of the chip in the order of the vector file. The testbench drives and
# strobes them in this order.
INPUTS = (['core_clk', 'rst_n', 'test_mode', 'scan_en', 'trig', 'link_valid', 'link_clk']
          + [f'link_data[{bit}]' for bit in range(8)])
OUTPUTS = ([f'elem_out[{bit}]' for bit in range(16)] + ['elem_clk']
           + [f'rb_data[{bit}]' for bit in range(4)] + ['rb_clk'])
CLOCK = 'core_clk'

# Protocol timing in ns from the core_clk rising edge
PROTOCOL = {'period': 40.0, 'input': 5.0, 'rise': 0.0, 'fall': 20.0, 'strobe': 35.0}

DIVIDER = 'u_clk_rst.elem_clk_q'

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<annotation>\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<expression>'[^']*')
  | (?P<symbol>[{};=:+])
  | (?P<word>[^\s{};=:"']+)
""", re.VERBOSE | re.DOTALL)


class StilError(Exception):
    pass


class LanesDone(Exception):
    pass


def tokenize(text):
    result = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ('space', 'comment', 'annotation'):
            result.append((kind, value, line))
        line += value.count('\n')
    return result


class Parser:
    def __init__(self, text, name):
        self.tokens = tokenize(text)
        self.position = 0
        self.name = name

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise StilError(f'{self.name}: unexpected end of file')
        kind, value, line = self.tokens[self.position]
        if expected is not None and value != expected:
            raise StilError(f'{self.name}:{line}: expected {expected}, found {value}')
        self.position += 1
        return value

    def line(self):
        index = min(self.position, len(self.tokens) - 1)
        return self.tokens[index][2]

    def error(self, message):
        return StilError(f'{self.name}:{self.line()}: {message}')

    def until(self, stop=';'):
        values = []
        while self.peek() != stop:
            values.append(self.take())
        self.take(stop)
        return values

    def skip_block(self):
        self.take('{')
        depth = 1
        while depth:
            value = self.take()
            depth += value == '{'
            depth -= value == '}'


def unquote(value):
    return value[1:-1] if value.startswith('"') else value


def nanoseconds(expression):
    text = expression.strip("'").strip()
    match = re.fullmatch(r'([-+0-9.eE]+)\s*(ns|ps|us)?', text)
    if not match:
        raise StilError(f'time expression {expression} is not a plain time')
    scale = {'ns': 1.0, 'ps': 1e-3, 'us': 1e3, None: 1.0}[match.group(2)]
    return float(match.group(1)) * scale


def expand_data(values):
    """Waveform characters of an assignment, with \\rN repeats resolved."""
    text = ''.join(values)
    out = []
    index = 0
    while index < len(text):
        if text.startswith('\\r', index):
            match = re.match(r'\\r(\d+)', text[index:])
            count = int(match.group(1))
            index += len(match.group(0))
            out.append(('repeat', count))
        elif text[index] == '\\':
            raise StilError(f'data format {text[index:index + 2]} is not supported')
        else:
            out.append(('char', text[index]))
            index += 1
    chars = []
    repeat = 1
    for kind, value in out:
        if kind == 'repeat':
            repeat = value
        else:
            chars.extend(value * repeat)
            repeat = 1
    return chars


# top-level blocks
def parse_stil(text, name):
    parser = Parser(text, name)
    stil = {'signals': {}, 'groups': {}, 'tables': {}, 'chains': {}, 'procedures': {},
            'macros': {}, 'patterns': {}, 'bursts': {}, 'exec': None}
    while parser.peek() is not None:
        keyword = parser.take()
        if keyword == 'STIL':
            parser.take()
            if parser.peek() == '{':
                parser.skip_block()
            else:
                parser.take(';')
        elif keyword in ('Header', 'UserKeywords', 'Include'):
            if parser.peek() == '{':
                parser.skip_block()
            else:
                parser.until()
        elif keyword == 'Signals':
            parse_signals(parser, stil)
        elif keyword == 'SignalGroups':
            parse_groups(parser, stil)
        elif keyword == 'Timing':
            if parser.peek() != '{':
                parser.take()
            parse_timing(parser, stil)
        elif keyword == 'ScanStructures':
            if parser.peek() != '{':
                parser.take()
            parse_scan_structures(parser, stil)
        elif keyword == 'PatternBurst':
            burst = unquote(parser.take())
            stil['bursts'][burst] = parse_burst(parser)
        elif keyword == 'PatternExec':
            if parser.peek() != '{':
                parser.take()
            stil['exec'] = parse_exec(parser)
        elif keyword in ('Procedures', 'MacroDefs'):
            if parser.peek() != '{':
                parser.take()
            target = stil['procedures'] if keyword == 'Procedures' else stil['macros']
            parser.take('{')
            while parser.peek() != '}':
                procedure = unquote(parser.take())
                target[procedure] = parse_block(parser)
            parser.take('}')
        elif keyword == 'Pattern':
            pattern = unquote(parser.take())
            stil['patterns'][pattern] = parse_block(parser)
        elif keyword == 'Ann':
            continue
        else:
            raise parser.error(f'unknown block {keyword}')
    return stil


def parse_signals(parser, stil):
    parser.take('{')
    while parser.peek() != '}':
        signal = unquote(parser.take())
        direction = parser.take()
        stil['signals'][signal] = direction
        if parser.peek() == '{':
            parser.skip_block()
        else:
            parser.take(';')
    parser.take('}')


def group_members(stil, expression):
    members = []
    for part in re.findall(r'"([^"]+)"|([^\s+"]+)', expression.strip("'")):
        name = part[0] or part[1]
        if name in stil['groups']:
            members += stil['groups'][name]
        elif name in stil['signals']:
            members.append(name)
        else:
            raise StilError(f'signal group member {name} is not a signal')
    return members


def parse_groups(parser, stil):
    parser.take('{')
    while parser.peek() != '}':
        group = unquote(parser.take())
        parser.take('=')
        stil['groups'][group] = group_members(stil, parser.take())
        if parser.peek() == '{':
            parser.skip_block()
        else:
            parser.take(';')
    parser.take('}')


def parse_timing(parser, stil):
    parser.take('{')
    while parser.peek() != '}':
        keyword = parser.take()
        if keyword != 'WaveformTable':
            raise parser.error(f'unsupported timing statement {keyword}')
        table_name = unquote(parser.take())
        table = {'period': None, 'waveforms': {}}
        parser.take('{')
        while parser.peek() != '}':
            keyword = parser.take()
            if keyword == 'Period':
                table['period'] = nanoseconds(parser.take())
                parser.take(';')
            elif keyword == 'Waveforms':
                parse_waveforms(parser, stil, table)
            elif keyword in ('InheritWaveformTable', 'SubWaveforms'):
                raise parser.error(f'{keyword} is not supported')
            else:
                parser.until()
        parser.take('}')
        stil['tables'][table_name] = table
    parser.take('}')


def parse_waveforms(parser, stil, table):
    parser.take('{')
    while parser.peek() != '}':
        target = unquote(parser.take())
        signals = stil['groups'].get(target) or ([target] if target in stil['signals'] else None)
        if signals is None:
            raise parser.error(f'waveform for unknown signal {target}')
        parser.take('{')
        while parser.peek() != '}':
            chars = parser.take()
            parser.take('{')
            events = []
            while parser.peek() != '}':
                time = nanoseconds(parser.take())
                codes = ''.join(parser.until()).split('/')
                if len(codes) not in (1, len(chars)):
                    raise parser.error(f'waveform {chars} of {target}: events {"/".join(codes)} do not match')
                events.append((time, codes))
            parser.take('}')
            for index, char in enumerate(chars):
                wave = [(time, codes[index] if len(codes) > 1 else codes[0]) for time, codes in events]
                for signal in signals:
                    table['waveforms'].setdefault(signal, {})[char] = wave
        parser.take('}')
    parser.take('}')


def parse_scan_structures(parser, stil):
    parser.take('{')
    while parser.peek() != '}':
        parser.take('ScanChain')
        chain = unquote(parser.take())
        info = {'cells': []}
        parser.take('{')
        while parser.peek() != '}':
            keyword = parser.take()
            values = parser.until()
            if keyword == 'ScanLength':
                info['length'] = int(values[0])
            elif keyword in ('ScanIn', 'ScanOut'):
                info[keyword] = unquote(values[0])
            elif keyword == 'ScanInversion':
                info['inversion'] = int(values[0])
            elif keyword == 'ScanCells':
                info['cells'] = [unquote(value) for value in values if value not in ('!',)]
        parser.take('}')
        stil['chains'][chain] = info
    parser.take('}')


def parse_burst(parser):
    names = []
    parser.take('{')
    while parser.peek() != '}':
        keyword = parser.take()
        if keyword == 'PatList':
            parser.take('{')
            while parser.peek() != '}':
                names.append(unquote(parser.take()))
                if parser.peek() == '{':
                    parser.skip_block()
                else:
                    parser.take(';')
            parser.take('}')
        else:
            parser.until()
    parser.take('}')
    return names


def parse_exec(parser):
    info = {}
    parser.take('{')
    while parser.peek() != '}':
        keyword = parser.take()
        values = parser.until()
        info[keyword] = unquote(values[0]) if values else ''
    parser.take('}')
    return info


def parse_assignments(parser):
    assignments = []
    parser.take('{')
    while parser.peek() != '}':
        target = unquote(parser.take())
        parser.take('=')
        assignments.append((target, parser.until()))
    parser.take('}')
    return assignments


def parse_block(parser):
    statements = []
    parser.take('{')
    while parser.peek() != '}':
        if parser.peek(1) == ':' and parser.peek() not in ('V', 'C', 'W'):
            statements.append(('Label', unquote(parser.take())))
            parser.take(':')
            continue
        keyword = parser.take()
        if keyword in ('V', 'Vector', 'C', 'Condition', 'F', 'Fixed'):
            statements.append((keyword[0], parse_assignments(parser)))
        elif keyword in ('W', 'WaveformTable'):
            statements.append(('W', unquote(parser.take())))
            parser.take(';')
        elif keyword == 'Shift':
            statements.append(('Shift', parse_block(parser)))
        elif keyword == 'Loop':
            count = int(parser.take())
            statements.append(('Loop', count, parse_block(parser)))
        elif keyword in ('Call', 'Macro'):
            target = unquote(parser.take())
            arguments = parse_assignments(parser) if parser.peek() == '{' else []
            if parser.peek() == ';':
                parser.take(';')
            statements.append((keyword, target, arguments))
        elif keyword == 'Ann':
            continue
        elif keyword == 'Stop':
            parser.take(';')
        else:
            raise parser.error(f'unsupported statement {keyword}')
    parser.take('}')
    return statements


# execution
class Lane:
    """One vector file: the cycles from the load of its first pattern to the unload of its last."""

    def __init__(self, path, first, last, flip):
        self.path = path
        self.first = first
        self.last = last
        self.flip = flip
        self.flipped = False
        self.out = None
        self.closed = False
        self.cycles = self.compared = self.masked = self.divider = 0

    def open(self, timing):
        self.out = open(self.path, 'w')
        self.out.write(f'# patterns {self.first} to {self.last}, written by scripts/atpg/check/stil_vectors.py\n')
        self.out.write(f'timing {timing["period"]:g} {timing["input"]:g} {timing["rise"]:g} '
                       f'{timing["fall"]:g} {timing["strobe"]:g}\n')
        self.out.write(f'range {self.first} {self.last}\n')

    def write(self, index, pattern, inputs, outputs, previous):
        if self.cycles == 0:
            start = previous if previous is not None else inputs
            self.out.write(f'start {start.replace("P", "0")}\n')
        chars = ['.'] * len(OUTPUTS)
        owners = set()
        flag = '-'
        for position, expected, owner, divider in outputs:
            if owner < self.first or owner > self.last:
                continue
            if expected == 'X':
                self.masked += 1
                chars[position] = 'X'
                continue
            if owner == self.flip and not self.flipped:
                expected = 'L' if expected == 'H' else 'H'
                self.flipped = True
            self.compared += 1
            owners.add(owner)
            chars[position] = expected
            if divider:
                flag = f'D{position}'
                self.divider += 1
        self.cycles += 1
        self.out.write(f'{min(owners) if owners else pattern} {index} {inputs} {"".join(chars)} {flag}\n')

    def close(self):
        self.out.write(f'end {self.compared} {self.masked} {self.divider}\n')
        self.out.close()
        self.closed = True


class Machine:
    """Runs the Pattern blocks and hands every tester cycle to the lanes that are open."""

    def __init__(self, stil, lanes):
        self.stil = stil
        self.lanes = lanes
        self.state = {signal: None for signal in INPUTS + OUTPUTS}
        self.table = None
        self.timing = None
        self.checked_tables = set()
        self.chars = {}
        self.literals = {}
        self.pattern = -1
        self.unload_pattern = -1
        self.scanning = False
        self.label = None
        self.vector_patterns = set()
        self.cycle_count = 0
        self.previous_inputs = None
        self.scan_in = {info['ScanIn'] for info in stil['chains'].values()}
        self.scan_out = {info['ScanOut'] for info in stil['chains'].values()}
        self.lengths = {info['ScanOut']: info['length'] for info in stil['chains'].values()}
        self.divider_out, self.divider_position = divider_index(stil)
        for signal in INPUTS + OUTPUTS:
            if signal not in stil['signals']:
                raise StilError(f'signal {signal} of the chip is not in Signals')
        if len(self.scan_in) != 8 or len(self.scan_out) != 8:
            raise StilError(f'{len(stil["chains"])} scan chains, the chip has 8')

    def resolve(self, target):
        if target in self.stil['groups']:
            return self.stil['groups'][target]
        if target in self.stil['signals']:
            return [target]
        raise StilError(f'assignment to unknown signal or group {target}')

    def is_scan_out(self, target):
        return any(signal in self.scan_out for signal in self.resolve(target))

    def assign(self, assignments, arguments, cursors):
        marks = {}
        for target, values in assignments:
            signals = self.resolve(target)
            chars = self.literal(tuple(values))
            if len(chars) != len(signals):
                raise StilError(f'{target}: {len(chars)} characters for {len(signals)} signals')
            for signal, char in zip(signals, chars):
                source = None
                if char == '#':
                    if target not in arguments:
                        continue
                    data = arguments[target]
                    index = cursors.get(target, 0)
                    if index >= len(data):
                        raise StilError(f'{target}: scan data used up')
                    char = data[index]
                    cursors[target] = index + 1
                    source = cursors.get((target, signal), 0)
                    cursors[(target, signal)] = source + 1
                    source = (target, source)
                elif char == '%':
                    raise StilError('% references are not supported')
                if signal in self.state:
                    self.state[signal] = char
                    marks[signal] = source if source is not None else 'literal'
        return marks

    def literal(self, values):
        if values not in self.literals:
            self.literals[values] = expand_data(values)
        return self.literals[values]

    def pin_char(self, signal, char):
        key = (self.table, signal, char)
        if key not in self.chars:
            self.chars[key] = pin_char(self.stil, self.table, signal, char)
        return self.chars[key]

    def cycle(self, marks):
        if self.table is None:
            raise StilError('a vector before any WaveformTable')
        if self.table not in self.checked_tables:
            timing = table_timing(self.stil, self.table)
            for key in ('rise', 'fall'):
                timing.setdefault(key, (self.timing or PROTOCOL)[key])
            if self.timing is not None and timing != self.timing:
                raise StilError(f'WaveformTable {self.table} differs in its timing')
            self.timing = timing
            self.checked_tables.add(self.table)
        missing = [signal for signal in INPUTS if self.state[signal] is None]
        if missing:
            raise StilError(f'no value for {", ".join(missing)} in cycle {self.cycle_count}')
        inputs = ''.join(self.pin_char(signal, self.state[signal]) for signal in INPUTS)

        # Only what a vector sets is strobed: an output keeps no expected value
        # into the next cycle. Literal X in a procedure is no strobe at all, an X
        # in the pattern data is a masked bit.
        outputs = []
        for position, signal in enumerate(OUTPUTS):
            char = self.state[signal]
            source = marks.get(signal)
            self.state[signal] = None
            if char is None or source is None:
                continue
            expected = self.pin_char(signal, char)
            divider = False
            if source != 'literal' and self.scanning and signal in self.scan_out:
                owner = self.unload_pattern
                if source[1] >= self.lengths.get(signal, source[1] + 1):
                    continue
                if owner in self.vector_patterns:
                    if expected != 'X':
                        raise StilError(f'{signal}: an unload of pattern {owner}, which no scan call loaded')
                    continue
                divider = signal == self.divider_out and source[1] == self.divider_position
            else:
                owner = self.pattern
                if source == 'literal' and expected == 'X':
                    continue
            outputs.append((position, expected, owner, divider))
        for lane in self.lanes:
            if lane.out is not None and not lane.closed:
                lane.write(self.cycle_count, self.pattern, inputs, outputs, self.previous_inputs)
        self.previous_inputs = inputs
        self.cycle_count += 1

    def run(self, statements, arguments, cursors):
        for index, statement in enumerate(statements):
            kind = statement[0]
            if kind == 'W':
                if statement[1] not in self.stil['tables']:
                    raise StilError(f'unknown WaveformTable {statement[1]}')
                self.table = statement[1]
            elif kind in ('C', 'F'):
                self.assign(statement[1], arguments, cursors)
            elif kind == 'V':
                self.cycle(self.assign(statement[1], arguments, cursors))
            elif kind == 'Loop':
                for _ in range(statement[1]):
                    self.run(statement[2], arguments, cursors)
            elif kind == 'Shift':
                self.shift(statement[1], arguments, cursors)
            elif kind in ('Call', 'Macro'):
                self.call(kind, statement[1], statement[2])
                self.label = None
            elif kind == 'Label':
                self.label = statement[1]
                following = statements[index + 1][0] if index + 1 < len(statements) else None
                match = re.fullmatch(r'pattern (\d+)', self.label)
                if match and following == 'V' and not self.scanning:
                    self.start_vector_pattern(int(match.group(1)))

    def start_vector_pattern(self, number):
        """A pattern label on a plain vector starts a pattern that no scan call loads (the chain test)."""
        if number != self.pattern + 1:
            raise StilError(f'label "pattern {number}" on the vectors of pattern {self.pattern + 1}')
        self.pattern = number
        self.vector_patterns.add(number)
        for lane in self.lanes:
            if lane.first == number and lane.out is None:
                lane.open(self.timing or PROTOCOL)

    def shift(self, statements, arguments, cursors):
        used = {}
        for statement in statements:
            if statement[0] != 'V':
                raise StilError('only V statements are supported in a Shift block')
            for target, values in statement[1]:
                count = ''.join(values).count('#')
                if count and target in arguments:
                    used[target] = used.get(target, 0) + count
        if not used:
            raise StilError('a Shift block without scan data')
        rounds = {target: (len(arguments[target]) - cursors.get(target, 0)) / count
                  for target, count in used.items()}
        if any(value != int(value) for value in rounds.values()):
            raise StilError('scan data does not fill whole shift cycles')
        length = int(max(rounds.values()))

        # Shorter scan data is aligned as the chains see it: scan-in data is
        # padded in front with the pin's held value, scan-out data at the end.
        for target, count in used.items():
            short = (length - int(rounds[target])) * count
            if short == 0:
                continue
            signals = self.resolve(target)
            if all(self.stil['signals'][signal] == 'In' for signal in signals):
                held = [self.state[signals[index % len(signals)]] or '0' for index in range(short)]
                start = cursors.get(target, 0)
                arguments[target] = arguments[target][:start] + held + arguments[target][start:]
            else:
                arguments[target] = arguments[target] + ['X'] * short
        for _ in range(length):
            self.run(statements, arguments, cursors)

    def call(self, kind, name, argument_list):
        library = self.stil['procedures'] if kind == 'Call' else self.stil['macros']
        if name not in library:
            raise StilError(f'{kind} of unknown procedure {name}')
        arguments = {target: expand_data(values) for target, values in argument_list}
        shifts = has_shift(library, library[name])
        loads = shifts and any(signal in self.scan_in for target in arguments for signal in self.resolve(target))
        unloads = shifts and any(self.is_scan_out(target) for target in arguments)
        outer = (self.unload_pattern, self.scanning)
        self.unload_pattern = self.pattern
        self.scanning = shifts
        if loads:
            self.pattern += 1
            match = re.fullmatch(r'pattern (\d+)', self.label or '')
            if match and int(match.group(1)) != self.pattern:
                raise StilError(f'label "{self.label}" on the load of pattern {self.pattern}')
            for lane in self.lanes:
                if lane.first == self.pattern and lane.out is None:
                    lane.open(self.timing or PROTOCOL)
        saved_table = self.table
        self.run(library[name], arguments, {})
        if kind == 'Call':
            self.table = saved_table
        if unloads:
            for lane in self.lanes:
                if lane.last == self.unload_pattern and lane.out is not None and not lane.closed:
                    lane.close()
            if all(lane.closed for lane in self.lanes):
                raise LanesDone()
        self.unload_pattern, self.scanning = outer


def has_shift(library, statements):
    for statement in statements:
        if statement[0] == 'Shift':
            return True
        if statement[0] == 'Loop' and has_shift(library, statement[2]):
            return True
        if statement[0] == 'Macro' and statement[1] in library and has_shift(library, library[statement[1]]):
            return True
    return False


def scan_calls(stil, statements):
    """Whether each scan call (a procedure with a Shift block) loads new data, in order."""
    scan_in = {info['ScanIn'] for info in stil['chains'].values()}
    calls = []
    for statement in statements:
        if statement[0] in ('Call', 'Macro'):
            library = stil['procedures'] if statement[0] == 'Call' else stil['macros']
            if statement[1] not in library or not has_shift(library, library[statement[1]]):
                continue
            calls.append(any(member in scan_in for target, values in statement[2]
                             for member in stil['groups'].get(target, [target])))
        elif statement[0] == 'Loop':
            calls += statement[1] * scan_calls(stil, statement[2])
    return calls


def vector_labels(statements):
    """Patterns of plain vectors: a "pattern N" label on a V statement."""
    count = 0
    for index, statement in enumerate(statements[:-1]):
        if (statement[0] == 'Label' and re.fullmatch(r'pattern \d+', statement[1])
                and statements[index + 1][0] == 'V'):
            count += 1
    return count


def count_patterns(stil, names):
    """Loads that a later scan call unloads, and patterns of plain vectors.

    A load in the last scan call only fills the chains.
    """
    calls = [load for name in names for load in scan_calls(stil, stil['patterns'][name])]
    return sum(calls[:-1]) + sum(vector_labels(stil['patterns'][name]) for name in names)


def divider_index(stil):
    """Scan-out pin and unload data index of the falling-edge divider, found by name in ScanCells.

    The divider heads its chain (next to the scan-in pin), so its bit is the last of the unload.
    """
    found = []
    for chain, info in stil['chains'].items():
        cells = info['cells']
        for index, cell in enumerate(cells):
            if DIVIDER in cell:
                if index not in (0, len(cells) - 1):
                    raise StilError(f'divider {cell} is not at either end of {chain}')
                found.append((info['ScanOut'], info['length'] - 1))
    if len(found) != 1:
        raise StilError(f'{len(found)} chains list a {DIVIDER} cell in ScanCells, one is expected')
    return found[0]


# waveform tables to the protocol
def table_timing(stil, name):
    """Drive, pulse and strobe times of one table, checked against the scan protocol."""
    table = stil['tables'][name]
    timing = {'period': table['period']}
    waveforms = table['waveforms']
    for signal in INPUTS + OUTPUTS:
        if signal not in waveforms:
            raise StilError(f'WaveformTable {name} has no waveform for {signal}')

    clock = waveforms[CLOCK]
    for char, wave in clock.items():
        levels = [code for time, code in wave]
        if levels[-1] == 'U' and all(code in ('U',) for code in levels):
            continue
        if all(code == 'D' for code in levels):
            continue
        rises = [time for time, code in wave if code == 'U']
        falls = [time for time, code in wave if code == 'D' and rises and time > rises[0]]
        if len(rises) != 1 or len(falls) != 1 or levels[-1] != 'D':
            raise StilError(f'{name}: {CLOCK} waveform {char} is neither a level nor one pulse')
        timing['rise'], timing['fall'] = rises[0], falls[0]

    drive_times = set()
    for signal in INPUTS:
        if signal == CLOCK:
            continue
        for char, wave in waveforms[signal].items():
            codes = [code for time, code in wave]
            if any(code not in ('D', 'U', 'N') for code in codes):
                raise StilError(f'{name}: {signal} waveform {char} is not a drive')
            if len(set(codes)) > 1:
                raise StilError(f'{name}: {signal} waveform {char} changes twice in a cycle')
            drive_times.add(wave[-1][0])
    strobe_times = set()
    for signal in OUTPUTS:
        for char, wave in waveforms[signal].items():
            compares = [(time, code) for time, code in wave if code in ('L', 'H', 'T')]
            if len(compares) > 1 or any(code not in ('L', 'H', 'X', 'T') for time, code in wave):
                raise StilError(f'{name}: {signal} waveform {char} is not one strobe')
            strobe_times.update(time for time, code in compares)
    if len(drive_times) != 1 or len(strobe_times) != 1:
        raise StilError(f'{name}: inputs change at {sorted(drive_times)} ns and outputs are '
                        f'strobed at {sorted(strobe_times)} ns, one time each is expected')
    timing['input'] = drive_times.pop()
    timing['strobe'] = strobe_times.pop()
    for key, value in PROTOCOL.items():
        if key not in timing:
            continue
        if abs(timing[key] - value) > 1e-6:
            raise StilError(f'{name}: {key} at {timing[key]} ns, the scan protocol has {value} ns')
    return timing


def pin_char(stil, table, signal, char):
    """Vector character of one pin in one cycle."""
    waveforms = stil['tables'][table]['waveforms'][signal]
    if char not in waveforms:
        raise StilError(f'{signal}: waveform character {char} is not in WaveformTable {table}')
    codes = [code for time, code in waveforms[char]]
    if signal == CLOCK:
        if 'U' in codes and codes[-1] == 'D':
            return 'P'
        return '1' if codes[-1] == 'U' else '0'
    if signal in INPUTS:
        if codes[-1] == 'N':
            raise StilError(f'{signal}: waveform {char} leaves the pin undriven')
        return '1' if codes[-1] == 'U' else '0'
    compares = [code for code in codes if code in ('L', 'H', 'T')]
    if not compares:
        return 'X'
    if compares[0] == 'T':
        raise StilError(f'{signal}: a tristate compare is not expected on a chip output')
    return compares[0]


# lanes
def select_range(text, count):
    if text is None:
        return 0, count - 1
    match = re.fullmatch(r'(\d+)(?:-(\d+))?', text)
    if not match:
        raise StilError(f'pattern range {text} is not N or N-M')
    first = int(match.group(1))
    last = int(match.group(2)) if match.group(2) else first
    if first > last or last >= count:
        raise StilError(f'pattern range {text} outside 0..{count - 1}')
    return first, last


def read_stil(path):
    """Parsed file, the Pattern blocks that its PatternExec runs, and the number of patterns."""
    stil = parse_stil(open(path).read(), path)
    if not stil['patterns']:
        raise StilError('no Pattern block')
    names = list(stil['patterns'])
    if stil['exec'] and stil['exec'].get('PatternBurst') in stil['bursts']:
        names = stil['bursts'][stil['exec']['PatternBurst']]
    for name in names:
        if name not in stil['patterns']:
            raise StilError(f'PatternBurst names an unknown Pattern {name}')
    count = count_patterns(stil, names)
    if count == 0:
        raise StilError('no pattern is loaded and unloaded')
    return stil, names, count


def expand(stil, names, count, lanes):
    """Run the patterns once and write every lane's vector file."""
    machine = Machine(stil, lanes)
    for lane in lanes:
        if lane.first == 0:
            lane.open(PROTOCOL)
    try:
        for name in names:
            machine.run(stil['patterns'][name], {}, {})
        if machine.pattern + 1 not in (count, count + 1):
            raise StilError(f'{machine.pattern + 1} loads run, {count} patterns counted')
    except LanesDone:
        pass
    for lane in lanes:
        if lane.out is None or not lane.closed:
            raise StilError(f'pattern {lane.first} or {lane.last} is never loaded or unloaded')
        if lane.compared == 0:
            raise StilError(f'no bit compared in patterns {lane.first} to {lane.last}')
    return machine


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('stil')
    parser.add_argument('out_dir', help='folder for the lane vector files and lanes.txt')
    parser.add_argument('--patterns', help='pattern N or range N-M (default: all)')
    parser.add_argument('--lanes', type=int, default=1, help='split the range into this many lanes')
    parser.add_argument('--flip', type=int, help='invert the first compared bit of this pattern')
    args = parser.parse_args()

    try:
        stil, names, count = read_stil(args.stil)
        first, last = select_range(args.patterns, count)
        if args.flip is not None and not first <= args.flip <= last:
            raise StilError(f'pattern {args.flip} to flip is outside {first} to {last}')
        os.makedirs(args.out_dir, exist_ok=True)
        lane_count = max(1, min(args.lanes, last - first + 1))
        bounds = [first + (last - first + 1) * index // lane_count for index in range(lane_count + 1)]
        lanes = [Lane(os.path.join(args.out_dir, f'lane{index}.vec'), bounds[index], bounds[index + 1] - 1,
                      args.flip) for index in range(lane_count)]
        machine = expand(stil, names, count, lanes)
        if args.flip is not None and not any(lane.flipped for lane in lanes):
            raise StilError(f'pattern {args.flip} has no compared bit to flip')
    except (StilError, OSError) as error:
        print(f'stil_vectors: error: {error}', file=sys.stderr)
        print('STIL VECTORS FAIL')
        return 1

    with open(os.path.join(args.out_dir, 'lanes.txt'), 'w') as out:
        for lane in lanes:
            out.write(f'+vectors={lane.path}\n')
    for index, lane in enumerate(lanes):
        print(f'lane {index}: patterns {lane.first} to {lane.last}, {lane.cycles} cycles, '
              f'{lane.compared} bits compared, {lane.masked} masked, {lane.divider} divider bits')
    print(f'{count} patterns in {args.stil}, {machine.cycle_count} cycles run; lanes: '
          f'{sum(lane.cycles for lane in lanes)} cycles, {sum(lane.compared for lane in lanes)} bits compared, '
          f'{sum(lane.masked for lane in lanes)} masked, {sum(lane.divider for lane in lanes)} divider bits')
    return 0


if __name__ == '__main__':
    sys.exit(main())
