import os

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
lefdef.produce_cell_outlines = True
lefdef.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(layout_def, options, True)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 2400, 1900)
