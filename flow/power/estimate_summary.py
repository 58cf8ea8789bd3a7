#!/usr/bin/env python3
# ============================================================================
# estimate_summary.py : one line from a pre-route power estimate
# ============================================================================

import re
import sys

level, stage, log_path = sys.argv[1:4]
text = open(log_path, errors="replace").read()

groups = {}
for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
    match = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    if not match:
        sys.exit(f"POWER ESTIMATE FAIL {level} {stage}: no '{name}' row in {log_path}")
    groups[name] = float(match.group(4)) * 1000

annotated = re.search(r"^Annotated\s+.*$", text, re.M)
summary = " ".join(f"{name.lower()}_mw={value:.3f}" for name, value in groups.items())
print(f"POWER ESTIMATE {level} {stage}: {summary}")
print(annotated.group(0) if annotated else "  activity annotation: not reported")
