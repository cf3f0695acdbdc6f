import collections
import os
import re

import pya

# cell colours by unit, in legend order
UNITS = {
    "vbs_top": [
        ("ingest", 0x1f77b4),
        ("register file and settings", 0x9467bd),
        ("feeder, even pair", 0xff7f0e),
        ("feeder, odd pair", 0xa65628),
        ("result stages", 0x17becf),
        ("collector", 0x2ca02c),
        ("clock tree buffers", 0x000000),
        ("hold buffers", 0xd62728),
        ("repair and port buffers", 0xf781bf),
        ("unassigned", 0x999999),
    ],
    "vbs_tile": [
        ("u_ctrl", 0xe377c2),
        ("u_floor", 0xd62728),
        ("lane 0 (u_model)", 0xff7f0e),
        ("lane 1 (u_model)", 0xf5d000),
        ("u_accum", 0x9467bd),
        ("u_solver", 0x2ca02c),
        ("u_cfar", 0x17becf),
        ("feeder port registers", 0x1f77b4),
        ("result and control port registers", 0x8c564b),
        ("clock tree buffers", 0x000000),
        ("hold buffers", 0x5a5a5a),
        ("repair and port buffers", 0x000080),
        ("unassigned", 0xc7c7c7),
    ],
}
PINS = {
    "vbs_top": [
        (r"s_axis_", "histogram stream", 0x1f77b4),
        (r"m_axis_", "result stream", 0x2ca02c),
        (r"s_axil_", "AXI4-Lite", 0x9467bd),
        (r"scan_", "scan", 0x7f7f7f),
        (r".*(clk|rst_n)$", "clocks and resets", 0xd62728),
    ],
    "vbs_tile": [
        (r"fd_", "feeder bus", 0x1f77b4),
        (r"res_", "result bus", 0x8c564b),
        (r"ctl_", "control", 0x9467bd),
        (r"scan_", "scan", 0x7f7f7f),
        (r"core_", "clock and reset", 0xd62728),
    ],
}
INK = 0x202020
SRAM = 0x2b4c8c

records = [line.split() for line in open(os.environ["BOXES"])]
level = records[0][1]
die = pya.Box(*(int(value) for value in records[0][2:6]))
scale = max(die.width(), die.height()) / 100
width = int(os.environ.get("WIDTH", "1600"))
small = width < 1000
text = scale * (2.6 if small else 1.5)
routing = set(os.environ.get("ROUTING", "").split())
line = 1 if small else 2
marker = 0 if level == "vbs_top" else scale * 0.35

# The top's own cells are far smaller than a pixel, so each is grown a little
# to let the units show as areas.
bloat = int(scale * (0.15 if small else 0.05)) if level == "vbs_top" else 0

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(level)
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "2")

# Texts take the text colour, and the white of their layer hides the dot that
# marks each text's origin.
view.set_config("text-color", "#202020")
shapes = {}
extent = pya.Box(die)


def layer(name, color, pattern=0, frame=None, weight=1):
    index = layout.layer(len(shapes) + 1, 0)
    shapes[name] = top.shapes(index)
    node = pya.LayerPropertiesNode()
    node.source_layer = len(shapes)
    node.source_datatype = 0
    node.source_cellview = 0
    node.fill_color = color
    node.frame_color = color if frame is None else frame
    node.dither_pattern = pattern
    node.width = weight
    node.name = name
    view.insert_layer(view.end_layers(), node)


def label(name, string, x, y, size, halign=pya.HAlign.HAlignLeft, valign=pya.VAlign.VAlignBottom, angle=0):
    shape = pya.Text(string, pya.Trans(angle, False, int(x), int(y)))
    shape.size = int(size)
    shape.halign = halign
    shape.valign = valign
    shapes[name].insert(shape)

    # a text has no area, so the frame grows by its estimated size
    global extent
    along, across = len(string) * size * 0.85, size * 1.2
    box = pya.Box(0, 0, int(along), int(across)).moved(-int(along * halign.to_i() / 2), -int(across * (2 - valign.to_i()) / 2))
    extent += box.transformed(pya.Trans(angle, False, int(x), int(y)))


def unit_name(raw):
    feeder = re.match(r"feeder (\d)$", raw)
    if feeder:
        return "feeder, even pair" if int(feeder.group(1)) % 2 == 0 else "feeder, odd pair"
    return raw


# layers, bottom to top
layer("tile fill", 0xf2f2f2)
layer("routing", 0xdadada)
# The top's buffers go under its logic, all but the hold buffers, which
# gather at the tile and SRAM pins and would vanish there.
if level == "vbs_top":
    for name in ("unassigned", "repair and port buffers", "clock tree buffers"):
        layer(name, dict(UNITS[level])[name])
for name, color in UNITS[level]:
    if name not in shapes and name != "clock tree buffers":
        layer(name, color)
layer("sram", 0xdfe7f5, 0, frame=SRAM, weight=line)
layer("tile", INK, 1, weight=line)
layer("keepout", 0xc00000, 9, weight=line)
if level == "vbs_tile":
    layer("clock tree buffers", 0x000000, 1)
for _, name, color in PINS[level]:
    layer("pin " + name, color)
layer("die", INK, 1, weight=line)
layer("ink", 0xffffff)

