#!/usr/bin/env python3
# ==============================================================
# power_report.py
# Sign-off power by class, unit and clock region
# ==============================================================

"""Usage: power_report.py INSTANCES.tsv NETLIST.v LIMITS.toml REPORT.json OUT_PREFIX

Reads the sign-off's instance power table, the final netlist, the fixed
macro figures of the limits and the sign-off's report, and writes
OUT_PREFIX.txt (tables) and OUT_PREFIX.json. Exits 1 on any line or
instance it cannot place, and when its class totals differ from the
sign-off's figures by more than 0.05 mW, or when the workload run
beside the report did not pass at one beat per two cycles."""

import collections
import json
import os
import re
import sys
import tomllib

TOLERANCE_MW = 0.05

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}

# Clock gates and muxes at the top of each clock region
REGION_ROOTS = [
    (re.compile(r"^u_capture_gate\."), "capture"),
    (re.compile(r"^g_bank_gate\[(\d)\]\."), "bank pair {0}"),
    (re.compile(r"^u_link_gate\."), "link"),
    (re.compile(r"^u_retire_gate\."), "retire"),
    (re.compile(r"^u_core_clock_mux\."), "ungated"),
    (re.compile(r"^u_lrx_clock_mux\."), "CLK_LRX"),
    (re.compile(r"^u_apb_clock_mux\."), "PCLK"),
]


