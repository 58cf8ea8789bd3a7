#!/usr/bin/env python3
# ============================================================================
# spare_plan.py : spare-cell cluster sites of one level
# ============================================================================
"""spare_plan.py LEVEL OUTDIR --build BUILD --clusters N

Spreads N clusters over the level's free row area (the core less macro and
tile halos, the gaps between tiles and the pin zones) from its floorplan.json,
and writes OUTDIR/spares.json (sites, cells and the reach of the plan) and
OUTDIR/spares.tcl, which the placement step sources.
"""

import argparse
import json
import math
import sys
from pathlib import Path

# ============================================================================
# Cluster
# ============================================================================

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
VT = "_ASAP7_75t_R"

# Kind, cell, row and x offset in um; inputs tied low unless listed as high.
# The kit has no multiplexer cell: AO22 with the inverter serves as one.
CLUSTER = [
    ("dffr",  "DFFASRHQNx1", 0, 0.000),
    ("dff",   "DFFHQNx1",    0, 1.404),
    ("ao22",  "AO22x1",      0, 2.484),
    ("xor2",  "XOR2x1",      1, 0.000),
    ("aoi21", "AOI21x1",     1, 0.648),
    ("oai21", "OAI21x1",     1, 1.080),
    ("nand2", "NAND2x1",     1, 1.512),
    ("nor2",  "NOR2x1",      1, 1.836),
    ("inv4",  "INVx4",       1, 2.160),
    ("buf2",  "BUFx2",       1, 2.484),
    ("inv1",  "INVx1",       1, 2.754),
    ("tiehi", "TIEHIx1",     1, 2.916),
    ("tielo", "TIELOx1",     1, 3.078),
]
CLUSTER_WIDTH = 3.240
CLUSTER_HEIGHT = 2 * ROW_HEIGHT
TIED_HIGH = {"dffr": ["RESETN", "SETN"]}
INPUTS = {
    "dffr": ["D", "CLK", "RESETN", "SETN"], "dff": ["D", "CLK"],
    "ao22": ["A1", "A2", "B1", "B2"], "xor2": ["A", "B"],
    "aoi21": ["A1", "A2", "B"], "oai21": ["A1", "A2", "B"],
    "nand2": ["A", "B"], "nor2": ["A", "B"],
    "inv4": ["A"], "buf2": ["A"], "inv1": ["A"],
}

# ============================================================================
# Free area
# ============================================================================

PIN_ZONE = 4.32          # rows along a pinned core edge, kept for port buffers
LATTICE = 1.08           # sample step of the free area
KIT_MACROS = {"fakeram_256x64": (16.720, 42.000), "fakeram7_64x28": (14.630, 6.000)}


def keepouts(plan):
    """Boxes where no cluster may stand: macros and tiles with their halos,
    the gaps between tiles, and a band along each core edge that has pins."""
    boxes = []
    halo_x, halo_y = plan["macro_halo"]
    macros = plan["macros"] if isinstance(plan["macros"], list) else []
    for macro in macros:
        width, height = KIT_MACROS[macro["master"]]
        boxes.append((macro["x"] - halo_x, macro["y"] - halo_y,
                      macro["x"] + width + halo_x, macro["y"] + height + halo_y))
    for block in plan.get("blocks") or []:
        boxes.append((block["x"] - halo_x, block["y"] - halo_y,
                      block["x"] + block["width"] + halo_x, block["y"] + block["height"] + halo_y))
    boxes += [tuple(box) for box in plan.get("blockages", [])]
    x0, y0, x1, y1 = plan["core"]
    edges = {edge["edge"] for edge in plan["pins"]}
    if "north" in edges:
        boxes.append((x0, y1 - PIN_ZONE, x1, y1))
    if "south" in edges:
        boxes.append((x0, y0, x1, y0 + PIN_ZONE))
    if "west" in edges:
        boxes.append((x0, y0, x0 + PIN_ZONE, y1))
    if "east" in edges:
        boxes.append((x1 - PIN_ZONE, y0, x1, y1))
    return boxes


def inside(x, y, boxes):
    return any(bx0 <= x <= bx1 and by0 <= y <= by1 for bx0, by0, bx1, by1 in boxes)


def free_points(plan, boxes):
    x0, y0, x1, y1 = plan["core"]
    points = []
    columns = int((x1 - x0) / LATTICE)
    rows = int((y1 - y0) / LATTICE)
    for j in range(rows):
        for i in range(columns):
            x = x0 + (i + 0.5) * LATTICE
            y = y0 + (j + 0.5) * LATTICE
            if not inside(x, y, boxes):
                points.append((x, y))
    return points


# ============================================================================
# Sites
# ============================================================================

def nearest(point, centres):
    best = 0
    best_distance = math.inf
    for index, (cx, cy) in enumerate(centres):
        distance = (point[0] - cx) ** 2 + (point[1] - cy) ** 2
        if distance < best_distance:
            best, best_distance = index, distance
    return best, math.sqrt(best_distance)


