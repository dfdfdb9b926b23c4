#!/usr/bin/env python3
# Floorplan picture of wdf_engine from its final DEF

import argparse
import os
import re
from collections import Counter, defaultdict
from xml.sax.saxutils import escape

SCRIPT = "flow/floorplan_picture.py"

# units by instance prefix, in legend order, after one unit for each lane that the DEF holds
LANE_COLOURS = ["#4477aa", "#66ccee", "#228833", "#004488", "#99ddff", "#117733", "#225555", "#44bb99"]
UNITS = [
    ("Ingress, scheduler, sequencer", "#ccbb44", ["u_ingress.", "u_scheduler.", "u_sequencer"]),
    ("Egress", "#ee6677", ["u_egress."]),
    ("APB bridge, registers", "#aa3377",
     ["u_apb_bridge.", "u_regs.", "u_memory_access.", "u_apb_reset_sync."]),
    ("Bank logic", "#ee9944", ["u_coef_banks.", "u_state_banks.", "u_table_banks.", "u_warm_bank."]),
    ("Clock tree", "#999999", ["clkbuf_"]),
]
OTHER_COLOUR = "#dddddd"

# macros by instance prefix
MACRO_ROLES = [
    (r"u_state_banks\.bank_slot\[(\d)\]", "State {}"),
    (r"u_coef_banks\.bank_slot\[(\d)\]", "Coefficient {}"),
    (r"u_table_banks\.bank_slot\[(\d)\]", "Nonlinear table {}"),
    (r"u_warm_bank\.", "Warm start"),
    (r"u_ingress\.u_queue", "Ingress queue"),
    (r"u_egress\.u_queue", "Egress queue"),
]

# ports by name prefix
INTERFACES = [("in_", "ingress"), ("out_", "egress"), ("apb_", "APB"), ("scan_", "scan"), ("core_", "")]

PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")

parser = argparse.ArgumentParser(description="Draw the floorplan of a routed DEF as SVG.")
parser.add_argument("def_file")
parser.add_argument("layout_files", help="list of the layout's files, for the LEF sizes")
parser.add_argument("svg_file")
parser.add_argument("--bin", type=float, default=2.5, help="grid of the cell map in um")
parser.add_argument("--width", type=int, default=720, help="picture width in pixels")
parser.add_argument("--mvg", help="the same drawing for ImageMagick")
arguments = parser.parse_args()


def unescape(name):
    return name.replace("\\", "")


# sizes and macro masters from the LEFs
sizes = {}
blocks = set()
with open(arguments.layout_files) as listing:
    lefs = [line.split()[1] for line in listing if line.startswith("lef ")]
for lef in lefs:
    master = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if line.startswith("MACRO "):
                master = words[1]
            elif master and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(master)
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))

# DEF: die, components, pins, nets
units_per_micron = 1000
die = None
components = {}
pins = {}
nets = []
section = None
pin_name = None
header = None
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

with open(arguments.def_file) as text:
    for line in text:
        words = line.split()
        if not words:
            continue

        if section is None:
            if words[0] == "UNITS":
                units_per_micron = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[i]) / units_per_micron for i in (2, 3, 6, 7)]
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        if section == "COMPONENTS" and words[0] == "-":
            if "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                x, y = int(words[at + 2]) / units_per_micron, int(words[at + 3]) / units_per_micron
                components[unescape(words[1])] = (words[2], x, y, words[at + 5])

        elif section == "PINS":
            if words[0] == "-":
                pin_name = words[1] if "SPECIAL" not in words else None
            elif pin_name and words[1] in ("PLACED", "FIXED"):
                pins[pin_name] = (int(words[3]) / units_per_micron, int(words[4]) / units_per_micron)

        # Connections can run over several lines, up to the first option or the end of the net.
        elif section == "NETS":
            if words[0] == "-":
                header = []
            if header is not None:
                header.extend(unescape(instance) for instance, _ in connection.findall(line))
                if "+" in words or ";" in words[-1]:
                    nets.append(header)
                    header = None

# macros and standard cells
macros = []
cells = []
for name, (master, x, y, orientation) in components.items():
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master in blocks:
        role = next((label.format(*match.groups()) for pattern, label in MACRO_ROLES
                     for match in [re.match(pattern, name)] if match), None)
        if role is None:
            raise SystemExit(f"floorplan picture: macro {name} ({master}) has no role in the picture")
        macros.append((role, x, y, width, height, orientation, name))
    elif not master.startswith(PHYSICAL_ONLY):
        cells.append((name, x, y, width, height))

