#!/usr/bin/env python3
# Failing paths by class

import collections
import re
import sys

row = re.compile(r'^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[0-9.]+)$')


def unit(name):
    if '/' not in name:
        return 'port ' + re.sub(r'\[.*', '', name)
    parts = name.replace('\\', '').split('/')
    first = re.sub(r'\[\d+\]', '[*]', parts[0])
    if first.startswith('g_') and len(parts) > 1:
        first += '/' + re.sub(r'\[\d+\]', '[*]', parts[1])
    return first


classes = collections.defaultdict(list)
rows = 0
with open(sys.argv[1]) as report:
    for line in report:
        match = row.match(line.strip())
        if not match:
            continue
        rows += 1
        start, end, slack = match.group(1), match.group(2), float(match.group(3))
        if slack < 0:
            classes[(unit(start), unit(end))].append(slack)
if rows == 0:
    sys.exit(f'plan: no path rows in {sys.argv[1]}')

print(f'{"worst ps":>9} {"paths":>6}  class')
for (start, end), slacks in sorted(classes.items(), key=lambda item: min(item[1])):
    print(f'{min(slacks):9.1f} {len(slacks):6d}  {start} to {end}')
print(f'plan: {sum(len(s) for s in classes.values())} failing endpoints of {rows} in {len(classes)} classes')
