import pya

# release cells in grey, macros dark, cells that the ECO added in red; an
# added cell is drawn 0.5 um larger on each side so that it shows at this scale
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("vesoul_ltssm")
colors = {"cell": 0xc8c8c8, "macro": 0x404040, "added": 0xe02020, "outline": 0x000000}
layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(colors)}
die = None
for line in open(instances):
    fields = line.split()
    box = pya.Box(*map(int, fields[1:5]))
    if fields[0] == "DIE":
        die = box
        top.shapes(layers["outline"]).insert(box)
        continue
    if fields[0] == "added":
        box = box.enlarged(500, 500)
    top.shapes(layers[fields[0]]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for name in colors:
    node = pya.LayerPropertiesNode()
    node.source = f"{list(colors).index(name) + 1}/0@1"
    node.fill_color = colors[name]
    node.frame_color = colors[name]
    node.dither_pattern = 1 if name == "outline" else 0
    node.transparent = name == "outline"
    view.insert_layer(view.end_layers(), node)
view.zoom_box(die.to_dtype(layout.dbu))
view.save_image(png, int(width), int(int(width) * die.height() / die.width()))
