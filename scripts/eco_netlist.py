#!/usr/bin/env python3
"""Applies a metal-only change's edit script to a routed netlist.

The edit script is the Tcl file that the ECO stage sources on the layout.
Here it runs in Python's own Tcl interpreter, whose spare_gate, move_pin and
expect_pins act on the netlist text instead, so that the edited netlist can
be proved before the layout is touched.
"""

import argparse
import re
import sys
import tkinter


def verilog_name(name):
    """A layout name (brackets escaped) as the netlist writes it."""
    plain = name.replace('\\', '')
    return plain if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', plain) else '\\' + plain + ' '


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.instances = []
        for match in re.finditer(r'\n(\s*)(sky130_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);', self.text, re.S):
            pins = [[pin, net.strip()] for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', match.group(4))]
            self.instances.append([match.group(2), match.group(3).strip(), pins, match.span(), False])
        self.wires = []

    def find(self, name):
        target = verilog_name(name).strip()
        for instance in self.instances:
            if instance[1] == target:
                return instance
        raise ValueError('no instance %s' % name)

    def pins_of(self, net):
        net = verilog_name(net).strip()
        return sorted('%s/%s' % (instance[1].lstrip('\\'), pin)
                      for instance in self.instances for pin, value in instance[2] if value == net)

    def write(self, path, remove_ports):
        text = self.text
        for master, name, pins, span, changed in reversed(self.instances):
            if changed:
                connections = ', '.join('.%s(%s)' % (pin, net + ' ' if net.startswith('\\') else net)
                                        for pin, net in pins)
                item = '\n %s %s (%s);' % (master, name + ' ' if name.startswith('\\') else name, connections)
                text = text[:span[0]] + item + text[span[1]:]
        first = self.instances[0][3][0]
        text = text[:first] + ''.join('\n wire %s;' % net for net in self.wires) + text[first:]
        for port in remove_ports:
            text = re.sub(r',\s*%s\b' % port, '', text, count=1)
            text = re.sub(r'\n(\s*)output(\s+(\[\d+:\d+\]\s+)?%s\s*;)' % port, r'\n\1wire\2', text)
        with open(path, 'w') as out:
            out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('edit', nargs='?')
    parser.add_argument('--out', required=True)
    parser.add_argument('--remove-port', action='append', default=[])
    parser.add_argument('--plain', action='store_true', help='no edit, only the ports removed')
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    if arguments.plain or not arguments.edit:
        netlist.write(arguments.out, arguments.remove_port)
        return 0
    tcl = tkinter.Tcl()
    used = []
    inputs_of = {'inv': ['A'], 'buf': ['A'], 'nand2': ['A', 'B'], 'nor2': ['A', 'B'],
                 'and2': ['A', 'B'], 'or2': ['A', 'B'], 'xor2': ['A', 'B']}
    outputs_of = {'inv': 'Y', 'buf': 'X', 'nand2': 'Y', 'nor2': 'Y', 'and2': 'X', 'or2': 'X', 'xor2': 'X'}

    def expect_pins(net, pins):
        found = netlist.pins_of(net)
        wanted = sorted(pin.replace('\\', '') for pin in tcl.splitlist(pins))
        if found != wanted:
            raise ValueError('net %s has pins %s, not %s' % (net, found, wanted))
        return ''

    def move_pin(inst, pin, net):
        instance = netlist.find(inst)
        for item in instance[2]:
            if item[0] == pin:
                item[1] = verilog_name(net).strip()
                instance[4] = True
                return ''
        raise ValueError('%s has no pin %s' % (inst, pin))

    def spare_gate(cluster, kind, inputs):
        for index in (0, 1):
            name = '%s_%s_%d' % (cluster, kind, index)
            if name in used:
                continue
            try:
                instance = netlist.find(name)
            except ValueError:
                continue
            used.append(name)
            instance[4] = True
            nets = tcl.splitlist(inputs)
            for pin, net in zip(inputs_of[kind], nets):
                item = next(item for item in instance[2] if item[0] == pin)
                if item[1] != '%s_tie_low' % cluster:
                    raise ValueError('%s/%s is not on its tie net' % (name, pin))
                item[1] = verilog_name(net).strip()
            output = 'eco_' + name
            connected = [item for item in instance[2] if item[0] == outputs_of[kind]]
            if connected:
                connected[0][1] = output
            else:
                instance[2].append([outputs_of[kind], output])
            netlist.wires.append(output)
            return output
        raise ValueError('no free %s in %s' % (kind, cluster))

    for name, command in (('expect_pins', expect_pins), ('move_pin', move_pin), ('spare_gate', spare_gate)):
        tcl.createcommand(name, command)
    try:
        tcl.eval(open(arguments.edit).read())
    except tkinter.TclError as error:
        print('ECO NETLIST FAIL: %s' % error)
        return 1
    netlist.write(arguments.out, arguments.remove_port)
    print('edited: %d spare gates used (%s)' % (len(used), ', '.join(used)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
