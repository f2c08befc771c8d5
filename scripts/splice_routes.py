#!/usr/bin/env python3
# ==============================================================
# splice_routes.py
# Routed nets of a metal-only change back into its DEF
# ==============================================================

"""Usage: splice_routes.py EDITED_DEF ROUTED_DEF CHANGED_NETS TAPS OUTPUT_DEF

Each changed net of EDITED_DEF takes its entry from ROUTED_DEF, where
the router gave it wires among the held special nets. Each tapped net
keeps its entry and gains the wires of its branch, eco_tap_NET in
ROUTED_DEF. Every other line of EDITED_DEF is kept as it is."""

import re
import sys


def net_entries(text):
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    body_start = text.index('\n', start + 1) + 1
    entries = {}
    for match in re.finditer(r'^\s*- (\S+).*?;\s*$', text[body_start:end], re.S | re.M):
        entries[match.group(1).replace('\\', '')] = (body_start + match.start(), body_start + match.end(), match.group(0))
    return entries


def main():
    edited_path, routed_path, changed_path, taps_path, output_path = sys.argv[1:6]
    edited = open(edited_path).read()
    routed = open(routed_path).read()
    changed = open(changed_path).read().split()

    old = net_entries(edited)
    new = net_entries(routed)
    pieces = []
    for name in changed:
        if name not in old or name not in new:
            raise SystemExit('splice_routes: net %s is missing from %s' % (name, edited_path if name not in old else routed_path))
        entry = new[name][2]
        if '+ ROUTED' not in entry:
            raise SystemExit('splice_routes: net %s has no wires in %s' % (name, routed_path))
        pins_old = sorted(re.findall(r'\(\s*\S+\s+\S+\s*\)', old[name][2].split('+')[0]))
        pins_new = sorted(re.findall(r'\(\s*\S+\s+\S+\s*\)', entry.split('+')[0]))
        if pins_old != pins_new:
            raise SystemExit('splice_routes: net %s has other pins in %s' % (name, routed_path))
        pieces.append((old[name][0], old[name][1], entry))

    for line in open(taps_path):
        words = line.split()
        if not words:
            continue
        name = words[0]
        branch = new.get('eco_tap_' + name)
        if name not in old or branch is None or '+ ROUTED' not in branch[2]:
            raise SystemExit('splice_routes: tapped net %s or its branch is missing' % name)
        wires = branch[2][branch[2].index('+ ROUTED'):].rstrip().rstrip(';').rstrip()
        wires = 'NEW' + wires[len('+ ROUTED'):]
        entry = old[name][2].rstrip()
        if not entry.endswith(';'):
            raise SystemExit('splice_routes: net %s is not closed' % name)
        entry = entry[:-1].rstrip() + '\n      ' + wires + ' ;'
        pieces.append((old[name][0], old[name][1], entry))

    out, last = [], 0
    for start, end, entry in sorted(pieces):
        out.append(edited[last:start])
        out.append(entry)
        last = end
    out.append(edited[last:])
    open(output_path, 'w').write(''.join(out))
    print('spliced %d routed nets' % len(pieces))


if __name__ == '__main__':
    main()
