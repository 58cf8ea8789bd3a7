# ============================================================================
# picture.py : the ECO region of the top, cells and changed wires
# ============================================================================

# QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r eco/queue_pop/picture.py
#   -rd def=DEF -rd lefs='LEF ...' -rd area='X0 Y0 X1 Y1' -rd png=PNG -rd width=PIXELS
#   -rd nets='NET ...' -rd used='CELL ...'

import re
import sys

import pya

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTERS = re.compile(r"^u_regs\.(select\[8\]|access_write|fail_pop)|^u_stripe_seq\.u_fail_queue\.head\[31\]")
LAYER_COLOURS = {"M1": "#7f7f7f", "M2": "#2f62b0", "M3": "#2a9d4b", "M4": "#e09020", "M5": "#9040c0",
                 "M6": "#20a0b0", "M7": "#b04060"}


def fail(message):
    print(f"picture.py: {message}", file=sys.stderr)
    raise SystemExit(1)


sizes = {}
for path in lefs.split():
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
            master = None

text = open(globals()["def"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
net_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if not components or not net_section:
    fail("no COMPONENTS or NETS section")

x0, y0, x1, y1 = (float(value) for value in area.split())
pixels_wide = int(width)
scale = pixels_wide / (x1 - x0)
pixels_high = round((y1 - y0) * scale)


def point(x, y):
    return pya.QPointF((x - x0) * scale, (y1 - y) * scale)


image = pya.QImage(pixels_wide, pixels_high, pya.QImage.Format_ARGB32)
image.fill(0xffffffff)
painter = pya.QPainter(image)

# Cells: others grey, spare cells orange, used spares red, the registers
# that the change reads black
marked = set(used.split())
layers = {"cells": [], "spares": [], "registers": [], "used": []}
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
        components.group(1), re.M):
    if PHYSICAL_ONLY.match(master) or master not in sizes:
        continue
    name = name.replace("\\", "")
    width_um, height_um = sizes[master]
    left, bottom = float(x) / units, float(y) / units
    if left + width_um < x0 or left > x1 or bottom + height_um < y0 or bottom > y1:
        continue
    box = pya.QRectF((left - x0) * scale, (y1 - bottom - height_um) * scale, width_um * scale, height_um * scale)
    if name in marked:
        layers["used"].append(box)
    elif name.startswith("spare_"):
        layers["spares"].append(box)
    elif REGISTERS.match(name):
        layers["registers"].append(box)
    else:
        layers["cells"].append(box)

for layer, colour in (("cells", "#d8d8d8"), ("spares", "#f0a040"), ("registers", "#202020"), ("used", "#d62828")):
    painter.setPen(pya.QPen(pya.QColor(colour)))
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    for box in layers[layer]:
        painter.drawRect(box)

# Wires of the named nets, one colour a layer
drawn = 0
wanted = set(nets.split())
for block in net_section.group(1).split(";"):
    header = re.match(r"\s*-\s+(\S+)", block)
    if not header or header.group(1).replace("\\", "") not in wanted:
        continue
    drawn += 1
    for segment in re.split(r"\+ ROUTED|NEW", block)[1:]:
        words = segment.split()
        if not words or words[0] not in LAYER_COLOURS:
            continue
        pen = pya.QPen(pya.QColor(LAYER_COLOURS[words[0]]))
        pen.setWidthF(2.0)
        painter.setPen(pen)
        points = []
        for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            last_x, last_y = points[-1] if points else (None, None)
            x = last_x if px == "*" else float(px) / units
            y = last_y if py == "*" else float(py) / units
            points.append((x, y))
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            painter.drawLine(point(ax, ay), point(bx, by))

# Legend along the lower edge
painter.setPen(pya.QPen(pya.QColor("#000000")))
font = pya.QFont()
font.setPixelSize(18)
painter.setFont(font)
legend = [("used spares", "#d62828"), ("other spares", "#f0a040"), ("registers of the change", "#202020")]
legend += [(f"{layer} wire", colour) for layer, colour in LAYER_COLOURS.items() if layer != "M1"]
left = 10.0
for label, colour in legend:
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    painter.drawRect(pya.QRectF(left, pixels_high - 26, 16, 16))
    painter.drawText(pya.QPointF(left + 22, pixels_high - 12), label)
    left += 34 + 10 * len(label)

painter.end()
if drawn == 0:
    fail("none of the named nets is in the DEF")
if not image.save(png):
    fail(f"cannot write {png}")
print(f"picture.py: {len(layers['used'])} used spares, {len(layers['spares'])} other spares, {drawn} nets drawn")