if die is None or not cells or not macros:
    raise SystemExit(f"floorplan picture: no die, cells or macros in {arguments.def_file}")

lane_pattern = re.compile(r"g_lane\[(\d+)\]\.")
lanes = sorted({int(match.group(1)) for cell in cells for match in [lane_pattern.match(cell[0])] if match})
UNITS = [(f"Lane {lane}", LANE_COLOURS[lane % len(LANE_COLOURS)], [f"g_lane[{lane}]."])
         for lane in lanes] + UNITS
CLOCK = len(UNITS) - 1

# Macros take part in the vote below, for the cells at their pins, but are not binned.
names = [cell[0] for cell in cells] + [macro[-1] for macro in macros]
index = {name: number for number, name in enumerate(names)}
unit = [next((number for number, (_, _, prefixes) in enumerate(UNITS)
              if name.startswith(tuple(prefixes))), None) for name in names]
named = sum(1 for value in unit[:len(cells)] if value is not None)
outside = Counter(name.split(".")[0] for name, value in zip(names[:len(cells)], unit)
                  if value is None and "." in name)

# Cells that synthesis and repair named afresh take the unit of their neighbours, weighted by
# net size. Wide nets (clocks, resets, scan enable) and the clock tree itself carry no vote.
neighbours = defaultdict(list)
for members in nets:
    numbers = [index[member] for member in members if member in index]
    if 2 <= len(numbers) <= 24:
        for number in numbers:
            neighbours[number].append(numbers)
for sweep in range(30):
    changes = {}
    for number, value in enumerate(unit):
        if value is not None:
            continue
        votes = Counter()
        for numbers in neighbours[number]:
            for other in numbers:
                if unit[other] is not None and unit[other] != CLOCK:
                    votes[unit[other]] += 1.0 / len(numbers)
        if votes:
            changes[number] = votes.most_common(1)[0][0]
    if not changes:
        break
    for number, value in changes.items():
        unit[number] = value

counts = Counter(unit[:len(cells)])
print(f"floorplan picture: {len(cells)} cells, {named} named by unit, "
      f"{len(cells) - named - counts[None]} by their neighbours, {counts[None]} left over")
for number, (label, _, _) in enumerate(UNITS):
    print(f"  {label:32s} {counts[number]:7d}")
for prefix, count in sorted(outside.items()):
    print(f"  {prefix} is in no unit by name, its {count} cells go by their neighbours")

# cell area of each unit by bin
left, bottom, right, top = die
step = arguments.bin
columns = int((right - left) / step + 0.999)
rows = int((top - bottom) / step + 0.999)
area = defaultdict(Counter)
for (name, x, y, width, height), value in zip(cells, unit):
    column = int((x + width / 2 - left) / step)
    row = int((y + height / 2 - bottom) / step)
    area[(column, row)][value if value is not None else -1] += width * height

# picture frame
scale = (arguments.width - 90) / (right - left)
margin_left, margin_top = 45, 50
die_width, die_height = (right - left) * scale, (top - bottom) * scale
legend_top = margin_top + die_height + 50
picture_height = round(legend_top + 46)


def to_x(x):
    return margin_left + (x - left) * scale


def to_y(y):
    return margin_top + (top - y) * scale


# The drawing is kept as a list of shapes, written as SVG and, for ImageMagick, as MVG.
shapes = []


def rectangle(x, y, width, height, fill, stroke=None, stroke_width=0):
    shapes.append(("rectangle", x, y, width, height, fill, stroke, stroke_width))


def patches(fill, boxes):
    shapes.append(("patches", fill, boxes))


def line(x1, y1, x2, y2, stroke_width):
    shapes.append(("line", x1, y1, x2, y2, stroke_width))


def text(x, y, string, size, rotation=0, anchor="middle"):
    shapes.append(("text", x, y, string, size, rotation, anchor))


rectangle(0, 0, arguments.width, picture_height, "white")
rectangle(to_x(left), to_y(top), die_width, die_height, "#f4f4f4", "black", 1)

