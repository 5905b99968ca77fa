#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

STAGES = ["5_scan_swap", "8_scan_stitch", "9_global_place", "10_repair_place", "10_1_spares",
          "11_clock_tree", "12_global_route", "13_detail_route", "14_eco"]
UNITS = ["u_sample", "u_acq", "u_trk", "u_le.u_rf", "u_le", "u_ctrl"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}
FANOUT_LIMIT = 8

# Cells that the layout adds, by name, with the reason they were added. A
# repair's buffers are named by the router after the limit they mend; setup
# repair rebuffers and rebuilds logic, hold repair pads.
NAMED_CAUSES = [
    (r"^spare_\d+_", "spare cells", "spares"),
    (r"^clkbuf_|_balance\d+$|_macro_clock$", "clock tree", "clock"),
    (r"_tree_(\d+_\d+|root)$", "reset and scan-enable trees", "fanout"),
    (r"^(input|output)\d+$|^port_", "port buffers", "ports"),
    (r"^scan_out_buffer_", "scan outputs", "ports"),
    (r"_A_DOUT_\d+_(\d+)?$", "SRAM output buffers", "capacitance"),
    (r"^hold\d+$", "hold repair", "hold"),
    (r"^fanout\d+$", "design repair", "fanout"),
    (r"^load_slew\d+$", "design repair", "slew"),
    (r"^max_cap\d+$", "design repair", "capacitance"),
    (r"^max_length\d+$|^wire\d+$", "design repair", "wire length"),
    (r"^(rebuffer|split|clone|remap|gain|sizeup)\d+$", "timing repair", "setup"),
]


def fail(message):
    print(f"AREA REPORT FAIL: {message}")
    sys.exit(1)


