#!/usr/bin/env python3
"""Collapsed stuck-at fault list of a test model, with tied and unused faults marked."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from model import ModelError, ModelFile  # noqa: E402

X = 2
DRIVER_KINDS = ('out', 'port', 'macro_out')
LOAD_KINDS = ('in', 'port', 'macro_in')


class UnionFind:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, item):
        root = item
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[item] != root:
            self.parent[item], item = root, self.parent[item]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)


def evaluate_tables(ops, inputs, internal, known, width):
    """Truth tables (as integers over 2^k input vectors) of a cell's internal nodes."""
    mask = (1 << width) - 1
    values = dict(known)
    for node in internal:
        if node in values:
            continue
        op = ops[node]
        args = [values[source] for source in inputs[node]]
        if op == 'buf':
            value = args[0]
        elif op == 'not':
            value = ~args[0] & mask
        elif op in ('and', 'nand'):
            value = mask
            for arg in args:
                value &= arg
            value = value if op == 'and' else ~value & mask
        elif op in ('or', 'nor'):
            value = 0
            for arg in args:
                value |= arg
            value = value if op == 'or' else ~value & mask
        elif op in ('xor', 'xnor'):
            value = 0
            for arg in args:
                value ^= arg
            value = value if op == 'xor' else ~value & mask
        elif op == 'mux':
            select, low, high = args
            value = (select & high) | (~select & low & mask)
        elif op == 'const0':
            value = 0
        elif op == 'const1':
            value = mask
        else:
            raise ModelError(f'node {node} op {op} inside a combinational cell')
        values[node] = value
    return values


def cell_equivalences(model, input_nodes, output_nodes, cache):
    """Groups of equivalent pin faults of one combinational cell, by truth table.
    Faults are (pin index, stuck value); inputs come first, then outputs."""
    ops, inputs = model.ops, model.inputs
    boundary = set(input_nodes)
    internal = set()
    stack = list(output_nodes)
    while stack:
        node = stack.pop()
        if node in internal or node in boundary:
            continue
        internal.add(node)
        for source in inputs[node]:
            if source not in boundary and not inputs[source] and ops[source] not in ('const0', 'const1'):
                raise ModelError(f'cell cone of node {node} reaches node {source} outside its pins')
            stack.append(source)
    internal = sorted(internal)
    local = {node: ('i', index) for index, node in enumerate(input_nodes)}
    local.update({node: ('n', index) for index, node in enumerate(internal)})
    signature = (len(input_nodes),
                 tuple((ops[node], tuple(local[source] for source in inputs[node])) for node in internal),
                 tuple(local[node] for node in output_nodes))
    if signature in cache:
        return cache[signature]

    count = len(input_nodes)
    width = 1 << count
    mask = (1 << width) - 1
    patterns = []
    for index in range(count):
        pattern = 0
        for vector in range(width):
            if (vector >> index) & 1:
                pattern |= 1 << vector
        patterns.append(pattern)

    outcome = {}
    faults = [(pin, value) for pin in range(count + len(output_nodes)) for value in (0, 1)]
    for pin, value in faults:
        known = {node: patterns[index] for index, node in enumerate(input_nodes)}
        if pin < count:
            known[input_nodes[pin]] = mask if value else 0
            tables = evaluate_tables(ops, inputs, internal, known, width)
            result = tuple(tables[node] for node in output_nodes)
        else:
            tables = evaluate_tables(ops, inputs, internal, known, width)
            result = tuple((mask if value else 0) if position == pin - count else tables[node]
                           for position, node in enumerate(output_nodes))
        outcome.setdefault(result, []).append((pin, value))
    groups = [group for group in outcome.values() if len(group) > 1]
    cache[signature] = groups
    return groups


