# Picture of a routed layout, for the run records
# klayout -zz -r scripts/layout_picture.py -rd gds=LAYOUT.gds -rd out=PICTURE.png [-rd width=880] [-rd height=600]
# The picture keeps the layout's aspect ratio and fills the box of width by height pixels.
# Draws the metal and via layers of the kit's GDS map (M1 to M9, V1 to V8) with the viewer's default colours, the
# whole cell in view, cells shown to the bottom of the hierarchy; wells, diffusion, boundaries and text stay hidden.
# It fails on a missing GDS, a GDS without a single top cell, or a picture that was not written.
import os
import sys

import pya


def fail(message):
    # the viewer drops a string given to sys.exit and ends with status 0
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


gds = globals().get("gds")
out = globals().get("out")
box_width = int(globals().get("width", "880"))
box_height = int(globals().get("height", "600"))
if not gds or not out:
    fail("give -rd gds=... and -rd out=...")
if not os.path.isfile(gds):
    fail(f"no file {gds}")

view = pya.LayoutView()
view.load_layout(gds, True)
layout = view.cellview(0).layout()
if layout.top_cell() is None:
    fail(f"{gds} has no single top cell")
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
shown = {19, 20, 30, 40, 50, 60, 70, 80, 90, 21, 25, 35, 45, 55, 65, 75, 85}
it = view.begin_layers()
while not it.at_end():
    node = it.current().dup()
    node.visible = node.source_datatype == 0 and node.source_layer in shown
    view.set_layer_properties(it, node)
    it.next()
view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
scale = min(box_width / box.width(), box_height / box.height())
width = max(1, round(box.width() * scale))
height = max(1, round(box.height() * scale))
view.save_image(out, width, height)
if not os.path.isfile(out) or os.path.getsize(out) == 0:
    fail(f"{out} was not written")
print(f"layout_picture: wrote {out} ({width} x {height}) from {gds}")
