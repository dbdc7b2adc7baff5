import re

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

# spare clusters
# With -rd spares=FILE, each cluster of the spare list that the views step
# writes is marked by a magenta box 2 um larger than its cells' corners.
if "spares" in globals():
    corners = {}
    with open(spares) as listing:
        for line in listing:
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] == "instance":
                continue
            match = re.match(r"(spare_c\d+)_", fields[0])
            cluster = match.group(1) if match else fields[0]
            corners.setdefault(cluster, []).append((float(fields[2]), float(fields[3])))
    if not corners:
        raise RuntimeError(f"no spare cells in {spares}")

    layout = view.cellview(index).layout()
    marker_layer = layout.layer(1000, 0)
    shapes = layout.top_cell().shapes(marker_layer)
    for points in corners.values():
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        shapes.insert(pya.DBox(min(xs) - 2.0, min(ys) - 2.0, max(xs) + 2.0, max(ys) + 2.0))

    marker = pya.LayerPropertiesNode()
    marker.source = f"1000/0@{index + 1}"
    marker.fill_color = 0xff00ff
    marker.frame_color = 0xff00ff
    marker.dither_pattern = 0
    view.insert_layer(view.end_layers(), marker)

outline = view.cellview(index).layout().top_cell().dbbox()
size = int(width)
view.zoom_box(outline)
view.save_image(png, size, int(round(size * outline.height() / outline.width())))