def three_valued(model):
    """Constant values from ties and constant nets alone, every input and state unknown."""
    values = [X] * len(model.ops)
    for node, op in enumerate(model.ops):
        args = [values[source] for source in model.inputs[node]]
        if op == 'const0':
            value = 0
        elif op == 'const1':
            value = 1
        elif op in ('pi', 'ppi'):
            value = X
        elif op == 'buf':
            value = args[0]
        elif op == 'not':
            value = X if args[0] == X else 1 - args[0]
        elif op in ('and', 'nand'):
            value = 0 if 0 in args else (X if X in args else 1)
            if op == 'nand' and value != X:
                value = 1 - value
        elif op in ('or', 'nor'):
            value = 1 if 1 in args else (X if X in args else 0)
            if op == 'nor' and value != X:
                value = 1 - value
        elif op in ('xor', 'xnor'):
            if X in args:
                value = X
            else:
                value = sum(args) & 1
                if op == 'xnor':
                    value = 1 - value
        elif op == 'mux':
            select, low, high = args
            if select == X:
                value = low if low == high else X
            else:
                value = high if select else low
        else:
            raise ModelError(f'node {node} has unknown op {op}')
        values[node] = value
    return values


def observed_nodes(model):
    """Nodes with a structural path to a state element input, a macro input or an output."""
    seen = bytearray(len(model.ops))
    for record in model.ffs:
        for key in ('clk', 'd', 'scd', 'sce', 'rb'):
            if record.get(key) is not None:
                seen[record[key]] = 1
    for record in model.latches:
        for key in ('gate', 'd', 'rb'):
            if record.get(key) is not None:
                seen[record[key]] = 1
    for record in model.macros:
        for _, node in record['in']:
            seen[node] = 1
    for node, _ in model.pos:
        seen[node] = 1
    for node in range(len(model.ops) - 1, -1, -1):
        if seen[node]:
            for source in model.inputs[node]:
                seen[source] = 1
    return seen


def unit_of_name(instance):
    parts = instance.split('.')
    if parts[0] == 'u_core':
        return parts[1] if len(parts) > 2 else 'u_core'
    return None


def structural_units(model):
    """Unit of every node that reaches a named state element, macro or output: the unit of
    the nearest one, found breadth first backwards. Synthesis flattened the logic into the
    top level, so most combinational cells carry no unit in their names."""
    unit = [None] * len(model.ops)
    frontier = []

    def seed(node, name):
        if node is not None and unit[node] is None:
            unit[node] = name
            frontier.append(node)

    for record in model.ffs:
        name = unit_of_name(record['instance']) or 'top'
        for key in ('d', 'scd', 'sce', 'rb', 'clk'):
            seed(record.get(key), name)
    for record in model.latches:
        name = unit_of_name(record['instance']) or 'top'
        for key in ('d', 'gate', 'rb'):
            seed(record.get(key), name)
    for record in model.macros:
        name = unit_of_name(record['instance']) or 'top'
        for _, node in record['in']:
            seed(node, name)
    for node, _ in model.pos:
        seed(node, 'top')
    while frontier:
        following = []
        for node in frontier:
            for source in model.inputs[node]:
                if unit[source] is None:
                    unit[source] = unit[node]
                    following.append(source)
        frontier = following
    return unit


def read_spare_sites(path):
    """Units of the spare and revision instances from the model's spares.txt."""
    units = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith('#') or fields[0] == 'spare_list':
            continue
        if fields[0] not in ('spare', 'revision') or len(fields) != 5:
            raise ModelError(f'{path}:{number}: cannot read "{line[:80]}"')
        units[fields[1]] = 'spares' if fields[0] == 'spare' else 'revision'
    return units


