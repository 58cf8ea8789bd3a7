# ============================================================================
# budgets.py : a partition's port budgets as SDC, one mode
# ============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib


def netlist_ports(path, top):
    """Bit names and directions of the top module's ports, in their order."""
    ports = []
    inside = False
    with open(path) as file:
        for line in file:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
            elif inside and re.match(r"\s*endmodule\b", line):
                break
            elif inside:
                found = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;", line)
                if found:
                    direction, high, low, name = found.groups()
                    if high is None:
                        ports.append((name, name, direction))
                    else:
                        step = 1 if int(high) >= int(low) else -1
                        for bit in range(int(high), int(low) - step, -step):
                            ports.append((f"{name}[{bit}]", name, direction))
    return ports


def written_delays(path):
    """Clock lines and {(kind, port): {side: (value, clock, reference)}} of a written SDC."""
    clocks = []
    delays = {}
    with open(path) as file:
        for line in file:
            if line.startswith("create_clock") or line.startswith("set_propagated_clock"):
                clocks.append(line.rstrip())
                continue
            found = re.match(r"set_(input|output)_delay\s+(\S+)\s+(.*)$", line)
            if not found:
                continue
            kind, value, rest = found.groups()
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", rest)
            reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", rest)
            port = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", rest)
            if not clock or not port:
                raise SystemExit(f"budgets.py: unparsed line in {path}: {line.strip()}")
            sides = [side for side in ("min", "max") if f"-{side}" in rest.split()] or ["min", "max"]
            for side in sides:
                delays.setdefault((kind, port[1]), {})[side] = \
                    (float(value), clock[1], reference[1] if reference else None)
    return clocks, delays


def matches(names, port, base):
    names = [names] if isinstance(names, str) else names
    return any(fnmatch.fnmatchcase(port, name) or fnmatch.fnmatchcase(base, name) for name in names)


def port_list(bits, widths):
    """Port names for get_ports, a whole bus as NAME[*]."""
    names = []
    taken = {}
    for bit, base in bits:
        taken.setdefault(base, []).append(bit)
    for base, members in taken.items():
        if base in widths and widths[base] == len(members) and members[0] != base:
            names.append(f"{base}[*]")
        else:
            names.extend(members)
    return " ".join(names)


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--mode", required=True)
parser.add_argument("--config", required=True, help="sign-off file with the [[timing.port]] tables")
parser.add_argument("--netlist", required=True)
parser.add_argument("--sdc", required=True, help="the mode's SDC as the timer wrote it")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.config, "rb") as file:
    tables = tomllib.load(file).get("timing", {}).get("port", [])
tables = [table for table in tables if args.mode in table.get("modes", [args.mode])]
ports = netlist_ports(args.netlist, args.level)
widths = {}
for bit, base, direction in ports:
    widths[base] = widths.get(base, 0) + 1
clocks, delays = written_delays(args.sdc)
clock_ports = set()
for line in clocks:
    clock_ports.update(re.findall(r"\[get_ports \{(\S+)\}\]", line))

# Each port to the first table that names it, as sign-off takes them
groups = {}
faults = []
for bit, base, direction in ports:
    if bit in clock_ports:
        continue
    table = next((index for index, entry in enumerate(tables) if matches(entry["name"], bit, base)), None)
    if table is None:
        faults.append(f"{bit} is in no [[timing.port]] table")
        continue
    kind = "input" if direction == "input" else "output"
    budget = {side: round(value * 1000, 3) for side, value in zip(("min", "max"), tables[table][f"{kind}_ns"])}
    applied = delays.get((kind, bit), {})
    for side in ("min", "max"):
        if side not in applied:
            faults.append(f"{bit} has no {kind} delay -{side} in {args.sdc}")
        elif abs(applied[side][0] - budget[side]) > 0.001:
            faults.append(f"{bit} {kind} -{side} {applied[side][0]} in the SDC, {budget[side]} in the table")
    if all(side in applied for side in ("min", "max")):
        key = (table, kind, applied["max"][1], applied["max"][2], budget["min"], budget["max"])
        groups.setdefault(key, []).append((bit, base))

# Budget file, table by table
lines = [
    f"# {args.level} port budgets in mode {args.mode}, in ps, as {args.config} states",
    "# them and the mode's SDC applies them: against the mean clock arrival at the",
    "# partition's registers, which the reference pin stands for. Written by",
    f"# flow/handoff/budgets.py from {args.sdc}.",
    "",
    *clocks,
]
for (table, kind, clock, reference, low, high), bits in sorted(groups.items(), key=lambda item: item[0][:2]):
    names = tables[table]["name"]
    lines += ["", f"# {kind}s named {' '.join([names] if isinstance(names, str) else names)}"]
    where = f"-clock [get_clocks {{{clock}}}]" + (f" -reference_pin [get_pins {{{reference}}}]" if reference else "")
    for side, value in (("min", low), ("max", high)):
        lines.append(f"set_{kind}_delay {value:g} {where} -{side} [get_ports {{{port_list(bits, widths)}}}]")

with open(args.out, "w") as file:
    file.write("\n".join(lines) + "\n")

budgeted = sum(len(bits) for bits in groups.values())
if faults:
    print(f"BUDGET {args.mode} FAIL {len(faults)} faults, such as: {'; '.join(faults[:3])}")
    sys.exit(1)
print(f"BUDGET {args.mode} PASS {budgeted} ports in {len(groups)} groups, each as the SDC applies it")