# Bins with less than a fifth of their area in cells stay empty. A row's runs of one colour
# are joined, and each colour is drawn as one path, because viewers that smooth edges leave
# light seams between rectangles that only touch.
colours = [colour for _, colour, _ in UNITS]
boxes = defaultdict(list)
for row in range(rows):
    runs = []
    for column in range(columns):
        shares = area.get((column, row))
        colour = None
        if shares and sum(shares.values()) >= 0.2 * step * step:
            value = shares.most_common(1)[0][0]
            colour = colours[value] if value >= 0 else OTHER_COLOUR
        if runs and runs[-1][0] == colour:
            runs[-1][2] = column + 1
        else:
            runs.append([colour, column, column + 1])
    y_top = to_y(min(top, bottom + (row + 1) * step))
    y_bottom = to_y(bottom + row * step)
    for colour, first, last in runs:
        if colour:
            x_left = to_x(left + first * step)
            x_right = to_x(min(right, left + last * step))
            boxes[colour].append((x_left, y_top, x_right, y_bottom))
for colour, colour_boxes in boxes.items():
    patches(colour, colour_boxes)
rectangle(to_x(left), to_y(top), die_width, die_height, "none", "black", 1)

# Macros are drawn with a heavy line on the pin edge, which is the left edge of their abstracts.
for role, x, y, width, height, orientation, _ in macros:
    x_left, y_top = to_x(x), to_y(y + height)
    box_width, box_height = width * scale, height * scale
    rectangle(x_left, y_top, box_width, box_height, "white", "black", 1)
    pin_x = x_left + box_width - 1.5 if orientation in ("FN", "S") else x_left + 1.5
    line(pin_x, y_top, pin_x, y_top + box_height, 3)
    centre_x, centre_y = x_left + box_width / 2, y_top + box_height / 2
    size = 11 if box_width > 30 else 10
    if box_width >= box_height:
        text(centre_x, centre_y + size / 3, role, size)
    else:
        text(centre_x + size / 3, centre_y, role, size, -90)

# ports: a tick at each pin, and one label for each group of neighbouring pins
sides = defaultdict(list)
for name, (x, y) in pins.items():
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    side = min(distances, key=distances.get)
    sides[side].append((y if side in ("west", "east") else x, name))
    if side == "west":
        line(to_x(left) - 6, to_y(y), to_x(left), to_y(y), 0.6)
    elif side == "east":
        line(to_x(right), to_y(y), to_x(right) + 6, to_y(y), 0.6)
    elif side == "north":
        line(to_x(x), to_y(top) - 6, to_x(x), to_y(top), 0.6)
    else:
        line(to_x(x), to_y(bottom), to_x(x), to_y(bottom) + 6, 0.6)


def interface_of(name):
    return next((prefix for prefix, _ in INTERFACES if name.startswith(prefix)), "")


def group_text(names):
    buses = {}
    for name in names:
        base, _, bit = name.partition("[")
        buses.setdefault(base, []).append(int(bit.rstrip("]")) if bit else None)
    parts = [f"{base}[{max(bits)}:{min(bits)}]" if bits[0] is not None else base
             for base, bits in buses.items()]
    if len(parts) > 4:
        parts = [f"{os.path.commonprefix(list(buses))}* ({len(names)} pins)"]
    interface = dict(INTERFACES).get(interface_of(names[0]), "")
    return (interface + ": " if interface else "") + ", ".join(parts)


# Pins of one interface closer than 30 um along an edge share a label. A label that would
# overlap another on its side moves one line further out.
font = 10
for side, entries in sides.items():
    entries.sort()
    groups = []
    for prefix in [prefix for prefix, _ in INTERFACES] + [""]:
        for along, name in entries:
            if interface_of(name) != prefix:
                continue
            if groups and groups[-1][-1][2] == prefix and along - groups[-1][-1][0] < 30:
                groups[-1].append((along, name, prefix))
            else:
                groups.append([(along, name, prefix)])
    groups.sort(key=lambda group: (group[0][0] + group[-1][0]) / 2)

    label_lines = []
    for group in groups:
        names = [name for _, name, _ in group]
        string = group_text(names)
        centre = (group[0][0] + group[-1][0]) / 2
        length = 0.62 * font * len(string) / scale
        low, high = (bottom, top) if side in ("west", "east") else (left, right)
        start = min(max(centre - length / 2, low), high - length)
        label_line = next((number for number, end in enumerate(label_lines) if start > end + 4 / scale),
                          len(label_lines))
        if label_line == len(label_lines):
            label_lines.append(0)
        label_lines[label_line] = start + length
        middle = start + length / 2
        offset = 10 + label_line * (font + 3)
        if side == "west":
            text(to_x(left) - offset, to_y(middle), string, font, -90)
        elif side == "east":
            text(to_x(right) + offset, to_y(middle), string, font, 90)
        elif side == "north":
            text(to_x(middle), to_y(top) - offset, string, font)
        else:
            text(to_x(middle), to_y(bottom) + offset + font - 2, string, font)

