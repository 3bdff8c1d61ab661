# Picture of a routed layout, for the run records
# klayout -zz -r scripts/layout_picture.py -rd gds=LAYOUT.gds -rd out=PICTURE.png [-rd width=880] [-rd height=600]
#   [-rd lefs="MACRO.lef ..."]
# The picture keeps the layout's aspect ratio and fills the box of width by height pixels.
# Draws the metal and via layers of the kit's GDS map (M1 to M9, V1 to V8) with the viewer's default colours, the
# whole cell in view, cells shown to the bottom of the hierarchy; wells, diffusion, boundaries and text stay hidden.
# Each macro's name is written inside its outline, which comes from the macro's LEF view (by default the kit's
# LEF/NAME.lef).
# It fails on a missing GDS, a GDS without a single top cell, a macro without a view, or a picture that was not
# written.
import os
import sys

import pya


def fail(message):
    # the viewer drops a string given to sys.exit and ends with status 0
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def macro_size(name, views):
    for path in views:
        if not os.path.isfile(path):
            continue
        inside = False
        for line in open(path):
            words = line.split()
            if words[:2] == ["MACRO", name]:
                inside = True
            elif inside and words[:1] == ["SIZE"] and len(words) >= 4:
                return float(words[1]), float(words[3])
            elif inside and words[:2] == ["END", name]:
                break
    return None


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

# names of the macros
# The kit's SRAM views are abstracts, so the merged GDS holds empty cells for them. The viewer would mark such a
# cell with its name centred on the cell's origin, which lies on the macro's edge and often on the layout's, where
# the picture cuts the name off. Hide those marks and write each name on a dark plate centred in the macro's outline.
view.set_config("ghost-cells-visible", "false")
kit_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
macros = [cell for cell in layout.each_cell() if cell.is_empty() and cell.parent_cells() > 0]
plates = layout.layer(pya.LayerInfo(1000, 0, "macro name plates"))
labels = layout.layer(pya.LayerInfo(1001, 0, "macro names"))
glyphs = pya.TextGenerator.default_generator()
sizes = {}
placed = 0
if macros:
    views = globals().get("lefs", "").split() or [os.path.join(kit_lef, f"{cell.name}.lef") for cell in macros]
    iterator = layout.top_cell().begin_instances_rec()
    iterator.targets = [cell.cell_index() for cell in macros]
    while not iterator.at_end():
        cell = iterator.inst_cell()
        if cell.name not in sizes:
            sizes[cell.name] = macro_size(cell.name, views)
            if sizes[cell.name] is None:
                fail(f"no LEF view gives the size of macro {cell.name} (looked in {' '.join(views)})")
        size_x, size_y = sizes[cell.name]
        outline = (iterator.dtrans() * iterator.inst_dtrans()) * pya.DBox(0, 0, size_x, size_y)

        # run the name along the macro's longer side, over at most 70% of it and a quarter of the shorter
        # The viewer's font has capitals only.
        upright = outline.height() > outline.width()
        along, across = (outline.height(), outline.width()) if upright else (outline.width(), outline.height())
        plain = glyphs.text(cell.name, layout.dbu).bbox()
        magnification = min(0.7 * along / (plain.width() * layout.dbu), across / 4 / (plain.height() * layout.dbu))
        text = glyphs.text(cell.name, layout.dbu, magnification)
        margin = round(0.2 * text.bbox().height())
        plate = pya.Region(text.bbox().enlarged(margin, margin))
        centre = pya.Vector(round(outline.center().x / layout.dbu), round(outline.center().y / layout.dbu))
        place = pya.ICplxTrans(1.0, 90 if upright else 0, False, centre) * pya.ICplxTrans(-text.bbox().center())
        layout.top_cell().shapes(plates).insert(plate.transformed(place))
        layout.top_cell().shapes(labels).insert(text.transformed(place))
        placed += 1
        iterator.next()

    # draw the plates and names over the metal, last in the list, which the viewer draws on top
    for source, colour in (("1000/0@1", 0x000000), ("1001/0@1", 0xffffff)):
        node = pya.LayerPropertiesNode()
        node.source = source
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    print(f"layout_picture: {placed} names of {', '.join(sorted(sizes))} written inside their outlines")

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
