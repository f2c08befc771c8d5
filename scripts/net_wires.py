#!/usr/bin/env python3
# ==============================================================
# net_wires.py
# Wire length by layer of named nets in a DEF
# ==============================================================

"""Usage: net_wires.py DEF NET_LIST REPORT

Writes each net's routed length on each layer and its vias, from the
path segments of the DEF. A listed net without wires is an error."""

import re
import sys


def main():
    def_path, list_path, report_path = sys.argv[1:4]
    names = open(list_path).read().split()
    text = open(def_path).read()
    start = text.index('\nNETS ')
    body = text[start:text.index('\nEND NETS', start)]
    entries = {m.group(1).replace('\\', ''): m.group(0) for m in re.finditer(r'^\s*- (\S+).*?;\s*$', body, re.S | re.M)}

    rows = []
    for name in names:
        entry = entries.get(name)
        if entry is None or '+ ROUTED' not in entry:
            raise SystemExit('net_wires: net %s has no wires in %s' % (name, def_path))
        lengths, vias = {}, {}
        for statement in re.findall(r'(?:\+ ROUTED|NEW)\s+(M\d)\s+([^\n]*)', entry):
            layer, rest = statement
            points = re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)', rest.split('RECT')[0])
            last = None
            for x, y in points:
                point = (int(x) if x != '*' else last[0], int(y) if y != '*' else last[1])
                if last is not None:
                    lengths[layer] = lengths.get(layer, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
            for via in re.findall(r'\b(VIA\d\d)\b', rest):
                vias[via] = vias.get(via, 0) + 1
        total = sum(lengths.values()) / 1000.0
        layers = ' '.join('%s %.1f' % (layer, lengths[layer] / 1000.0) for layer in sorted(lengths))
        cuts = ' '.join('%s %d' % (via, vias[via]) for via in sorted(vias))
        rows.append('%-24s %7.1f   %-40s %s' % (name, total, layers, cuts))

    with open(report_path, 'w') as handle:
        handle.write('%-24s %7s   %-40s %s\n' % ('net', 'um', 'length by layer (um)', 'vias'))
        handle.write('\n'.join(rows) + '\n')


if __name__ == '__main__':
    main()
