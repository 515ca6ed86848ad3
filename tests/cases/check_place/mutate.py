#!/usr/bin/env python3
"""Write a copy of a placed DEF, or of the level's constraints, with one planted fault."""
import re
import sys

placed, bad, fault = sys.argv[1:4]

# an output whose delay is dropped from the constraints
if fault == 'open_output':
    port = sys.argv[4]
    text = open(placed).read()
    kept = [line for line in text.split('\n') if not (line.startswith('set_output_delay') and port in line)]
    if len(kept) == len(text.split('\n')):
        sys.exit(f'mutate: no output delay of {port} in {placed}')
    open(bad, 'w').write('\n'.join(kept))
    sys.exit(0)

lines = open(placed).read().split('\n')
component = re.compile(r'^(\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;.*)$')


def find(name):
    for number, line in enumerate(lines):
        match = component.match(line)
        if match and match.group(2) == name:
            return number, match
    sys.exit(f'mutate: no component {name} in {placed}')


if fault == 'stack_macro':
    moved, target = sys.argv[4:6]
    number, match = find(moved)
    _, where = find(target)
    lines[number] = match.group(1) + where.group(4) + ' ' + where.group(5) + match.group(6)
elif fault == 'stack_cell':
    cells = []
    for number, line in enumerate(lines):
        match = component.match(line)
        if match and '+ PLACED' in line and not match.group(3).startswith('TAPCELL'):
            cells.append((number, match))
        if len(cells) == 2:
            break
    (number, match), (_, where) = cells
    lines[number] = match.group(1) + where.group(4) + ' ' + where.group(5) + match.group(6)
else:
    sys.exit(f'mutate: unknown fault {fault}')

open(bad, 'w').write('\n'.join(lines))
