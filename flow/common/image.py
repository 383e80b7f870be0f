# Picture of a placed or routed DEF as PNG, with macros, standard cells and pins drawn as boxes (row fill left out):
# klayout -zz -r flow/common/image.py -rd def=X.def -rd png=X.png -rd lefs="A.lef B.lef"
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1
source = pya.Layout()
source.read(globals()["def"], options)
top = source.top_cell()

# One layer for each kind of object
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("slice")
kinds = {
    "die": (picture.layer(1, 0), 0xffffff, 0x000000),
    "cells": (picture.layer(2, 0), 0x3060c0, 0x3060c0),
    "taps": (picture.layer(3, 0), 0xa0a0a0, 0xa0a0a0),
    "macros": (picture.layer(4, 0), 0xe08030, 0x803000),
}
canvas.shapes(kinds["die"][0]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name.startswith("FILLER"):
        continue
    if name.startswith("fake"):
        kind = "macros"
    elif name.startswith("TAPCELL"):
        kind = "taps"
    else:
        kind = "cells"
    canvas.shapes(kinds[kind][0]).insert(instance.bbox())

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
for kind, (layer, fill, frame) in kinds.items():
    info = picture.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png, 2100, 1040)
