# ==============================================================================
# layout_image.py: placement picture from layout_image.tcl shapes
# ==============================================================================

# Run as klayout -zz -rd shapes=FILE -rd png=FILE -r layout_image.py. Cells are coloured by
# unit: the first two levels of their instance path, generate indices dropped, with units of
# under 1% of the cells folded into their parent or into "other".

import re

import pya

COLORS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
          0xbcbd22, 0x7f7f7f, 0x393b79, 0x637939, 0xad494a, 0x6b6ecf]

die = None
macros = []
pins = []
cells = []
with open(shapes) as handle:
    for line in handle:
        kind, name, x0, y0, x1, y1 = line.split()
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "die":
            die = box
        elif kind == "macro":
            macros.append(box)
        elif kind == "pin":
            pins.append(box)
        else:
            path = [re.sub(r"\[[0-9]+\]", "", part) for part in name.split("/")[:2]]
            cells.append(("/".join(path) if name != "-" else "top", box))

counts = {}
for unit, _ in cells:
    counts[unit] = counts.get(unit, 0) + 1
units = {}
for unit in counts:
    name = unit
    while counts.get(name, 0) < 0.01 * len(cells) and "/" in name:
        name = name.rsplit("/", 1)[0]
    units[unit] = name if counts.get(name, 0) >= 0.01 * len(cells) else "other"


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("vsu")
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)


def add_layer(number, name, color, shapes_list, pattern=0):
    layer = layout.layer(number, 0, name)
    for box in shapes_list:
        top.shapes(layer).insert(box)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.name = name
    properties.fill_color = properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)


add_layer(1, "die", 0x000000, [die], 1)
add_layer(2, "macro", 0x505050, macros)
legend = sorted(set(units.values()))
for number, unit in enumerate(legend):
    boxes = [box for name, box in cells if units[name] == unit]
    add_layer(10 + number, unit, COLORS[number % len(COLORS)], boxes)
add_layer(3, "pin", 0xd00000, [box.enlarged(600, 600) for box in pins])

view.select_cell(top.cell_index(), index)
view.max_hier()
view.zoom_fit()
width = 800
view.save_image(png, width, int(width * die.height() / die.width()))
for number, unit in enumerate(legend):
    print(f"{COLORS[number % len(COLORS)]:06x} {unit} {sum(1 for name, _ in cells if units[name] == unit)}")
