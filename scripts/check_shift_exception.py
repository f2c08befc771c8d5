#!/usr/bin/env python3
# ==============================================================
# check_shift_exception.py
# Proof of the shift mode's receive FIFO exception
# ==============================================================
"""Proves on a netlist that the hold exception of the shift mode into the
receive FIFO's read register guards no path that loads: shift.sdc holds
scan_en at 1, every read register is a scan flop whose SE pin is on the
scan_en port through buffers and inverter pairs alone, and the Liberty next state of each
such flop does not depend on D while SE is 1.

    check_shift_exception.py NETLIST.v SHIFT.sdc LIBERTY...

Exit 0 with PASS, 1 with FAIL lines for a broken premise, 2 when an
input cannot be read.
"""

import gzip
import itertools
import re
import sys

READ_REGISTER = re.compile(r"^u_rx_fifo\.out_data_q\[\d+\]")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def unreadable(reason):
    print(f"FAIL shift exception: {reason}")
    sys.exit(2)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        unreadable(f"{path}: {error.strerror}")


def next_states(paths, cells):
    states = {}
    for path in paths:
        text = read_text(path)
        for cell in cells:
            match = re.search(r"cell\s*\(\s*" + re.escape(cell) + r"\s*\)(.*?)\n\s*cell\s*\(", text, re.S)
            if not match:
                match = re.search(r"cell\s*\(\s*" + re.escape(cell) + r"\s*\)(.*)", text, re.S)
            if match:
                state = re.search(r'next_state\s*:\s*"([^"]+)"', match.group(1))
                if state:
                    states[cell] = state.group(1)
    return states


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    for name in sorted(values, key=len, reverse=True):
        python = re.sub(r"\b" + name + r"\b", str(values[name]), python)
    if re.search(r"[A-Za-z_]\w*", python.replace("not", "").replace("and", "").replace("or", "")
                 .replace("True", "").replace("False", "")):
        unreadable(f"next state {expression} names other pins")
    return bool(eval(python, {"__builtins__": {}}))


def main(arguments):
    if len(arguments) < 3:
        unreadable("usage: check_shift_exception.py NETLIST.v SHIFT.sdc LIBERTY...")
    netlist, sdc, libraries = arguments[0], arguments[1], arguments[2:]
    failures = []

    if not re.search(r"^set_case_analysis\s+1\s+\[get_ports scan_en\]", read_text(sdc), re.M):
        failures.append(f"{sdc} does not hold scan_en at 1")

    masters, pins = {}, {}
    for cell, name, body in INSTANCE.findall(read_text(netlist)):
        name = name.lstrip("\\")
        masters[name] = cell
        pins[name] = dict(CONNECTION.findall(body))
    if not masters:
        unreadable(f"{netlist} holds no instances")

    drivers = {}
    for name, connections in pins.items():
        if masters[name].startswith(("BUF", "INV")) and "Y" in connections:
            drivers[connections["Y"].lstrip("\\")] = (connections.get("A", "").lstrip("\\"),
                                                       masters[name].startswith("INV"))

    readers = sorted(name for name in masters if READ_REGISTER.match(name))
    if not readers:
        unreadable(f"{netlist} holds no read register of the receive FIFO")

    cells = sorted({masters[name] for name in readers})
    states = next_states(libraries, cells)
    for cell in cells:
        if not cell.startswith("SDFH"):
            failures.append(f"read registers of cell {cell}, not a scan flop")
            continue
        if cell not in states:
            unreadable(f"no next state for {cell} in the Liberty files")
        for si in (0, 1):
            loaded = {evaluate(states[cell], {"D": d, "SI": si, "SE": 1}) for d in (0, 1)}
            if len(loaded) != 1:
                failures.append(f"{cell} loads D while SE is 1 (next state {states[cell]})")

    for name in readers:
        net = pins[name].get("SE", "").lstrip("\\")
        seen = set()
        inverted = False
        while net in drivers and net not in seen:
            seen.add(net)
            net, inverting = drivers[net]
            inverted ^= inverting
        if net != "scan_en" or inverted:
            failures.append(f"{name}: SE reaches {'the inverse of ' if inverted else ''}{net or 'nothing'}, "
                            "not scan_en")

    for line in failures[:10]:
        print(f"FAIL shift exception: {line}")
    if len(failures) > 10:
        print(f"FAIL shift exception: {len(failures) - 10} more")
    if failures:
        sys.exit(1)
    print(f"PASS shift exception: {len(readers)} read registers of {', '.join(cells)} load SI alone in shift")


if __name__ == "__main__":
    main(sys.argv[1:])
