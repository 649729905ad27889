import re
from collections import Counter, defaultdict

import pya

# OPTIONAL KEYS
partition_def = globals().get("partition_def", "")
partition_boxes = globals().get("partition_boxes", "")
run = globals().get("run", "")

# Labels are drawn with Qt fonts, which need a platform: klayout -zz has
# none and crashes in the font database.
if not pya.QGuiApplication.platformName:
    raise RuntimeError("layout_image: run with QT_QPA_PLATFORM=offscreen klayout -z, labels need a Qt platform")

BOUNDARY = (100, 0)
GRID = [("M8", (80, 0), (73, 80, 87)), ("M9", (90, 0), (156, 54, 181))]
GRID_FILL = 18
GRID_EDGE = 80
SMALL_UNIT = 30
FANOUT_LIMIT = 24
WIDE_LIMIT = 200
DIE_HEIGHT = 1300
MARGIN_LEFT = 190
MARGIN_RIGHT = 170
MARGIN_TOP = 120
MARGIN_BOTTOM = 60
LEGEND_WIDTH = 330
FONT = "DejaVu Sans"

PALETTE = [
    "#0067a5", "#f38400", "#008856", "#be0032", "#875692", "#f3c300", "#a1caf1", "#e68fac",
    "#8db600", "#882d17", "#604e97", "#c2b280", "#f99379", "#dcd300", "#b3446c", "#654522",
    "#e25822", "#2b3d26", "#f6a600",
]
CLOCK_COLOR = "#212529"
OTHER_COLOR = "#868e96"
UNASSIGNED_COLOR = "#ced4da"
ROW_COLOR = "#eceff2"
MACRO_FILL = "#dde1e6"
MACRO_EDGE = "#343a40"
ALWAYS_ON_EDGE = "#e8590c"
PARTITION_EDGE = "#5f3dc4"

PLACEMENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
UNIT = re.compile(r"^((?:u|gen)_\w+?)(\[\d+\])?\.")
ORIENTATION = {
    "N": pya.DTrans.R0, "S": pya.DTrans.R180, "W": pya.DTrans.R90, "E": pya.DTrans.R270,
    "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FW": pya.DTrans.M45, "FE": pya.DTrans.M135,
}


