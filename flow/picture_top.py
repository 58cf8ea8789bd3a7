# ============================================================================
# picture_top.py : small picture of the routed top for the README
# ============================================================================

# Tiles, cells, macros, strips and port groups of the top, drawn from the
# final DEFs of every level. Wires and the supply grid are left out, since
# at this size they hide everything else.
#
# QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/picture_top.py
#   -rd top_def=DEF -rd blocks='MASTER=DEF ...' -rd lefs='LEF ...'
#   -rd floorplan=JSON -rd png=PNG -rd width=PIXELS
#
# The text needs Qt's fonts, which batch mode (-b) does not load, hence -z.

import json
import re
import sys

import pya

# ============================================================================
# Layout files
# ============================================================================

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


# The layout viewer exits with 0 on SystemExit with a message, so the message
# is printed and the exit code given alone.
def fail(message):
    print(f"picture_top.py: {message}", file=sys.stderr)
    raise SystemExit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def read_def(path):
    """Die, placed components and signal pins of one DEF, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
            def_section(text, "COMPONENTS"), re.M):
        components.append((name, master, float(x) / units, float(y) / units, orient))

    pins = []
    for entry in def_section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name and place and "USE SIGNAL" in entry:
            pins.append((name.group(1), float(place.group(1)) / units, float(place.group(2)) / units))
    return die, components, pins


def footprint(x, y, size, orient):
    along_x, along_y = size
    if orient in ("E", "W", "FE", "FW"):
        along_x, along_y = along_y, along_x
    return (x, y, x + along_x, y + along_y)


sizes = read_sizes(lefs.split())
plan = json.load(open(floorplan))
block_defs = dict(item.split("=") for item in blocks.split())
die, components, pins = read_def(top_def)

# ============================================================================
# Shapes, in um
# ============================================================================

shapes = {"top_cells": [], "chan_cells": [], "sched_cells": [], "macros": []}
SPARE = re.compile(r"^spare_(\d+)_")
spares = {}


def add_spare(owner, name, box):
    match = SPARE.match(name)
    if match:
        x0, y0, x1, y1 = spares.get((owner, match.group(1)), box)
        spares[(owner, match.group(1))] = (min(x0, box[0]), min(y0, box[1]), max(x1, box[2]), max(y1, box[3]))

core = plan["core"]
tile_bottom = min(block["y"] for block in plan["blocks"])
tile_top = max(block["y"] + block["height"] for block in plan["blocks"])
strips = [(core[0], tile_top, core[2], core[3]), (core[0], core[1], core[2], tile_bottom)]

for name, master, x, y, orient in components:
    if master in block_defs or PHYSICAL_ONLY.match(master):
        continue
    if master not in sizes:
        fail(f"no LEF size for {master}")
    shapes["top_cells"].append(footprint(x, y, sizes[master], orient))
    add_spare("top", name, footprint(x, y, sizes[master], orient))

tiles = []
block_cache = {}
for name, master, x, y, orient in components:
    if master not in block_defs:
        continue
    if orient != "N":
        fail(f"tile {name} is not upright ({orient})")
    if master not in block_cache:
        block_cache[master] = read_def(block_defs[master])
    block_die, block_components, _ = block_cache[master]
    tiles.append((name, master, (x, y, x + block_die[2] - block_die[0], y + block_die[3] - block_die[1])))

    cells = shapes["sched_cells" if master == "mmc_sched" else "chan_cells"]
    for inner_name, inner, inner_x, inner_y, inner_orient in block_components:
        if PHYSICAL_ONLY.match(inner):
            continue
        if inner not in sizes:
            fail(f"no LEF size for {inner}")
        box = footprint(x + inner_x, y + inner_y, sizes[inner], inner_orient)
        (shapes["macros"] if inner.startswith("fakeram") else cells).append(box)
        add_spare(name, inner_name, box)

if len(tiles) != len(plan["blocks"]) or not shapes["macros"]:
    fail(f"{len(tiles)} tiles and {len(shapes['macros'])} macros found")

# Port groups, west to east and south to north along each edge
GROUPS = [
    ("stream in", r"s_axis_"), ("clk", r"clk$"), ("stream out", r"m_axis_"),
    ("test and BIST", r"(scan_|test_mode|bist_)"), ("resets, pclk", r"(rst_n|presetn|pclk)$"),
    ("APB", r"(apb_|irq)"),
    ("PHY 0", r"phy0_"), ("PHY 1", r"phy1_"), ("PHY 2", r"phy2_"), ("PHY 3", r"phy3_"),
]
groups = []
grouped = set()
for label, pattern in GROUPS:
    members = [(name, x, y) for name, x, y in pins if re.match(pattern, name)]
    if not members:
        fail(f"no port matches {label}")
    grouped.update(name for name, _, _ in members)
    xs = [x for _, x, _ in members]
    ys = [y for _, _, y in members]
    if min(ys) == max(ys):
        edge = "north" if max(ys) >= die[3] - 1 else "south"
    elif min(xs) == max(xs) and max(xs) <= die[0] + 1:
        edge = "west"
    else:
        fail(f"ports of {label} lie on no single edge")
    groups.append((label, edge, min(xs), min(ys), max(xs), max(ys)))

ungrouped = sorted(name for name, _, _ in pins if name not in grouped)
if ungrouped:
    fail(f"ports in no group: {' '.join(ungrouped[:5])}")

# ============================================================================
# Image
# ============================================================================

pixels_wide = int(width)
font_px = max(11, round(pixels_wide / 68))

# Room for the west labels, the north and south labels and the legend
margin_west = 9.5 * font_px
margin_east = 0.6 * font_px
margin_north = 2.4 * font_px
margin_south = 4.1 * font_px
scale = (pixels_wide - margin_west - margin_east) / (die[2] - die[0])
pixels_high = round(margin_north + (die[3] - die[1]) * scale + margin_south)


def to_pixels(box):
    x0, y0, x1, y1 = box
    return pya.QRectF(margin_west + (x0 - die[0]) * scale, margin_north + (die[3] - y1) * scale,
                      (x1 - x0) * scale, (y1 - y0) * scale)


image = pya.QImage(pixels_wide, pixels_high, pya.QImage.Format_ARGB32)
image.fill(0xffffffff)
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

COLOURS = {
    "die":         "#f0f0f0",
    "outline":     "#404040",
    "strip":       "#d3e2f4",
    "tile":        "#ffffff",
    "top_cells":   "#2f62b0",
    "chan_cells":  "#5fa855",
    "sched_cells": "#e3912f",
    "macros":      "#5b3f99",
    "macro_edge":  "#2d1f4d",
    "port":        "#c62828",
    "port_other":  "#7a1616",
    "clock":       "#111111",
    "text":        "#202020",
    "spares":      "#ffd400",
    "spare_edge":  "#000000",
}


def colour(name):
    return pya.QColor(COLOURS[name])


def fill(box, name, edge=None, pen_px=1.0):
    rect = to_pixels(box)
    if edge:
        pen = pya.QPen(colour(edge))
        pen.setWidthF(pen_px)
        painter.setPen(pen)
    else:
        painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(colour(name)))
    painter.drawRect(rect)


# Die, strips and tiles
fill(die, "die", "outline")
for strip in strips:
    fill(strip, "strip")
for _, _, box in tiles:
    fill(box, "tile", "outline", 1.5)

# Cells, then macros over them. Cells are drawn without smoothing, which
# keeps the file a fifth of the size.
painter.setRenderHint(pya.QPainter.Antialiasing, False)
for layer in ("top_cells", "chan_cells", "sched_cells"):
    painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(colour(layer)))
    for box in shapes[layer]:
        painter.drawRect(to_pixels(box))
painter.setRenderHint(pya.QPainter.Antialiasing, True)
for box in shapes["macros"]:
    fill(box, "macros", "macro_edge")

# Spare-cell clusters, each as a mark of five pixels at its centre
half = 2.5 / scale
for x0, y0, x1, y1 in spares.values():
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    fill((centre_x - half, centre_y - half, centre_x + half, centre_y + half), "spares", "spare_edge")

# ============================================================================
# Ports and text
# ============================================================================

font = pya.QFont("DejaVu Sans")
font.setPixelSize(font_px)
painter.setFont(font)
bar_px = max(3.0, font_px / 4)


def write(string, x, y, align, box=False):
    """Text centred on y, with its left end, centre or right end at x."""
    metrics = pya.QFontMetricsF(font)
    text_width = metrics.horizontalAdvance(string)
    left = {"left": x, "centre": x - text_width / 2, "right": x - text_width}[align]
    rect = pya.QRectF(left, y - metrics.height() / 2, text_width, metrics.height())
    if box:
        painter.setPen(pya.QPen(pya.QColor("#909090")))
        painter.setBrush(pya.QBrush(pya.QColor("#ffffff")))
        painter.drawRoundedRect(rect.adjusted(-font_px * 0.35, -font_px * 0.1, font_px * 0.35, font_px * 0.1), 3, 3)
    painter.setPen(pya.QPen(colour("text")))
    painter.drawText(pya.QPointF(left, y + (metrics.ascent() - metrics.descent()) / 2), string)
    return rect


previous_edge = None
shade = "port"
for label, edge, x0, y0, x1, y1 in groups:
    # Neighbouring groups of one edge alternate in shade, so that they stay apart
    shade = "port_other" if edge == previous_edge and shade == "port" else "port"
    previous_edge = edge
    low = to_pixels((x0, y0, x1, y1))
    if label == "clk":
        centre = low.center().x
        painter.setPen(pya.Qt.NoPen)
        painter.setBrush(pya.QBrush(colour("clock")))
        painter.drawRect(pya.QRectF(centre - 1.5, low.top - 2.5 * bar_px, 3.0, 2.5 * bar_px))
        write("clk", centre, low.top - 2.5 * bar_px - 0.6 * font_px, "centre")
        continue
    painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(colour(shade)))
    # A pixel's gap at each end keeps neighbouring bars apart
    if edge == "north":
        bar = pya.QRectF(low.left + 1, low.top - bar_px, max(low.width - 2, 3.0), bar_px)
        painter.drawRect(bar)
        if label == "stream in":
            write(label, bar.left - 0.4 * font_px, bar.center().y - 0.3 * font_px, "right")
        else:
            write(label, bar.right + 0.4 * font_px, bar.center().y - 0.3 * font_px, "left")
    elif edge == "south":
        bar = pya.QRectF(low.left, low.bottom, max(low.width, 3.0), bar_px)
        painter.drawRect(bar)
        write(label, bar.center().x, bar.bottom + 0.75 * font_px, "centre")
    else:
        height = max(low.height - 2, 3.0)
        bar = pya.QRectF(low.left - bar_px, low.center().y - height / 2, bar_px, height)
        painter.drawRect(bar)
        write(label, bar.left - 0.5 * font_px, bar.center().y, "right")

# Tile names, in the logic half of each tile
for name, master, box in tiles:
    rect = to_pixels(box)
    write(name, rect.left + rect.width * 0.3, rect.top + 1.4 * font_px, "centre", box=True)

# Legend
LEGEND = [
    ("top_cells", "top cells"), ("strip", "strips" if spares else "north and south strips"),
    ("chan_cells", "channel cells"), ("sched_cells", "scheduler cells"),
    ("macros", "SRAM macros"), ("port", "port groups"),
] + ([("spares", "spare cells")] if spares else [])
gap = 1.6 * font_px if not spares else 0.9 * font_px
x = margin_west
y = pixels_high - 1.1 * font_px
for layer, string in LEGEND:
    painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(colour(layer)))
    painter.drawRect(pya.QRectF(x, y - 0.4 * font_px, 0.8 * font_px, 0.8 * font_px))
    rect = write(string, x + 1.2 * font_px, y, "left")
    x = rect.right + gap
if x - gap > pixels_wide:
    fail(f"legend {x - gap:.0f} pixels wide, over the picture's {pixels_wide}")

painter.end()
image.setText("Description", "Generated by flow/picture_top.py through 'make picture-readme' "
              "from the final DEFs of every level")
if not image.save(png):
    fail(f"cannot write {png}")
print(f"picture_top.py: {png}, {pixels_wide} x {pixels_high} pixels, {len(tiles)} tiles, "
      f"{len(shapes['macros'])} macros, {sum(len(shapes[key]) for key in shapes) - len(shapes['macros'])} cells, "
      f"{len(spares)} spare clusters")
