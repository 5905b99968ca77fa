"""Power of a sign-off run by unit, group, clock gate and clock-tree level.

Reads the run's power/instances.tsv, activity/activity.tcl and layout/final.v.
Usage: power_report.py RUN_DIR [SYNTH_NETLIST]
"""
import collections
import json
import os
import re
import sys

CLOCK_PORTS = ["clk", "axi_clk"]
GATE_CELL = "sg13g2_slgcp_1"
FLOP_PREFIX = ("sg13g2_sdfrbp", "sg13g2_dfrbp", "sg13g2_sdfbb", "sg13g2_dllrq", "sg13g2_dlhq")
MACRO_PREFIX = "RM_IHPSG13"
PASS_PINS = {"A": "X", "A_N": "Y"}
UNIT_DEPTH = {"u_trk": 2, "u_acq": 2, "u_le": 2}
ADDED_KINDS = [
    ("spare cell", r"^spare_\d+_"),
    ("clock tree buffer", r"^(clkbuf_|clkload|\w+_balance\d|\w+_macro_clock$)"),
    ("fill, decap or tap", r"^(FILLER|TAP|PHY|fill|tap|decap)"),
    ("antenna diode", r"^(ANTENNA|antenna)"),
    ("hold buffer", r"^hold\d"),
    ("timing repair buffer or inverter", r"^(rebuffer|split|wire|max_length|max_cap|max_slew|load_slew)\d"),
    ("logic restructured by timing repair", r"^(remap|clone|gate_clone|sizeup)\d"),
    ("port buffer", r"^(input|output)\d"),
    ("fanout tree of a synthesized net", r"^fanout\d"),
    ("reset, scan enable and test mode trees", r"(_tree_\d|_tree_root)"),
    ("scan chain output buffer", r"^scan_out_buffer"),
]
TIE_PREFIX = "sg13g2_tie"

failures = []


def fail(message):
    failures.append(message)


