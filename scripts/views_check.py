"""Agreement of the hand-off views"""
import argparse
import json
import re
import sys
from collections import defaultdict

import klayout.db as kdb

CORNERS = ("SS", "TT", "FF")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EDGES = ("south", "north", "east", "west")

parser = argparse.ArgumentParser()
parser.add_argument("views")
parser.add_argument("work")
parser.add_argument("layer_map")
args = parser.parse_args()
views = args.views
work = args.work
problems = []


def fail(text):
    problems.append(text)


def compare(name, ports, reference, directions=True):
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    for port in missing[:10]:
        fail(f"{name} lacks port {port}")
    for port in extra[:10]:
        fail(f"{name} has port {port}, which the netlist lacks")
    if len(missing) > 10 or len(extra) > 10:
        fail(f"{name}: {len(missing)} ports missing and {len(extra)} extra in all")
    turned = [port for port in set(ports) & set(reference) if directions and ports[port] != reference[port]]
    for port in sorted(turned)[:10]:
        fail(f"{name} gives {port} as {ports[port]}, the netlist as {reference[port]}")
    turned_text = f", {len(turned)} turned" if directions else ""
    print(f"views check: {name}, {len(ports)} ports, {len(missing)} missing, {len(extra)} extra{turned_text}")


# Read the netlist's ports
netlist = {}
for line in open(f"{work}/netlist.tsv"):
    kind, _, name, direction = line.split()
    netlist[name] = direction
print(f"views check: netlist, {len(netlist)} ports")

# Compare the timing models as OpenSTA reads them
lib_ports = defaultdict(dict)
lib_arcs = defaultdict(set)
for line in open(f"{work}/liberty.tsv"):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "port":
        lib_ports[fields[1]][fields[2]] = fields[3]
    else:
        lib_arcs[fields[1]].add(tuple(fields[2:]))
for corner in CORNERS:
    library = f"torus_ingress_{corner}"
    if library not in lib_ports:
        fail(f"OpenSTA read no library {library}")
        continue
    supplies = {name for name in lib_ports[library] if name in SUPPLIES}
    if supplies != set(SUPPLIES):
        fail(f"Liberty {corner} (OpenSTA) has supply pins {sorted(supplies)}, not VDD and VSS")
    signals = {name: direction for name, direction in lib_ports[library].items() if name not in SUPPLIES}
    compare(f"Liberty {corner} (OpenSTA)", signals, netlist)

# Compare the arcs of the three corners
every_arc = set().union(*lib_arcs.values()) if lib_arcs else set()
for corner in CORNERS:
    arcs = lib_arcs.get(f"torus_ingress_{corner}", set())
    lacking = sorted(every_arc - arcs)
    for arc in lacking[:10]:
        fail(f"Liberty {corner} lacks the arc {arc[0]} -> {arc[1]} ({arc[2]}) that another corner has")
    if len(lacking) > 10:
        fail(f"Liberty {corner} lacks {len(lacking)} arcs in all")
    print(f"views check: Liberty {corner}, {len(arcs)} arcs, {len(lacking)} lacking")
with_arcs = {pin for arc in every_arc for pin in arc[:2]}
print(f"views check: {len(set(netlist) - with_arcs)} ports have no arc in any corner")

# Compare the timing models as Yosys reads them
for corner in CORNERS:
    module = json.load(open(f"{work}/yosys_{corner}.json"))["modules"].get("torus_ingress")
    if module is None:
        fail(f"Yosys read no module torus_ingress from the {corner} Liberty")
        continue
    ports = {}
    supplies = set()
    for name, port in module["ports"].items():
        if name in SUPPLIES:
            supplies.add(name)
            continue
        net = module["netnames"][name]
        bits = port["bits"]
        if len(bits) == 1 and name in netlist:
            ports[name] = port["direction"]
            continue
        offset = net.get("offset", 0)
        for index in range(len(bits)):
            bit = offset + (len(bits) - 1 - index if net.get("upto") else index)
            ports[f"{name}[{bit}]"] = port["direction"]
    compare(f"Liberty {corner} (Yosys)", ports, netlist)
    if supplies != set(SUPPLIES):
        fail(f"Liberty {corner} (Yosys) has supply pins {sorted(supplies)}, not VDD and VSS")

# Compare the abstract
lef_signal = {}
lef_rects = defaultdict(list)
obstructions = defaultdict(list)
size = None
for line in open(f"{work}/lef.tsv"):
    fields = line.split()
    if fields[0] == "size":
        size = tuple(float(value) for value in fields[1:])
    elif fields[0] == "pin":
        name, io, use, layer = fields[1:5]
        rect = tuple(float(value) for value in fields[5:])
        lef_rects[name].append((layer, rect))
        if name in SUPPLIES:
            if use != SUPPLIES[name] or layer != "M7":
                fail(f"LEF gives {name} as {use} on {layer}, not {SUPPLIES[name]} on M7")
        else:
            lef_signal[name] = io.lower()
    else:
        obstructions[fields[1]].append(tuple(float(value) for value in fields[2:]))
compare("LEF", lef_signal, netlist)
for supply in SUPPLIES:
    if supply not in lef_rects:
        fail(f"LEF lacks the supply pin {supply}")


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > 1e-4 and \
        min(first[3], second[3]) - max(first[1], second[1]) > 1e-4