# cells, macros, keep-out and routing
pins = collections.defaultdict(list)
for record in records[1:]:
    kind = record[0]
    box = pya.Box(*(int(value) for value in (record[1:5] if kind == "cell" else record[-4:])))
    if kind == "cell":
        unit = unit_name(" ".join(record[5:]))
        if unit == "clock tree buffers":
            box = pya.Box(box.center(), box.center()).enlarged(int(marker / 2)) if marker else box
        shapes[unit].insert(box.enlarged(bloat))
    elif kind == "wire" and record[1] in routing:
        shapes["routing"].insert(box)
    elif kind == "keepout":
        shapes["keepout"].insert(box)
        if not small:
            label("ink", "TSV", box.center().x, box.center().y, text * 1.2, pya.HAlign.HAlignCenter, pya.VAlign.VAlignCenter)
    elif kind == "macro" and record[1] == "sram":
        shapes["sram"].insert(box)
        if not small:
            label("ink", record[2].replace("u_sram_", ""), box.center().x, box.center().y, text * 0.8,
                  pya.HAlign.HAlignCenter, pya.VAlign.VAlignCenter)
    elif kind == "macro":
        shapes["tile fill"].insert(box)
        shapes["tile"].insert(box)
        name = record[2] if small else f"{record[2]} ({record[3]})"
        label("ink", name, box.center().x, box.center().y, text * 1.2,
              pya.HAlign.HAlignCenter, pya.VAlign.VAlignCenter)
    elif kind == "pin":
        group = next((name for pattern, name, _ in PINS[level] if re.match(pattern, record[1])), None)
        if group:
            pins[group].append(box)

# pins as marks standing out of the die edge, a name beside each group
reach = scale * 1.6
names = collections.defaultdict(list)
for group, boxes in pins.items():
    sides = collections.defaultdict(list)
    for box in boxes:
        gaps = {"south": box.bottom - die.bottom, "north": die.top - box.top,
                "west": box.left - die.left, "east": die.right - box.right}
        side = min(gaps, key=gaps.get)
        if side in ("south", "north"):
            half = max(box.width(), int(scale * 0.12)) // 2
            edge = die.bottom if side == "south" else die.top
            outward = -reach if side == "south" else reach
            mark = pya.Box(box.center().x - half, edge, box.center().x + half, int(edge + outward))
        else:
            half = max(box.height(), int(scale * 0.12)) // 2
            edge = die.left if side == "west" else die.right
            outward = -reach if side == "west" else reach
            mark = pya.Box(edge, box.center().y - half, int(edge + outward), box.center().y + half)
        shapes["pin " + group].insert(mark)
        sides[side].append(mark)
    for side, marks in sides.items():
        span = pya.Box()
        for mark in marks:
            span += mark
        names[side].append((span, group))
for side, groups in names.items():
    rows = []
    for span, group in sorted(groups, key=lambda item: item[0].left + item[0].bottom):
        length = len(group) * text * 0.85
        if side in ("south", "north"):
            start, end = span.center().x - length / 2, span.center().x + length / 2
        else:
            start, end = span.center().y - length / 2, span.center().y + length / 2
        row = next((index for index, last in enumerate(rows) if start > last + text), len(rows))
        if row == len(rows):
            rows.append(end)
        rows[row] = end
        offset = reach + scale * 0.5 + row * text * 1.3
        if side == "south":
            label("ink", group, span.center().x, die.bottom - offset, text, pya.HAlign.HAlignCenter, pya.VAlign.VAlignTop)
        elif side == "north":
            label("ink", group, span.center().x, die.top + offset, text, pya.HAlign.HAlignCenter)
        elif side == "east":
            label("ink", group, die.right + offset, span.center().y, text, pya.HAlign.HAlignCenter,
                  pya.VAlign.VAlignTop, 1)
        else:
            label("ink", group, die.left - offset, span.center().y, text, pya.HAlign.HAlignCenter,
                  pya.VAlign.VAlignBottom, 1)
shapes["die"].insert(die)

# legend right of the die
run = os.environ.get("RUN")
entries = [("title", f"{level}, run {run}" if run else level)]
entries += [("head", "cells by unit")] + [("swatch", name, name) for name, _ in UNITS[level]]
if level == "vbs_top":
    entries += [("head", "blocks"), ("swatch", "SRAM u_sram_k_j", "sram"), ("swatch", "tile vbs_tile", "tile"),
                ("swatch", "TSV keep-out", "keepout")]
entries += [("head", "pins")] + [("swatch", name, "pin " + name) for _, name, _ in PINS[level]]
if routing:
    entries += [("swatch", f"routing on {' and '.join(sorted(routing))}, dimmed", "routing")]
if small:
    entries = [entry for entry in entries
               if entry[0] == "title" or (entry[0] == "swatch" and not entry[2].startswith(("pin", "routing")))]
x = extent.right + text * 2
y = die.top
for entry in entries:
    if entry[0] == "title":
        label("ink", entry[1], x, y, text * 1.1, valign=pya.VAlign.VAlignTop)
        y -= text * 0.5
    elif entry[0] == "head":
        y -= text * 0.5
        label("ink", entry[1], x, y, text, valign=pya.VAlign.VAlignTop)
    else:
        swatch = pya.Box(int(x), int(y - text * 1.1), int(x + text * 1.6), int(y - text * 0.1))
        shapes[entry[2]].insert(swatch)
        if entry[2] == "tile":
            shapes["tile fill"].insert(swatch)
        label("ink", entry[1], x + text * 2.2, y - text * 0.6, text * 0.9, valign=pya.VAlign.VAlignCenter)
    y -= text * 1.5

view.max_hier()
world = (extent + top.bbox()).enlarged(int(text * 2), int(text))
height = int(width * world.height() / world.width())
view.save_image_with_options(os.environ["IMAGE"], width, height, 0, 1, 0, world.to_dtype(layout.dbu), False)
