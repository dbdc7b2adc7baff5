import pya

# metal layers M1 to M7 of the platform's layer map, and the outline
shown = {19, 20, 30, 40, 50, 60, 70, 235}

view = pya.LayoutView()
index = view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    view.set_layer_properties(layer, properties)
    layer.next()

outline = view.cellview(index).layout().top_cell().dbbox()
size = int(width)
view.zoom_box(outline)
view.save_image(png, size, int(round(size * outline.height() / outline.width())))
