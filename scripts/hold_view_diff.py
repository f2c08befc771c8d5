#!/usr/bin/env python3
# ==============================================================
# hold_view_diff.py
# Hold slack of the flow's views against the sign-off's
# ==============================================================
"""Compares the endpoint hold slacks of scripts/hold_views.tcl with the
sign-off's own slacks of the same layout, mode and corner, and prints the
difference (flow view minus sign-off) by class of endpoint. A positive
difference is a view that reads hold better than the sign-off does.

    hold_view_diff.py VIEWS.tsv SIGNOFF_FACTS.tsv [VIEWS.tsv FACTS.tsv ...]

Fails on a file that is missing or empty, a line that it cannot read, or
an endpoint of the views that the sign-off did not time.
"""

import sys

WEST_PORTS = ("s_axi_",)
VIEWS = ("placement", "global", "extracted")


def endpoint_class(pin, start):
    if pin.endswith("/SI"):
        return "scan input"
    if "u_ram/" in pin:
        return "macro input"
    if "/" not in pin:
        return "output port"
    if start.startswith(WEST_PORTS):
        return "west input"
    if "/" not in start:
        return "other input port"
    if pin.endswith(("/RESETN", "/SETN")):
        return "reset pin"
    return "register"


def read_facts(path):
    slacks, starts = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) < 7:
                sys.exit(f"{path}:{number}: unreadable slack line")
            pin, slack = fields[5], float(fields[4]) * 1e3
            if pin not in slacks or slack < slacks[pin]:
                slacks[pin], starts[pin] = slack, fields[6]
    if not slacks:
        sys.exit(f"{path}: no hold slack lines")
    return slacks, starts


def read_views(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["pin", *VIEWS]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: unreadable line")
            rows[fields[0]] = [None if value == "-" else float(value) for value in fields[1:]]
    if not rows:
        sys.exit(f"{path}: no endpoints")
    return rows


def main(arguments):
    if len(arguments) < 2 or len(arguments) % 2:
        sys.exit(__doc__)
    table = {}
    for views_path, facts_path in zip(arguments[0::2], arguments[1::2]):
        views = read_views(views_path)
        slacks, starts = read_facts(facts_path)
        for pin, values in views.items():
            if pin not in slacks:
                sys.exit(f"{facts_path}: the sign-off did not time {pin}")
            group = table.setdefault(endpoint_class(pin, starts[pin]), [])
            group.append((slacks[pin], [None if value is None else value - slacks[pin] for value in values]))

    print(f"{'class':<17} {'ends':>6} {'sign-off min':>12}  " +
          "  ".join(f"{view + ' max':>14} {'p99':>6} {'min':>7}" for view in VIEWS))
    for name in sorted(table):
        rows = table[name]
        line = f"{name:<17} {len(rows):>6} {min(row[0] for row in rows):>12.1f}  "
        parts = []
        for index in range(len(VIEWS)):
            values = sorted(row[1][index] for row in rows if row[1][index] is not None)
            if not values:
                parts.append(f"{'-':>14} {'-':>6} {'-':>7}")
                continue
            p99 = values[min(len(values) - 1, int(0.99 * len(values)))]
            parts.append(f"{values[-1]:>14.1f} {p99:>6.1f} {values[0]:>7.1f}")
        print(line + "  ".join(parts))


if __name__ == "__main__":
    main(sys.argv[1:])
