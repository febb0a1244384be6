# ---------------------------------------------------------------------------
# layout_image.py  Small PNG picture of the final GDS
# ---------------------------------------------------------------------------

import pya

# gds and png come from klayout's -rd options.
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
die = top.dbbox()

# Routing layers from M3 up, each drawn over the one below. The M2 rails on
# every row would hide the rest.
styles = [
    ((30, 0), 0x40a060),
    ((40, 0), 0xc05050),
    ((50, 0), 0xc0a030),
    ((60, 0), 0x9050b0),
    ((70, 0), 0x30a0b0),
]

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
for (layer, datatype), colour in styles:
    node = pya.LayerProperties()
    node.source = f"{layer}/{datatype}"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
width = 960
height = round(width * die.height() / die.width())
view.save_image_with_options(png, width, height, 0, 0, 0, die, False)