def read_netlist(path):
    """Instances as (cell, {pin: net}) from a flat structural Verilog netlist."""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body):
            pins[pin] = net.strip().lstrip("\\") if net else ""
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise RuntimeError(f"no instances in {path}")
    return instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = pattern.match(line.rstrip("\n"))
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise RuntimeError(f"no activity in {path}")
    return activity


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise RuntimeError(f"unexpected header in {path}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise RuntimeError(f"unparsed line in {path}: {line!r}")
            power[fields[0].replace("\\", "")] = (fields[1], *[float(value) for value in fields[2:]])
    return power


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "(layout)"
    depth = UNIT_DEPTH.get(parts[0], 1)
    unit = ".".join(parts[:min(depth, len(parts) - 1)])
    return re.sub(r"\[\d+\]", "[*]", unit)


def is_flop(cell):
    return cell.startswith(FLOP_PREFIX)


def read_figures(run):
    with open(os.path.join(run, "report.json")) as handle:
        return json.load(handle).get("figures", {})


def main():
    run = sys.argv[1]
    synth = sys.argv[2] if len(sys.argv) > 2 else None
    instances = read_netlist(os.path.join(run, "layout", "final.v"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    power = read_power(os.path.join(run, "power", "instances.tsv"))
    synth_names = set(read_netlist(synth)) if synth else None

    # Loads of each net
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net:
                loads[net].append((name, cell, pin))

    # Clock nets from the ports through buffers, inverters and gates
    clock_net = {}
    clock_cells = {}
    frontier = [(port, port, None, 0) for port in CLOCK_PORTS]
    while frontier:
        net, root, gate, level = frontier.pop()
        if net in clock_net:
            continue
        clock_net[net] = (root, gate, level)
        for name, cell, pin in loads[net]:
            if is_flop(cell) or cell.startswith(MACRO_PREFIX):
                continue
            pins = instances[name][1]
            if cell == GATE_CELL and pin == "CLK":
                clock_cells[name] = (root, name, level + 1)
                frontier.append((pins["GCLK"], root, name, 0))
            elif pin in PASS_PINS and PASS_PINS[pin] in pins and re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)", cell):
                clock_cells[name] = (root, gate, level + 1)
                frontier.append((pins[PASS_PINS[pin]], root, gate, level + 1))
    if not all(port in clock_net for port in CLOCK_PORTS):
        raise RuntimeError("a clock port is not in the netlist")

    # Clock periods of the run, which depend on its speed grade
    figures = read_figures(run)
    cycles_per_s = {}
    for port in CLOCK_PORTS:
        period = figures.get(f"period_{port}_ns")
        if not isinstance(period, (int, float)) or period <= 0:
            raise RuntimeError(f"the run's report.json gives no period_{port}_ns")
        cycles_per_s[port] = 1e9 / period

    def clock_duty(pin_name, root):
        if pin_name not in activity:
            fail(f"no activity for {pin_name}")
            return 0.0
        return activity[pin_name][0] / (2 * cycles_per_s[root])

    # Groups
    total = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    group_of = {}
    for name, (cell, *watts) in power.items():
        if cell.startswith(MACRO_PREFIX):
            group = "macro"
        elif name in clock_cells:
            group = "clock"
        elif is_flop(cell):
            group = "sequential"
        else:
            group = "combinational"
        group_of[name] = group
        total[group] += watts[3]
        by_unit[unit_of(name)][group] += watts[3]
        by_unit[unit_of(name)]["cells"] += 1
    missing = [name for name in instances if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power, first {missing[0]}")

    print("POWER BY GROUP (mW)")
    for group in ["clock", "sequential", "combinational", "macro"]:
        print(f"  {group:14s} {total[group] * 1e3:8.3f}")
    print(f"  {'total':14s} {sum(total.values()) * 1e3:8.3f}")

    # Flops by unit and clock
    flops = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, pins) in instances.items():
        if not is_flop(cell) or "CLK" not in pins:
            continue
        unit = unit_of(name)
        net = pins["CLK"]
        if net not in clock_net:
            fail(f"flop {name} on an unknown clock net {net}")
            continue
        root, gate, _ = clock_net[net]
        duty = clock_duty(f"{name}.CLK", root)
        q_rate = activity.get(f"{name}.Q", (0.0, 0.0))[0] / cycles_per_s[root]
        entry = flops[unit]
        entry["flops"] += 1
        entry["gated"] += gate is not None
        entry["clock_cycles"] += duty
        entry["q_changes"] += q_rate
        entry["power"] += power[name][4] if name in power else 0.0
        entry["free_power"] += power[name][4] if name in power and gate is None else 0.0

    print()
    print("POWER BY UNIT (mW; flops: count, behind a gate, mean clocked share, mean Q change per cycle)")
    print(f"  {'unit':34s} {'cells':>6s} {'clock':>7s} {'seq':>7s} {'comb':>7s} {'macro':>7s} {'total':>7s}"
          f" {'flops':>6s} {'gated':>6s} {'clocked':>8s} {'changes':>8s}")
    order = sorted(by_unit, key=lambda unit: -sum(value for key, value in by_unit[unit].items() if key != "cells"))
    for unit in order:
        groups = by_unit[unit]
        entry = flops.get(unit, collections.Counter())
        count = entry["flops"]
        clocked = entry["clock_cycles"] / count if count else 0.0
        changes = entry["q_changes"] / count if count else 0.0
        unit_total = sum(value for key, value in groups.items() if key != "cells")
        print(f"  {unit:34s} {groups['cells']:6d} {groups['clock'] * 1e3:7.3f} {groups['sequential'] * 1e3:7.3f}"
              f" {groups['combinational'] * 1e3:7.3f} {groups['macro'] * 1e3:7.3f} {unit_total * 1e3:7.3f}"
              f" {count:6d} {entry['gated']:6d} {clocked:8.3f} {changes:8.4f}")

    # Clock gates
    behind = collections.Counter()
    for name, (cell, pins) in instances.items():
        if (is_flop(cell) or cell.startswith(MACRO_PREFIX)) and pins.get("CLK") in clock_net:
            gate = clock_net[pins["CLK"]][1]
            if gate:
                behind[gate] += 1
    gate_power = collections.Counter()
    for name, (root, gate, _) in clock_cells.items():
        if gate and name in power:
            gate_power[gate] += power[name][4]
    print()
    print("CLOCK GATES (enable duty from the workload; branch power is the gate and its buffers, mW)")
    print(f"  {'gate':58s} {'regs':>5s} {'enable':>8s} {'branch':>7s}")
    gates = sorted(name for name, (cell, _) in instances.items() if cell == GATE_CELL)
    for gate in gates:
        root = clock_cells[gate][0] if gate in clock_cells else "clk"
        duty = clock_duty(f"{gate}.GCLK", root)
        branch = gate_power[gate] + (power[gate][4] if gate in power else 0.0)
        print(f"  {gate:58s} {behind[gate]:5d} {duty:8.4f} {branch * 1e3:7.3f}")
    gated_flops = sum(behind[gate] for gate in gates)
    all_flops = sum(entry["flops"] for entry in flops.values())
    print(f"  {len(gates)} gates, {gated_flops} of {all_flops} registers behind one")

    # Clock tree by level
    levels = collections.defaultdict(lambda: [0, 0.0])
    for name, (root, gate, level) in clock_cells.items():
        key = (root, "gated" if gate and instances[name][0] != GATE_CELL else "free", level)
        levels[key][0] += 1
        levels[key][1] += power[name][4] if name in power else 0.0
    print()
    print("CLOCK TREE BY LEVEL (level 1 drives from the port or a gate's output; mW)")
    for key in sorted(levels):
        print(f"  {key[0]:8s} {key[1]:6s} level {key[2]:2d} {levels[key][0]:6d} cells {levels[key][1] * 1e3:8.3f}")

    # Cells the layout adds
    if synth_names is not None:
        kinds = collections.defaultdict(lambda: [0, 0.0])
        for name, (cell, *watts) in power.items():
            if name in synth_names or cell.startswith(MACRO_PREFIX):
                continue
            base = name.split(".")[-1]
            kind = next((label for label, pattern in ADDED_KINDS if re.search(pattern, base)), None)
            if kind is None and cell.startswith(TIE_PREFIX):
                kind = "tie cell of an SRAM pin"
            if kind is None:
                kind = "other (" + re.sub(r"\d+", "N", base)[:24] + ")"
            kinds[kind][0] += 1
            kinds[kind][1] += watts[3]
        print()
        print("CELLS THE LAYOUT ADDS (not in the synthesized netlist; mW)")
        for kind in sorted(kinds, key=lambda key: -kinds[key][1]):
            print(f"  {kind:40s} {kinds[kind][0]:6d} {kinds[kind][1] * 1e3:8.3f}")

    for message in failures:
        print("FAIL:", message)
    print("POWER REPORT", "FAIL" if failures else "DONE")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, KeyError, ValueError) as error:
        print(f"POWER REPORT FAIL: {error}")
        sys.exit(1)