# legend
text(margin_left, legend_top - 19, f"Standard cells by unit, the unit with the most cell area in each "
     f"{step:g} um square. Macros in white, heavy line on the pin edge.", font, anchor="start")
entries = [(label, colour) for label, colour, _ in UNITS] + [("Other cells", OTHER_COLOUR)]
legend_columns = 3
column_width = (arguments.width - 2 * margin_left) / legend_columns
for number, (label, colour) in enumerate(entries):
    x = margin_left + (number % legend_columns) * column_width
    y = legend_top + (number // legend_columns) * 16
    rectangle(x, y - 9, 11, 11, colour, "black", 0.5)
    text(x + 16, y, label, 11, anchor="start")

# SVG
svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{arguments.width}" height="{picture_height}" '
       f'viewBox="0 0 {arguments.width} {picture_height}" font-family="DejaVu Sans, Arial, sans-serif">',
       f"<!-- generated by {SCRIPT} from {os.path.basename(arguments.def_file)}, not edited by hand -->"]
for shape in shapes:
    if shape[0] == "rectangle":
        _, x, y, width, height, fill, stroke, stroke_width = shape
        outline = f' stroke="{stroke}" stroke-width="{stroke_width:g}"' if stroke else ""
        svg.append(f'<rect x="{x:.1f}" y="{y:.1f}" width="{width:.1f}" height="{height:.1f}" '
                   f'fill="{fill}"{outline}/>')
    elif shape[0] == "patches":
        _, fill, colour_boxes = shape
        outline = "".join(f"M{x1:.1f} {y1:.1f}H{x2:.1f}V{y2:.1f}H{x1:.1f}Z"
                          for x1, y1, x2, y2 in colour_boxes)
        svg.append(f'<path fill="{fill}" d="{outline}"/>')
    elif shape[0] == "line":
        _, x1, y1, x2, y2, stroke_width = shape
        svg.append(f'<line x1="{x1:.1f}" y1="{y1:.1f}" x2="{x2:.1f}" y2="{y2:.1f}" stroke="black" '
                   f'stroke-width="{stroke_width:g}"/>')
    else:
        _, x, y, string, size, rotation, anchor = shape
        turn = f' transform="rotate({rotation} {x:.1f} {y:.1f})"' if rotation else ""
        svg.append(f'<text x="{x:.1f}" y="{y:.1f}" font-size="{size}" text-anchor="{anchor}"{turn}>'
                   f"{escape(string)}</text>")
svg.append("</svg>")
with open(arguments.svg_file, "w") as output:
    output.write("\n".join(svg) + "\n")
print(f"floorplan picture: wrote {arguments.svg_file}, {os.path.getsize(arguments.svg_file)} bytes")

# ImageMagick's own SVG reader drops outlines and turned text, so the PNG is drawn from MVG.
if arguments.mvg:
    mvg = [f"# generated by {SCRIPT}", f"viewbox 0 0 {arguments.width} {picture_height}",
           "font DejaVu-Sans"]
    for shape in shapes:
        if shape[0] == "rectangle":
            _, x, y, width, height, fill, stroke, stroke_width = shape
            mvg += [f"fill {fill}", f"stroke {stroke or 'none'}", f"stroke-width {stroke_width:g}",
                    f"rectangle {x:.1f},{y:.1f} {x + width:.1f},{y + height:.1f}"]
        elif shape[0] == "patches":
            _, fill, colour_boxes = shape
            outline = " ".join(f"M {x1:.1f},{y1:.1f} H {x2:.1f} V {y2:.1f} H {x1:.1f} Z"
                               for x1, y1, x2, y2 in colour_boxes)
            mvg += [f"fill {fill}", "stroke none", f"path '{outline}'"]
        elif shape[0] == "line":
            _, x1, y1, x2, y2, stroke_width = shape
            mvg += ["stroke black", f"stroke-width {stroke_width:g}",
                    f"line {x1:.1f},{y1:.1f} {x2:.1f},{y2:.1f}"]
        else:
            _, x, y, string, size, rotation, anchor = shape
            mvg += ["push graphic-context", "fill black", "stroke none", f"font-size {size}",
                    f"text-anchor {anchor}", f"translate {x:.1f},{y:.1f}", f"rotate {rotation}",
                    "text 0,0 '{}'".format(string.replace("'", "\\'")), "pop graphic-context"]
    with open(arguments.mvg, "w") as output:
        output.write("\n".join(mvg) + "\n")
