# ============================================================================
# sites.py : free sites for the ECO's cells, clear of M2 wires
# ============================================================================

# A new cell under an M2 wire makes the router move that wire aside for the
# cell's pin vias. Among the free sites near each cell's anchor, this takes
# the one under the fewest M2 shapes of the start layout, nearest first.
#
# python3 sites.py --def START.def --lefs 'LEF ...' --cells CELLS --radius UM > SITES
# CELLS lines: name master anchor_x anchor_y (database units)
# SITES lines: name x y orientation

import argparse
import bisect
import re
import sys

# The route stage's fillers, decaps among them, are all named FILLER_
PHYSICAL_FILL = re.compile(r"^FILLER_")


def fail(message):
    print(f"sites.py: {message}", file=sys.stderr)
    sys.exit(1)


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


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lefs", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--radius", type=float, default=5.0)
args = parser.parse_args()

sizes = read_sizes(args.lefs.split())
text = open(args.def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# ============================================================================
# Rows, by site: taken by a cell or tile, and M2 tracks used above
# ============================================================================

rows = [(int(y), orient, int(x), int(count), int(step)) for x, y, orient, count, step in re.findall(
    r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
if not rows:
    fail("no rows")
rows.sort()
row_height = min(b[0] - a[0] for a, b in zip(rows, rows[1:]))
row_x, step = rows[0][2], rows[0][4]
sites = max(count for _, _, _, count, _ in rows)
if any(row[2] != row_x or row[4] != step for row in rows):
    fail("rows of different origin or step")
row_ys = [row[0] for row in rows]


def site_range(x1, x2):
    return max(0, (x1 - row_x) // step), min(sites, -(-(x2 - row_x) // step))


taken = [bytearray(sites) for _ in rows]
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
        section(text, "COMPONENTS"), re.M):
    if PHYSICAL_FILL.match(name):
        continue
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = (round(value * units) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x), int(y)
    first, last = site_range(x, x + width)
    for index, (row_y, _, _, _, _) in enumerate(rows):
        if row_y < y + height and row_y + row_height > y:
            taken[index][first:last] = b"\x01" * (last - first)

# Each M2 shape of the start layout counts once on every site under it
used = [[0] * sites for _ in rows]
nets = section(text, "NETS")
shapes = [(int(x1), int(y), x1 if x2 == "*" else x2) for x1, y, x2 in
          re.findall(r"M2 \( (\d+) (\d+) \) \( (\S+) \S+ \)", nets)]
shapes += [(int(x) - 20, int(y), int(x) + 20) for _, x, y in
           re.findall(r"(M1|M2) \( (\d+) (\d+) \) VIA(?:12|23)", nets)]
for x1, y, x2 in shapes:
    x1, x2 = min(x1, int(x2)), max(x1, int(x2))
    index = bisect.bisect_right(row_ys, y) - 1
    if index >= 0 and y < row_ys[index] + row_height:
        first, last = site_range(x1, x2 + 1)
        for site in range(first, last):
            used[index][site] += 1

# ============================================================================
# One site per cell
# ============================================================================


# The new nets leave each pin on M2, so the wires beside a site count too:
# those of the row and its neighbours, within a micron of the cell
MARGIN = 18


def search(anchor_x, anchor_y, width, radius):
    span = -(-width // step)
    best = None
    for index, (row_y, orient, _, _, _) in enumerate(rows):
        if abs(row_y - anchor_y) > radius:
            continue
        first, last = site_range(anchor_x - radius, anchor_x + radius)
        for site in range(first, min(last, sites - span) + 1):
            if any(taken[index][site:site + span]):
                continue
            x = row_x + site * step
            around = sum(sum(used[row][max(0, site - MARGIN):site + span + MARGIN])
                         for row in range(max(0, index - 1), min(len(rows), index + 2)))
            key = (around, abs(x - anchor_x) + abs(row_y - anchor_y))
            if best is None or key < best[0]:
                best = (key, index, site, x, row_y, orient, span)
    return best


# Gaps near the anchor may all be narrower than the cell, so the search
# widens until it finds one.
for line in open(args.cells):
    name, master, anchor_x, anchor_y = line.split()
    anchor_x, anchor_y = int(anchor_x), int(anchor_y)
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width = round(sizes[master][0] * units)
    best = None
    for scale in (1, 2, 4):
        best = search(anchor_x, anchor_y, width, round(args.radius * scale * units))
        if best:
            break
    if best is None:
        fail(f"no free site within {4 * args.radius} um of {name}")
    (shape_count, distance), index, site, x, row_y, orient, span = best
    taken[index][site:site + span] = b"\x01" * span
    print(f"{name} {x} {row_y} {orient} {shape_count} {distance}")
