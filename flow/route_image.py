# Routed layout picture with its floorplan
# Usage: route_image.py GDS FLOORPLAN PNG, with FLOORPLAN from flow/route_floorplan.tcl

import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

gds_file, floorplan_file, png_file = sys.argv[1:4]

# ASAP7 GDS layer numbers and the colour each is drawn in: signal and clock wiring on M3 to
# M7 (M2 is mostly cell rails) and the M9 straps
metals = {30: 0x9fd09f, 40: 0xe6c594, 50: 0xd3a3d3, 60: 0x92d0d0, 70: 0xe6a0a0, 90: 0xb0b0b0}
outline_colour = 0x000000
unit_colours = [0x1f4fbf, 0xc0282a, 0x2a8a2a, 0x8a3fbf, 0xd07000, 0x00808a, 0x8a5a2a, 0xc0308a, 0x505050, 0x6a7a00]
bin_size = 6.0
smallest_unit = 100
text_size = 3.0
macro_text_size = 2.2
names = {"u_regs": "registers", "u_slots": "slot manager"}


def unit_label(unit):
    engine = re.match(r"g_engine\[(\d+)\]", unit)
    if engine:
        return f"engine {engine.group(1)}"
    return names.get(unit, unit.removeprefix("u_").replace("_", " "))


def macro_label(name):
    store = re.search(r"g_bank\[(\d+)\]\.g_slice\[(\d+)\]", name)
    if store:
        return [f"bank {store.group(1)}", f"slice {store.group(2)}"]
    return [unit_label(name.split(".")[0])]


# Read the macros and the units' cells
macros = []
cells = defaultdict(list)
with open(floorplan_file) as floorplan:
    for line in floorplan:
        kind, *fields = line.split()
        if kind == "die":
            *die, dbu_per_um = map(int, fields)
        elif kind == "macro":
            macros.append((fields[0], [int(value) for value in fields[1:]]))
        elif kind == "cell":
            cells[fields[0]].append((int(fields[1]), int(fields[2])))

if not macros or not cells:
    sys.exit(f"image: ERROR {floorplan_file} lists {len(macros)} macros and {len(cells)} units")

view = lay.LayoutView()
view.load_layout(gds_file, False)
layout = view.active_cellview().layout()
top = view.active_cellview().cell
scale = layout.dbu * dbu_per_um


def box(x0, y0, x1, y1):
    return db.Box(round(x0 / scale), round(y0 / scale), round(x1 / scale), round(y1 / scale))


# Build the annotation layers in the top cell
macro_layer = layout.layer(1000, 0, "macros")
plate_layer = layout.layer(1001, 0, "label plates")
text_layer = layout.layer(1002, 0, "labels")
font = db.TextGenerator.default_generator()


def label(lines, x, y, layer, size=text_size):
    height = size / layout.dbu
    pitch = 1.4 * height
    for row, words in enumerate(lines):
        text = font.text(words, layout.dbu, size / font.dheight())
        bounds = text.bbox()
        offset = db.Vector(round(x - bounds.center().x), round(y + (len(lines) / 2 - row - 0.5) * pitch - bounds.center().y))
        text.move(offset)
        top.shapes(layer).insert(text)
        top.shapes(plate_layer).insert(text.bbox().enlarged(round(0.4 * height), round(0.25 * height)))


for name, corners in macros:
    outline = box(*corners)
    frame = round(0.6 / layout.dbu)
    top.shapes(macro_layer).insert(db.Region(outline) - db.Region(outline.enlarged(-frame, -frame)))
    label(macro_label(name), outline.center().x, outline.center().y, text_layer, macro_text_size)

# Give each bin of the die to the unit with the most named cells in it, and outline each
# unit's bins
step = round(bin_size * dbu_per_um)
votes = defaultdict(Counter)
for unit, points in cells.items():
    for x, y in points:
        votes[(x - die[0]) // step, (y - die[1]) // step][unit] += 1
regions = defaultdict(db.Region)
for (column, row), counts in votes.items():
    unit, count = counts.most_common(1)[0]
    if count >= 3 and len(cells[unit]) >= smallest_unit:
        x0, y0 = die[0] + column * step, die[1] + row * step
        regions[unit].insert(box(x0, y0, x0 + step, y0 + step))
outline_layers = []
label_layers = []
for number, (unit, region) in enumerate(sorted(regions.items())):
    colour = unit_colours[number % len(unit_colours)]
    closing = round(step / scale)
    closed = region.merged().sized(closing).sized(-closing)
    shapes = sorted(closed.each_merged(), key=lambda polygon: -polygon.area())
    kept = db.Region([polygon for polygon in shapes if polygon.area() >= 0.25 * shapes[0].area()])
    inner = kept.sized(-round(0.8 / layout.dbu))
    top.shapes(layout.layer(1010 + number, 0)).insert(inner - inner.sized(-round(0.6 / layout.dbu)))
    outline_layers.append((1010 + number, colour))
    centre = shapes[0].bbox().center()
    label([unit_label(unit)], centre.x, centre.y, layout.layer(1030 + number, 0))
    label_layers.append((1030 + number, colour))
    print(f"image: {unit_label(unit)}, {kept.count()} regions, {len(cells[unit])} cells")

# Draw the wiring pale and the floorplan over it
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.clear_layers()
for number, colour in metals.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = node.frame_color = colour
    node.dither_pattern = 1 if number == 90 else 0
    node.transparent = number == 90
    view.insert_layer(view.end_layers(), node)
for number, colour in [(1000, outline_colour), *outline_layers, (1001, 0xffffff), (1002, outline_colour), *label_layers]:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 690)
print(f"image: wrote {png_file} with {len(macros)} macros and {len(regions)} units")
