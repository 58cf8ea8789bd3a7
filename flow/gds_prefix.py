# ============================================================================
# gds_prefix.py : a partition's own cells renamed before the top merges it
# ============================================================================

# The top's GDS merge reads every partition's GDS into one layout and adds
# the shapes of cells that share a name. Via cells are named by their
# layers, cut array and size, but not by every enclosure, so one partition's
# via could gain another's shapes (a 2 nm M5 sliver at each of the
# scheduler's macro pins). Each via cell of a partition gets the partition's
# name in front, so that no two levels share one. Standard cells and macros
# keep their names, since every level draws them alike.
#
# klayout -b -r flow/gds_prefix.py -rd gds=FILE -rd prefix=NAME

import pya


# The layout viewer takes SystemExit with a message as a clean exit, so
# the message is printed and the exit status given by number.
def stop(message):
    print(message)
    raise SystemExit(1)


layout = pya.Layout()
layout.read(gds)
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{prefix}_{cell.name}"
        renamed += 1
if renamed == 0:
    stop(f"gds_prefix.py: no via cell in {gds}")
layout.write(gds)
print(f"gds_prefix.py: {renamed} via cells of {gds} renamed to {prefix}_VIA_*")