def collapse(model):
    sites = model.sites
    count = len(sites)
    union = UnionFind(2 * count)

    # sites grouped by instance
    instances = {}
    for index, (name, node, kind) in enumerate(sites):
        instance, _, pin = name.rpartition('/')
        instances.setdefault(instance, []).append(index)
    stateful = {record['instance'] for record in model.ffs}
    stateful |= {record['instance'] for record in model.latches}
    stateful |= {record['instance'] for record in model.macros}

    # equivalence inside combinational cells
    cache = {}
    for instance, members in instances.items():
        if instance in stateful:
            continue
        ins = [index for index in members if sites[index][2] == 'in']
        outs = [index for index in members if sites[index][2] == 'out']
        # a spare flop holds state outside every record
        if not ins or not outs or any(model.ops[sites[index][1]] == 'ppi' for index in outs):
            continue
        pins = ins + outs
        groups = cell_equivalences(model, [sites[index][1] for index in ins],
                                   [sites[index][1] for index in outs], cache)
        for group in groups:
            first = 2 * pins[group[0][0]] + group[0][1]
            for pin, value in group[1:]:
                union.union(first, 2 * pins[pin] + value)

    # fanout-free nets: driver and its only load
    consumers = [0] * len(model.ops)
    for node_inputs in model.inputs:
        for source in node_inputs:
            consumers[source] += 1
    single_user = {}
    for node, node_inputs in enumerate(model.inputs):
        for source in node_inputs:
            single_user[source] = node
    load_site = {}
    for index, (name, node, kind) in enumerate(sites):
        if kind in LOAD_KINDS and model.ops[node] == 'buf':
            load_site[node] = index
    for index, (name, node, kind) in enumerate(sites):
        if kind not in DRIVER_KINDS or (kind == 'port' and model.ops[node] == 'buf'):
            continue
        if consumers[node] != 1:
            continue
        load = load_site.get(single_user[node])
        if load is None:
            continue
        for value in (0, 1):
            union.union(2 * index + value, 2 * load + value)
    return union


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('model_dir')
    args = parser.parse_args()
    model_dir = Path(args.model_dir)
    for name in ('faults.txt', 'faults.summary'):
        (model_dir / name).unlink(missing_ok=True)
    try:
        model = ModelFile(model_dir / 'model.txt')
    except (ModelError, OSError) as error:
        print(f'FAULTS FAIL: {error}')
        return 1

    try:
        spare_units = read_spare_sites(model_dir / 'spares.txt')
        union = collapse(model)
        values = three_valued(model)
        seen = observed_nodes(model)
        units = structural_units(model)
    except (ModelError, OSError) as error:
        print(f'FAULTS FAIL: {error}')
        return 1

    sites = model.sites
    site_unit = []
    for name, node, kind in sites:
        instance = name.rpartition('/')[0]
        if instance in spare_units:
            site_unit.append(spare_units[instance])
        elif kind == 'port':
            site_unit.append('pads')
        elif unit_of_name(instance):
            site_unit.append(unit_of_name(instance))
        elif instance.startswith(('u_', 'scan_lockup')):
            site_unit.append('top')
        else:
            site_unit.append(units[node] or 'top')

    def structural_class(fault):
        name, node, kind = sites[fault // 2]
        if values[node] == fault % 2:
            return 'TI'
        if not seen[node]:
            return 'UU'
        return None

    classes = {}
    for fault in range(2 * len(sites)):
        classes.setdefault(union.find(fault), []).append(fault)
    lines = ['# generated by scripts/atpg/faults.py',
             f'# model {model.chip} sha256 {model.sha256}']
    totals = {'-': [0, 0], 'TI': [0, 0], 'UU': [0, 0]}
    by_unit = {}
    for fid, root in enumerate(sorted(classes)):
        members = classes[root]
        found = {structural_class(fault) for fault in members}
        label = 'TI' if 'TI' in found else 'UU' if 'UU' in found else '-'
        representative = members[0]
        unit = site_unit[representative // 2]
        # a revision bit's fault may collapse into the read logic it feeds
        member_units = {site_unit[fault // 2] for fault in members}
        for kept in ('revision', 'spares'):
            if kept in member_units:
                unit = kept
        lines.append(f'fault {fid} {sites[representative // 2][0]} {representative % 2} {label} {unit} {len(members)}')
        for fault in members:
            lines.append(f'member {fid} {sites[fault // 2][0]} {fault % 2}')
        totals[label][0] += 1
        totals[label][1] += len(members)
        by_unit[unit] = by_unit.get(unit, 0) + 1
    (model_dir / 'faults.txt').write_text('\n'.join(lines) + '\n')

    collapsed = len(classes)
    summary = [f'faults of {model.chip}: {2 * len(sites)} uncollapsed, {collapsed} collapsed'
               f' ({collapsed / (2 * len(sites)):.3f})',
               f'tied: {totals["TI"][0]} collapsed, {totals["TI"][1]} uncollapsed',
               f'unused: {totals["UU"][0]} collapsed, {totals["UU"][1]} uncollapsed',
               f'left for the generator: {totals["-"][0]} collapsed, {totals["-"][1]} uncollapsed',
               'collapsed faults by unit: ' + ', '.join(f'{unit} {count}' for unit, count in sorted(by_unit.items()))]
    (model_dir / 'faults.summary').write_text('\n'.join(summary) + '\n')
    print('\n'.join(summary))
    print('FAULTS PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
