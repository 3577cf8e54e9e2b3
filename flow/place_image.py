import pya

# SHAPES
# One line per shape, "kind x_low y_low x_high y_high" in database units.
colors = {
    "cell": (0x6f94c8, 0x6f94c8, 0),
    "macro": (0x707070, 0x202020, 0),
    "blockage": (0xe0a000, 0xe0a000, 5),
    "pin": (0x109010, 0x109010, 0),
    "die": (0xffffff, 0x000000, 1),
}
design = pya.Layout()
design.dbu = 0.001
top = design.create_cell("placed")
layers = {kind: design.layer(number, 0) for number, kind in enumerate(colors, 1)}
with open(boxes) as source:
    for line in source:
        kind, *corners = line.split()
        if kind not in layers or len(corners) != 4:
            raise SystemExit(f"place_image.py: cannot read '{line.strip()}' in {boxes}")
        box = pya.Box(*map(int, corners))
        top.shapes(layers[kind]).insert(box.enlarged(400) if kind == "pin" else box)
if top.shapes(layers["macro"]).is_empty():
    raise SystemExit(f"place_image.py: no macro in {boxes}")

# PICTURE
view = pya.LayoutView()
view.show_layout(design, False)
view.clear_layers()
for kind in ["die", "cell", "blockage", "macro", "pin"]:
    fill, frame, pattern = colors[kind]
    layer = pya.LayerPropertiesNode()
    layer.source = f"{list(colors).index(kind) + 1}/0"
    layer.fill_color = fill
    layer.frame_color = frame
    layer.dither_pattern = pattern
    view.insert_layer(view.end_layers(), layer)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 520)
