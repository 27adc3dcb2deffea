# -----------------------------------------------------------------------------
# gds_image.py
# Picture of a whole GDS, every level of hierarchy shown
# -----------------------------------------------------------------------------
# klayout -zz -r gds_image.py -rd gds=FILE -rd image=PNG [-rd width=1600]
#   [-rd top_metal=5] [-rd window=X0,Y0,X1,Y1]
# Each metal from M1 up to top_metal gets its own colour; cells' contents
# are drawn to the bottom of the hierarchy, so that a partition's cells
# show. The default stops at M5, since the supply straps of M6 to M9 cover
# the whole top.

import pya

width = int(globals().get("width", "1600"))
top_metal = int(globals().get("top_metal", "5"))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 64
view.min_hier_levels = 0

# ASAP7 GDS layers of the metals and their colours, bottom up
metals = [(15, "#9fb7d9"), (20, "#4f7fc0"), (30, "#60b060"), (40, "#c0a040"),
          (50, "#e08040"), (60, "#c04060"), (70, "#8050c0"), (80, "#505050"),
          (90, "#a0a0a0")]
view.clear_layers()
layout = view.cellview(0).layout()
for layer, colour in metals[:top_metal]:
    index = layout.find_layer(layer, 0)
    if index is None:
        continue
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@1" % layer
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

if "window" in globals():
    x0, y0, x1, y1 = [float(value) for value in window.split(",")]
    box = pya.DBox(x0, y0, x1, y1)
    view.zoom_box(box)
else:
    view.zoom_fit()
    box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(image, width, height)
print("gds_image.py: wrote %s (%d x %d)" % (image, width, height))
