#!/usr/bin/env python3
"""List the registers without a reset that take a value from a register of the core reset.

Reads a generic-gate netlist written by scripts/generic_netlist.tcl. For every
register without an asynchronous reset, it follows the data input back through the
gates, and the enable of the clock gate that drives its clock, to the registers
that feed them, and prints those whose reset pin is on a net named core_rst_n: the
registers whose inputs the reset can change between two clock edges. Bits of one
register are listed once. This is a listing for review, not a pass or fail check.

usage: reset_fanin.py NETLIST
"""

import collections
import re
import sys

if len(sys.argv) != 2:
    sys.exit(__doc__)
text = open(sys.argv[1]).read()
inst_re = re.compile(r'^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:/\*.*?\*/)?\s*\((.*?)\);', re.M | re.S)
conn_re = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', re.S)
drivers = {}
cells = []
OUT = {'Y','Q','X','GCLK','p2c','pad','L_LO','L_HI','A_DOUT'}
for m in inst_re.finditer(text):
    typ, name, body = m.group(1), m.group(2), m.group(3)
    if typ in ('module','input','output','wire','assign'): continue
    pins = {p: n.strip() for p, n in conn_re.findall(body)}
    cells.append((typ, name, pins))
    for p, n in pins.items():
        if p in OUT:
            drivers[n] = (typ, name, pins)
# assigns
for a, b in re.findall(r'^\s*assign\s+(.*?)\s*=\s*(.*?);', text, re.M):
    drivers.setdefault(a.strip(), ('assign', a, {'A': b.strip()}))
def cone(net, seen):
    stack=[net]; srcs=set()
    while stack:
        n=stack.pop()
        if n in seen: continue
        seen.add(n)
        d=drivers.get(n)
        if d is None: srcs.add(('port', n)); continue
        typ,name,pins=d
        if typ.startswith('\\$_DFF') or typ.startswith('RM_'):
            srcs.add((typ,name,pins.get('R','')))
            continue
        if typ=='sg13g2_slgcp_1':
            for p in ('GATE','SCE'): stack.append(pins[p])
            continue
        for p,v in pins.items():
            if p not in OUT: stack.append(v)
    return srcs
res=collections.defaultdict(set)
for typ,name,pins in cells:
    if typ in ('\\$_DFF_P_','\\$_DFF_N_'):
        seen=set()
        srcs=cone(pins['D'],seen)
        c=drivers.get(pins['C'])
        if c and c[0]=='sg13g2_slgcp_1':
            srcs|=cone(c[2]['GATE'],seen)
        for s in srcs:
            if s[0]!='port' and s[2] and 'core_rst_n' in s[2]:
                grp=re.sub(r'\[\d+\]','',name.split(' ')[0])
                sgrp=re.sub(r'\[\d+\]','',s[1])
                res[grp].add(sgrp)
for k in sorted(res):
    print(k.lstrip('\\'), '<-', ' '.join(name.lstrip('\\') for name in sorted(res[k])))
