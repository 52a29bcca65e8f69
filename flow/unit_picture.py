import klayout.db as db
import klayout.lay as lay

# inputs come as klayout -rd variables: boxes, png
units = [
    ("ingress", "ingress", 0x2e7d32),
    ("lookup", "lookup", 0x9ccc65),
    ("buffer", "buffer manager", 0x1565c0),
    ("arbiter", "bank arbiters", 0x00bcd4),
    ("queue", "queue manager", 0xd81b60),
    ("scheduler", "schedulers", 0xff9800),
    ("egress", "egress", 0xe53935),
    ("feedthrough", "feedthrough", 0x6a1b9a),
    ("ahb", "AHB", 0x795548),
    ("other", "other", 0x9e9e9e),
]
picture = db.Layout()
picture.dbu = 0.001
top = picture.create_cell("picture")
names = ["die", "macro", "pin", "legend"] + [unit for unit, _, _ in units]
layers = {name: picture.layer(db.LayerInfo(number, 0)) for number, name in enumerate(names)}

width = height = 0.0
for line in open(boxes):
    kind, *values = line.split()
    box = db.DBox(*(float(value) for value in values))
    if kind == "die":
        width, height = box.right, box.top
    if kind == "pin":
        box = box.enlarged(0.4, 0.4)
    top.shapes(layers[kind]).insert(box)

# legend east of the die, one swatch and name a unit
step = height / (len(units) + 1)
for i, (unit, title, _) in enumerate(units):
    y = height - (i + 1) * step
    top.shapes(layers[unit]).insert(db.DBox(width + 8, y, width + 20, y + 8))
    top.shapes(layers["legend"]).insert(db.DText(title, db.DTrans(width + 24, y + 1)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "9")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
styles = [("die", 0x000000, 0xffffff, 1, 1)]
styles += [(unit, colour, colour, 0, 0) for unit, _, colour in units]
styles += [("macro", 0x000000, 0xffffff, 1, 2), ("pin", 0x000000, 0x000000, 0, 1), ("legend", 0x000000, 0x000000, 1, 1)]
for name, frame, fill, dither, line_width in styles:
    node = lay.LayerProperties()
    node.source = f"{picture.get_info(layers[name]).layer}/0@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.width = line_width
    view.insert_layer(view.end_layers(), node)
view.zoom_box(db.DBox(-5, -5, width + 80, height + 5))
view.save_image(png, 1500, 900)
print(f"wrote {png}")
