# Picture of the final GDS, run as klayout -zz -rd gds=... -rd png=... -rd layers=...
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Fill and the cells' inner layers hide the routing at this scale
for layer in view.each_layer():
    if layer.source_layer not in (8, 10, 30, 50, 67, 126):
        layer.visible = False
view.zoom_fit()
view.save_image(png, 1400, 900)
