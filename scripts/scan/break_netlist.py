#!/usr/bin/env python3
"""Copy a netlist with one pin of one instance tied to a constant."""

import argparse
import re
import sys


def escaped(name):
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name):
        return name
    return '\\' + name + ' '


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--instance', help='instance name, as the netlist reader prints it')
    parser.add_argument('--match', help='regular expression: the first instance whose name matches')
    parser.add_argument('--chain-list', help='chain member list of the tracer')
    parser.add_argument('--chain', type=int, help='with --chain-list: the middle flop of this chain')
    parser.add_argument('--pin', required=True)
    parser.add_argument('--value', required=True, choices=['0', '1'])
    args = parser.parse_args()

    text = open(args.netlist).read()
    instance_start = re.compile(r'^\s*(sg13g2_\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(', re.M)
    names = {match.group(2).strip().removeprefix('\\'): match for match in instance_start.finditer(text)}

    if args.chain_list:
        flops = [line.split()[3] for line in open(args.chain_list)
                 if line.split()[0] == str(args.chain) and line.split()[1] == 'scan_flop']
        name = flops[len(flops) // 2]
    elif args.match:
        candidates = sorted(name for name in names if re.search(args.match, name))
        if not candidates:
            sys.exit(f'no instance matches {args.match}')
        name = candidates[0]
    else:
        name = args.instance
    if name not in names:
        sys.exit(f'no instance {name}')

    start = names[name].end()
    end = text.index(');', start)
    pins = text[start:end]
    pin = re.compile(r'\.' + args.pin + r'\s*\(([^()]*)\)')
    if not pin.search(pins):
        sys.exit(f'{name} has no pin {args.pin}')
    pins = pin.sub(f".{args.pin}(1'b{args.value})", pins, count=1)
    open(args.output, 'w').write(text[:start] + pins + text[end:])
    print(f'{args.output}: {name} pin {args.pin} tied to {args.value}')


if __name__ == '__main__':
    main()
