import pya

# OPTIONAL KEYS
partition_boxes = globals().get("partition_boxes", "")
run = globals().get("run", "")

# Labels are drawn with Qt fonts, which need a platform: klayout -zz has
# none and crashes in the font database.
if not pya.QGuiApplication.platformName:
    raise RuntimeError("routing_image: run with QT_QPA_PLATFORM=offscreen klayout -z, labels need a Qt platform")

# M1 is left out, since at a whole-die view the cells' pins and rails cover
# every row. M8 and M9 are drawn hollow on top, so the signal layers show
# through the power straps.
LAYERS = [
    ("M2", (20, 0), "#adb5bd", 0, False),
    ("M3", (30, 0), "#2f9e44", 0, False),
    ("M4", (40, 0), "#1c7ed6", 0, False),
    ("M5", (50, 0), "#f08c00", 0, False),
    ("M6", (60, 0), "#ae3ec9", 0, False),
    ("M7", (70, 0), "#e03131", 0, False),
    ("M8", (80, 0), "#343a40", 1, True),
    ("M9", (90, 0), "#0b7285", 1, True),
]
DIE_HEIGHT = 1300
MARGIN = 40
MARGIN_TOP = 90
LEGEND_WIDTH = 300
OVERSAMPLING = 2
FONT = "DejaVu Sans"
OUTLINE = "#000000"


def read_boxes(path):
    boxes = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5:
                boxes[fields[0]] = pya.DBox(*(float(value) for value in fields[1:]))
    return boxes


boxes = read_boxes(boxes)  # noqa: F821
die = boxes.pop("die")

# VIEW
view = pya.LayoutView()
view.load_layout(gds, False)  # noqa: F821
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
layout = view.cellview(0).layout()
top = view.cellview(0).cell
view.clear_layers()
drawn = []
for name, (number, datatype), color, pattern, hollow in LAYERS:
    if layout.find_layer(number, datatype) is None:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@1"
    node.name = name
    node.frame_color = int(color[1:], 16)
    node.fill_color = int(color[1:], 16)
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)
    drawn.append((name, color, hollow))

# The partition's macros have no layout, so their outlines come from the
# partition's own list, moved by the partition's instance in this GDS.
if partition_boxes:
    inner = read_boxes(partition_boxes)
    inner_die = inner.pop("die")
    for instance in top.each_inst():
        placed = instance.dbbox()
        if instance.cell.dbbox().width() == inner_die.width() and instance.cell.dbbox().height() == inner_die.height():
            frame = instance.dcplx_trans
            partition = next(name for name, box in boxes.items() if box == placed)
            for name, box in inner.items():
                boxes[f"{partition}/{name}"] = frame * box
            break
    else:
        raise RuntimeError(f"routing_image: no instance in {gds} has the outline of {partition_boxes}")  # noqa: F821

scale = DIE_HEIGHT / die.height()
die_width = int(die.width() * scale)
routing = view.get_image_with_options(die_width, DIE_HEIGHT, 1, OVERSAMPLING, 0, die, False)

# CANVAS
width = MARGIN + die_width + MARGIN + LEGEND_WIDTH
height = MARGIN_TOP + DIE_HEIGHT + MARGIN
image = pya.QImage(width, height, pya.QImage.Format_ARGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.drawImage(pya.QPointF(MARGIN, MARGIN_TOP), routing)


def point(x, y):
    return pya.QPointF(MARGIN + (x - die.left) * scale, MARGIN_TOP + (die.top - y) * scale)


def font(size, bold=False):
    result = pya.QFont(FONT)
    result.setPixelSize(size)
    result.setBold(bold)
    return result


def write(x, y, text, size, color="#000000", bold=False, halo=False):
    path = pya.QPainterPath()
    path.addText(pya.QPointF(x, y), font(size, bold), text)
    if halo:
        painter.strokePath(path, pya.QPen(pya.QBrush(pya.QColor(255, 255, 255, 230)), 3.5))
    painter.fillPath(path, pya.QBrush(pya.QColor(color)))


def short(name):
    parts = name.split("/")[-1].split(".")
    return parts[-2] if parts[-1] == "u_macro" and len(parts) > 1 else parts[-1]


# OUTLINES
painter.setBrush(pya.Qt.NoBrush)
painter.setPen(pya.QPen(pya.QBrush(pya.QColor(OUTLINE)), 1.5))
painter.drawRect(pya.QRectF(point(die.left, die.top), point(die.right, die.bottom)))
for name, box in boxes.items():
    area = pya.QRectF(point(box.left, box.top), point(box.right, box.bottom))
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor(OUTLINE)), 2.0))
    painter.setBrush(pya.Qt.NoBrush)
    painter.drawRect(area)
    size = 13
    label = short(name)
    label_width = pya.QFontMetricsF(font(size)).horizontalAdvance(label)
    if label_width + 6 <= area.width:
        write(area.left + 3, area.top + size + 2, label, size, halo=True)
    else:
        painter.save()
        painter.translate(pya.QPointF(area.left + size + 2, area.bottom - 3))
        painter.rotate(-90)
        write(0, 0, label, size, halo=True)
        painter.restore()

# TITLE
write(MARGIN, 32, f"{top.name} final routing, {', '.join(name for name, color, hollow in drawn)}", 20, bold=True)
write(MARGIN, 56, (f"run {run}, " if run else "") + f"from {gds}", 14, "#495057")  # noqa: F821

# LEGEND
legend_x = MARGIN + die_width + MARGIN
y = MARGIN_TOP + 14
write(legend_x, y, "Routing layers", 16, bold=True)
y += 26
for name, color, hollow in drawn:
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor(color)), 2.0))
    painter.setBrush(pya.Qt.NoBrush if hollow else pya.QBrush(pya.QColor(color)))
    painter.drawRect(pya.QRectF(legend_x + 1, y - 13, 22, 13))
    write(legend_x + 32, y, name + (", outline only" if hollow else ""), 14)
    y += 21
y += 10
painter.setPen(pya.QPen(pya.QBrush(pya.QColor(OUTLINE)), 2.0))
painter.setBrush(pya.Qt.NoBrush)
painter.drawRect(pya.QRectF(legend_x + 1, y - 13, 22, 13))
write(legend_x + 32, y, "macro or partition outline", 14)
y += 30
for line in ("Later layers are drawn over", "earlier ones. M1 is left out."):
    write(legend_x, y, line, 13, "#495057")
    y += 17

painter.end()
if not image.save(png):  # noqa: F821
    raise RuntimeError(f"routing_image: could not write {png}")  # noqa: F821
print(f"routing_image: {png} {width} x {height}, {len(drawn)} layers, {len(boxes)} outlines")  # noqa: F821
