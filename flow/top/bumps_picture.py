# Picture of the top's M8 and M9 supply straps and its bumps, drawn from the
# DEF's special nets and the bump stage's table, VDD in red and VSS in blue.
# klayout -zz -r flow/top/bumps_picture.py -rd def_file=F -rd bumps=T -rd out_file=P

import math
import re

import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bumps")
colours = {"VDD": 0xd03030, "VSS": 0x3050d0}
layers = {}
for order, (kind, net) in enumerate((k, n) for k in ("M8", "M9", "bump") for n in ("VDD", "VSS")):
    layers[kind, net] = layout.layer(order + 1, 0)

units = 1000
net = None
in_special = False
segment = re.compile(r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
with open(def_file) as stream:
    for line in stream:
        line = line.strip()
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        elif in_special and line.startswith("- "):
            net = line.split()[1]
        elif in_special and net in colours:
            match = segment.search(line)
            if not match:
                continue
            layer, width, x1, y1, x2, y2 = match.groups()
            x1, y1, width = int(x1), int(y1), int(width)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = width // 2
            box = db.Box(min(x1, x2) - half if x1 == x2 else min(x1, x2), min(y1, y2) - half if y1 == y2 else min(y1, y2),
                         max(x1, x2) + half if x1 == x2 else max(x1, x2), max(y1, y2) + half if y1 == y2 else max(y1, y2))
            scale = 1000 / units
            top.shapes(layers[layer, net]).insert(box.transformed(db.ICplxTrans(scale)))

with open(bumps) as stream:
    next(stream)
    for line in stream:
        rail, x, y, _ = line.rstrip("\n").split("\t")
        centre_x, centre_y = float(x) * 1000, float(y) * 1000
        points = [db.Point(int(centre_x + 8000 * math.cos(step * math.pi / 24)),
                           int(centre_y + 8000 * math.sin(step * math.pi / 24))) for step in range(48)]
        top.shapes(layers["bump", rail]).insert(db.Polygon(points))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview().cell = top
for (kind, net), layer_index in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layer_index + 1}/0@{index + 1}"
    info = layout.get_info(layer_index)
    node.source_layer, node.source_datatype = info.layer, info.datatype
    node.fill_color = colours[net]
    node.frame_color = colours[net]
    node.dither_pattern = {"M8": 2, "M9": 1, "bump": 0}[kind]
    if kind == "bump":
        node.fill_color = 0xffffff
        node.dither_pattern = 1
        node.width = 3
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(out_file, 1600, 840)