def cell_areas(lef_files):
    areas = {}
    for path in lef_files:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        master = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    master = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and master:
                    areas[master] = float(match.group(1)) * float(match.group(2))
    return areas


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no layout {path}")
    text = open(path).read()
    try:
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        nets = text[text.index("\nNETS"):text.index("END NETS")]
    except ValueError:
        fail(f"{path} has no COMPONENTS or NETS section")
    cells = {}
    for entry in components.split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if match:
            cells[match.group(1).replace("\\", "")] = match.group(2)
    if not cells:
        fail(f"{path} has no cells")
    drivers = {}
    loads = collections.defaultdict(list)
    input_net = {}
    for entry in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            if inst == "PIN":
                continue
            inst = inst.replace("\\", "")
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                drivers[inst] = name
            else:
                loads[name].append(inst)
                if pin == "A":
                    input_net[inst] = name
    return cells, drivers, loads, input_net


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout_dir")
    parser.add_argument("synth_netlist")
    args = parser.parse_args()

    if "SC_LEF" not in os.environ:
        fail("setting SC_LEF missing from the environment")
    areas = cell_areas([os.environ["SC_LEF"]])

    # Synthesized cells and their masters
    if not os.path.isfile(args.synth_netlist):
        fail(f"no netlist {args.synth_netlist}")
    synthesized = {}
    for line in open(args.synth_netlist):
        match = re.match(r"\s+(sg13g2_\S+)\s+\\?(\S+)\s+\(", line)
        if match:
            synthesized[match.group(2)] = match.group(1)
    if not synthesized:
        fail(f"{args.synth_netlist} has no standard cells")

    stages = {}
    first_stage = {}
    for stage in STAGES:
        stages[stage] = read_def(os.path.join(args.layout_dir, stage + ".def"))
        for name in stages[stage][0]:
            first_stage.setdefault(name, stage)
    final_cells, final_drivers, final_loads, final_inputs = stages[STAGES[-1]]

    def area(master):
        if master not in areas:
            fail(f"no size for cell {master}")
        return areas[master]

    driver_of_net = {net: inst for inst, net in final_drivers.items()}

    def root_fast(name):
        for _ in range(64):
            if name in synthesized:
                return name
            net = final_inputs.get(name)
            if net is None or net not in driver_of_net:
                return None
            name = driver_of_net[net]
        return None

    added = set(final_cells) - set(synthesized)

    def end_loads(net, depth=0):
        count = 0
        for inst in final_loads.get(net, []):
            if inst in added and inst in final_drivers and depth < 32 and re.match(r"sg13g2_(buf|inv)_", final_cells[inst]):
                count += end_loads(final_drivers[inst], depth + 1)
            else:
                count += 1
        return count

    causes = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    unknown = []
    total = 0.0
    spares = 0.0
    for name, master in final_cells.items():
        if master.startswith(("sg13g2_fill", "sg13g2_decap")) or master not in areas:
            if master not in areas and not master.startswith("RM_"):
                fail(f"no size for cell {master} ({name})")
            continue
        cell_area = area(master)
        total += cell_area
        if name in synthesized:
            unit = units[unit_of(name)]
            base = synthesized[name]
            unit[0] += 1
            unit[1] += area(base)
            if base.startswith("sg13g2_df") and master.startswith("sg13g2_sdf"):
                twin = "sg13g2_s" + base[len("sg13g2_"):]
                unit[2] += area(twin) - area(base)
                unit[3] += cell_area - area(twin)
            else:
                unit[3] += cell_area - area(base)
            unit[4] += cell_area
            continue
        if master == "sg13g2_antennanp":
            key = ("antenna diodes", "antenna")
        elif master.startswith("sg13g2_tie") and not name.startswith("spare_"):
            key = ("tie cells", "constants")
        else:
            key = None
            for pattern, cause, reason in NAMED_CAUSES:
                if re.search(pattern, name):
                    key = (cause, reason)
                    break
            if key is None:
                unknown.append(f"{name} ({master})")
                continue
            if key[0] == "timing repair" and first_stage[name] in ("9_global_place",):
                # Buffers of the design repair inside timing-driven placement,
                # for fanout where the root's tree serves over the limit
                root = root_fast(name)
                sinks = end_loads(final_drivers[root]) if root in final_drivers else 0
                key = ("design repair in placement", "fanout" if sinks > FANOUT_LIMIT else "slew or capacitance")
        if key[0] == "spare cells":
            spares += cell_area
        stage = first_stage[name]
        causes[(key[0], key[1], stage)][0] += 1
        causes[(key[0], key[1], stage)][1] += cell_area

    if unknown:
        for entry in unknown[:20]:
            print(f"unclassified: {entry}")
        fail(f"{len(unknown)} cells fit no cause")

    removed = [name for name in synthesized if name not in final_cells]
    removed_area = sum(area(synthesized[name]) for name in removed)

    print(f"layout {args.layout_dir}")
    print(f"{'unit':<12} {'cells':>7} {'synthesized':>12} {'scan swap':>10} {'sizing':>9} {'routed':>10}")
    sums = [0, 0.0, 0.0, 0.0, 0.0]
    for unit_name in UNITS + ["top"]:
        unit = units[unit_name]
        print(f"{unit_name:<12} {unit[0]:>7} {unit[1]:>12.0f} {unit[2]:>10.0f} {unit[3]:>9.0f} {unit[4]:>10.0f}")
        sums = [a + b for a, b in zip(sums, unit)]
    print(f"{'netlist':<12} {sums[0]:>7} {sums[1]:>12.0f} {sums[2]:>10.0f} {sums[3]:>9.0f} {sums[4]:>10.0f}")
    print(f"synthesized cells taken out by the layout: {len(removed)}, {removed_area:.0f} um2")
    print()
    print(f"{'added by':<30} {'reason':<20} {'stage':<16} {'cells':>6} {'um2':>9}")
    for (cause, reason, stage), (count, cause_area) in sorted(causes.items(), key=lambda item: -item[1][1]):
        print(f"{cause:<30} {reason:<20} {stage:<16} {count:>6} {cause_area:>9.0f}")
    print()
    function = total - spares
    print(f"standard cells: {total:.0f} um2, spares {spares:.0f} um2 ({100 * spares / total:.2f} %)")
    print(f"AREA REPORT: function area {function:.0f} um2")


if __name__ == "__main__":
    main()
