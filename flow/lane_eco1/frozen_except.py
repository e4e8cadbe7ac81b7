#!/usr/bin/env python3
"""Names that an ECO's frozen check must except, from the stages' cell lists.

The clock tree gains the patch's new registers as sinks, and the placement
loses the cells that the patch removed or swept and that repair removed.
Cells that the stages add under the patch's prefix move no start cell and
need no entry. Registers are given by their RTL name with a wildcard, which
covers every bit and the synthesis suffix.
"""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patch', required=True, help='1_patch.cells.txt of the patch step')
    parser.add_argument('--repair', required=True, help='4_repair.cells.txt of the repair step')
    parser.add_argument('--prefix', default='eco2')
    args = parser.parse_args()

    names = []
    for path in (args.patch, args.repair):
        for line in open(path):
            fields = line.rstrip('\n').split('\t')
            if len(fields) < 2:
                continue
            kind, name = fields[0], fields[1].replace('\\', '')
            master = fields[2] if len(fields) > 2 else ''
            if kind == 'added' and master.startswith(('DFF', 'SDF')):
                names.append(re.split(r'[\[$]', name)[0] + '*')
            elif kind == 'removed' and not name.startswith(args.prefix + '_'):
                # Brackets would read as a character class.
                names.append(re.split(r'[\[$]', name)[0] + '*' if '[' in name else name)
    unique = sorted(set(names))
    print('except = [' + ', '.join(f'"{name}"' for name in unique) + ']')


if __name__ == '__main__':
    main()
