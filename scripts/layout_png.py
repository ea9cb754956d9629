"""Draws a small PNG of a GDS for the run records (klayout -zz -r, with -rd gds=, -rd png=, -rd size=)."""
import pya

gds = globals().get("gds")
png = globals().get("png")
size = int(globals().get("size", "640"))
if not gds or not png:
    raise SystemExit("layout_png: give -rd gds=FILE -rd png=FILE")

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props("/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyp")
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-color", "#808080")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# the power straps on M5, M6, M8 and M9 cover the floorplan, so the signal
# layers M2 to M4, M7 and the die area are drawn
shown = {20, 30, 40, 70, 235}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    number = node.source_layer
    datatype = node.source_datatype
    node.visible = number in shown and datatype == 0
    view.set_layer_properties(iterator, node)
    iterator.next()
view.zoom_fit()
view.save_image(png, size, size)
print(f"layout_png: {png} written from {gds}")
