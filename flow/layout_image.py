import pya

# LAYOUT
# gds, lyp and image come from the command line (klayout -rd).
view = pya.LayoutView()
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
if layout.top_cell() is None:
    raise SystemExit(f"layout_image.py: {gds} has no top cell")
view.load_layer_props(lyp)

# Routing and the upper grid only. The cells' own layers fill the picture
# with noise at this scale.
shown = {"M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"}
node = view.begin_layers()
while not node.at_end():
    words = node.current().name.split()
    node.current().visible = len(words) >= 5 and words[3] in shown and words[4] == "drawing"
    node.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 520)
