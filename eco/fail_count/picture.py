# ============================================================================
# picture.py : the ECO's cells in the top's north strip
# ============================================================================

# QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r eco/fail_count/picture.py
#   -rd def=DEF -rd lefs='LEF ...' -rd area='X0 Y0 X1 Y1' -rd png=PNG -rd width=PIXELS

import re
import sys

import pya

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FREE_MAP = re.compile(r"^u_stripe_seq\.u_fail_queue\.free_map")
RESULT = re.compile(r"^u_regs\.(rdata\[(5|8|9|10|11|12)\]|state|select\[5\]|access_error)")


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
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    fail("no COMPONENTS section")

x0, y0, x1, y1 = (float(value) for value in area.split())
pixels_wide = int(width)
scale = pixels_wide / (x1 - x0)
pixels_high = round((y1 - y0) * scale)

image = pya.QImage(pixels_wide, pixels_high, pya.QImage.Format_ARGB32)
image.fill(0xffffffff)
painter = pya.QPainter(image)

# Start cells grey, the registers that the ECO reads blue, its own cells red
layers = {"start": [], "registers": [], "added": []}
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
        section.group(1), re.M):
    if PHYSICAL_ONLY.match(master) or master not in sizes:
        continue
    name = name.replace("\\", "")
    width_um, height_um = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width_um, height_um = height_um, width_um
    left, bottom = float(x) / units, float(y) / units
    if left + width_um < x0 or left > x1 or bottom + height_um < y0 or bottom > y1:
        continue
    box = pya.QRectF((left - x0) * scale, (y1 - bottom - height_um) * scale, width_um * scale, height_um * scale)
    if name.startswith("fail_count_"):
        layers["added"].append(box)
    elif FREE_MAP.match(name) or RESULT.match(name):
        layers["registers"].append(box)
    else:
        layers["start"].append(box)

if not layers["added"]:
    fail("no cell of the ECO in the area")

for layer, colour in (("start", "#c8c8c8"), ("registers", "#2f62b0"), ("added", "#d62828")):
    painter.setPen(pya.QPen(pya.QColor(colour)))
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    for box in layers[layer]:
        painter.drawRect(box)

painter.end()
if not image.save(png):
    fail(f"cannot write {png}")
print(f"picture.py: {len(layers['added'])} added cells, {len(layers['registers'])} registers drawn")
