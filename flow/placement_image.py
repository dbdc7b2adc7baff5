import pya
ly = pya.Layout()
ly.dbu = 0.001
top = ly.create_cell("vesoul_ltssm")
groups = {}
def unit(kind, name):
    if kind == 'macro': return 'macro'
    if kind in ('hold', 'clock', 'tap'): return kind
    n = name.lstrip('\\')
    for prefix, label in (('u_core.u_evaluator', 'evaluator'), ('u_core.u_issue', 'issue'), ('u_core.u_consensus', 'consensus'),
                          ('u_core.u_calendar', 'calendar'), ('u_core', 'core other'), ('u_csr', 'csr'), ('u_axi', 'csr'),
                          ('u_rx', 'receive'), ('u_tx', 'transmit'), ('u_status', 'status')):
        if n.startswith(prefix): return label
    return 'other'
colors = {'macro': 0x404040, 'evaluator': 0x2060d0, 'issue': 0x20a0a0, 'consensus': 0x8040c0, 'calendar': 0xd08020,
          'core other': 0x6090e0, 'csr': 0xc03070, 'receive': 0x30a030, 'transmit': 0xa0a020, 'status': 0xe03020,
          'hold': 0xff80c0, 'clock': 0x000000, 'tap': 0xdddddd, 'other': 0x999999}
layers = {}
for index, name in enumerate(colors):
    layers[name] = ly.layer(index + 1, 0, name)
die = None
for line in open(instances):
    f = line.split()
    if f[0] == 'DIE':
        die = pya.Box(*map(int, f[1:5])); continue
    kind, name = f[0], f[1]
    x0, y0, x1, y1 = map(int, f[2:6])
    top.shapes(layers[unit(kind, name)]).insert(pya.Box(x0, y0, x1, y1))
outline = ly.layer(100, 0, 'outline')
top.shapes(outline).insert(die)
view = pya.LayoutView()
view.show_layout(ly, False)
view.max_hier()
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for name, layer_index in list(layers.items()) + [('outline', outline)]:
    p = pya.LayerPropertiesNode()
    info = ly.get_info(layer_index)
    p.source = f"{info.layer}/{info.datatype}@1"
    color = colors.get(name, 0x000000)
    p.fill_color = color
    p.frame_color = color if name != 'macro' else 0x000000
    p.dither_pattern = 0 if name not in ('outline',) else 1
    if name == 'outline':
        p.fill_color = 0xffffff; p.frame_color = 0x000000; p.dither_pattern = 1; p.transparent = True
    view.insert_layer(view.end_layers(), p)
view.zoom_box(die.to_dtype(ly.dbu))
w = int(width)
view.save_image(png, w, int(w * die.height() / die.width()))
