# Routed layout picture

# Run as: klayout -zz -r flow/layout_routed.py -rd gds=FILE.gds -rd out=FILE.png
import pya

# Read the layout
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# Show M4 to M7
# The platform's layer map puts them on GDS layers 40, 50, 60 and 70.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
colors = {40: 0x20a020, 50: 0xd08020, 60: 0x2060d0, 70: 0xc02020}
for layer, color in colors.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
box = top.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.05))
width = 1800
height = int(width * box.height() / box.width() * 1.1) + 20
view.save_image(out, width, height)
print(f"picture: {out}, {width} x {height}")
