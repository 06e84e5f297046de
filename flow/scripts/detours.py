#!/usr/bin/env python3
"""Lists the nets of a routed DEF whose routed length is far above the span
of their pins: length > FACTOR x half perimeter of the pins' cell origins +
SLACK um. Reads the DEF's COMPONENTS, PINS and NETS sections; prints one
line a net, 'name length_um span_um', longest excess first. A DEF with no
NETS section is an error.

On the lane routed from the repaired RTL (the run that missed the clock
slew limit at one leaf), it listed six clock nets, the first the leaf of
elastic-buffer entry 45 at 112.1 um over pins 31.7 um apart.

usage: detours.py DEF [--use CLOCK|SIGNAL|ANY] [--factor F] [--slack UM]
"""
import argparse
import re
import sys


def parse(path):
    comp, pins, nets = {}, {}, []
    section, cur, pin_name = None, None, None
    dbu = 1000
    with open(path) as f:
        for line in f:
            s = line.strip()
            m = re.match(r'UNITS DISTANCE MICRONS (\d+)', s)
            if m:
                dbu = int(m.group(1))
            for name in ('COMPONENTS', 'PINS', 'NETS'):
                if s.startswith(name + ' '):
                    section = name
                elif s.startswith('END ' + name):
                    section, cur = None, None
            if section == 'COMPONENTS' and s.startswith('- '):
                m = re.match(r'- (\S+) \S+ .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', s)
                if m:
                    comp[m.group(1)] = (int(m.group(2)), int(m.group(3)))
            elif section == 'PINS':
                if s.startswith('- '):
                    pin_name = s.split()[1]
                m = re.search(r'(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', s)
                if m and pin_name:
                    pins[pin_name] = (int(m.group(1)), int(m.group(2)))
            elif section == 'NETS':
                if s.startswith('- '):
                    cur = {'name': s.split()[1], 'conn': [], 'len': 0, 'use': 'SIGNAL'}
                    nets.append(cur)
                if cur is None:
                    continue
                m = re.search(r'\+ USE (\w+)', s)
                if m:
                    cur['use'] = m.group(1)
                m = re.search(r'(?:ROUTED|FIXED|NEW) (\S+) (.*)', s)
                if m:
                    pts = re.findall(r'\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)', m.group(2))
                    px = py = None
                    for x, y in pts:
                        x = px if x == '*' else int(x)
                        y = py if y == '*' else int(y)
                        if px is not None:
                            cur['len'] += abs(x - px) + abs(y - py)
                        px, py = x, y
                    s = s[:m.start()]
                for a, b in re.findall(r'\( (\S+) (\S+) \)', s):
                    if not re.fullmatch(r'-?\d+|\*', a):
                        cur['conn'].append((a, b))
    return dbu, comp, pins, nets


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('def_file')
    ap.add_argument('--use', default='CLOCK')
    ap.add_argument('--factor', type=float, default=1.5)
    ap.add_argument('--slack', type=float, default=20.0)
    args = ap.parse_args()
    dbu, comp, pins, nets = parse(args.def_file)
    if not nets:
        sys.exit('no NETS section read from ' + args.def_file)
    rows = []
    for net in nets:
        if args.use != 'ANY' and net['use'] != args.use:
            continue
        pts = [pins[b] if a == 'PIN' else comp[a]
               for a, b in net['conn'] if (b in pins if a == 'PIN' else a in comp)]
        if len(pts) < 2 or net['len'] == 0:
            continue
        span = (max(p[0] for p in pts) - min(p[0] for p in pts)
                + max(p[1] for p in pts) - min(p[1] for p in pts)) / dbu
        length = net['len'] / dbu
        excess = length - (args.factor * span + args.slack)
        if excess > 0:
            rows.append((excess, net['name'], length, span))
    for excess, name, length, span in sorted(rows, reverse=True):
        print(f'{name} {length:.1f} {span:.1f}')


if __name__ == '__main__':
    main()
