import os
import re
import sys

import odb

import keepout

SETTINGS = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"] + keepout.SETTINGS
FAULTS = ["cell", "wire", "via", "grid"]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def microns(box, dbu):
    return "(" + ", ".join(f"{value / dbu:.2f}" for value in box) + ")"


def load(def_file, settings):
    if not os.path.isfile(def_file):
        raise RuntimeError(f"no layout {def_file}")
    db = odb.dbDatabase.create()
    for lef in [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split():
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_file)
    if chip is None:
        raise RuntimeError(f"cannot read {def_file}")
    block = chip.getBlock()
    if not block.getRows():
        raise RuntimeError(f"{def_file} has no rows")
    return db, block


def core_side(keepout_box, halo_box):
    """The x of the keep-out's and the halo's edges that face the core, and
    the step from the keep-out towards the core (-1 west, 1 east)."""
    if halo_box[0] < keepout_box[0]:
        return keepout_box[0], halo_box[0], -1
    return keepout_box[2], halo_box[2], 1


def keepout_from_def(block, halo_box):
    """Cross-check of the settings with the DEF's placement and routing blockages."""
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
    placement = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if blockage.getInstance() is None]
    check(halo_box in placement,
          f"no placement blockage matches the settings' halo box {microns(halo_box, dbu)}: "
          f"the DEF has {[microns(box, dbu) for box in placement]}")
    routing = {layer.getName() for layer in block.getDb().getTech().getLayers() if layer.getType() == "ROUTING"}
    covered = set()
    for obstruction in block.getObstructions():
        if obstruction.getInstance() is None and box_of(obstruction.getBBox()) == halo_box:
            covered.add(obstruction.getBBox().getTechLayer().getName())
    check(routing <= covered, f"no routing blockage matches the halo box on {sorted(routing - covered)}")
    return len(placement), len(covered)


def standard_cells(block):
    """Placed cells less fill, decap and taps, which sign-off does not count either."""
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() == "CORE_WELLTAP":
            continue
        yield inst


# Units by instance name, first match. Cells that the layout adds (clock
# trees, repair and hold buffers, ties, diodes) carry no unit's name.
UNITS = [("u_sample", r"^u_sample[./]"), ("u_acq", r"^u_acq[./]"), ("u_trk", r"^u_trk[./]"),
         ("u_le.u_rf", r"^u_le[./]u_rf[./]"), ("u_le", r"^u_le[./]"), ("u_ctrl", r"^u_ctrl[./]")]


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return "layout"


def shapes_in(block, halo_box):
    """Counts of shapes that were read, and of those that reach the halo box."""
    read = {"wire": 0, "via": 0, "special wire": 0, "special via": 0, "pin": 0}
    inside = {kind: [] for kind in read}
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    kind = "via" if shape.shape.isVia() else "wire"
                    read[kind] += 1
                    if overlaps(box_of(shape.shape), halo_box):
                        inside[kind].append(net.getName())
        for swire in net.getSWires():
            for sbox in swire.getWires():
                kind = "special via" if sbox.isVia() else "special wire"
                read[kind] += 1
                if overlaps(box_of(sbox), halo_box):
                    inside[kind].append(net.getName())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                read["pin"] += 1
                if overlaps(box_of(pin_box), halo_box):
                    inside["pin"].append(bterm.getName())
    return read, inside


def figures(def_file, settings, planned_cells):
    db, block = load(def_file, settings)
    dbu = db.getTech().getDbUnitsPerMicron()
    core = box_of(block.getCoreArea())
    keepout_box, halo_box = keepout.keepout_boxes(block, settings)
    width, height = core[2] - core[0], core[3] - core[1]
    in_core = (max(keepout_box[0], core[0]), keepout_box[1], min(keepout_box[2], core[2]), core[3])
    keepout_edge, halo_edge, towards_core = core_side(keepout_box, halo_box)
    print(f"layout: {def_file}")
    print(f"core: {microns(core, dbu)} um, {width / dbu:.2f} x {height / dbu:.2f} um")
    print(f"keep-out: from ({keepout_box[0] / dbu:.2f}, {keepout_box[1] / dbu:.2f}) um, "
          f"{(in_core[2] - in_core[0]) / dbu:.2f} x {(in_core[3] - in_core[1]) / dbu:.2f} um of the core "
          f"({100.0 * (in_core[2] - in_core[0]) / width:.1f}% x {100.0 * (in_core[3] - in_core[1]) / height:.1f}%)")
    print(f"halo: from ({halo_box[0] / dbu:.2f}, {halo_box[1] / dbu:.2f}) um, "
          f"{abs(keepout_edge - halo_edge) / dbu:.2f} um {'west' if towards_core < 0 else 'east'} "
          f"and {(keepout_box[1] - halo_box[1]) / dbu:.2f} um south")
    blockages, layers = keepout_from_def(block, halo_box)
    print(f"blockages: {blockages} placement, {layers} routing layers at the halo box")

    # UTILISATION
    clipped = (max(halo_box[0], core[0]), max(halo_box[1], core[1]),
               min(halo_box[2], core[2]), min(halo_box[3], core[3]))
    usable = area(core) - area(clipped)
    cells = list(standard_cells(block))
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
    utilisation = 100.0 * (cell_area + macro_area) / usable
    print(f"utilisation: {utilisation:.1f}% of {usable / dbu ** 2:,.0f} um2 "
          f"(cells {cell_area / dbu ** 2:,.0f} um2, {len(macros)} macros {macro_area / dbu ** 2:,.0f} um2)")
    check(0 < utilisation <= 100, f"utilisation of {utilisation:.1f}% is not possible")

    # CELL COUNT
    print(f"standard cells: {len(cells):,}, {len(cells) / planned_cells:.2f} times the planned {planned_cells:,}")
    counts = {}
    for inst in cells:
        unit = unit_of(inst.getName())
        count, unit_area = counts.get(unit, (0, 0))
        counts[unit] = (count + 1, unit_area + inst.getMaster().getWidth() * inst.getMaster().getHeight())
    for unit, _ in UNITS + [("layout", None)]:
        count, unit_area = counts.get(unit, (0, 0))
        print(f"unit {unit:10} {count:7,} cells {unit_area / dbu ** 2:10,.0f} um2")
    check(sum(count for count, _ in counts.values()) == len(cells), "cells of no unit")

    # KEEP-OUT AND HALO
    placed = [inst.getName() for inst in block.getInsts() if overlaps(box_of(inst.getBBox()), halo_box)]
    check(not placed, f"instances in the keep-out or its halo: {len(placed)}, such as {placed[:3]}")
    read, inside = shapes_in(block, halo_box)
    for kind, nets in inside.items():
        check(not nets, f"{kind} shapes in the keep-out or its halo: {len(nets)}, of nets {sorted(set(nets))[:3]}")
    print("shapes read: " + ", ".join(f"{count:,} {kind}s" for kind, count in read.items()))
    if read["wire"] == 0:
        print("note: the DEF has no signal routing")
    print(f"in the keep-out or halo: instances {len(placed)}, "
          + ", ".join(f"{kind}s {len(nets)}" for kind, nets in inside.items()))
    return utilisation, len(cells)


