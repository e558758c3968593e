#!/usr/bin/env python3
"""Count standard cells of a netlist or DEF by threshold voltage; fail when SLVT exceeds its share."""
import collections
import re
import sys

SLVT_LIMIT = 0.25

counts = collections.Counter()
# an instance line of a Verilog netlist, or a component of a DEF
instance = re.compile(r'^\s*(?:-\s+\S+\s+)?(\w+)_ASAP7_75t_(L|R|SL)\s+(?:\S+\s*\(|\+|;)')
for line in open(sys.argv[1]):
    match = instance.match(line)
    if match and not match.group(1).startswith(('TAPCELL', 'FILLER', 'DECAP')):
        counts[match.group(2)] += 1
total = sum(counts.values())
for flavour, name in (('L', 'LVT'), ('R', 'RVT'), ('SL', 'SLVT')):
    print(f'{name:5} {counts[flavour]:7} {100.0 * counts[flavour] / max(total, 1):5.1f}%')
print(f'cells {total:7}')
if total == 0 or counts['SL'] > SLVT_LIMIT * total:
    sys.exit(f'SLVT share above {100 * SLVT_LIMIT:.0f}% of cells')
