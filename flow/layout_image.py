import pya

# M2 to M4 of the platform's layer map, which carry most of the signal
# wiring. The supply straps on M5 to M7 would cover everything at this size,
# and the macros show as the empty areas.
colours = {
    20: 0x3060ff,
    30: 0x20a040,
    40: 0xff9020,
}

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
    number = properties.source_layer
    properties.visible = number in colours and properties.source_datatype == 0
    if properties.visible:
        properties.fill_color = colours[number]
        properties.frame_color = colours[number]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

outline = view.cellview(index).layout().top_cell().dbbox()
size = int(width)
view.zoom_box(outline)
view.save_image(png, size, int(round(size * outline.height() / outline.width())))
