# Layout picture
#
# klayout -zz -rd boxes=BOXES.txt -rd png=OUT.png -r scripts/layout_picture.py

import pya

COLOURS = {
    "die": 0x000000,
    "blockage": 0xf0c0c0,
    "physical": 0xd8d8d8,
    "logic": 0x6f9fd8,
    "buffer": 0x9fd87f,
    "clock": 0xe0a000,
    "flop": 0x2a4f8f,
    "macro": 0x808080,
    "pin": 0xd00000,
    "eco": 0xe000e0,
}

# Read the boxes into one layer a kind
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(COLOURS)}
counts = dict.fromkeys(COLOURS, 0)
with open(boxes) as source:  # noqa: F821 (set by klayout -rd)
    for line in source:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (int(number) for number in numbers)
        scale = 1000 / 1000
        shape = pya.Box(int(x0 * scale), int(y0 * scale), int(x1 * scale), int(y1 * scale))
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.Path([shape.p1, pya.Point(shape.left, shape.top), shape.p2,
                                                      pya.Point(shape.right, shape.bottom), shape.p1], 200))
        else:
            top.shapes(layers[kind]).insert(shape)
        counts[kind] += 1
print("picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))

# Draw each kind filled in its colour, macros and the die on top
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for kind in ["physical", "blockage", "logic", "buffer", "clock", "flop", "macro", "pin", "eco", "die"]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(COLOURS).index(kind)}/0@{index + 1}"
    properties.fill_color = COLOURS[kind]
    properties.frame_color = COLOURS[kind] if kind not in ("macro", "blockage") else 0x000000
    properties.dither_pattern = 0 if kind != "blockage" else 5
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# Write about 900 pixels across
view.save_image(png, 900, 660)  # noqa: F821
print(f"picture: wrote {png}")  # noqa: F821
