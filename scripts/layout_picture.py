# Layout picture for the README, drawn by KLayout from the final GDS
# klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd out=PNG [-rd width=PIXELS]
import pya

width = int(globals().get("width", 520))

# M2 to M4, drawn solid; the macros block these layers, so they show as open areas,
# while the straps above would cover the logic
styles = [
    (20, 0, 0xb0b0b0),
    (30, 0, 0x3a9a3a),
    (40, 0, 0x2f5fd0),
]

view = pya.LayoutView()
index = view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "-1")
view.set_config("cell-box-visible", "false")

view.clear_layers()
for layer, datatype, color in styles:
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (layer, datatype)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)

# The die sets the picture's aspect ratio
die = view.cellview(index).cell.dbbox()
height = int(round(width * die.height() / die.width()))
view.zoom_box(die)
view.save_image(out, width, height)
print("wrote %s (%d x %d)" % (out, width, height))
