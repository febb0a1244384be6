# ---------------------------------------------------------------------------
# placement_image.py  PNG picture of a placed DEF
# ---------------------------------------------------------------------------

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.produce_routing_blockages = True

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
die = top.dbbox()

# The die's own outline would cover the cells, so it goes before flattening.
outline = layout.find_layer("OUTLINE")
top.shapes(outline).clear()
top.flatten(True)

# Cells, macro blockages, keep-out and pins
styles = [
    ("OUTLINE",       0x4060a0, 0xc8d4ec, 0),
    ("M4.BLK",        0xa02020, 0xe08080, 0),
    ("PLACEMENT_BLK", 0xc08000, 0xf0d080, 9),
    ("M4.PIN",        0x106030, 0x106030, 0),
    ("M5.PIN",        0x106030, 0x106030, 0),
    ("M6.PIN",        0x106030, 0x106030, 0),
]

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
for name, frame, fill, pattern in styles:
    index = layout.find_layer(name)
    if index is None:
        continue
    node = lay.LayerProperties()
    node.source = f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.max_hier()
width = 1600
height = round(width * die.height() / die.width())
view.save_image_with_options(png_file, width, height, 0, 0, 0, die, False)
