#!/usr/bin/env python3
# ==============================================================
# eco_route_diff.py
# Nets whose wiring an ECO changed
# ==============================================================

"""Usage: eco_route_diff.py BEFORE.def AFTER.def ECO_CELLS REPORT

Compares the routed wiring of every signal net in two DEF files and
sorts the changed nets into those that the ECO edited (listed after
'rerouted' in ECO_CELLS) and those that the router moved on its own,
with the clock nets apart. Fails on a file without a NETS section."""

import re
import sys


def read_nets(path):
    nets = {}
    inside = False
    name = None
    wiring = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                if name is not None:
                    nets[name] = wiring
                name = match.group(1)
                wiring = []
                continue
            text = line.strip().rstrip(";").strip()
            text = re.sub(r"^\+ (ROUTED|FIXED)\s+", "NEW ", text)
            if text.startswith("NEW "):
                wiring.append(text)
            elif text.startswith("+ USE") or text.startswith("+ NONDEFAULTRULE"):
                continue
            elif text.startswith("(") and wiring == []:
                continue
    if not inside:
        sys.exit(f"{path}: no NETS section")
    if name is not None:
        nets[name] = wiring
    return nets


def read_edited(path):
    edited = set()
    section = None
    with open(path) as handle:
        for line in handle:
            if not line.startswith(" "):
                section = line.split()[0]
                continue
            if section == "rerouted":
                edited.add(line.strip())
    if not edited:
        sys.exit(f"{path}: no rerouted nets listed")
    return edited


def is_clock(name):
    return name.startswith("clk") or "clknet" in name or name.startswith("clock_")


before_path, after_path, cells_path, report_path = sys.argv[1:5]
before = read_nets(before_path)
after = read_nets(after_path)
edited = read_edited(cells_path)

changed = [name for name in after if name in before and sorted(after[name]) != sorted(before[name])]
new = [name for name in after if name not in before]
gone = [name for name in before if name not in after]
moved = [name for name in changed if name not in edited]
moved_clock = [name for name in moved if is_clock(name)]
moved_signal = [name for name in moved if not is_clock(name)]

with open(report_path, "w") as report:
    report.write(f"nets before            {len(before)}\n")
    report.write(f"nets after             {len(after)}\n")
    report.write(f"new nets               {len(new)}\n")
    report.write(f"removed nets           {len(gone)}\n")
    report.write(f"changed wiring         {len(changed)}\n")
    report.write(f"edited by the ECO      {len([name for name in changed if name in edited])}\n")
    report.write(f"moved, clock nets      {len(moved_clock)}\n")
    report.write(f"moved, signal nets     {len(moved_signal)}\n")
    for name in sorted(moved_clock):
        report.write(f"clock  {name}\n")
    for name in sorted(moved_signal):
        report.write(f"signal {name}\n")
print("".join(open(report_path).readlines()[:8]), end="")