def inject(def_file, bad_file, fault, settings):
    """A copy of a layout with one cell or shape in the keep-out or its halo."""
    db, block = load(def_file, settings)
    tech = db.getTech()
    keepout_box, halo_box = keepout.keepout_boxes(block, settings)
    core = box_of(block.getCoreArea())
    keepout_edge, halo_edge, towards_core = core_side(keepout_box, halo_box)
    middle_x = (max(keepout_box[0], core[0]) + min(keepout_box[2], core[2])) // 2
    middle_y = (keepout_box[1] + core[3]) // 2
    if fault == "cell":
        inst = odb.dbInst_create(block, db.findMaster("sg13g2_buf_1"), "keepout_fault_cell")
        inst.setLocation(middle_x, middle_y)
        inst.setPlacementStatus("PLACED")
    elif fault in ("wire", "via"):
        net = odb.dbNet_create(block, f"keepout_fault_{fault}")
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire_create(net))
        if fault == "wire":
            # Ends in the halo, short of the keep-out itself
            encoder.newPath(tech.findLayer("Metal3"), "ROUTED")
            y = (halo_box[1] + keepout_box[1]) // 2
            encoder.addPoint(halo_edge + towards_core * 20000, y)
            encoder.addPoint(keepout_edge + towards_core * 1000, y)
        else:
            encoder.newPath(tech.findLayer("Metal2"), "ROUTED")
            encoder.addPoint(middle_x, middle_y)
            encoder.addTechVia(tech.findVia("Via2_XX") or tech.getVias()[0])
        encoder.end()
    else:
        swire = block.findNet("VDD").getSWires()[0]
        y = (keepout_box[1] + core[3]) // 2
        outside = halo_edge + towards_core * 50000
        odb.dbSBox_create(swire, tech.findLayer("Metal5"), min(outside, middle_x), y - 1000, max(outside, middle_x),
                          y + 1000, "STRIPE")
    odb.write_def(block, bad_file)
    print(f"wrote {bad_file} with a {fault} in the keep-out or its halo")


def main():
    arguments = [word for word in sys.argv[1:] if word != "-exit"]
    missing = [name for name in SETTINGS if name not in os.environ
               or not (os.environ[name].strip() or name in keepout.OPTIONAL)]
    if missing:
        print(f"LAYOUT FIGURES FAIL: settings missing from the environment: {missing}")
        return 1
    settings = {name: os.environ[name] for name in SETTINGS}

    if len(arguments) == 4 and arguments[0] == "--inject" and arguments[1] in FAULTS:
        inject(arguments[2], arguments[3], arguments[1], settings)
        return 0
    if len(arguments) != 2 or not arguments[1].isdigit():
        print("usage: openroad -python -exit scripts/layout_figures.py LAYOUT.def PLANNED_CELLS")
        print("       openroad -python -exit scripts/layout_figures.py --inject cell|wire|via|grid LAYOUT.def BAD.def")
        return 1
    def_file, planned_cells = arguments[0], int(arguments[1])
    try:
        utilisation, cells = figures(def_file, settings, planned_cells)
    except Exception as error:
        failures.append(f"check stopped: {error!r}")
        utilisation, cells = None, None
    for failure in failures:
        print(f"FAIL: {failure}")
    if utilisation is None:
        print(f"LAYOUT FIGURES FAIL: {def_file}")
        return 1
    verdict = "FAIL" if failures else "PASS"
    print(f"LAYOUT FIGURES {verdict}: utilisation {utilisation:.1f}%, {cells:,} standard cells "
          f"({cells / planned_cells:.2f} times {planned_cells:,}), {def_file}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
