#!/usr/bin/env python3
"""SRAM input pins whose fan-in cone changed between two synthesized netlists of one level.

usage: eco_cones.py RELEASED_NETLIST PATCHED_NETLIST GATING_PORT > pins.txt

A cone is traced back from a macro pin through combinational cells to flops, ports and ties.
Registers keep their names in synthesis, so the two netlists can be compared by those names.
Each changed pin is printed as 'INSTANCE PIN' when its new cone is the old one plus
GATING_PORT; any other change stops the script, since the ECO stage only adds a gate.
"""
import re
import sys

CELL = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*(.*?)\s*\)', re.S)
ASSIGN = re.compile(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', re.M)
OUTPUTS = {'X', 'Y', 'Q', 'L_HI', 'L_LO', 'GCLK'}
KEYWORDS = {'module', 'input', 'output', 'wire', 'assign', 'inout', 'reg'}


def read(path):
    text = open(path).read()
    cells = {}
    driver = {}
    for cell_type, name, body in CELL.findall(text):
        if cell_type in KEYWORDS:
            continue
        pins = dict(PIN.findall(body))
        cells[name] = (cell_type, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS and not cell_type.startswith('RM_'):
                driver[net] = name
    alias = {left: right for left, right in ASSIGN.findall(text)}
    return cells, driver, alias


def cone(value, cells, driver, alias):
    """Flops, ports and constants that reach a pin through combinational cells."""
    support = set()
    stack = [bit.strip() for bit in value.strip('{} ').split(',')]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in alias:
            stack.append(alias[net])
            continue
        if net.startswith("1'b") or net in ("1'h0", "1'h1"):
            support.add(net)
            continue
        if net not in driver:
            support.add(re.sub(r'\[\d+\]$', '', net))
            continue
        name = driver[net]
        cell_type, pins = cells[name]
        if cell_type.startswith('sg13g2_tie'):
            support.add(cell_type)
            continue
        if 'CLK' in pins:
            support.add(name)
            continue
        stack.extend(value for pin, value in pins.items() if pin not in OUTPUTS)
    return support


def main():
    released, patched, gating = sys.argv[1], sys.argv[2], sys.argv[3]
    old = read(released)
    new = read(patched)
    changed = 0
    for name, (cell_type, pins) in sorted(new[0].items()):
        if not cell_type.startswith('RM_'):
            continue
        if name not in old[0]:
            sys.exit(f'eco_cones.py: macro {name} is not in {released}')
        old_pins = old[0][name][1]
        for pin, net in sorted(pins.items()):
            if pin.endswith('DOUT') or 'BIST' in pin:
                continue
            before = cone(old_pins[pin], *old)
            after = cone(net, *new)
            if before == after:
                continue
            if after != before | {gating}:
                sys.exit(f'eco_cones.py: {name} {pin} changed in more than {gating}: '
                         f'gained {sorted(after - before)}, lost {sorted(before - after)}')
            print(name.lstrip('\\'), pin)
            changed += 1
    if changed == 0:
        sys.exit('eco_cones.py: no macro pin changed')


if __name__ == '__main__':
    main()