# Check that the supply straps are free on M7
covered = 0
straps = 0
for supply in SUPPLIES:
    for layer, rect in lef_rects.get(supply, []):
        straps += 1
        if any(overlap(rect, cover) for cover in obstructions.get(layer, [])):
            covered += 1
if covered:
    fail(f"LEF covers {covered} of {straps} supply straps with an obstruction")
print(f"views check: LEF, {straps} supply straps on M7, {covered} covered, outline {size[0]} x {size[1]} um")


# Find each pin's edge and offset in the abstract
def edge_of(rect):
    if abs(rect[1]) < 1e-4:
        return "south", (rect[0] + rect[2]) / 2
    if abs(rect[3] - size[1]) < 1e-4:
        return "north", (rect[0] + rect[2]) / 2
    if abs(rect[2] - size[0]) < 1e-4:
        return "east", (rect[1] + rect[3]) / 2
    if abs(rect[0]) < 1e-4:
        return "west", (rect[1] + rect[3]) / 2
    return None, None


# Compare the pin order with the abstract
order = {}
sequence = defaultdict(list)
for line in open(f"{views}/torus_ingress_pins.txt"):
    if line.startswith("#") or not line.strip():
        continue
    name, edge, layer, offset = line.split()
    order[name] = (edge, layer, float(offset))
    sequence[edge].append(name)
compare("pin order", {name: None for name in order}, netlist, directions=False)
moved = 0
for name, (edge, layer, offset) in order.items():
    if name not in lef_rects:
        continue
    lef_layer, rect = lef_rects[name][0]
    lef_edge, lef_offset = edge_of(rect)
    if len(lef_rects[name]) != 1 or (lef_edge, lef_layer) != (edge, layer) or abs(lef_offset - offset) > 0.0015:
        moved += 1
        if moved <= 10:
            fail(f"pin order puts {name} at {edge} {layer} {offset}, the LEF at {lef_edge} {lef_layer} {lef_offset:.3f}")
for edge, names in sequence.items():
    offsets = [order[name][2] for name in names]
    if offsets != sorted(offsets):
        fail(f"pin order lists the {edge} pins out of their order along the edge")
print("views check: pin order, " + ", ".join(f"{len(sequence[edge])} {edge}" for edge in EDGES) + f", {moved} apart from the LEF")

# Compare the pin order with the floorplan's
intended = defaultdict(list)
for line in open(f"{work}/floorplan_order.txt"):
    edge, name = line.split()
    intended[edge].append(name)
for edge in EDGES:
    if intended[edge] != sequence[edge]:
        first = next((index for index, pair in enumerate(zip(intended[edge], sequence[edge])) if pair[0] != pair[1]),
                     min(len(intended[edge]), len(sequence[edge])))
        fail(f"pin order on the {edge} edge departs from flow/pin_order.tcl at pin {first}")
print("views check: pin order against flow/pin_order.tcl compared")

# Compare the parasitics' ports
for corner in CORNERS:
    ports = {}
    names = {}
    section = None
    with open(f"{views}/torus_ingress_{corner}.spef") as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                break
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            fields = line.split()
            if not fields:
                continue
            if section == "map" and fields[0].startswith("*") and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif section == "ports" and len(fields) >= 2:
                name = names.get(fields[0], fields[0]).replace("\\", "")
                ports[name] = {"I": "input", "O": "output", "B": "bidirect"}.get(fields[1], fields[1])
    compare(f"SPEF {corner}", ports, netlist)

# Compare the layout
layers = {}
text = open(args.layer_map).read()
for name, number, datatype in re.findall(r"'(\w+)\.LABEL : (\d+)/(\d+)'", text):
    layers[(int(number), int(datatype))] = name
layout = kdb.Layout()
layout.read(f"{views}/torus_ingress.gds")
tops = layout.top_cells()
if [cell.name for cell in tops] != ["torus_ingress"]:
    fail(f"GDS top cells are {[cell.name for cell in tops]}, not torus_ingress alone")
top = layout.cell("torus_ingress")
box = top.dbbox()
if size and (abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - size[0]) > 1e-3 or abs(box.top - size[1]) > 1e-3):
    fail(f"GDS outline {box} differs from the LEF's {size[0]} x {size[1]}")
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    layer = layers.get((info.layer, info.datatype))
    if layer is None:
        continue
    for shape in top.shapes(index).each(kdb.Shapes.STexts):
        text = shape.dtext
        labels.setdefault(text.string, []).append((layer, text.x, text.y))
compare("GDS labels", {name: None for name in labels if name not in SUPPLIES}, netlist, directions=False)
stray = 0
for name, places in labels.items():
    for layer, x, y in places:
        inside = any(lef_layer == layer and rect[0] - 1e-4 <= x <= rect[2] + 1e-4 and rect[1] - 1e-4 <= y <= rect[3] + 1e-4
                     for lef_layer, rect in lef_rects.get(name, []))
        if not inside:
            stray += 1
            if stray <= 10:
                fail(f"GDS label {name} on {layer} at ({x:.3f}, {y:.3f}) lies on no LEF pin of that name")
for supply in SUPPLIES:
    if supply not in labels:
        fail(f"GDS has no label {supply}")
print(f"views check: GDS, {len(labels)} labels, {stray} off their LEF pin, outline {box.width()} x {box.height()} um")

# Give the verdict
for problem in problems:
    print(f"VIEWS CHECK FAIL: {problem}")
if problems:
    sys.exit(1)
print("views check: every comparison agrees")
