#!/usr/bin/env python3
# ==============================================================
# cell_counts.py
# Standard-cell count and area by class
# ==============================================================

"""Usage:
  cell_counts.py [--limit-hold N] [--limit-held-pins N] [--table FILE] DESIGN.def|DESIGN.v
  cell_counts.py --stages FLOW [--design NAME] [--table FILE]

Cell sizes and pin directions come from $FLOW_HOME/platforms/asap7/lef.
Exits 1 when a count is over its limit and 2 when an input cannot be read."""

import argparse
import glob
import os
import re
import sys

STAGES = ("synth", "floorplan", "place", "clock", "route", "eco", "final")

# Names first, in this order, then masters. The clock tree names cover
# the clock tree buffers, the flow's pads, trunk and taps, and the scan
# clock buffers, which start with scan_ like the scan gates.
NAME_CLASSES = (
    ("hold", ("hold",)),
    ("rebuffer", ("rebuffer",)),
    ("clock_tree", ("clkbuf", "clock_", "scan_clock_")),
    ("port_buffer", ("input", "output", "port_buffer")),
    ("spare", ("spare_",)),
    ("scan", ("scan_",)),
    ("repair", ("load_slew", "max_", "wire", "split", "fanout")),
)
MASTER_CLASSES = (
    ("flop", ("DFF", "SDF", "ASYNC")),
    ("clock_gate", ("ICG",)),
)
CLASSES = [name for name, _ in NAME_CLASSES] + [name for name, _ in MASTER_CLASSES] + ["logic"]
LABELS = {
    "hold": "hold",
    "rebuffer": "rebuffer",
    "clock_tree": "clock tree",
    "port_buffer": "port buffers",
    "spare": "spare",
    "scan": "scan gates",
    "repair": "slew/load repair",
    "flop": "flops",
    "clock_gate": "clock gates",
    "logic": "other logic",
}
LEFT_OUT = {"BLOCK", "SPACER", "WELLTAP"}

DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS"}
DEF_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
                  "UNITS", "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
VERILOG_SKIP = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                "supply0", "supply1", "tri", "parameter", "localparam"}


class Unreadable(Exception):
    pass


# --------------------------------------------------------------
# Library
# --------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.area = None
        self.directions = {}


def read_lef(lef_dir):
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise Unreadable(f"no LEF files in {lef_dir}")
    masters = {}
    for path in files:
        master = pin = None
        direction = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = masters[words[1]] = Master(words[1])
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
                elif words[0] == "PIN" and len(words) > 1:
                    pin, direction = words[1], None
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    master.directions[pin] = direction or "INOUT"
                    pin = None
                elif pin is None and words[0] == "CLASS":
                    kinds = [word for word in words[1:] if word != ";"]
                    master.kind = kinds[-1] if kinds else ""
                elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                    master.area = float(words[1]) * float(words[3])
    return masters


def cell_class(name, master):
    for label, prefixes in NAME_CLASSES:
        if name.startswith(prefixes):
            return label
    for label, prefixes in MASTER_CLASSES:
        if master.startswith(prefixes):
            return label
    return "logic"


# --------------------------------------------------------------
# DEF
# --------------------------------------------------------------

