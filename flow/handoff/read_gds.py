# ============================================================================
# read_gds.py : a level's GDS read back by the layout viewer
# ============================================================================

# klayout -b -r flow/handoff/read_gds.py -rd gds=FILE -rd top=LEVEL -rd lef=LEF
#   -rd blocks='PARTITIONS' -rd macros='SRAM MASTERS'

import os
import re

import pya

layout = pya.Layout()
layout.read(gds)
faults = []
details = []

# One top cell, named after the level
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    faults.append(f"top cells {' '.join(tops)}")
cell = layout.cell(top)
box = cell.dbbox() if cell else pya.DBox()
details.append(f"top cell {top}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")

# Outline against the LEF abstract's size
size = None
if os.path.exists(lef):
    with open(lef) as file:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", file.read(), re.M)
if not size:
    faults.append(f"no outline to compare with, as {lef} holds no SIZE or is missing")
elif max(abs(box.left), abs(box.bottom), abs(box.right - float(size[1])), abs(box.top - float(size[2]))) > 1e-3:
    faults.append(f"outline {box} against the LEF's {size[1]} x {size[2]}")

# Each partition placed in the top
placed = {}
if cell:
    for instance in cell.each_inst():
        name = instance.cell.name
        if name in blocks.split():
            placed[name] = placed.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
for name in blocks.split():
    if name not in placed:
        faults.append(f"no instance of {name}")
if placed:
    details.append("partitions " + ", ".join(f"{count} {name}" for name, count in sorted(placed.items())))

# The kit's SRAM macros have no layout of their own and stay empty cells
empty = sorted(c.name for c in layout.each_cell() if c.is_empty())
unexpected = [name for name in empty if name not in macros.split()]
if unexpected:
    faults.append(f"empty cells {' '.join(unexpected)}")
elif empty:
    details.append(f"empty macro cells {' '.join(empty)}")

verdict = "FAIL" if faults else "PASS"
print(f"READBACK gds {verdict} {', '.join(details)}" + (f": {'; '.join(faults)}" if faults else ""))
