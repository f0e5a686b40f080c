#!/usr/bin/env python3
"""Negative slack by class of path, from violators.tcl's lists.

A path's class is its start and end point with bit indices, digits and the
last pin dropped, so that the eight slices and the lanes fold together.
Prints one reStructuredText table per file: class, endpoints, worst, total.
"""
import argparse
import collections
import re
import sys


def fold(name):
    name = re.sub(r'\[[0-9]+\]', '', name)
    name = re.sub(r'/[^/]*$', '', name) if '/' in name else name
    return re.sub(r'[0-9]+', 'N', name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('lists', nargs='+', help='violator lists')
    parser.add_argument('--side', default='max', choices=['max', 'min'])
    parser.add_argument('--rows', type=int, default=15)
    args = parser.parse_args()
    for path in args.lists:
        classes = collections.defaultdict(lambda: [0, 0.0, 0.0])
        lines = 0
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 4 or fields[0] not in ('max', 'min'):
                    sys.exit(f'{path}:{number}: not a violator line: {line.strip()}')
                side, slack, start, end = fields
                if side != args.side:
                    continue
                lines += 1
                entry = classes[(fold(start), fold(end))]
                entry[0] += 1
                entry[1] = min(entry[1], float(slack))
                entry[2] += float(slack)
        print(f'{path}: {lines} {args.side} violators in {len(classes)} classes')
        print()
        print('.. list-table::')
        print('   :header-rows: 1')
        print()
        print('   * - Start point\n     - End point\n     - Endpoints\n     - Worst (ps)\n     - Total (ps)')
        ranked = sorted(classes.items(), key=lambda item: item[1][1])
        for (start, end), (count, worst, total) in ranked[:args.rows]:
            print(f'   * - ``{start}``\n     - ``{end}``\n     - {count}\n     - {worst:.1f}\n     - {total:.0f}')
        rest = ranked[args.rows:]
        if rest:
            print(f'   * - {len(rest)} further classes\n     -\n     - {sum(v[0] for _, v in rest)}\n'
                  f'     - {min(v[1] for _, v in rest):.1f} at worst\n     - {sum(v[2] for _, v in rest):.0f}')
        print()


if __name__ == '__main__':
    main()
