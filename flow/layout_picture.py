# Layout picture

# Run as: klayout -zz -r flow/layout_picture.py -rd boxes=FILE -rd out=FILE.png
import re
import pya

# Read the instance boxes
records = []
with open(boxes) as file:
    for line in file:
        master, *numbers = line.split()
        records.append((master, [float(number) for number in numbers]))
die = next(numbers for master, numbers in records if master == "die")

# Sort the instances into groups by master
groups = [
    ("sram", re.compile(r"^fakeregfile"), 0x3060c0),
    ("flop", re.compile(r"^(SDF|DFF)"), 0xd04040),
    ("clock gate", re.compile(r"^ICG"), 0xff00ff),
    ("buffer", re.compile(r"^(BUF|INV)"), 0x40a040),
    ("tap", re.compile(r"^(TAP|FILL|DECAP)"), 0xc0c0c0),
    ("logic", re.compile(r"."), 0xe0a020),
]
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
layers = {name: picture.layer(index + 1, 0) for index, (name, _, _) in enumerate(groups)}
counts = {name: 0 for name, _, _ in groups}
for master, numbers in records:
    if master == "die":
        continue
    for name, pattern, _ in groups:
        if pattern.search(master):
            canvas.shapes(layers[name]).insert(pya.DBox(*numbers))
            counts[name] += 1
            break

# Outline of the die
outline = picture.layer(100, 0)
canvas.shapes(outline).insert(pya.DBox(*die))

# Render the groups, SRAMs on top
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.clear_layers()
order = ["sram", "clock gate", "flop", "buffer", "logic", "tap"]
for name in order:
    colour = next(c for n, _, c in groups if n == name)
    number = [n for n, _, _ in groups].index(name) + 1
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = "100/0@1"
node.frame_color = 0x000000
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

# Write the picture
width = int(globals().get("width", 2400))
height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 20
view.save_image(out, width, height)
print("groups: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
print(f"wrote {out} ({width} x {height})")
