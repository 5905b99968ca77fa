#!/usr/bin/env python3
import math
import os
import re
import sys

SETTINGS = ["SC_LEF", "ADDITIONAL_LEFS", "DIE_AREA", "CORE_AREA", "CORE_UTILIZATION", "DIE_ASPECT", "DIE_SHAPE",
            "KEEPOUT_WIDTH", "KEEPOUT_HEIGHT", "KEEPOUT_WIDTH_UM", "KEEPOUT_HEIGHT_UM", "KEEPOUT_HALO", "PLACE_SITE"]
# Empty unless the keep-out is fixed in microns
OPTIONAL = {"KEEPOUT_WIDTH_UM", "KEEPOUT_HEIGHT_UM"}
FILL = re.compile(r"^sg13g2_(fill|decap)_")


def fail(message):
    print(f"OUTLINE FAIL: {message}")
    sys.exit(1)


def lef_sizes(paths, site_name):
    sizes = {}
    site = None
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        name = None
        for line in open(path):
            match = re.match(r"\s*(MACRO|SITE)\s+(\S+)\s*$", line)
            if match:
                name = match.group(2)
                kind = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                width, height = float(match.group(1)), float(match.group(2))
                if kind == "SITE" and name == site_name:
                    site = (width, height)
                elif kind == "MACRO":
                    sizes[name] = (width, height)
    if site is None:
        fail(f"no site {site_name} in the LEFs")
    return sizes, site


def usable(width, height, settings):
    """The core less the keep-out and its halo. A keep-out fixed in microns
    keeps its size as the core grows, one given as shares grows with it."""
    if settings["KEEPOUT_WIDTH_UM"]:
        keepout_width, keepout_height = settings["KEEPOUT_WIDTH_UM"], settings["KEEPOUT_HEIGHT_UM"]
    else:
        keepout_width, keepout_height = settings["KEEPOUT_WIDTH"] * width, settings["KEEPOUT_HEIGHT"] * height
    return width * height - (keepout_width + settings["KEEPOUT_HALO"]) * (keepout_height + settings["KEEPOUT_HALO"])


def read_settings():
    missing = [name for name in SETTINGS
               if name not in os.environ or not (os.environ[name].strip() or name in OPTIONAL)]
    if missing:
        fail("settings missing from the environment: " + " ".join(missing))
    settings = {name: os.environ[name].strip() for name in SETTINGS}
    if bool(settings["KEEPOUT_WIDTH_UM"]) != bool(settings["KEEPOUT_HEIGHT_UM"]):
        fail("KEEPOUT_WIDTH_UM and KEEPOUT_HEIGHT_UM are set together or not at all")
    if settings["DIE_SHAPE"] not in ("landscape", "portrait"):
        fail(f"DIE_SHAPE is '{settings['DIE_SHAPE']}', not landscape or portrait")
    for name in ["CORE_UTILIZATION", "DIE_ASPECT", "KEEPOUT_WIDTH", "KEEPOUT_HEIGHT", "KEEPOUT_HALO"] \
            + [name for name in OPTIONAL if settings[name]]:
        settings[name] = float(settings[name])
    return settings


def routed_area(path, sizes):
    """Standard cells less fill and decap, and macros, of a routed DEF in um2."""
    if not os.path.isfile(path):
        fail(f"no layout {path}")
    text = open(path).read()
    if "\nCOMPONENTS" not in text or "END COMPONENTS" not in text:
        fail(f"{path} has no COMPONENTS section")
    if "\nNETS" not in text or " ROUTED " not in text[text.index("\nNETS"):]:
        fail(f"{path} is not routed")
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = macros = 0.0
    for entry in components.split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        master = match.group(2)
        if master not in sizes:
            fail(f"no size for {master}")
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("RM_"):
            macros += area
        elif not FILL.match(master):
            cells += area
    if cells == 0 or macros == 0:
        fail(f"{path} has no standard cells or no macros")
    return cells, macros


def derive(cells, macros, site, settings):
    """The outline for the routed area at the target utilisation and the die
    shape, with sites and rows rounded down."""
    # Margins between core and die stay as they are
    die = [float(value) for value in settings["DIE_AREA"].split()]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    margin_x = core[0] - die[0]
    margin_y = core[1] - die[1]
    target = (cells + macros) / (settings["CORE_UTILIZATION"] / 100.0)

    # Core width for a core height, with the die at the aspect ratio. The
    # aspect is the long side over the short one.
    def width_for(height):
        if settings["DIE_SHAPE"] == "landscape":
            return settings["DIE_ASPECT"] * (height + 2 * margin_y) - 2 * margin_x
        return (height + 2 * margin_y) / settings["DIE_ASPECT"] - 2 * margin_x

    low, high = 100.0, 10000.0
    for _ in range(200):
        middle = (low + high) / 2
        if usable(width_for(middle), middle, settings) < target:
            low = middle
        else:
            high = middle
    exact_height = high
    exact_width = width_for(exact_height)
    sites = math.floor(exact_width / site[0] + 1e-9)
    rows = math.floor(exact_height / site[1] + 1e-9)
    width = round(sites * site[0], 4)
    height = round(rows * site[1], 4)
    return {"target": target, "exact": (exact_width, exact_height), "sites": sites, "rows": rows,
            "core": (width, height), "margins": (margin_x, margin_y),
            "utilisation": 100.0 * (cells + macros) / usable(width, height, settings)}


def main():
    if len(sys.argv) != 2:
        fail("usage: derive_outline.py ROUTED.def")
    settings = read_settings()
    sizes, site = lef_sizes([settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split(), settings["PLACE_SITE"])
    cells, macros = routed_area(sys.argv[1], sizes)
    outline = derive(cells, macros, site, settings)
    width, height = outline["core"]
    margin_x, margin_y = outline["margins"]
    sites, rows, reached = outline["sites"], outline["rows"], outline["utilisation"]

    if settings["KEEPOUT_WIDTH_UM"]:
        keepout = f"{settings['KEEPOUT_WIDTH_UM']:.2f} x {settings['KEEPOUT_HEIGHT_UM']:.2f} um"
    else:
        keepout = f"{100 * settings['KEEPOUT_WIDTH']:.0f}% x {100 * settings['KEEPOUT_HEIGHT']:.0f}% of the core"
    print(f"routed standard cells {cells:.0f} um2, macros {macros:.0f} um2, {cells + macros:.0f} um2 in all")
    print(f"keep-out {keepout}, halo {settings['KEEPOUT_HALO']:g} um")
    print(f"core less keep-out and halo at {settings['CORE_UTILIZATION']:.0f} %: {outline['target']:.0f} um2")
    print(f"exact core {outline['exact'][0]:.2f} x {outline['exact'][1]:.2f} um, "
          f"{settings['DIE_SHAPE']} die aspect {settings['DIE_ASPECT']}")
    print(f"rounded down: {sites} sites by {rows} rows, core {width:.2f} x {height:.2f} um, "
          f"utilisation {reached:.2f} %")
    die_width = width + 2 * margin_x
    die_height = height + 2 * margin_y
    print(f"die {die_width:.2f} x {die_height:.2f} um, {die_width * die_height:.0f} um2, "
          f"aspect {max(die_width, die_height) / min(die_width, die_height):.3f}")
    print(f"DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"CORE_AREA = {margin_x:.2f} {margin_y:.2f} {margin_x + width:.2f} {margin_y + height:.2f}")
    print(f"ROUTED_CELL_AREA = {cells:.0f}")
    print(f"OUTLINE PASS: {sites} sites by {rows} rows at {reached:.2f} %")


if __name__ == "__main__":
    main()
