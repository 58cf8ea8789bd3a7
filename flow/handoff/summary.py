# ============================================================================
# summary.py : verdict on each hand-off view of one level
# ============================================================================

import argparse
import filecmp
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--views", required=True, help="folder of the hand-off views")
parser.add_argument("--logs", required=True, help="folder of the writing and read-back logs")
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--budgets", action="store_true", help="the level is a partition with port budgets")
parser.add_argument("--spares", action="store_true", help="the level carries spare cells")
args = parser.parse_args()

level = args.level
views = pathlib.Path(args.views)
logs = pathlib.Path(args.logs)

# Verdict lines of every session, by view and corner or mode
results = {}
for log in sorted(logs.glob("*.log")):
    for line in log.read_text(errors="replace").splitlines():
        found = re.match(r"(READBACK|BUDGET) (\S+) (?:(\S+) )?(PASS|FAIL)\b\s*(.*)$", line)
        if found:
            kind, view, key, verdict, detail = found.groups()
            if kind == "BUDGET":
                view, key = "budget_check", view
            results[(view, key)] = (verdict, detail, log.name)


def written(log):
    path = logs / log
    return path.exists() and "HANDOFF written" in path.read_text(errors="replace")


def session_log(view, key):
    if view == "budget_check":
        return f"budget_check_{key}.log"
    if view in ("gds", "lef", "liberty", "spares"):
        return f"read_{view}.log"
    return f"read_{'netlist' if view == 'spef' else view}_{key}.log"


def first_error(log):
    path = logs / log
    if not path.exists():
        return f"no log {path}"
    errors = [line.strip() for line in path.read_text(errors="replace").splitlines()
              if re.search(r"\bERROR\b|^Error:|Traceback", line)]
    return f"{errors[0] if errors else 'ended without a verdict'} ({path})"


def judge(files, keys, writers=()):
    """PASS or FAIL and a reason, from the view's files, verdict lines and writing logs."""
    for log in writers:
        if not written(log):
            return "FAIL", f"not written: {first_error(log)}"
    for name in files:
        path = views / name
        if not path.exists():
            return "FAIL", f"{name} missing"
        if path.stat().st_size == 0:
            return "FAIL", f"{name} empty"
    for key in keys:
        if key not in results:
            return "FAIL", f"{' '.join(filter(None, key))}: {first_error(session_log(*key))}"
        verdict, detail, log = results[key]
        if verdict != "PASS":
            return "FAIL", f"{' '.join(filter(None, key))}: {detail} ({logs / log})"
    return "PASS", results[keys[0]][1] if keys else ""


corners = args.corners
modes = args.modes
lines = {}

lines["gds"] = judge([f"{level}.gds"], [("gds", None)])
lines["lef"] = judge([f"{level}.lef"], [("lef", None)], [f"liberty_{corners[0]}.log"])
lines["liberty"] = judge([f"{level}_{corner}.lib" for corner in corners],
                         [("liberty", corner) for corner in corners],
                         [f"liberty_{corner}.log" for corner in corners])
lines["netlist"] = judge([f"{level}.v"], [("netlist", corner) for corner in corners])
lines["spef"] = judge([f"{level}_{corner}.spef" for corner in corners], [("spef", corner) for corner in corners])
lines["sdc"] = judge([f"{level}.{mode}.sdc" for mode in modes], [("sdc", mode) for mode in modes],
                     [f"sdc_{mode}.log" for mode in modes])
if args.budgets:
    lines["budgets"] = judge([f"{level}.{mode}.budget.sdc" for mode in modes],
                             [("budget_check", mode) for mode in modes] + [("budgets", mode) for mode in modes],
                             [f"sdc_{mode}.log" for mode in modes])
if args.spares:
    lines["spares"] = judge([f"{level}_spares.csv"], [("spares", None)], ["write_spares.log"])

# Pin counts of the LEF, the Liberty and the netlist agree
counts = {}
for view, key, pattern in (("lef", None, r"(\d+) signal pins"), ("netlist", corners[0], r"(\d+) ports")) + \
        tuple(("liberty", corner, r"pins (\d+)") for corner in corners):
    found = re.search(pattern, results.get((view, key), ("", "", ""))[1])
    counts[(view, key)] = int(found[1]) if found else None
if lines["liberty"][0] == "PASS" and len(set(counts.values())) != 1:
    lines["liberty"] = ("FAIL", "pins of LEF, Liberty and netlist differ: " +
                        ", ".join(f"{' '.join(filter(None, key))} {count}" for key, count in counts.items()))

# Details of a passing view
if lines["liberty"][0] == "PASS":
    lines["liberty"] = ("PASS", f"{', '.join(corners)} read; {lines['liberty'][1]} at {corners[0]}; "
                                f"pins as the LEF and netlist")
if lines["netlist"][0] == "PASS":
    lines["netlist"] = ("PASS", f"linked at {', '.join(corners)}; {lines['netlist'][1]}")
if lines["spef"][0] == "PASS":
    first = views / f"{level}_{corners[0]}.spef"
    same = all(filecmp.cmp(first, views / f"{level}_{corner}.spef", shallow=False) for corner in corners[1:])
    lines["spef"] = ("PASS", f"{', '.join(corners)} annotated, {'identical' if same else 'different'}; "
                             f"{lines['spef'][1]}")
for view in ("sdc", "budgets"):
    if view in lines and lines[view][0] == "PASS":
        lines[view] = ("PASS", f"{', '.join(modes)} read without warnings; {lines[view][1]}")

for view, (verdict, detail) in lines.items():
    print(f"HANDOFF {level:<9} {view:<8} {verdict}  {detail}")
sys.exit(0 if all(verdict == "PASS" for verdict, _ in lines.values()) else 1)
