#!/usr/bin/env python3
# ============================================================================
# floorplan.py : die, macros, pins and grid of each level
# ============================================================================
"""Writes floorplan.json, floorplan.tcl and floorplan.mk for one level.

    floorplan.py LEVEL OUTDIR [--build BUILD]

Tile widths come from the synthesized cell area of each partition at its
target utilization (BUILD/LEVEL/synth/cells.txt); the tile height is shared by
the whole row of tiles.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# ============================================================================
# Process grid (ASAP7, um)
# ============================================================================

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
# Partition origins and sizes snap to these so that their pins land on the
# top's M4 and M5 tracks and their rows on the top's rows.
BLOCK_STEP_X = 0.432
BLOCK_STEP_Y = 2.160
PIN_TRACK = 0.048

MACROS = {
    "fakeram_256x64": (16.720, 42.000),
    "fakeram7_64x28": (14.630, 6.000),
}

# ============================================================================
# Plan
# ============================================================================

TILE_HEIGHT = 103.68          # 48 block steps, the height of the row of tiles
TILE_MARGIN = 1.08            # die edge to core edge inside a partition
TILE_GAP = 9.936              # between tiles, 23 block steps
TOP_MARGIN = 2.16
STRIP_HEIGHT = 20.52          # top strip above the row of tiles, 76 rows
SOUTH_STRIP = 2.16            # rows under the tiles for the PHY port buffers
WEST_CHANNEL = 9.936          # wires only, between the west pins and u_chan0
MACRO_CHANNEL = 18.0          # between macro columns: 14 um of rows and two halos
MACRO_HALO = 2.0
TOP_GAP_HALO = 5.4            # cuts every row out of the gaps between tiles

# Starting utilization (cells and macros over the core) and the plan's cell
# area, used until a synthesis report exists.
UTILIZATION = {"mmc_chan": 0.54, "mmc_sched": 0.52}
PLANNED_CELL_AREA = {"mmc_chan": 2800.0, "mmc_sched": 2100.0, "mmc_top": 1500.0}

# West to east along the south edge
TILES = ["u_chan0", "u_chan1", "u_sched", "u_chan2", "u_chan3"]

# Pins by edge, in order along the edge (west to east, or south to north), as
# glob patterns on port names. "clk" marks the centre of an edge.
PINS = {
    "mmc_chan": {
        "north": [["rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"],
                  ["cmd_*", "cpl_*"],
                  ["bist_*"],
                  ["clk"],
                  ["wr_*"],
                  ["rd_*"]],
        "south": [["phy_*"]],
    },
    "mmc_sched": {
        "north": [["rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"],
                  ["cfg_*"],
                  ["tbl_*"],
                  ["clk"],
                  ["stripe_*"],
                  ["done_*"],
                  ["bist_*"]],
        "west": [["ch1_*"], ["ch0_*"]],
        "east": [["ch2_*"], ["ch3_*"]],
    },
    "mmc_top": {
        "north": [["s_axis_*"], ["clk"], ["m_axis_*"]],
        "west": [["scan_in*", "scan_out*", "test_mode", "scan_en", "bist_*"],
                 ["rst_n", "presetn", "pclk"],
                 ["apb_*", "irq"]],
        "south": [["phy0_*"], ["phy1_*"], ["phy2_*"], ["phy3_*"]],
    },
}

# Vertical pins on M5, horizontal ones on M4
PIN_LAYER = {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}
PIN_PITCH = 0.288
PIN_PITCH_LEAST = 0.144

# ============================================================================
# Power grid
# ============================================================================

GRID = {
    # A partition is fed only at its M6 pins, so its drop is set by the M5
    # straps and the M5 to M6 vias that carry each row's current up. Straps
    # of 0.12 um at a 4.32 um pitch dropped 0.41% in the channel and 1.05% in
    # the scheduler against 0.3%; at 2.16 um they dropped 0.22% and 0.29%,
    # and 0.216 um straps, with two cuts to each M6 strap, 0.16% and 0.19%
    # (runs/ir_partition.rst).
    "partition": {
        "M5": {"width": 0.216, "spacing": 0.072, "pitch": 2.16, "offset": 1.08},
        "M6": {"width": 0.288, "spacing": 0.096, "pitch": 4.32, "offset": 1.08},
    },
    "top": {
        "M5": {"width": 0.120, "spacing": 0.072, "pitch": 4.32, "offset": 1.08},
        "M6": {"width": 0.288, "spacing": 0.096, "pitch": 4.32, "offset": 1.08},
        # M7 crosses every partition M6 strap at least once in 10 um. M8 and
        # M9 are sized for the scheduler's power density, at the spacing that
        # the technology asks of wires this wide; M9's offset follows the bumps.
        # At the partitions' measured power (33.5 mW a channel, 40.2 mW the
        # scheduler) M7 at 8.64 um and M8 at 10.8 um dropped 2.49% against the
        # top's 2.2%; M7 at 4.32 um and M8 at 5.4 um took it to 1.3%
        # (runs/signoff_second.rst).
        "M7": {"width": 0.544, "spacing": 0.192, "pitch": 4.32, "offset": 2.16},
        "M8": {"width": 1.600, "spacing": 1.000, "pitch": 5.4, "offset": 5.40},
        "M9": {"width": 1.600, "spacing": 1.000, "pitch": 8.333, "offset": None},
    },
}

# Each M9 strap pair is centred this far east of a bump column (half the
# pitch), so that every pad covers two straps of its own net.
M9_BUMP_SHIFT = 4.167


# ============================================================================
# Helpers
# ============================================================================

def m9_offset(die, core_x0):
    """Offset of the first M9 strap from the core's west edge, from the
    first VDD bump column of the bump lattice."""
    sys.path.insert(0, str(Path(__file__).parent / "ir"))
    import bumps
    column = min(b["x"] for b in bumps.lattice(die, "VDD") if b["net"] == "VDD")
    m9 = GRID["top"]["M9"]
    offset = math.fmod(column + M9_BUMP_SHIFT - (m9["width"] + m9["spacing"]) / 2 - core_x0, m9["pitch"])
    if offset < m9["width"] / 2:
        offset += m9["pitch"]
    return round(offset, 3)


def snap_up(value, step):
    return round(math.ceil(round(value / step, 6)) * step, 4)


def snap_down(value, step):
    return round(math.floor(round(value / step, 6)) * step, 4)


def synthesized_area(build, level):
    """Standard-cell and macro area of a level's netlist, or the plan's."""
    report = Path(build) / level / "synth" / "cells.txt"
    if not report.exists():
        return PLANNED_CELL_AREA[level], None, "plan"
    total = None
    macro_area = 0.0
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[2] == "cells":
            total = float(fields[1])
        elif len(fields) == 3 and fields[2] in MACROS:
            macro_area += float(fields[1])
    if total is None:
        sys.exit(f"floorplan.py: no total area in {report}")
    return total - macro_area, macro_area, str(report)


def macro_area_of(level):
    if level == "mmc_chan":
        return 4 * 16.72 * 42.0
    if level == "mmc_sched":
        return 4 * 16.72 * 42.0 + 4 * 14.63 * 6.0
    return 0.0


def tile_width(build, level):
    cells, macros, source = synthesized_area(build, level)
    if macros is None:
        macros = macro_area_of(level)
    core_height = TILE_HEIGHT - 2 * TILE_MARGIN
    core_width = (cells + macros) / UTILIZATION[level] / core_height
    least = 2 * MACROS["fakeram_256x64"][0] + MACRO_CHANNEL + 30.0
    width = snap_up(max(core_width, least) + 2 * TILE_MARGIN, BLOCK_STEP_X)
    return width, {"cell_area_um2": round(cells, 1), "macro_area_um2": round(macros, 1),
                   "utilization": UTILIZATION[level], "source": source}


# ============================================================================
# Macros
# ============================================================================

def macro_columns(core, level):
    """Two columns of 256x64 macros, one flush with the east core edge and one
    a channel west of it, each flush with the south and north core edges. Pins
    face west, toward the logic that serves them."""
    x0, y0, x1, y1 = core
    big_w, big_h = MACROS["fakeram_256x64"]
    east_x = round(x1 - big_w, 3)
    west_x = round(east_x - MACRO_CHANNEL - big_w, 3)
    south_y = snap_up(y0, PIN_TRACK)
    north_y = snap_down(y1 - big_h, PIN_TRACK)
    return west_x, east_x, south_y, north_y


def chan_macros(core):
    west_x, east_x, south_y, north_y = macro_columns(core, "mmc_chan")
    # Page-buffer half 0 (macros 0 and 1) in the west column, half 1 east
    slots = [(west_x, south_y), (west_x, north_y), (east_x, south_y), (east_x, north_y)]
    return [{"master": "fakeram_256x64", "index": i, "x": x, "y": y, "orient": "R0"}
            for i, (x, y) in enumerate(slots)]


def sched_macros(core):
    west_x, east_x, south_y, north_y = macro_columns(core, "mmc_sched")
    big_w, big_h = MACROS["fakeram_256x64"]
    small_w, small_h = MACROS["fakeram7_64x28"]
    # Lanes 0 and 1 in the west column, next to the ports of channels 0 and 1
    remap = [(west_x, south_y), (west_x, north_y), (east_x, south_y), (east_x, north_y)]
    # Each lane's queue sits in the gap between its column's remap macros,
    # east-aligned, so that its pins face the same logic.
    gap_low = south_y + big_h
    gap_high = north_y
    spare = (gap_high - gap_low) - 2 * small_h
    step = spare / 3
    low_y = snap_up(gap_low + step, PIN_TRACK)
    high_y = snap_down(gap_high - step - small_h, PIN_TRACK)
    queue = []
    for x in (west_x, east_x):
        qx = round(x + big_w - small_w, 3)
        queue += [(qx, low_y), (qx, high_y)]
    placed = [{"master": "fakeram_256x64", "index": i, "x": x, "y": y, "orient": "R0"}
              for i, (x, y) in enumerate(remap)]
    placed += [{"master": "fakeram7_64x28", "index": i, "x": x, "y": y, "orient": "R0"}
               for i, (x, y) in enumerate(queue)]
    return placed


# ============================================================================
# Pins
# ============================================================================

def edge_span(edge, die):
    width, height = die
    if edge in ("north", "south"):
        return 0.0, width
    return 0.0, height


def pin_plan(level, die):
    """Groups of ports spread along each edge, centred, with 'clk' at the
    middle of its edge."""
    plan = []
    for edge, groups in PINS[level].items():
        low, high = edge_span(edge, die)
        entry = {"edge": edge, "layer": PIN_LAYER[edge], "low": low + 2.0, "high": high - 2.0,
                 "groups": groups, "pitch": PIN_PITCH, "least_pitch": PIN_PITCH_LEAST, "anchor": "centre"}
        # A partition's side pins lead up into the top strip: keep them high
        if level != "mmc_top" and edge in ("west", "east"):
            entry["anchor"] = "high"
        plan.append(entry)
    return plan


# ============================================================================
# Levels
# ============================================================================

def partition(build, level):
    width, sizing = tile_width(build, level)
    die = (width, TILE_HEIGHT)
    core = (TILE_MARGIN, TILE_MARGIN, round(width - TILE_MARGIN, 3), round(TILE_HEIGHT - TILE_MARGIN, 3))
    macros = chan_macros(core) if level == "mmc_chan" else sched_macros(core)
    return {
        "level": level,
        "die": [0.0, 0.0, die[0], die[1]],
        "core": list(core),
        "sizing": sizing,
        "macros": macros,
        "macro_halo": [MACRO_HALO, MACRO_HALO],
        "pins": pin_plan(level, die),
        "grid": GRID["partition"],
        "routing": {"signal": ["M2", "M6"], "supply_pins": "M6"},
        "blockages": [],
    }


def top(build):
    widths = {"mmc_chan": tile_width(build, "mmc_chan")[0], "mmc_sched": tile_width(build, "mmc_sched")[0]}
    # The west pins reach the strip through a channel beside u_chan0, outside
    # the core, so that it holds no rows.
    x = TOP_MARGIN + WEST_CHANNEL
    # The PHY ports lie under their tiles. Sign-off wants a buffer at each
    # port, so one block step of rows runs under the tiles: four rows stay
    # free of the tiles' halo, next to the ports and their partition pins.
    y = round(TOP_MARGIN + SOUTH_STRIP, 3)
    core_x0 = round(x, 3)
    blocks = []
    gaps = []
    for name in TILES:
        master = "mmc_sched" if name == "u_sched" else "mmc_chan"
        blocks.append({"instance": name, "master": master, "x": round(x, 3), "y": y, "orient": "R0",
                       "width": widths[master], "height": TILE_HEIGHT})
        x += widths[master]
        if name != TILES[-1]:
            gaps.append([round(x, 3), y, round(x + TILE_GAP, 3), y + TILE_HEIGHT])
            x += TILE_GAP
    core_x1 = round(x, 3)
    core_y1 = round(TOP_MARGIN + SOUTH_STRIP + TILE_HEIGHT + STRIP_HEIGHT, 3)
    die = (round(core_x1 + TOP_MARGIN, 3), round(core_y1 + TOP_MARGIN, 3))
    grid = {layer: dict(spec) for layer, spec in GRID["top"].items()}
    grid["M9"]["offset"] = m9_offset((0.0, 0.0, die[0], die[1]), core_x0)
    top_pins = pin_plan("mmc_top", die)
    # Each PHY group sits under its own channel tile
    for entry in top_pins:
        if entry["edge"] == "south":
            entry["under"] = {f"phy{n}_*": f"u_chan{n}" for n in range(4)}
    return {
        "level": "mmc_top",
        "die": [0.0, 0.0, die[0], die[1]],
        "core": [core_x0, TOP_MARGIN, core_x1, core_y1],
        "sizing": {"strip_height_um": STRIP_HEIGHT, "south_strip_um": SOUTH_STRIP, "gap_um": TILE_GAP,
                   "west_channel_um": WEST_CHANNEL,
                   "tile_widths_um": widths},
        "macros": [],
        "blocks": blocks,
        "macro_halo": [TOP_GAP_HALO, 1.08],
        "pins": top_pins,
        "grid": grid,
        "routing": {"signal": ["M2", "M7"], "supply_pins": "M9"},
        "blockages": gaps,
    }


# ============================================================================
# Output
# ============================================================================

def tcl_value(value):
    if isinstance(value, dict):
        return "[dict create " + " ".join(f"{k} {tcl_value(v)}" for k, v in value.items()) + "]"
    if isinstance(value, (list, tuple)):
        return "[list " + " ".join(tcl_value(v) for v in value) + "]"
    if isinstance(value, str):
        return "{" + value + "}"
    return str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["mmc_chan", "mmc_sched", "mmc_top"])
    parser.add_argument("outdir")
    parser.add_argument("--build", default="build")
    args = parser.parse_args()

    plan = top(args.build) if args.level == "mmc_top" else partition(args.build, args.level)

    out = Path(args.outdir)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=2) + "\n")

    with open(out / "floorplan.tcl", "w") as tcl:
        for key in ("die", "core", "macros", "macro_halo", "pins", "grid", "blockages"):
            tcl.write(f"set ::floorplan_{key} {tcl_value(plan[key])}\n")
        tcl.write(f"set ::floorplan_blocks {tcl_value(plan.get('blocks', []))}\n")

    x0, y0, x1, y1 = plan["die"]
    cx0, cy0, cx1, cy1 = plan["core"]
    with open(out / "floorplan.mk", "w") as mk:
        mk.write(f"export DIE_AREA  = {x0} {y0} {x1} {y1}\n")
        mk.write(f"export CORE_AREA = {cx0} {cy0} {cx1} {cy1}\n")
        mk.write(f"export MACRO_ROWS_HALO_X = {plan['macro_halo'][0]}\n")
        mk.write(f"export MACRO_ROWS_HALO_Y = {plan['macro_halo'][1]}\n")

    sizing = plan["sizing"]
    print(f"{args.level}: die {x1} x {y1} um, core {round(cx1 - cx0, 3)} x {round(cy1 - cy0, 3)} um, {sizing}")


if __name__ == "__main__":
    main()
