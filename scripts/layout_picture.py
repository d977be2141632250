#!/usr/bin/env python3
# ==============================================================================
# layout_picture.py: PNG picture of a placed or routed DEF
# ==============================================================================

# Usage: $PYTHON_EXE scripts/layout_picture.py DEF PNG [WIDTH]
# Reads the DEF with the platform's technology, cell and macro LEFs and draws
# cell outlines, macros, pins and, where present, the wiring.

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "fakeram7_2048x39.lef"), os.path.join(platform, "fakeram_256x64.lef")]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell and macro outlines, or the metal layers when WIRES is set. Filler
# cells cover a routed core, so their outlines would hide the wiring.
colours = {"OUTLINE": 0x404040}
if os.environ.get("WIRES"):
    colours = {"M2": 0xff3030, "M3": 0x20a020, "M4": 0xe0a000, "M5": 0xa020c0,
               "M6": 0x00b0b0, "M7": 0x808000}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = properties.source_name if properties.source_name else properties.name
    colour = None
    for key, value in colours.items():
        if key in (name or "") or key in properties.source:
            colour = value
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 5 if "OUTLINE" not in properties.source else 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
height = width
view.save_image(picture, width, height)
print(f"wrote {picture}")
