#!/usr/bin/env python3
# ==============================================================
# hold_nets.py
# Held nets of a metal-only change as special nets
# ==============================================================

"""Usage: hold_nets.py EDITED_DEF CHANGED_NETS TAPS SCRATCH_DEF

Every net of EDITED_DEF that CHANGED_NETS does not name moves into the
special nets, with each of its wires, vias and patches as a special
wire, so that the router treats it as fixed metal. The changed nets
stay ordinary nets, without wires. Each line of TAPS names a net that
keeps its wires, a pin of it where a branch starts and the pins that the
branch reaches; those pins form an ordinary net eco_tap_NET in the
scratch copy, and the rest of the net is held."""

import re
import sys

# Default widths and half-width extensions in database units (nm)
WIDTH = {'M1': 18, 'M2': 18, 'M3': 18, 'M4': 24, 'M5': 24, 'M6': 32, 'M7': 32, 'M8': 40, 'M9': 40}
TOKEN = re.compile(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)|(VIA\d\d\w*)|(TAPER)|(\S+)')


def other_layer(via, layer):
    low, high = 'M' + via[3], 'M' + via[4]
    return high if layer == low else low


def special_wiring(routing, name):
    """Regular wiring statements of one net as special wiring lines"""
    lines = []
    for statement in re.split(r'\s(?=(?:\+ ROUTED|\+ FIXED|NEW)\s)', routing.strip()):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r'(?:\+ ROUTED|\+ FIXED|NEW)\s+(M\d)\s*(.*)$', statement, re.S)
        if not match:
            raise SystemExit('hold_nets: net %s has a wiring statement that is not read: %s' % (name, statement[:80]))
        layer, rest = match.groups()
        last = None
        for token in TOKEN.finditer(rest):
            x, y, ext, r1, r2, r3, r4, via, taper, other = token.groups()
            if taper:
                continue
            if other:
                raise SystemExit('hold_nets: net %s has an unread token %s' % (name, other))
            if x is not None:
                px = int(x) if x != '*' else last[0]
                py = int(y) if y != '*' else last[1]
                point = (px, py, int(ext) if ext is not None else WIDTH[layer] // 2)
                if last is not None:
                    lines.append('NEW %s %d ( %d %d %d ) ( %d %d %d )' % (layer, WIDTH[layer], *last, *point))
                last = point
            elif r1 is not None:
                dx1, dy1, dx2, dy2 = int(r1), int(r2), int(r3), int(r4)
                x1, y1, x2, y2 = last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2
                # A special wire needs an even width, so an odd patch grows
                # by one unit: the held shape only has to cover the metal.
                if x2 - x1 >= y2 - y1:
                    width = y2 - y1 + (y2 - y1) % 2
                    lines.append('NEW %s %d ( %d %d 0 ) ( %d %d 0 )' % (layer, width, x1, (y1 + y2 + 1) // 2, x2, (y1 + y2 + 1) // 2))
                else:
                    width = x2 - x1 + (x2 - x1) % 2
                    lines.append('NEW %s %d ( %d %d 0 ) ( %d %d 0 )' % (layer, width, (x1 + x2 + 1) // 2, y1, (x1 + x2 + 1) // 2, y2))
            elif via:
                lines.append('NEW %s 0 ( %d %d ) %s' % (layer, last[0], last[1], via))
                layer = other_layer(via, layer)
    return lines


def main():
    edited, changed_file, taps_file, scratch = sys.argv[1:5]
    changed = set(open(changed_file).read().split())
    taps = {}
    for line in open(taps_file):
        words = line.split()
        if words:
            taps[words[0]] = [(words[i], words[i + 1]) for i in range(1, len(words), 2)]
    text = open(edited).read()

    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    body = text[text.index('\n', start + 1) + 1:end]
    entries = re.findall(r'^\s*- .*?;\s*$', body, re.S | re.M)

    kept, held = [], []
    found = set()
    for entry in entries:
        header = re.match(r'\s*-\s+(\S+)', entry)
        name = header.group(1).replace('\\', '')
        if name in changed:
            found.add(name)
            kept.append(entry.rstrip())
            continue
        split = re.search(r'\+ (?:ROUTED|FIXED) ', entry)
        head = entry[:split.start()] if split else entry.rstrip().rstrip(';')
        connections = re.sub(r'\+ NONDEFAULTRULE \S+', '', head).rstrip()
        if name in taps:
            found.add(name)
            branch = taps[name]
            pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', connections)
            plain = [(inst.replace('\\', ''), pin) for inst, pin in pins]
            for pin in branch:
                if pin not in plain:
                    raise SystemExit('hold_nets: net %s has no pin %s %s' % (name, *pin))
            text_pins = ' '.join('( %s %s )' % (inst, pin) for (inst, pin), (bare, bare_pin) in zip(pins, plain)
                                 if (bare, bare_pin) not in branch)
            branch_pins = ' '.join('( %s %s )' % (inst, pin) for (inst, pin), (bare, bare_pin) in zip(pins, plain)
                                   if (bare, bare_pin) in branch)
            kept.append('    - eco_tap_%s %s + USE SIGNAL ;' % (name, branch_pins))
            connections = '    - %s %s + USE SIGNAL' % (header.group(1), text_pins)
        wiring = special_wiring(entry[split.start():].rstrip().rstrip(';'), name) if split else []
        if wiring:
            wiring[0] = '+ ROUTED' + wiring[0][3:]
            held.append(connections + '\n      ' + '\n      '.join(wiring) + ' ;')
        else:
            held.append(connections + ' ;')
    missing = (changed | set(taps)) - found
    if missing:
        raise SystemExit('hold_nets: changed nets not in the DEF: %s' % ' '.join(sorted(missing)))

    special_start = text.index('\nSPECIALNETS ')
    special_end = text.index('\nEND SPECIALNETS', special_start)
    count = int(re.match(r'\nSPECIALNETS (\d+)', text[special_start:]).group(1))
    special_body = text[text.index('\n', special_start + 1) + 1:special_end]

    out = text[:special_start]
    out += '\nSPECIALNETS %d ;\n' % (count + len(held)) + special_body + '\n' + '\n'.join(held)
    out += text[special_end:start]
    out += '\nNETS %d ;\n' % len(kept) + '\n'.join(kept) + text[end:]
    open(scratch, 'w').write(out)
    print('held %d nets as special nets, %d nets to route' % (len(held), len(kept)))


if __name__ == '__main__':
    main()
