# Picture of the routed layout: signal and clock wiring on M3 to M7 (M2 is mostly cell rails) and the M9 straps, drawn
# from the GDS. Usage: route_image.py GDS PNG

import sys

import klayout.db as db
import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]
# ASAP7 GDS layer numbers and the colour each is drawn in
metals = {30: 0x40a040, 40: 0xc08020, 50: 0xa040a0, 60: 0x20a0a0, 70: 0xc04040, 90: 0x808080}

view = lay.LayoutView()
view.load_layout(gds_file, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for number, colour in metals.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = node.frame_color = colour
    node.dither_pattern = 1 if number == 90 else 0
    node.transparent = number == 90
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 760, 524)
print(f"image: wrote {png_file}")
