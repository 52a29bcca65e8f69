import re

import klayout.db as db
import klayout.lay as lay

# inputs come as klayout -rd variables: boxes, congestion, png
picture = db.Layout()
picture.dbu = 0.001
top = picture.create_cell("picture")
tile = 2.0
shades = [0xeeeeee, 0xcccccc, 0xaaaaaa, 0x888888, 0x555555]
layers = {name: picture.layer(db.LayerInfo(number, 0)) for number, name in
          enumerate(["die", "macro", "pin", "overflow"] + [f"density{i}" for i in range(len(shades))])}

area = {}
for line in open(boxes):
    kind, *values = line.split()
    box = db.DBox(*(float(value) for value in values))
    if kind == "cell":
        key = (int(box.center().x // tile), int(box.center().y // tile))
        area[key] = area.get(key, 0.0) + box.area()
    elif kind == "pin":
        top.shapes(layers[kind]).insert(box.enlarged(0.4, 0.4))
    else:
        top.shapes(layers[kind]).insert(box)
for (i, j), used in area.items():
    level = min(int(used / (tile * tile) * len(shades)), len(shades) - 1)
    top.shapes(layers[f"density{level}"]).insert(db.DBox(i * tile, j * tile, (i + 1) * tile, (j + 1) * tile))

# global-route overflow, each congested gcell drawn 3 um wider to be seen
count = 0
if congestion:
    pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    for line in open(congestion):
        match = pattern.search(line)
        if match:
            gcell = db.DBox(*(float(value) for value in match.groups()))
            top.shapes(layers["overflow"]).insert(gcell.enlarged(1.5, 1.5))
            count += 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
styles = [(f"density{i}", shade, shade, 0) for i, shade in enumerate(shades)]
styles += [("die", 0x000000, 0xffffff, 1), ("macro", 0x1f4e9a, 0x6f93d0, 0), ("pin", 0x000000, 0x000000, 0),
           ("overflow", 0xd00000, 0xff3030, 0)]
for name, frame, fill, dither in styles:
    node = lay.LayerProperties()
    node.source = f"{picture.get_info(layers[name]).layer}/0@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(png, 1400, 1000)
print(f"wrote {png} with {count} congested gcells")