# DEF
def read_def(path):
    design = {"name": "", "die": None, "rows": [], "cells": {}, "nets": []}
    units = 1000.0
    section = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("DESIGN "):
                    design["name"] = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                    design["die"] = pya.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
                elif line.startswith("ROW "):
                    match = ROW.match(line)
                    x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
                    width = step_x * count_x if step_x else 0
                    height = step_y * count_y if step_y else 0
                    design["rows"].append((x / units, y / units, width / units, height / units))
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                collecting = False
                continue
            if section == "components":
                match = PLACEMENT.match(line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    design["cells"][name] = (master, int(x) / units, int(y) / units, orientation)
                continue
            text = line.lstrip()
            if text.startswith("- "):
                name, _, text = text[2:].partition(" ")
                net = [name, False, []]
                design["nets"].append(net)
                collecting = True
            if not collecting:
                continue
            head, plus, tail = text.partition("+")
            net[2].extend(CONNECTION.findall(head))
            if plus:
                net[1] = tail.split()[:2] == ["USE", "CLOCK"]
                collecting = False
            elif ";" in head:
                collecting = False
    return design


def read_boxes(path):
    boxes = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5:
                boxes[fields[0]] = pya.DBox(*(float(value) for value in fields[1:]))
    return boxes


def placement(die, x, y, orientation):
    rotation = pya.DTrans(ORIENTATION[orientation], pya.DVector())
    corner = (rotation * die).p1
    return pya.DTrans(ORIENTATION[orientation], pya.DVector(x - corner.x, y - corner.y))


def clean(name):
    return name.replace("\\", "")


# LIBRARY AND GRID
layout = pya.Layout()
layout.read(gds)  # noqa: F821
top = layout.top_cell()
boundary = layout.find_layer(*BOUNDARY)
sizes = {}


def cell_size(master):
    if master not in sizes:
        cell = layout.cell(master)
        box = cell.dbbox_per_layer(boundary) if cell and boundary is not None else pya.DBox()
        sizes[master] = None if box.empty() else (box.width(), box.height())
    return sizes[master]


grid = []
for name, (number, datatype), color in GRID:
    index = layout.find_layer(number, datatype)
    if index is not None:
        region = pya.Region(top.begin_shapes_rec(index)).merged()
        if not region.is_empty():
            grid.append((name, color, [polygon.to_dtype(layout.dbu) for polygon in region.each()]))


# UNITS
# Registers keep their hierarchical names through synthesis, the gates
# between them don't. A cell without a unit in its name takes the unit most
# of its neighbours have, round by round outward from the named cells, over
# nets of up to FANOUT_LIMIT pins and then, for what is left (the clamps
# behind an enable register), up to WIDE_LIMIT. Drivers of clock nets are
# shaded as the clock tree.
def units_of(design, macros):
    cells = {
        name: record for name, record in design["cells"].items()
        if name not in macros and cell_size(record[0]) is not None
    }
    labels = {}
    nets_of = defaultdict(list)
    connected = {}
    for name, clock, pins in design["nets"]:
        members = [instance for instance, pin in pins if instance in cells]
        connected.update(dict.fromkeys(members))
        if clock:
            for instance, pin in pins:
                if pin in ("Y", "GCLK") and instance in cells and not UNIT.match(clean(instance)):
                    labels[instance] = "clock tree"
        elif 2 <= len(members) <= WIDE_LIMIT:
            for instance in members:
                nets_of[instance].append(members)

    for instance in connected:
        match = UNIT.match(clean(instance))
        if match:
            labels[instance] = match.group(1) + ("[*]" if match.group(2) else "")
    pending = [instance for instance in connected if instance not in labels]
    for limit in (FANOUT_LIMIT, WIDE_LIMIT):
        while pending:
            found = {}
            for instance in pending:
                votes = Counter()
                for members in nets_of[instance]:
                    if len(members) <= limit:
                        votes.update(labels.get(other) for other in members if other != instance)
                votes.pop(None, None)
                votes.pop("clock tree", None)
                if votes:
                    found[instance] = votes.most_common(1)[0][0]
            if not found:
                break
            labels.update(found)
            pending = [instance for instance in pending if instance not in found]
    for instance in pending:
        labels[instance] = "not attributed"

    shaded = []
    for instance in connected:
        master, x, y, orientation = cells[instance]
        width, height = cell_size(master)
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        shaded.append((labels[instance], pya.DBox(x, y, x + width, y + height)))
    return shaded


design = read_def(def_file)  # noqa: F821
boxes = read_boxes(boxes)  # noqa: F821
die = boxes.pop("die", design["die"])
macros = {name: (design["cells"][name][0], box) for name, box in boxes.items() if name in design["cells"]}

levels = [(design["name"], units_of(design, macros))]
partition = None
if partition_def:
    inner = read_def(partition_def)
    inner_boxes = read_boxes(partition_boxes)
    inner_die = inner_boxes.pop("die", inner["die"])
    instance = next((name for name, record in design["cells"].items() if record[0] == inner["name"]), None)
    if instance is None:
        raise RuntimeError(f"layout_image: {def_file} places no instance of {inner['name']}")  # noqa: F821
    master, x, y, orientation = design["cells"][instance]
    frame = placement(inner_die, x, y, orientation)
    partition = (clean(instance), inner["name"], frame * inner_die)
    macros.pop(instance, None)
    inner_macros = {name: (inner["cells"][name][0], box) for name, box in inner_boxes.items() if name in inner["cells"]}
    levels[0] = (design["name"] + ", always-on", levels[0][1])
    levels.append((f"{inner['name']} ({clean(instance)}), switched", [
        (unit, frame * box) for unit, box in units_of(inner, inner_macros)
    ]))
    for name, (master, box) in inner_macros.items():
        macros[f"{clean(instance)}/{name}"] = (master, frame * box)
    rows = [frame * pya.DBox(x0, y0, x0 + width, y0 + max(height, 0.27)) for x0, y0, width, height in inner["rows"]]
else:
    rows = []
rows += [pya.DBox(x0, y0, x0 + width, y0 + max(height, 0.27)) for x0, y0, width, height in design["rows"]]

# Colours go to the partition's units first and by size, so a unit keeps
# its colour in the partition's own picture.
colors = {"clock tree": CLOCK_COLOR, "other units": OTHER_COLOR, "not attributed": UNASSIGNED_COLOR}
legend_units = []
palette = iter(PALETTE)
for title, shaded in reversed(levels):
    counts = Counter(unit for unit, box in shaded)
    small = [unit for unit, count in counts.items() if count < SMALL_UNIT and unit not in colors]
    if len(small) > 1:
        shaded[:] = [("other units" if unit in small else unit, box) for unit, box in shaded]
        counts = Counter(unit for unit, box in shaded)
    ordered = [unit for unit, count in counts.most_common() if unit not in colors]
    for unit in ordered:
        colors[unit] = next(palette, UNASSIGNED_COLOR)
    legend_units.insert(0, (title, [(unit, counts[unit]) for unit in ordered] + [
        (unit, counts[unit]) for unit in ("other units", "clock tree", "not attributed") if counts[unit]
    ]))


# REGIONS
# Around the partition the always-on rows form the west column, the east
# strip and the two bands, each told by its side of the partition.
regions = []
if partition:
    outline = partition[2]
    sides = {"south band": [], "north band": [], "west column": [], "east strip": []}
    for x0, y0, width, height in design["rows"]:
        box = pya.DBox(x0, y0, x0 + width, y0 + max(height, 0.27))
        if box.top <= outline.bottom:
            sides["south band"].append(box)
        elif box.bottom >= outline.top:
            sides["north band"].append(box)
        elif box.right <= outline.left:
            sides["west column"].append(box)
        elif box.left >= outline.right:
            sides["east strip"].append(box)
    for name, found in sides.items():
        if found:
            box = pya.DBox()
            for item in found:
                box += item
            regions.append((name, box))


# CANVAS
scale = DIE_HEIGHT / die.height()
die_width = die.width() * scale
width = int(MARGIN_LEFT + die_width + MARGIN_RIGHT + LEGEND_WIDTH)
height = int(MARGIN_TOP + DIE_HEIGHT + MARGIN_BOTTOM)
image = pya.QImage(width, height, pya.QImage.Format_ARGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)


def point(x, y):
    return pya.QPointF(MARGIN_LEFT + (x - die.left) * scale, MARGIN_TOP + (die.top - y) * scale)


def rect(box):
    return pya.QRectF(point(box.left, box.top), point(box.right, box.bottom))


def polygon(shape):
    return pya.QPolygonF([point(corner.x, corner.y) for corner in shape.each_point_hull()])


def font(size, bold=False):
    result = pya.QFont(FONT)
    result.setPixelSize(size)
    result.setBold(bold)
    return result


def text_width(text, size, bold=False):
    return pya.QFontMetricsF(font(size, bold)).horizontalAdvance(text)


def write(x, y, text, size, color="#000000", bold=False, halo=True):
    path = pya.QPainterPath()
    path.addText(pya.QPointF(x, y), font(size, bold), text)
    if halo:
        painter.strokePath(path, pya.QPen(pya.QBrush(pya.QColor(255, 255, 255, 220)), 3.0))
    painter.fillPath(path, pya.QBrush(pya.QColor(color)))


def write_block(x, y, lines, sizes, align="left"):
    # Top-left at (x, y), or right-aligned to x.
    line_y = y
    for text, size in zip(lines, sizes):
        line_y += size
        left = x - text_width(text, size) if align == "right" else x - text_width(text, size) / 2 if align == "centre" else x
        write(left, line_y, text, size)
        line_y += 3


def pen(color, line_width, style=pya.Qt.SolidLine):
    result = pya.QPen(pya.QBrush(pya.QColor(color)), line_width)
    result.setStyle(style)
    result.setJoinStyle(pya.Qt.MiterJoin)
    return result


# ROWS AND CELLS
painter.setPen(pya.Qt.NoPen)
row_brush = pya.QBrush(pya.QColor(ROW_COLOR))
for box in rows:
    painter.fillRect(rect(box), row_brush)
brushes = {unit: pya.QBrush(pya.QColor(color)) for unit, color in colors.items()}
for title, shaded in levels:
    for unit, box in shaded:
        painter.fillRect(rect(box), brushes[unit])

# POWER GRID
# Straps are drawn nearly clear with a thin edge, since the M8 rows alone
# cover more than half the partition.
for name, color, shapes in grid:
    painter.setPen(pen(pya.QColor(*color, GRID_EDGE), 0.8))
    painter.setBrush(pya.QBrush(pya.QColor(*color, GRID_FILL)))
    for shape in shapes:
        painter.drawPolygon(polygon(shape))

# OUTLINES
painter.setBrush(pya.Qt.NoBrush)
painter.setPen(pen("#000000", 1.5))
painter.drawRect(rect(die))
for name, box in regions:
    painter.setPen(pen(ALWAYS_ON_EDGE, 2.5, pya.Qt.DashLine))
    painter.drawRect(rect(box))
if partition:
    painter.setPen(pen(PARTITION_EDGE, 3.0))
    painter.drawRect(rect(partition[2]))
for name, (master, box) in macros.items():
    painter.setPen(pen(MACRO_EDGE, 2.0))
    painter.setBrush(pya.QBrush(pya.QColor(MACRO_FILL)))
    painter.drawRect(rect(box))


# LABELS
def short(name):
    parts = clean(name).split("/")[-1].split(".")
    return parts[-2] if parts[-1] == "u_macro" and len(parts) > 1 else parts[-1]


def fit(area, lines, sizes):
    # Horizontal, then turned along a tall macro, at the largest size that fits.
    centre = area.center()
    for size in sizes:
        sizes = [size] + [size - 2] * (len(lines) - 1)
        block_height = sum(sizes) + 3 * len(lines)
        block_width = max(text_width(line, line_size) for line, line_size in zip(lines, sizes))
        if block_width + 8 <= area.width and block_height + 6 <= area.height:
            write_block(centre.x, centre.y - block_height / 2 - 2, lines, sizes, "centre")
            return True
        if block_width + 8 <= area.height and block_height + 6 <= area.width:
            painter.save()
            painter.translate(centre)
            painter.rotate(-90)
            write_block(0, -block_height / 2 - 2, lines, sizes, "centre")
            painter.restore()
            return True
    return False


outside = []
for name, (master, box) in sorted(macros.items(), key=lambda item: (item[1][1].left, -item[1][1].top)):
    lines = [short(name), master]
    if not fit(rect(box), lines, (15, 14, 13)) and not fit(rect(box), lines[:1], (15, 14, 13, 12, 11)):
        side = "west" if box.center().x < die.center().x else "east"
        edge = box.left if side == "west" else box.right
        outside.append((side, point(edge, box.center().y), lines))

region_text = {
    "west column": ["west column", "always-on, VDD"],
    "east strip": ["east strip", "clamps, always-on"],
    "north band": ["north band, always-on"],
    "south band": ["south band, always-on"],
}
for name, box in regions:
    lines = region_text[name]
    if name == "west column":
        outside.append(("west", point(box.left, box.center().y), lines))
    elif name == "east strip":
        outside.append(("east", point(box.right, box.center().y), lines))
    elif name == "north band":
        outside.append(("north", point(box.left + box.width() * 0.3, box.top), lines))
    else:
        outside.append(("south", point(box.left + box.width() * 0.3, box.bottom), lines))

# Side labels are stacked so their blocks don't overlap, each with a leader
# to its anchor on the outline.
SIZE = 15
for side in ("west", "east"):
    column = sorted((entry for entry in outside if entry[0] == side), key=lambda entry: entry[1].y)
    floor = MARGIN_TOP
    for _, anchor, lines in column:
        block_height = len(lines) * (SIZE + 3)
        top_y = max(anchor.y - block_height / 2, floor)
        floor = top_y + block_height + 10
        if side == "west":
            text_x = MARGIN_LEFT - 16
            write_block(text_x, top_y - 2, lines, [SIZE] * len(lines), "right")
            start = pya.QPointF(text_x + 4, top_y + block_height / 2)
        else:
            text_x = MARGIN_LEFT + die_width + 16
            write_block(text_x, top_y - 2, lines, [SIZE] * len(lines))
            start = pya.QPointF(text_x - 4, top_y + block_height / 2)
        painter.setPen(pen("#495057", 1.2))
        painter.drawLine(start, anchor)
for side, anchor, lines in outside:
    if side in ("north", "south"):
        text_y = MARGIN_TOP - 30 - SIZE if side == "north" else MARGIN_TOP + DIE_HEIGHT + 14
        write_block(anchor.x + 20, text_y, lines, [SIZE] * len(lines))
        painter.setPen(pen("#495057", 1.2))
        end_y = text_y + SIZE + 4 if side == "north" else text_y
        painter.drawLine(pya.QPointF(anchor.x + 18, end_y - (SIZE / 2 if side == "north" else -SIZE / 2)), anchor)

if partition:
    name, master, box = partition
    area = rect(box)
    lines = [f"{master} ({name})", "switched, VDD_SW"]
    label_width = max(text_width(line, 17, True) for line in lines) + 16
    corner = pya.QPointF(area.center().x - label_width / 2, area.bottom - 70)
    painter.setPen(pen(PARTITION_EDGE, 2.0))
    painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255, 225)))
    painter.drawRect(pya.QRectF(corner.x, corner.y, label_width, 46))
    write(corner.x + 8, corner.y + 19, lines[0], 17, PARTITION_EDGE, True, False)
    write(corner.x + 8, corner.y + 39, lines[1], 15, PARTITION_EDGE, False, False)

