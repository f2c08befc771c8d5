#!/usr/bin/env python3
# ==============================================================
# record_paths.py
# Worst paths of a sign-off run for its record
# ==============================================================

"""record_paths.py SIGNOFF_DIR GATE_ENABLES

Prints, for each mode and for SS and FF, the worst setup and the worst
hold path of the sign-off's timing reports, and the worst enable check
of each regional clock gate from the final stage's report. Fails when a
report is missing or holds no path.
"""

import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
KEEP = ("Startpoint:", "Endpoint:", "Path Group:", "Path Type:")


def paths_of(report):
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        found = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if block.lstrip().startswith("Startpoint:") and found:
            paths.append((float(found.group(1)), block))
    return paths


def excerpt(block):
    lines = block.splitlines()
    kept = [line for line in lines if line.startswith(KEEP)]
    kept += [line for line in lines if re.search(r"data (arrival|required) time$", line)][:2]
    kept += [line for line in lines if "slack (" in line]
    return kept


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: record_paths.py SIGNOFF_DIR GATE_ENABLES")
    signoff = Path(sys.argv[1])
    enables = Path(sys.argv[2])
    failures = 0

    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                report = signoff / "timing" / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    print(f"FAIL {mode} {corner} {check}: {report} is missing")
                    failures += 1
                    continue
                paths = paths_of(report)
                if not paths:
                    print(f"FAIL {mode} {corner} {check}: no path in {report}")
                    failures += 1
                    continue
                slack, block = min(paths, key=lambda path: path[0])
                print(f"{mode} {corner} {check}: worst slack {slack * 1000:.1f} ps")
                for line in excerpt(block):
                    print("    " + line.rstrip())
                print()

    if not enables.is_file():
        print(f"FAIL gate enables: {enables} is missing")
        sys.exit(1)
    worst = {}
    group = None
    for line in enables.read_text().splitlines():
        heading = re.match(r"max_delay/setup group (\S+)", line)
        if heading:
            group = heading.group(1)
            continue
        row = re.match(r"(\S+)/ENA \((\S+)\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)", line)
        if row and group:
            gate = row.group(1)
            slack = float(row.group(5))
            if gate not in worst or slack < worst[gate][0]:
                worst[gate] = (slack, group, row.group(3), row.group(4))
    if not worst:
        print(f"FAIL gate enables: no enable check in {enables}")
        sys.exit(1)
    print("clock gate enable checks (setup at SS, final stage)")
    print(f"    {'gate':44s} {'clock':9s} {'required':>9s} {'arrival':>9s} {'slack':>8s}")
    for gate, (slack, group, required, arrival) in sorted(worst.items()):
        print(f"    {gate:44s} {group:9s} {required:>9s} {arrival:>9s} {slack:8.1f}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
