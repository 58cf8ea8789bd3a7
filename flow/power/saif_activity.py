#!/usr/bin/env python3
# ============================================================================
# saif_activity.py : net activity of a flat netlist's SAIF as Tcl
# ============================================================================

# The layout tool annotates a SAIF by pin names, which a flat netlist's
# internal nets are not. Each net of the scope is written as one line of
# "name toggles_per_cycle duty" for estimate.tcl, which sets the activity on
# the net's driver.

import re
import sys

saif_path, scope, period_ps, out_path = sys.argv[1], sys.argv[2].split("/"), float(sys.argv[3]), sys.argv[4]
text = open(saif_path).read()

duration = re.search(r"\(DURATION\s+(\d+)\)", text)
timescale = re.search(r"\(TIMESCALE\s+1\s+ps\)", text)
if not duration or not timescale:
    sys.exit(f"{saif_path}: no DURATION or no TIMESCALE of 1 ps")
cycles = int(duration.group(1)) / period_ps
if cycles < 1000:
    sys.exit(f"{saif_path}: only {cycles:.0f} cycles")

stack = []
written = 0
with open(out_path, "w") as out:
    for number, line in enumerate(text.splitlines(), start=1):
        line = line.strip()
        instance = re.match(r"\(INSTANCE\s+(\S+)$", line)
        net = re.match(r"\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)\s+\(TX (\d+)\)\s+\(TC (\d+)\)\)$", line)
        if line == "(SAIFILE":
            stack.append("SAIFILE")
        elif instance:
            stack.append(instance.group(1))
        elif line == "(NET":
            stack.append("NET")
        elif line == ")":
            if not stack:
                sys.exit(f"{saif_path}:{number}: unmatched parenthesis")
            stack.pop()
        elif net:
            if stack[1:-1] == scope and stack[-1] == "NET":
                name = net.group(1).replace("\\", "")
                toggles = int(net.group(5))
                high = int(net.group(3))
                out.write(f"{{{name}}} {toggles / cycles:.6g} {high / int(duration.group(1)):.6g}\n")
                written += 1
        elif number > 8 or not line.startswith("(") or not line.endswith(")"):
            sys.exit(f"{saif_path}:{number}: line not read: {line[:80]}")

print(f"{written} nets of {'/'.join(scope)} over {cycles:.0f} cycles")
if stack:
    sys.exit(f"{saif_path}: ends inside {stack}")
if written == 0:
    sys.exit(f"{saif_path}: no net of {'/'.join(scope)}")