# TITLE
contents = ["standard cells by unit", "macros"] + (["regions"] if regions else [])
if grid:
    contents.append(" and ".join(name for name, color, shapes in grid) + " grid")
title = f"{design['name']} final layout: " + ", ".join(contents)
write(20, 32, title, 20, bold=True, halo=False)
sources = ", ".join(path for path in (def_file, partition_def) if path)  # noqa: F821
write(20, 56, (f"run {run}, " if run else "") + f"placement from {sources}", 14, "#495057", halo=False)

# LEGEND
legend_x = MARGIN_LEFT + die_width + MARGIN_RIGHT
y = MARGIN_TOP


def swatch(fill, edge=None, line=None):
    painter.setPen(pen(edge, 1.5 if isinstance(edge, pya.QColor) else 2.0) if edge is not None else pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(pya.QColor(fill)) if fill is not None else pya.Qt.NoBrush)
    if line:
        painter.setPen(pen(line[0], 2.5, line[1]))
        painter.drawLine(pya.QPointF(legend_x, y - 5), pya.QPointF(legend_x + 22, y - 5))
    else:
        painter.drawRect(pya.QRectF(legend_x, y - 13, 22, 13))


write(legend_x, y, "Standard cells (count)", 16, bold=True, halo=False)
y += 24
for title, entries in legend_units:
    write(legend_x, y, title, 14, "#495057", halo=False)
    y += 21
    for unit, count in entries:
        swatch(colors[unit])
        write(legend_x + 30, y, f"{unit}  {count:,}", 14, halo=False)
        y += 19
    y += 6
