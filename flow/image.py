# Layout picture

import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, png_file = sys.argv[1], sys.argv[2]
colours = {"die": 0x808080, "cell": 0x5090d0, "macro": 0xd09030, "VDD": 0xd04040, "VSS": 0x40a040, "port": 0x000000}

# Build a flat layout from the dumped rectangles
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bfm")
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(colours, 1)}
with open(shapes_file) as rectangles:
    for line in rectangles:
        kind, *box = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, box)))

# Draw each kind in its own colour
view = lay.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current().dup()
    kind = node.source_name
    node.fill_color = node.frame_color = colours[kind]
    node.dither_pattern = 1 if kind == "die" else 0 if kind in ("macro", "port") else 2
    view.set_layer_properties(properties, node)
    properties.next()
view.zoom_fit()
view.save_image(png_file, 1200, 820)
print(f"image: wrote {png_file}")
