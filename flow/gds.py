import os
import re
import sys

import pya

# LAYER MAP AND LEF VIEWS
# The technology's layer map, with every LEF named by its full path: the
# technology file's own LEF list counts from the DEF's folder, and a via whose
# LEF is not found is dropped with only a warning.
technology = pya.Technology()
technology.load(os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.map")
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
lefdef.read_lef_with_def = False

design = os.environ["DESIGN_NAME"]
layout = pya.Layout()
layout.read(layout_def, options)
top_index = layout.cell(design).cell_index()

# CELL VIEWS
# The DEF reader gives each cell its LEF outline. These are emptied and the
# kit's layouts read in their place; the vias that the DEF and LEF define stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["GDS_FILES"].split():
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# CHECKS
errors = []
allowed_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])
for cell in merged.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        errors.append("cell %s has no layout" % cell.name)
    if cell.name != design and cell.parent_cells() == 0:
        errors.append("cell %s is placed nowhere" % cell.name)

# Each via that a routed net names must have come through with its cuts
used_vias = set()
keywords = {"NEW", "RECT", "MASK", "VIRTUAL", "ROUTED", "FIXED", "COVER", "SHAPE", "STYLE"}
with open(layout_def) as def_file:
    in_nets = False
    for line in def_file:
        if re.match(r"^(SPECIAL)?NETS ", line):
            in_nets = True
        elif re.match(r"^END (SPECIAL)?NETS", line):
            in_nets = False
        elif in_nets:
            for name in re.findall(r"\)\s+([A-Za-z_][\w.\[\]$]*)", line):
                if name not in keywords:
                    used_vias.add(name)
missing = [name for name in sorted(used_vias)
           if merged.cell("VIA_" + name) is None or merged.cell("VIA_" + name).is_empty()]
for name in missing:
    errors.append("via %s of the routing has no geometry" % name)
if not used_vias:
    errors.append("the DEF names no vias in its routing")

merged.write(gds_out)
print("vias used by the routing: %d, cells: %d" % (len(used_vias), merged.cells()))
for error in errors[:20]:
    print("GDS: " + error)
if errors:
    print("GDS FAIL: %d problems" % len(errors))
    sys.exit(1)
print("GDS PASS: " + gds_out)
