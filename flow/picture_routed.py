import pya

# The kit's layer colours, without text and grid, at README size
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1000, 790)
