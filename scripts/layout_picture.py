# Picture of a routed layout
import pya

# metal layers of the platform's map
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}

view = pya.LayoutView()
view.load_layout(gds_file, 0)
view.max_hier()
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in shown
view.zoom_fit()
view.save_image(out_file, int(width), int(height))
print(f"picture: wrote {out_file}")
