#!/usr/bin/env python3
"""Finds the net that drives every select of a register group in a netlist.

For each group (registers named PREFIX[b][i]) the fan-in cones of their D
inputs are intersected, back to the registers, and the nets of the
intersection that lie in no other's cone are the roots of the group's select
tree. Each root is printed with its driver, its fan-out, and the gates before
it with the registers that their cones reach.
"""

import argparse
import re
import sys

OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'HI', 'LO', 'GCLK'}


def read(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r'\n\s*(sky130_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);', text, re.S):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', match.group(3)))
        instances[match.group(2).strip()] = (match.group(1), pins)
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--group', action='append', required=True,
                        help='register name prefixes of one group, comma separated, e.g. u_bin.white[0],u_bin.colour[0]')
    arguments = parser.parse_args()

    instances = read(arguments.netlist)
    driver = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
            else:
                loads.setdefault(net, []).append(name)

    def sequential(name):
        cell = instances[name][0]
        return '__df' in cell or '__sdf' in cell or 'sram' in cell

    def cone(net):
        seen = set()
        stack = [net]
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            if item in driver and not sequential(driver[item]):
                cell, pins = instances[driver[item]]
                stack.extend(value for pin, value in pins.items() if pin not in OUTPUTS)
        return seen

    def registers(net):
        found = set()
        for item in cone(net):
            if item in driver and sequential(driver[item]):
                found.add(re.sub(r'\[\d+\]\$.*$', '', driver[item].lstrip('\\')))
        return sorted(found)

    status = 0
    for group in arguments.group:
        prefixes = group.split(',')
        ends = [name for name in instances if sequential(name)
                and any(name.lstrip('\\').startswith(prefix + '[') for prefix in prefixes)]
        if not ends:
            print('%s: no registers' % group)
            status = 1
            continue
        cones = [cone(instances[name][1]['D']) for name in ends]
        common = set.intersection(*cones)
        gates = [net for net in common if net in driver and not sequential(driver[net])]
        roots = [net for net in gates if not any(net != other and net in cone(other) for other in gates)]
        print('%s: %d registers, %d common nets, roots %s' % (group, len(ends), len(common), ', '.join(roots)))
        for root in roots:
            cell, pins = instances[driver[root]]
            print('  %s <- %s %s, fan-out %d' % (root, cell, driver[root], len(loads.get(root, []))))
            for pin, net in sorted(pins.items()):
                if pin not in OUTPUTS:
                    source = driver.get(net, 'port')
                    print('    %s %s <- %s (%s)' % (pin, net, source, ', '.join(registers(net))))
    return status


if __name__ == '__main__':
    sys.exit(main())
