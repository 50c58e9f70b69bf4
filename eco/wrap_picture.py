# Placement picture of the patched revision

# Run as: klayout -zz -r eco/wrap_picture.py -rd boxes=FILE -rd out=FILE.png
import pya

# Read the boxes
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
colours = {"patch": 0x000000, "macro": 0x3060c0, "logic": 0xe8c890, "die": 0x000000}
layers = {name: picture.layer(index + 1, 0) for index, name in enumerate(colours)}
with open(boxes) as file:
    for line in file:
        group, *numbers = line.split()
        canvas.shapes(layers[group]).insert(pya.DBox(*[float(number) for number in numbers]))
        if group == "die":
            die = [float(number) for number in numbers]

# Render the patch on top, the die as an outline
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.clear_layers()
for index, name in enumerate(colours):
    node = pya.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.frame_color = colours[name]
    node.fill_color = colours[name]
    node.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

# Write the picture
width = 2400
height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 20
view.save_image(out, width, height)
print(f"wrote {out} ({width} x {height})")
