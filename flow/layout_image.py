import pya

view = pya.LayoutView()
index = view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
outline = view.cellview(index).layout().top_cell().dbbox()
size = int(width)
view.zoom_box(outline)
view.save_image(png, size, int(round(size * outline.height() / outline.width())))
