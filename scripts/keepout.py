import math

SETTINGS = ["KEEPOUT_CORNER", "KEEPOUT_WIDTH", "KEEPOUT_HEIGHT", "KEEPOUT_WIDTH_UM", "KEEPOUT_HEIGHT_UM",
            "KEEPOUT_HALO"]
# Settings that stay empty unless the keep-out is given in microns
OPTIONAL = {"KEEPOUT_WIDTH_UM", "KEEPOUT_HEIGHT_UM"}
CORNERS = ("northeast", "northwest")


def tcl_round(value):
    """Rounding half away from zero, as Tcl's round() does."""
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def keepout_boxes(block, settings):
    """The keep-out and its halo in database units, derived as
    flow/keepout_box.tcl derives them for the floorplan."""
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    rows = list(block.getRows())
    if not rows:
        raise RuntimeError("the layout has no rows, so the keep-out cannot be derived")
    site = rows[0].getSite()
    site_width, row_height = site.getWidth(), site.getHeight()

    width_um = settings["KEEPOUT_WIDTH_UM"].strip()
    height_um = settings["KEEPOUT_HEIGHT_UM"].strip()
    if width_um and height_um:
        sites = math.floor(tcl_round(float(width_um) * dbu) / site_width)
        row_count = math.floor(tcl_round(float(height_um) * dbu) / row_height)
    elif not width_um and not height_um:
        sites = math.floor(float(settings["KEEPOUT_WIDTH"]) * (core.xMax() - core.xMin()) / site_width)
        row_count = math.floor(float(settings["KEEPOUT_HEIGHT"]) * (core.yMax() - core.yMin()) / row_height)
    else:
        raise RuntimeError("KEEPOUT_WIDTH_UM and KEEPOUT_HEIGHT_UM are set together or not at all")
    halo = tcl_round(float(settings["KEEPOUT_HALO"]) * dbu)
    halo_sites = math.ceil(halo / site_width)
    halo_rows = math.ceil(halo / row_height)

    keepout_y = core.yMax() - row_count * row_height
    halo_y = keepout_y - halo_rows * row_height
    corner = settings["KEEPOUT_CORNER"].strip()
    if corner == "northeast":
        keepout_x = core.xMax() - sites * site_width
        halo_x = keepout_x - halo_sites * site_width
        return (keepout_x, keepout_y, die.xMax(), die.yMax()), (halo_x, halo_y, die.xMax(), die.yMax())
    if corner == "northwest":
        keepout_x = core.xMin() + sites * site_width
        halo_x = keepout_x + halo_sites * site_width
        return (die.xMin(), keepout_y, keepout_x, die.yMax()), (die.xMin(), halo_y, halo_x, die.yMax())
    raise RuntimeError(f"KEEPOUT_CORNER is '{corner}', not {' or '.join(CORNERS)}")