def def_statements(path):
    """Yields (section, line number, tokens) for every statement of the
    COMPONENTS and NETS sections. Routing after the first '+' of a net
    is not kept."""
    section = None
    declared = {}
    tokens = []
    start = 0
    keep = True
    pending = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if "#" in line:
                line = line.split("#", 1)[0]
            words = line.split()
            if not words:
                continue
            if section is None:
                if pending:
                    pending = words[-1] != ";"
                    continue
                head = words[0]
                if head in ("COMPONENTS", "NETS"):
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise Unreadable(f"{path}:{number}: cannot read the section header")
                    section = head
                    declared[head] = int(words[1])
                    yield section, number, ["START"]
                elif head in DEF_SECTIONS:
                    section = "skip " + head
                elif head in DEF_STATEMENTS:
                    pending = words[-1] != ";"
                elif head == "END" and words[1:] == ["DESIGN"]:
                    break
                else:
                    raise Unreadable(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
                continue
            if section.startswith("skip "):
                if words[0] == "END" and words[1:2] == [section[5:]]:
                    section = None
                continue
            if words[0] == "END" and not tokens:
                if words[1:] != [section]:
                    raise Unreadable(f"{path}:{number}: {section} ends with '{line.strip()}'")
                yield section, number, ["END", declared[section]]
                section = None
                continue
            if not tokens:
                start = number
                keep = True
                if words[0] != "-":
                    raise Unreadable(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
            for word in words:
                if word == ";":
                    yield section, start, tokens
                    tokens = []
                    break
                if word.startswith("+"):
                    keep = False
                if keep:
                    tokens.append(word)
            else:
                continue
            if words[-1] != ";":
                raise Unreadable(f"{path}:{number}: text after ';'")
    if section is not None or pending or tokens:
        raise Unreadable(f"{path}: ends inside {section or 'a statement'}")


def read_def(path):
    instances = {}
    nets = {}
    found = set()
    for section, number, tokens in def_statements(path):
        if tokens[0] == "START":
            found.add(section)
            continue
        if tokens[0] == "END":
            count = len(instances) if section == "COMPONENTS" else len(nets)
            if count != tokens[1]:
                raise Unreadable(f"{path}: {section} declares {tokens[1]} entries and holds {count}")
            continue
        if len(tokens) < 2:
            raise Unreadable(f"{path}:{number}: cannot read a {section} entry")
        name = tokens[1].replace("\\", "")
        if section == "COMPONENTS":
            if len(tokens) != 3:
                raise Unreadable(f"{path}:{number}: cannot read component {name}")
            instances[name] = tokens[2]
            continue
        pins = []
        rest = tokens[2:]
        if len(rest) % 4:
            raise Unreadable(f"{path}:{number}: cannot read the pins of net {name}")
        for index in range(0, len(rest), 4):
            open_, inst, pin, close = rest[index:index + 4]
            if open_ != "(" or close != ")":
                raise Unreadable(f"{path}:{number}: cannot read the pins of net {name}")
            pins.append((inst.replace("\\", ""), pin.replace("\\", "")))
        nets[name] = pins
    for section in ("COMPONENTS", "NETS"):
        if section not in found:
            raise Unreadable(f"{path} has no {section} section")
    return instances, nets


# --------------------------------------------------------------
# Verilog netlist
# --------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


def constant_width(token):
    size = token.split("'")[0]
    return int(size) if size else 32


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    ranges = {}
    instances = {}
    connections = []
    modules = ends = 0
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        while tokens and tokens[0] == "endmodule":
            tokens = tokens[1:]
            ends += 1
        if not tokens:
            continue
        head = tokens[0]
        if head == "module":
            modules += 1
            continue
        if head in ("input", "output", "inout", "wire", "reg"):
            bounds = None
            names = tokens[1:]
            if names[:1] == ["["]:
                try:
                    bounds = (int(names[1]), int(names[3]))
                except (ValueError, IndexError):
                    raise Unreadable(f"{path}: cannot read the range of '{' '.join(tokens)[:60]}'")
                names = names[5:]
            for name in names:
                if name not in (",", "wire", "reg"):
                    ranges[name.lstrip("\\")] = bounds
            continue
        if head in VERILOG_SKIP:
            if head == "assign":
                raise Unreadable(f"{path}: assign statements are not read ('{' '.join(tokens)[:60]}')")
            continue
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise Unreadable(f"{path}: cannot read '{' '.join(tokens)[:60]}'")
        name = tokens[1].lstrip("\\")
        instances[name] = head
        connections.append((name, tokens[3:-1]))
    if modules != 1 or ends != 1:
        raise Unreadable(f"{path} holds {modules} modules and {ends} ends, a flat netlist holds one of each")
    if not instances:
        raise Unreadable(f"{path} holds no instances")
    return instances, connections, ranges


def expand(tokens, ranges, where):
    """Bits of a port expression, most significant first; None for a constant bit."""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
        elif "'" in token:
            bits.extend([None] * constant_width(token))
            index += 1
        elif re.match(r"\\|[A-Za-z_]", token):
            name = token.lstrip("\\")
            if tokens[index + 1:index + 2] == ["["]:
                close = tokens.index("]", index)
                select = tokens[index + 2:close]
                if len(select) == 1:
                    bits.append(f"{name}[{select[0]}]")
                elif len(select) == 3 and select[1] == ":":
                    high, low = int(select[0]), int(select[2])
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                else:
                    raise Unreadable(f"{where}: cannot read the select of {name}")
                index = close + 1
            else:
                bounds = ranges.get(name)
                if bounds:
                    step = -1 if bounds[0] >= bounds[1] else 1
                    bits.extend(f"{name}[{bit}]" for bit in range(bounds[0], bounds[1] + step, step))
                else:
                    bits.append(name)
                index += 1
        else:
            raise Unreadable(f"{where}: cannot read '{token}'")
    return bits


def verilog_nets(instances, connections, ranges, masters, path):
    nets = {}
    for name, tokens in connections:
        master = masters[instances[name]]
        index = 0
        while index < len(tokens):
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise Unreadable(f"{path}: cannot read the pins of {name}")
            pin = tokens[index + 1].lstrip("\\")
            depth = 0
            for close in range(index + 2, len(tokens)):
                depth += {"(": 1, ")": -1}.get(tokens[close], 0)
                if depth == 0:
                    break
            else:
                raise Unreadable(f"{path}: unbalanced pin {pin} of {name}")
            bits = expand(tokens[index + 3:close], ranges, f"{path}: {name} {pin}")
            index = close + 1
            if pin in master.directions:
                if len(bits) > 1:
                    raise Unreadable(f"{path}: {name} {pin} connects {len(bits)} bits to one pin")
                pins = [pin]
            else:
                indices = sorted((int(key[len(pin) + 1:-1]) for key in master.directions
                                  if key.startswith(pin + "[")), reverse=True)
                if len(indices) != len(bits):
                    raise Unreadable(f"{path}: {name} {pin} connects {len(bits)} bits to {len(indices)} pins")
                pins = [f"{pin}[{bit}]" for bit in indices]
            for bit_pin, net in zip(pins, bits):
                if net is not None:
                    nets.setdefault(net, []).append((name, bit_pin))
    return nets


# --------------------------------------------------------------
# Counts
# --------------------------------------------------------------

def count(path, masters):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    if path.endswith(".v"):
        instances, connections, ranges = read_verilog(path)
    else:
        instances, nets = read_def(path)

    cells = dict.fromkeys(CLASSES, 0)
    area = dict.fromkeys(CLASSES, 0.0)
    holds = set()
    for name, master_name in instances.items():
        master = masters.get(master_name)
        if master is None or master.area is None:
            raise Unreadable(f"{name} is a {master_name}, which has no LEF size")
        if master.kind in LEFT_OUT:
            continue
        label = cell_class(name, master_name)
        cells[label] += 1
        area[label] += master.area
        if label == "hold":
            holds.add(name)

    if path.endswith(".v"):
        nets = verilog_nets(instances, connections, ranges, masters, path)

    held = {}
    for name, pins in nets.items():
        driven = any(inst in holds and masters[instances[inst]].directions.get(pin) == "OUTPUT"
                     for inst, pin in pins)
        if not driven:
            continue
        for inst, pin in pins:
            if inst == "PIN" or inst not in instances:
                continue
            master = masters[instances[inst]]
            if master.kind == "BLOCK" and master.directions.get(pin) == "INPUT":
                held.setdefault(inst, []).append(pin)
    macros = {name: master for name, master in instances.items() if masters[master].kind == "BLOCK"}
    return {"cells": cells, "area": area, "holds": len(holds), "held": held, "macros": macros}


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for row in [header, None] + rows:
        if row is None:
            lines.append(rule)
            continue
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def class_rows(result):
    rows = [[LABELS[label], f"{result['cells'][label]:,}", f"{result['area'][label]:,.1f}"] for label in CLASSES]
    rows.append(["total", f"{sum(result['cells'].values()):,}", f"{sum(result['area'].values()):,.1f}"])
    return rows


def held_summary(pins):
    buses = {}
    for pin in pins:
        bus = pin.split("[")[0]
        buses[bus] = buses.get(bus, 0) + 1
    return ", ".join(f"{bus} {number}" for bus, number in sorted(buses.items()))


def report(path, result):
    print(f"cells of {path}")
    print(f"{'class':<18} {'cells':>8} {'area_um2':>10}")
    for label, cells, area in class_rows(result):
        print(f"{label:<18} {cells:>8} {area:>10}")
    held = sum(len(pins) for pins in result["held"].values())
    print()
    print(f"hold cells        {result['holds']:>8,}")
    print(f"held macro pins   {held:>8,}")
    for name in sorted(result["macros"]):
        pins = result["held"].get(name, [])
        print(f"  {name:<40} {result['macros'][name]:<18} {len(pins):>4}  {held_summary(pins)}".rstrip())


def limit_lines(result, limit_hold, limit_held):
    failed = False
    held = sum(len(pins) for pins in result["held"].values())
    for label, value, limit in (("hold cells", result["holds"], limit_hold),
                                ("held macro pins", held, limit_held)):
        if limit is None:
            continue
        if value > limit:
            print(f"FAIL {label}: {value} over {limit}")
            failed = True
        else:
            print(f"PASS {label}: {value} within {limit}")
    return failed


def stage_table(flow, design, masters):
    header = ["stage", "cells", "area_um2"] + [LABELS[label] for label in CLASSES] + ["hold cells", "held pins"]
    rows = []
    for stage in STAGES:
        path = os.path.join(flow, stage, design + (".v" if stage == "synth" else ".def"))
        result = count(path, masters)
        rows.append([stage, f"{sum(result['cells'].values()):,}", f"{sum(result['area'].values()):,.1f}"]
                    + [f"{result['area'][label]:,.1f}" for label in CLASSES]
                    + [f"{result['holds']:,}", f"{sum(len(pins) for pins in result['held'].values()):,}"])
    return rst_table(header, rows)


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("\n\n")[0][7:])
    parser.add_argument("design_file", nargs="?")
    parser.add_argument("--limit-hold", type=int)
    parser.add_argument("--limit-held-pins", type=int)
    parser.add_argument("--table")
    parser.add_argument("--stages")
    parser.add_argument("--design", default="anchovy_wlb")
    options = parser.parse_args()
    if bool(options.design_file) == bool(options.stages):
        parser.error("give one DEF or netlist, or --stages FLOW")

    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    try:
        masters = read_lef(lef_dir)
        if options.stages:
            table = stage_table(options.stages, options.design, masters)
            sys.stdout.write(table)
        else:
            result = count(options.design_file, masters)
            table = rst_table(["class", "cells", "area_um2"], class_rows(result))
            report(options.design_file, result)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"FAIL cell counts: {error}")
        return 2

    if options.table:
        with open(options.table, "w") as handle:
            handle.write(table)
    if options.stages:
        return 0
    return 1 if limit_lines(result, options.limit_hold, options.limit_held_pins) else 0


if __name__ == "__main__":
    sys.exit(main())
