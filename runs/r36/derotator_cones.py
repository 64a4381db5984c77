#!/usr/bin/env python3
#==============================================================================
# derotator_cones.py
# Synthesized cells split by the registers they feed
#==============================================================================

# usage: derotator_cones.py NETLIST SYNTH_STAT
# Each gate is listed under the register groups whose input cones hold it, so
# that the table selection, the products and the sums can be told apart. The
# groups of the two polarizations are merged. The classes below the table
# take a gate that several groups share in the first class that it feeds.

import collections
import re
import sys

OUTPUTS = {'Y', 'QN', 'Q', 'CON', 'SN'}

CLASSES = [
    ('products of y c',         {'real_real', 'imag_imag', 'real_imag', 'imag_real'}),
    ('products of e conj(c)',   {'error_real_real', 'error_imag_imag', 'error_real_imag', 'error_imag_real'}),
    ('sums, rounding, slicer',  {'soft_x', 'soft_y', 'error_real', 'error_imag'}),
    ('sums of g',               {'error_x', 'error_y'}),
    ('table selection',         {'rotation_stages[0]'}),
]


def group(name):
    name = name.lstrip('\\')
    name = re.sub(r'\$_S?DFF.*', '', name)
    name = re.sub(r'\[\d+\]$', '', name)
    return re.sub(r'polarization\[\d\]\.', '', name)


def main(netlist, stat):
    area = {}
    for line in open(stat):
        match = re.match(r'\s+(\d+)\s+([\d.E+]+)\s+(\S+_ASAP7_75t_\S+)', line)
        if match:
            area[match.group(3)] = float(match.group(2)) / int(match.group(1))

    text = open(netlist).read()
    alias = {}

    def find(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for left, right in re.findall(r'assign\s+(\S+)\s*=\s*(\S+?)\s*;', text):
        alias[find(left)] = find(right)

    cells = []
    for match in re.finditer(r'^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);', text, re.S | re.M):
        pins = {pin: find(net.strip()) for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', match.group(3))}
        cells.append((match.group(1), match.group(2), pins))
    if not cells:
        sys.exit(f'no cells read from {netlist}')

    driver = {}
    for index, (_, _, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = index

    owners = collections.defaultdict(set)
    for (master, name, pins) in cells:
        if 'CLK' not in pins:
            continue
        stack, seen = [pins['D']], set()
        while stack:
            index = driver.get(stack.pop())
            if index is None or index in seen or 'CLK' in cells[index][2]:
                continue
            seen.add(index)
            owners[index].add(group(name))
            stack.extend(net for pin, net in cells[index][2].items() if pin not in OUTPUTS)

    rows = collections.defaultdict(lambda: [0, 0.0])
    classes = collections.defaultdict(lambda: [0, 0.0])
    for index, (master, name, pins) in enumerate(cells):
        if master not in area:
            sys.exit(f'no area for {master} in {stat}')
        if 'CLK' in pins:
            key = 'registers ' + group(name)
            kind = 'registers'
        else:
            key = ' + '.join(sorted(owners[index])) or '(outputs)'
            kind = next((label for label, groups in CLASSES if owners[index] & groups), 'other')
        rows[key][0] += 1
        rows[key][1] += area[master]
        classes[kind][0] += 1
        classes[kind][1] += area[master]

    print(f'{"cells":>7} {"area um2":>9}  group')
    for key in sorted(rows, key=lambda key: -rows[key][1]):
        print(f'{rows[key][0]:7d} {rows[key][1]:9.2f}  {key}')
    print(f'{sum(row[0] for row in rows.values()):7d} {sum(row[1] for row in rows.values()):9.2f}  total')
    print()
    print(f'{"cells":>7} {"area um2":>9}  class')
    for label in [label for label, _ in CLASSES] + ['registers', 'other']:
        print(f'{classes[label][0]:7d} {classes[label][1]:9.2f}  {label}')


if __name__ == '__main__':
    main(*sys.argv[1:])