def spread(points, count, iterations=60):
    """Farthest-point start, then Lloyd steps; each centre ends on a free
    point of its own group, so none lies in a keep-out."""
    mean_x = sum(p[0] for p in points) / len(points)
    mean_y = sum(p[1] for p in points) / len(points)
    centres = [min(points, key=lambda p: (p[0] - mean_x) ** 2 + (p[1] - mean_y) ** 2)]
    distances = [math.dist(p, centres[0]) for p in points]
    while len(centres) < count:
        far = max(range(len(points)), key=lambda i: distances[i])
        centres.append(points[far])
        distances = [min(d, math.dist(p, points[far])) for d, p in zip(distances, points)]
    for _ in range(iterations):
        groups = [[] for _ in centres]
        for point in points:
            groups[nearest(point, centres)[0]].append(point)
        moved = []
        for centre, group in zip(centres, groups):
            if not group:
                moved.append(centre)
                continue
            gx = sum(p[0] for p in group) / len(group)
            gy = sum(p[1] for p in group) / len(group)
            moved.append(min(group, key=lambda p: (p[0] - gx) ** 2 + (p[1] - gy) ** 2))
        if moved == centres:
            break
        centres = moved
    return centres


def snap(value, origin, step):
    return round(origin + round((value - origin) / step) * step, 4)


def site_of(centre, plan, boxes):
    """Lower left corner of the cluster on the site grid, moved by whole rows
    or sites until its box clears every keep-out."""
    x0, y0, x1, y1 = plan["core"]
    for dy, dx in sorted(((dy, dx) for dy in range(-8, 9) for dx in range(-40, 41)),
                         key=lambda d: (d[0] * ROW_HEIGHT) ** 2 + (d[1] * SITE_WIDTH) ** 2):
        left = snap(centre[0] - CLUSTER_WIDTH / 2, x0, SITE_WIDTH) + dx * SITE_WIDTH
        bottom = snap(centre[1] - CLUSTER_HEIGHT / 2, y0, ROW_HEIGHT) + dy * ROW_HEIGHT
        corners = [(left, bottom), (left + CLUSTER_WIDTH, bottom),
                   (left, bottom + CLUSTER_HEIGHT), (left + CLUSTER_WIDTH, bottom + CLUSTER_HEIGHT)]
        within = x0 <= left and left + CLUSTER_WIDTH <= x1 and y0 <= bottom and bottom + CLUSTER_HEIGHT <= y1
        if within and not any(inside(x, y, boxes) for x, y in corners):
            return round(left, 4), round(bottom, 4)
    sys.exit(f"spare_plan.py: no free site near {centre}")


# ============================================================================
# Output
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("outdir")
    parser.add_argument("--build", default="build")
    parser.add_argument("--clusters", type=int, required=True)
    args = parser.parse_args()

    path = Path(args.build) / args.level / "floorplan" / "floorplan.json"
    if not path.exists():
        sys.exit(f"spare_plan.py: missing {path}")
    plan = json.load(open(path))
    boxes = keepouts(plan)
    points = free_points(plan, boxes)
    if len(points) < args.clusters:
        sys.exit(f"spare_plan.py: {len(points)} free points for {args.clusters} clusters")

    centres = spread(points, args.clusters)
    sites = [site_of(centre, plan, boxes) for centre in centres]
    sites.sort(key=lambda site: (round(site[1], 2), site[0]))
    middles = [(x + CLUSTER_WIDTH / 2, y + CLUSTER_HEIGHT / 2) for x, y in sites]
    reach = max(nearest(point, middles)[1] for point in points)

    out = Path(args.outdir)
    out.mkdir(parents=True, exist_ok=True)
    record = {
        "level": args.level,
        "clusters": [{"index": i, "x": x, "y": y} for i, (x, y) in enumerate(sites)],
        "cells": [{"kind": kind, "master": cell + VT, "row": row, "offset": offset}
                  for kind, cell, row, offset in CLUSTER],
        "cluster_size_um": [CLUSTER_WIDTH, CLUSTER_HEIGHT],
        "inputs": INPUTS,
        "tied_high": TIED_HIGH,
        "keepouts": boxes,
        "pin_zone_um": PIN_ZONE,
        "free_area_um2": round(len(points) * LATTICE * LATTICE, 1),
        "plan_reach_um": round(reach, 2),
    }
    json.dump(record, open(out / "spares.json", "w"), indent=1)

    with open(out / "spares.tcl", "w") as tcl:
        tcl.write("# Generated by flow/spare_plan.py from the level's floorplan.json. Do not edit.\n")
        tcl.write(f"set spare_sites {{{' '.join(f'{{{x} {y}}}' for x, y in sites)}}}\n")
        tcl.write("set spare_cells {" + " ".join(
            f"{{{kind} {cell}{VT} {row} {offset}}}" for kind, cell, row, offset in CLUSTER) + "}\n")
        tcl.write("set spare_inputs {" + " ".join(
            f"{kind} {{{' '.join(pins)}}}" for kind, pins in INPUTS.items()) + "}\n")
        tcl.write("set spare_tied_high {" + " ".join(
            f"{kind} {{{' '.join(pins)}}}" for kind, pins in TIED_HIGH.items()) + "}\n")

    print(f"{args.level}: {len(sites)} clusters of {len(CLUSTER)} cells, "
          f"{record['free_area_um2']} um2 free, plan reach {reach:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
