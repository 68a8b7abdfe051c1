#!/usr/bin/env python3
"""Splices the routed nets of a metal-only change into its start layout.

The routed DEF holds the touched nets as ordinary nets and every other net
as special wiring, which the router could not move. The result is the start
DEF with the touched nets' statements taken from the routed DEF and the new
nets added; every other line is the start's. The cells of both must match
exactly.
"""

import argparse
import re
import sys


def read_def(path):
    """Returns the lines before NETS, the NETS statements by name, and the lines after."""
    lines = open(path).read().split('\n')
    start = next(index for index, line in enumerate(lines) if re.match(r'NETS \d+ ;', line))
    end = lines.index('END NETS', start)
    statements = {}
    order = []
    current = []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(';'):
            name = current[0].split()[1]
            statements[name] = current
            order.append(name)
            current = []
    if current:
        raise ValueError('%s: unterminated net statement' % path)
    return lines[:start], order, statements, lines[end + 1:]


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(name + ' '))
    return lines[start:lines.index('END ' + name, start) + 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start')
    parser.add_argument('routed')
    parser.add_argument('--touched', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    head, order, start_nets, tail = read_def(arguments.start)
    routed_head, routed_order, routed_nets, routed_tail = read_def(arguments.routed)
    touched = [line.split()[0] for line in open(arguments.touched) if line.strip()]

    if section(head, 'COMPONENTS') != section(routed_head, 'COMPONENTS'):
        print('SPLICE FAIL: the routed layout has other cells than the start')
        return 1
    missing = [name for name in touched if name not in routed_nets]
    if missing:
        print('SPLICE FAIL: touched nets missing from the routed layout: %s' % ', '.join(missing))
        return 1
    def pins(statement):
        return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', ' '.join(statement).split(' + ')[0]))
    moved = [name for name in set(routed_order) - set(touched)
             if ' ROUTED ' in ' '.join(routed_nets[name]) or name not in start_nets
             or pins(routed_nets[name]) != pins(start_nets[name])]
    gone = set(order) - set(routed_order)
    if moved or gone:
        print('SPLICE FAIL: held nets routed, changed or missing: %s' % ', '.join(sorted(set(moved) | gone)[:20]))
        return 1

    nets = []
    for name in order:
        nets.extend(routed_nets[name] if name in touched else start_nets[name])
    added = [name for name in touched if name not in start_nets]
    for name in added:
        nets.extend(routed_nets[name])
    with open(arguments.out, 'w') as out:
        out.write('\n'.join(head + ['NETS %d ;' % (len(order) + len(added))] + nets + ['END NETS'] + tail))
    print('spliced %d touched nets (%d new) into %d nets of the start' % (len(touched), len(added), len(order)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