def fail(message):
    print(f"FAIL power_report: {message}")
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unreadable power figure")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_netlist(path):
    """Instances with their pin connections, and the driver of each net"""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    drivers = {}
    loads = collections.defaultdict(list)
    statement = re.compile(r"\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
    for item in statement.finditer(body):
        cell, name, pins = item.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, net in connection.findall(pins):
            net = net.lstrip("\\").strip()
            if not net:
                continue
            connections[pin] = net
            base = re.sub(r"\[\d+\]$", "", pin) if pin.startswith("rd_out") else pin
            if base in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append(name)
        instances[name] = (cell, connections)
    if not instances:
        fail(f"{path}: no instances read")
    return instances, drivers, loads


def clock_region(name, instances, drivers):
    """Follow a register's clock pin back through buffers to its root"""
    cell, pins = instances[name]
    net = pins.get("CLK", pins.get("clk"))
    for _ in range(64):
        if net is None or net not in drivers:
            return "unclocked"
        driver = drivers[net]
        for pattern, region in REGION_ROOTS:
            found = pattern.match(driver + ".")
            if found:
                return region.format(*found.groups())
        # A local gate counts to the region of the branch that it hangs on
        driver_cell, driver_pins = instances[driver]
        net = driver_pins.get("A", driver_pins.get("CLK"))
    fail(f"clock of {name} not traced")


def unit_of(name):
    if "." in name:
        return name.split(".")[0]
    if SEQUENTIAL.match(name) is None and re.match(r"^[a-z][a-z_]*\w*(\[\d+\])?\$_", name):
        return "top"
    return None


def main():
    if len(sys.argv) != 6:
        print(__doc__)
        sys.exit(2)
    instances_path, netlist_path, limits_path, report_path, prefix = sys.argv[1:]

    rows = read_instances(instances_path)
    instances, drivers, loads = read_netlist(netlist_path)
    limits = tomllib.load(open(limits_path, "rb"))
    fixed = limits.get("power", {}).get("macro_mw", {})
    report = json.load(open(report_path))
    figures = report.get("figures", {})

    # The power counts only from a workload run that passed at the full
    # rate, since a frozen block draws less
    run_log = os.path.join(os.path.dirname(report_path), "activity", "run.log")
    if not os.path.exists(run_log):
        fail(f"{run_log} is missing")
    run_text = open(run_log).read()
    workload = re.search(r"workload: (\d+) beats, (\d+) records", run_text)
    rate = re.search(r"FIGURE cycles_per_beat ([0-9.]+)", run_text)
    if "BENCH PASS" not in run_text or workload is None or rate is None:
        fail(f"{run_log}: the workload run did not pass")
    if float(rate.group(1)) > 2.0:
        fail(f"{run_log}: {rate.group(1)} cycles per beat, not the full rate")

    # Classes
    classes = {}
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if cell.startswith("fakeram"):
            kind = "macro"
        elif SEQUENTIAL.match(cell):
            kind = "sequential"
        elif cell.startswith("ICG") or name.startswith(("clkbuf", "clock_", "scan_clock", "clkload")) or \
                re.match(r"^u_\w+_clock_mux\.", name):
            kind = "clock"
        elif total == 0.0 and re.match(r"^(FILLER|TAP|PHY_EDGE|DECAP|TIE)", cell + "|" + name.split("_")[0]):
            kind = "filler"
        else:
            kind = "combinational"
        classes[name] = kind

    # Regions of registers, macros and clock cells
    regions = {}
    for name, kind in classes.items():
        if kind in ("sequential", "macro"):
            if name not in instances:
                fail(f"{name} is not in the netlist")
            regions[name] = clock_region(name, instances, drivers)

    # Other cells take the region and unit of the first register or macro
    # that their output reaches
    def forward(name):
        seen = {name}
        front = [name]
        for _ in range(40):
            following = []
            for current in front:
                pins = instances.get(current, (None, {}))[1]
                for pin, net in pins.items():
                    if drivers.get(net) != current:
                        continue
                    for load in loads.get(net, []):
                        if load in regions:
                            return load
                        if load not in seen:
                            seen.add(load)
                            following.append(load)
            if not following:
                return None
            front = following[:2000]
        return None

    owner = {}
    for name, kind in classes.items():
        if kind in ("sequential", "macro") or kind == "filler":
            continue
        if name not in instances:
            if rows[name][4] == 0.0:
                continue
            fail(f"{name} is not in the netlist")
        target = forward(name)
        owner[name] = target

    # Totals
    total_class = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    by_region = collections.defaultdict(collections.Counter)
    counts_unit = collections.Counter()
    for name, kind in classes.items():
        power = rows[name][4] * 1e3
        cell = rows[name][0]
        if kind == "macro":
            power += fixed.get(cell, 0.0)
        total_class[kind] += power
        if kind == "filler":
            continue
        if kind in ("sequential", "macro"):
            anchor = name
        else:
            anchor = owner.get(name)
        unit = unit_of(anchor) if anchor else None
        unit = unit or ("ports and ties" if anchor is None else "top")
        region = regions.get(anchor, "ports and ties") if anchor else "ports and ties"
        by_unit[unit][kind] += power
        counts_unit[unit] += 1
        by_region[region][kind] += power

    checks = [
        ("power_mw", sum(total_class.values())),
        ("sequential_power_mw", total_class["sequential"]),
        ("combinational_power_mw", total_class["combinational"]),
        ("clock_power_mw", total_class["clock"]),
        ("macro_power_mw", total_class["macro"]),
    ]
    misses = []
    for figure, value in checks:
        if figure not in figures:
            fail(f"{report_path} has no figure {figure}")
        if abs(figures[figure] - value) > TOLERANCE_MW:
            misses.append(f"{figure}: {value:.3f} here, {figures[figure]:.3f} in the report")

    kinds = ["macro", "sequential", "clock", "combinational"]
    lines = [f"run {report.get('name')}, power_mw {figures['power_mw']:.2f}, "
             f"workload {workload.group(1)} beats, {workload.group(2)} records, {rate.group(1)} cycles per beat", ""]
    lines.append("class          mW")
    for kind in kinds:
        lines.append(f"{kind:14s} {total_class[kind]:7.2f}")
    lines.append(f"{'total':14s} {sum(total_class.values()):7.2f}")
    fixed_total = sum(fixed.get(rows[n][0], 0.0) for n, k in classes.items() if k == "macro")
    lines.append(f"(macro includes {fixed_total:.2f} mW of fixed figures from the limits)")
    for title, table in (("unit", by_unit), ("region", by_region)):
        lines.append("")
        lines.append(f"{title:22s} " + " ".join(f"{kind[:6]:>7s}" for kind in kinds) + "   total")
        for key in sorted(table, key=lambda k: -sum(table[k].values())):
            values = table[key]
            lines.append(f"{key:22s} " + " ".join(f"{values[kind]:7.2f}" for kind in kinds) +
                         f" {sum(values.values()):7.2f}")
    with open(prefix + ".txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(prefix + ".json", "w") as handle:
        json.dump({"classes": total_class, "units": by_unit, "regions": by_region}, handle, indent=1)
    print("\n".join(lines))
    if misses:
        for miss in misses:
            print(f"mismatch {miss}")
        print(f"FAIL power_report {len(misses)} class totals differ from the sign-off's figures")
        sys.exit(1)
    print("PASS power_report")


if __name__ == "__main__":
    main()
