#!/usr/bin/env python3
"""Net-by-net comparison of a metal-only change with its start layout.

Every net of the start and final DEF is compared by its pins and by its
wiring, taken as a set of segments with every coordinate written out. A net
that changed must be on the allowed list (the nets that the change touched
and the tie nets of the spare clusters it used), and no clock net and no
special net may change. Anything that can't be read fails.
"""

import argparse
import re
import sys


def sections(path, names):
    """Yields (section, text of one statement) for the named DEF sections."""
    current = None
    statement = []
    with open(path) as source:
        for line in source:
            word = line.split(None, 1)[0] if line.strip() else ''
            if current is None:
                if word in names:
                    current = word
                continue
            if word == 'END' and line.split()[1:2] == [current]:
                if statement:
                    raise ValueError('%s: unterminated statement in %s' % (path, current))
                current = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(';'):
                yield current, ' '.join(statement)
                statement = []
    if current is not None:
        raise ValueError('%s: section %s has no end' % (path, current))


def segments(tokens):
    """Wiring tokens after ROUTED, with NEW between segments, as canonical strings."""
    result = []
    for part in ' '.join(tokens).split(' NEW '):
        words = part.split()
        out = []
        last = [None, None]
        index = 0
        while index < len(words):
            word = words[index]
            if word == '(':
                end = words.index(')', index)
                values = words[index + 1:end]
                if out and out[-1] in ('RECT', 'VIRTUAL'):
                    out.append('(' + ' '.join(values) + ')')
                else:
                    point = [last[i] if values[i] == '*' else values[i] for i in range(2)]
                    if None in point:
                        raise ValueError('a point refers to no earlier point: %s' % part)
                    last = point
                    out.append('(' + ' '.join(point + values[2:]) + ')')
                index = end + 1
            else:
                out.append(word)
                index += 1
        result.append(' '.join(out))
    return tuple(sorted(result))


def read_nets(path):
    nets = {}
    special = {}
    for section, text in sections(path, ('NETS', 'SPECIALNETS')):
        match = re.match(r'-\s+(\S+)\s*(.*);$', text)
        if not match:
            raise ValueError('%s: unreadable statement %s' % (path, text[:80]))
        name, body = match.groups()
        if section == 'SPECIALNETS':
            special[name] = body
            continue
        parts = re.split(r'\s\+\s', ' ' + body)
        pins = frozenset(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', parts[0]))
        wiring = ()
        use = ''
        for part in parts[1:]:
            words = part.split()
            if not words:
                continue
            if words[0] in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
                wiring = wiring + segments(words[1:])
            elif words[0] == 'USE':
                use = words[1]
        nets[name] = (pins, wiring, use)
    return nets, special


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start')
    parser.add_argument('final')
    parser.add_argument('--allowed', required=True, help='file of the nets that may change, one a line')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()
    report = open(arguments.report, 'w')

    def say(line):
        print(line)
        report.write(line + '\n')

    try:
        start, start_special = read_nets(arguments.start)
        final, final_special = read_nets(arguments.final)
        allowed = set(line.split()[0] for line in open(arguments.allowed) if line.strip())
    except (OSError, ValueError, IndexError) as error:
        say('NETS FAIL: %s' % error)
        return 1

    changed = []
    for name in sorted(set(start) | set(final)):
        if name not in final:
            changed.append((name, 'removed'))
        elif name not in start:
            changed.append((name, 'added'))
        elif start[name][0] != final[name][0]:
            changed.append((name, 'pins and wires' if start[name][1] != final[name][1] else 'pins'))
        elif start[name][1] != final[name][1]:
            changed.append((name, 'wires'))
    faults = 0
    say('nets: %d in the start, %d in the final layout, %d changed, %d on the allowed list'
        % (len(start), len(final), len(changed), len(allowed)))
    for name, how in changed:
        clock = 'CLOCK' in (start.get(name, (0, 0, ''))[2], final.get(name, (0, 0, ''))[2])
        if clock or name not in allowed:
            faults += 1
            say('  not allowed: %s (%s%s)' % (name, how, ', clock net' if clock else ''))
        else:
            say('  allowed: %s (%s)' % (name, how))
    for name in sorted(set(start_special) | set(final_special)):
        if start_special.get(name) != final_special.get(name):
            faults += 1
            say('  not allowed: special net %s changed' % name)
    unused = sorted(allowed - set(name for name, how in changed))
    if unused:
        say('  allowed but unchanged: %s' % ', '.join(unused))
    if faults:
        say('NETS FAIL: %d changed nets are not on the allowed list or are clock nets' % faults)
        return 1
    say('NETS PASS: %d nets kept their pins and wires exactly' % (len(start) - len(changed)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
