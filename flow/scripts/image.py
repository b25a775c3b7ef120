# Layout picture from a stage's boxes

import pya

# Read the boxes that the placement stage wrote
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
styles = {
    "logic": (0xb8bcc8, 0),
    "buffer": (0xe0a040, 0),
    "flop": (0x4060c0, 0),
    "gate": (0x20a040, 0),
    "macro": (0x404858, 0),
    "spare": (0xc020c0, 0),
    "used": (0x00c8f0, 0),
    "link": (0xe01010, 0),
    "hard": (0xd03030, 9),
    "soft": (0xe08020, 9),
    "pin": (0x000000, 0),
    "die": (0xffffff, 0),
}
layers = {}
for number, kind in enumerate(styles):
    layers[kind] = layout.layer(number + 1, 0, kind)
with open(boxes_file) as handle:
    for line in handle:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        if kind == "link":
            path = pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], 0.5)
            top.shapes(layers[kind]).insert(path)
            continue
        if kind == "pin":
            x0, y0, x1, y1 = x0 - 0.4, y0 - 0.4, x1 + 0.4, y1 + 0.4
        elif kind == "used":
            x0, y0, x1, y1 = x0 - 1.5, y0 - 1.5, x1 + 1.5, y1 + 1.5
        elif kind == "spare":
            x0, y0, x1, y1 = x0 - 0.8, y0 - 0.8, x1 + 0.8, y1 + 0.8
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

# Draw the die first and the pins last
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind in ["die", "logic", "buffer", "flop", "gate", "macro", "spare", "used", "link", "hard", "soft", "pin"]:
    color, pattern = styles[kind]
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % (list(styles).index(kind) + 1)
    node.fill_color = color
    node.frame_color = 0x000000 if kind in ("die", "macro") else color
    node.dither_pattern = pattern
    node.width = 1
    node.name = kind
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(out_file, 750, 505)
print("image: " + out_file)
