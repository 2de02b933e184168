import pya

# Rendered from the sealed layout before fill, which would hide the cells.
view = pya.LayoutView()
view.load_layout(layout_file, True)
view.load_layer_props(layer_file)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture_file, 800, 800)
