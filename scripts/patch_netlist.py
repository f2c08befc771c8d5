#!/usr/bin/env python3
# ==============================================================
# patch_netlist.py
# Connection edits on a flat gate-level netlist
# ==============================================================

"""Usage: patch_netlist.py NETLIST EDITS OUTPUT

EDITS holds lines of instance, cell, pin and net. A pin of an existing
instance is moved to the net; an instance that the netlist lacks is
added with the cell given. New nets are declared as wires. An instance
or pin that cannot be found is an error."""

import re
import sys


def escaped(name):
    return '\\' + name + ' ' if re.search(r'[^A-Za-z0-9_]', name) else name


def main():
    netlist_path, edits_path, output_path = sys.argv[1:4]
    text = open(netlist_path).read()
    edits = []
    for line in open(edits_path):
        line = line.split('#')[0].strip()
        if line:
            edits.append(line.split())

    end = text.rindex('endmodule')
    added = {}
    declared = set(re.findall(r'^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;', text, re.M))
    new_nets = []
    for instance, cell, pin, net in edits:
        if net not in declared and net not in new_nets:
            new_nets.append(net)
        pattern = re.compile(r'(\n\s*\S+\s+' + re.escape(escaped(instance)) + r'\s*\()(.*?)(\);)', re.S)
        match = pattern.search(text)
        if match:
            body = match.group(2)
            connection = re.compile(r'\.' + pin + r'\(([^()]*)\)')
            if not connection.search(body):
                raise SystemExit('patch_netlist: %s has no pin %s' % (instance, pin))
            body = connection.sub('.%s(%s)' % (pin, net), body, count=1)
            text = text[:match.start(2)] + body + text[match.end(2):]
            end = text.rindex('endmodule')
        elif cell != '-':
            added.setdefault(instance, [cell, []])[1].append((pin, net))
        else:
            raise SystemExit('patch_netlist: no instance %s' % instance)

    cells = []
    for instance, (cell, pins) in added.items():
        connections = ',\n    '.join('.%s(%s)' % (pin, net) for pin, net in pins)
        cells.append(' %s %s (%s);\n' % (cell, escaped(instance), connections))
    wires = ''.join(' wire %s;\n' % net for net in new_nets)
    first = text.index(';', text.index('module ')) + 1
    text = text[:first] + '\n' + wires + text[first:]
    end = text.rindex('endmodule')
    text = text[:end] + ''.join(cells) + text[end:]
    open(output_path, 'w').write(text)
    print('patched %d pins, added %d instances and %d nets' % (len(edits), len(added), len(new_nets)))


if __name__ == '__main__':
    main()
