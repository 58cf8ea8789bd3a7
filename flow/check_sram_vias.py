# ============================================================================
# check_sram_vias.py : the partitions' M4 via landings lie on SRAM stripes
# ============================================================================

# The partition grid drops M5 straps onto each SRAM's M4 supply stripes. A
# via's M4 landing is 0.096 um high, as high as the stripe it lands on, so it
# is legal only inside that stripe. This reads a partition's GDS, finds every
# instance of an M4 to M5 via cell in the partition's own cell whose M4
# landing meets the outline of an SRAM placed in the partition's DEF, and
# fails unless that landing lies inside one of the SRAM's M4 supply stripes,
# taken from its LEF. It also fails when it finds no such via at all. (The
# landings outside the SRAMs sit on stacked vias from M2 and are not its
# business.)
#
# klayout -b -r flow/check_sram_vias.py -rd gds=GDS -rd placement=DEF -rd lefs="LEF ..." -rd top=NAME

import re
import pya


# The layout viewer takes SystemExit with a message as a clean exit, so
# the message is printed and the exit status given by number.
def stop(message):
    print(message)
    raise SystemExit(1)


M4 = pya.LayerInfo(40, 0)


def lef_stripes(path):
    text = open(path).read()
    name = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    size = tuple(float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())
    rects = []
    for net in ("VDD", "VSS"):
        block = re.search(r"PIN %s\b(.*?)END %s" % (net, net), text, re.S)
        if block is None:
            stop(f"check_sram_vias.py: no pin {net} in {path}")
        for layer, body in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", block.group(1), re.S):
            if layer != "M4":
                continue
            for rect in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body):
                rects.append(tuple(float(v) for v in rect))
    if not rects:
        stop(f"check_sram_vias.py: no M4 supply stripe in {path}")
    return name, (size, rects)


masters = dict(lef_stripes(path) for path in lefs.split())

text = open(placement).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
stripes = []
outlines = []
for master, x, y, orient in re.findall(r"- \S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
    if master not in masters:
        continue
    if orient != "N":
        stop(f"check_sram_vias.py: {master} placed {orient}; only N is handled")
    (width, height), rects = masters[master]
    ox, oy = int(x) / units, int(y) / units
    outlines.append(pya.DBox(ox, oy, ox + width, oy + height))
    for x0, y0, x1, y1 in rects:
        stripes.append(pya.DBox(ox + x0, oy + y0, ox + x1, oy + y1).enlarged(0.001, 0.001))
if not stripes:
    stop("check_sram_vias.py: no SRAM placed in the DEF")

layout = pya.Layout()
layout.read(gds)
cell = layout.cell(top)
m4 = layout.find_layer(M4)
if cell is None or m4 is None:
    stop(f"check_sram_vias.py: no cell {top} or no M4 in {gds}")

checked = 0
faults = []
for inst in cell.each_inst():
    child = inst.cell
    if not re.search(r"VIA_via4_5", child.name):
        continue
    for shape in child.shapes(m4).each():
        box = shape.dbbox().transformed(inst.dcplx_trans)
        if not any(outline.overlaps(box) for outline in outlines):
            continue
        checked += 1
        if not any(stripe.contains(box.p1) and stripe.contains(box.p2) for stripe in stripes):
            faults.append(f"{child.name} M4 {box} lies on no SRAM supply stripe")

for fault in faults[:20]:
    print(f"FAULT {fault}")
if checked == 0:
    stop(f"check_sram_vias.py: no M4 via landing on an SRAM in {gds}")
verdict = "PASS" if not faults else "FAIL"
print(f"SRAM_VIAS {top} {verdict}: {checked} M4 via landings over {len(outlines)} SRAMs, "
      f"{len(faults)} off their {len(stripes)} supply stripes")
if faults:
    raise SystemExit(1)
