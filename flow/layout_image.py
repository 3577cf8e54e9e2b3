import pya

# LAYOUT
# gds and image come from the command line (klayout -rd).
view = pya.LayoutView()
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
if layout.top_cell() is None:
    raise SystemExit(f"layout_image.py: {gds} has no top cell")

# LAYERS
# Signal routing in colour, the supply mesh as outlines only, so that the
# wiring under it stays visible. GDS numbers are the kit's.
shown = [
    (20, 0xc8a0e0, 1),     # M2
    (30, 0x70b0f0, 1),     # M3
    (40, 0x60c080, 1),     # M4
    (50, 0xe0b040, 1),     # M5
    (60, 0xe07050, 1),     # M6
    (70, 0x9050c0, 0),     # M7
    (80, 0x404040, 1),     # M8
    (90, 0x202020, 1),     # M9
]
view.clear_layers()
for number, color, pattern in shown:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if number >= 80 else pattern
    node.transparent = number >= 80
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 520)