y += 8
write(legend_x, y, "Macros and regions" if regions else "Macros", 16, bold=True, halo=False)
y += 23
masters = defaultdict(list)
for name, (master, box) in macros.items():
    masters[master].append(clean(name))
for master, names in sorted(masters.items()):
    parents = {name.rpartition(".")[0] for name in names}
    where = parents.pop() if len(parents) == 1 else ", ".join(sorted(short(name) for name in names))
    swatch(MACRO_FILL, MACRO_EDGE)
    write(legend_x + 30, y, f"{len(names)} \u00d7 {master}", 14, halo=False)
    y += 17
    write(legend_x + 30, y, where, 13, "#495057", halo=False)
    y += 21
if partition:
    swatch(None, line=(PARTITION_EDGE, pya.Qt.SolidLine))
    write(legend_x + 30, y, "partition, VDD_SW", 14, halo=False)
    y += 20
    swatch(None, line=(ALWAYS_ON_EDGE, pya.Qt.DashLine))
    write(legend_x + 30, y, "always-on rows, VDD", 14, halo=False)
    y += 20
swatch(ROW_COLOR)
write(legend_x + 30, y, "empty rows", 14, halo=False)
y += 28
if grid:
    write(legend_x, y, "Power grid", 16, bold=True, halo=False)
    y += 23
for name, color, shapes in grid:
    swatch(pya.QColor(*color, GRID_FILL * 3), pya.QColor(*color, GRID_EDGE))
    write(legend_x + 30, y, f"{name} straps", 14, halo=False)
    y += 20
y += 10
for line in ("Cells with synthesis names take the", "unit most of their neighbours have.", "Signal routing is not drawn."):
    write(legend_x, y, line, 13, "#495057", halo=False)
    y += 17

painter.end()
if not image.save(png):  # noqa: F821
    raise RuntimeError(f"layout_image: could not write {png}")  # noqa: F821
cells = sum(len(shaded) for title, shaded in levels)
print(f"layout_image: {png} {width} x {height}, {cells} cells, {len(macros)} macros")  # noqa: F821
