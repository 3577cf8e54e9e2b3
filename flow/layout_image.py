import sys

import klayout.db as db
import klayout.lay as lay

# The routed block as integration sees it: standard cells in grey, clock
# cells in green, the clock root enlarged in red, macros in blue and pins as
# enlarged marks on the die edge. Wires and the supply mesh are left out.
shapes_file, image_file = sys.argv[1], sys.argv[2]

# SHAPES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
style = {
    "DIE": (0, 0x000000, 0x000000, 1, 0.0),
    "CELL": (1, 0xb8b8b8, 0xb8b8b8, 0, 0.0),
    "CLOCK": (2, 0x20a040, 0x20a040, 0, 0.6),
    "MACRO": (3, 0x7090d0, 0x304880, 0, 0.0),
    "PIN": (4, 0xe0a000, 0xe0a000, 0, 1.2),
    "ROOT": (5, 0xd02020, 0xd02020, 0, 3.0),
    "HOLD": (6, 0xe03030, 0xe03030, 0, 0.2),
}
layers = {kind: layout.layer(number, 0) for kind, (number, *_rest) in style.items()}

counts = dict.fromkeys(style, 0)
with open(shapes_file) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in style:
            raise SystemExit(f"layout_image.py: cannot read '{line.strip()}'")
        kind = fields[0]
        x0, y0, x1, y1 = map(float, fields[1:])
        grow = style[kind][4]
        box = db.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow)
        if kind == "DIE":
            top.shapes(layers[kind]).insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                                                     db.DPoint(box.right, box.bottom), box.p1], 0.6))
        else:
            top.shapes(layers[kind]).insert(box)
        counts[kind] += 1

for kind in ("DIE", "CELL", "MACRO", "PIN", "ROOT"):
    if counts[kind] == 0:
        raise SystemExit(f"layout_image.py: no {kind} shape in {shapes_file}")

# VIEW
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind in ("CELL", "MACRO", "CLOCK", "HOLD", "PIN", "ROOT", "DIE"):
    number, fill, frame, dither, _grow = style[kind]
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1000, 520)
print(" ".join(f"{kind.lower()} {count}" for kind, count in counts.items()))
