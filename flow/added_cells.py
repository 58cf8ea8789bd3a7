#!/usr/bin/env python3
# ============================================================================
# added_cells.py : a routed level's cells by purpose and stage
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from cell_report import table

# ============================================================================
# Stages and classes
# ============================================================================

# Stage databases in flow order, with the steps that run in each
STAGES = [
    ("1_synth", "netlist read"),
    ("2_1_floorplan", "floorplan: ties, scan flip-flops, setup sizing"),
    ("2_3_floorplan_tapcell", "taps and end caps"),
    ("3_3_place_gp", "global placement: port buffers, scan stitching, timing-driven buffering"),
    ("3_4_place_resized", "design-rule repair"),
    ("3_5_place_dp", "detailed placement, setup repair"),
    ("4_1_cts", "clock tree, latency padding, setup and hold repair"),
    ("5_1_grt", "global route: design-rule, setup and hold repair"),
    ("5_2_route", "detailed route"),
    ("5_3_fillcell", "fillers and decaps"),
    ("5_route", "clock trim"),
    ("6_final", "final database"),
]

# Purpose of a cell, by master or by the name that the step gave it; the
# first rule that matches wins. A rule with a stage also needs the cell to
# have come in at that stage. Cells of the synthesized netlist are matched
# before the name rules, repeaters on scan port nets after the hold buffers.
CLASSES = [
    ("synthesis logic", None, None, None),
    ("spare cells", "name", r"^spare_\d+_", None),
    ("ties", "master", r"^TIE(HI|LO)", None),
    ("port buffers", "name", r"^(input|output)\d+$", None),
    ("scan AND gates", "name", r"^scan_out_gate_\d+$", None),
    ("scan output buffers", "name", r"^scan_out_buffer_\d+$", None),
    ("hold buffers", "name", r"^hold\d+$", None),
    ("scan input repeaters", None, None, None),
    ("scan output repeaters", None, None, None),
    ("timing-driven placement buffers", "name", r"^rebuffer\d+$", "3_3_place_gp"),
    ("design-rule repair at placement", "name", r"^(load_slew|max_length)\d+$", "3_4_place_resized"),
    ("design-rule repair at global route", "name", r"^(load_slew|max_length)\d+$", "5_1_grt"),
    ("setup repeaters", "name", r"^(rebuffer|split|clone|wire)\d+$", None),
    ("setup logic rebuilt", "name", r"^remap\d+$", None),
    ("clock tree buffers", "name", r"^clkbuf_", None),
    ("clock latency padding", "name", r"^clk_(pad|align)\d+$", None),
    ("tap cells", "name", r"^TAP_TAPCELL_ROW_", None),
    ("end caps", "name", r"^PHY_EDGE_ROW_", None),
    ("other", None, None, None),
]
APART = [("fillers", r"^FILLER"), ("decaps", r"^DECAP")]
STD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
REPEATER_NAMES = re.compile(r"^(load_slew|max_length|rebuffer|split|clone|wire)\d+$")

# ============================================================================
# Readers
# ============================================================================


class InputError(Exception):
    pass


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error.strerror})")


def read_synthesis(path):
    """Instance name to master in the synthesized netlist."""
    cells = {}
    form = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(\s*$")
    for line in read_lines(path):
        match = form.match(line)
        if match:
            cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise InputError(f"{path}: no cell instances")
    return cells


def read_table(path, columns=None):
    """Rows of a tab-separated table that ends with its closing line."""
    lines = read_lines(path)
    if not lines or lines[-1] != "# end of table":
        raise InputError(f"{path}: table without its closing line")
    rows = []
    header = None
    if columns:
        header = lines[0].split("\t")
        if header[:len(columns)] != columns:
            raise InputError(f"{path}: header {header} is not {columns}")
        lines = lines[1:]
    for number, line in enumerate(lines[:-1], 2 if columns else 1):
        fields = line.split("\t")
        if columns and len(fields) != len(header):
            raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
        rows.append(dict(zip(header, fields)) if columns else fields)
    return rows


def read_stage(path):
    cells = {}
    for number, fields in enumerate(read_table(path), 1):
        if len(fields) != 3:
            raise InputError(f"{path}:{number}: cannot parse: {' '.join(fields)}")
        cells[fields[0].replace("\\", "")] = (fields[1], float(fields[2]))
    return cells


PATH_COLUMNS = ["how", "start", "start_master", "start_x", "start_y", "end", "end_master",
                "end_x", "end_y", "slack", "launch", "capture", "crpr", "margin", "arrival",
                "start_leaf", "start_gate", "end_leaf", "end_gate", "cells"]
TREE_COLUMNS = ["cell", "master", "x", "y", "root_kind", "root", "root_master", "span",
                "repeaters_after", "leaves"]


def read_paths(path):
    rows = read_table(path, PATH_COLUMNS)
    for row in rows:
        row["cells"] = [] if row["cells"] == "-" else [
            (entry.rsplit(":", 1)[0].replace("\\", ""), float(entry.rsplit(":", 1)[1]))
            for entry in row["cells"].split(",")]
        if row["how"] == "untimed":
            continue
        for key in ("slack", "launch", "capture", "crpr", "margin", "arrival"):
            row[key] = float(row[key])
        for key in ("start_x", "start_y", "end_x", "end_y"):
            row[key] = None if row[key] == "-" else float(row[key])
    return rows


# ============================================================================
# Classes of the final cells
# ============================================================================


def first_stage(name, stages):
    for stage, cells in stages:
        if name in cells:
            return stage
    return None


def classify(final, synthesis, stages, scan_nets):
    """Class of every own cell of the final database, and the cells apart."""
    classes = {}
    apart = {}
    for name, (master, area) in final.items():
        if not STD_CELL.search(master):
            apart[name] = "partitions"
            continue
        kept_apart = [label for label, pattern in APART if re.match(pattern, master)]
        if kept_apart:
            apart[name] = kept_apart[0]
            continue
        if name in synthesis and not re.match(r"^TIE", master):
            classes[name] = "synthesis logic"
            continue
        found = None
        for label, kind, pattern, stage in CLASSES:
            if label == "scan input repeaters":
                matched = scan_nets.get(name) == "in" and REPEATER_NAMES.match(name)
            elif label == "scan output repeaters":
                matched = scan_nets.get(name) == "out" and REPEATER_NAMES.match(name)
            elif kind == "master":
                matched = re.match(pattern, master)
            elif kind == "name":
                matched = re.match(pattern, name) and (stage is None or first_stage(name, stages) == stage)
            else:
                matched = False
            if matched:
                found = label
                break
        classes[name] = found or "other"
    return classes, apart


def scan_port_nets(trees):
    """Repeaters whose tree starts at a scan_in port or reaches a scan_out port."""
    found = {}
    for row in trees:
        if row["root_kind"] == "port" and row["root"].startswith("scan_in"):
            found[row["cell"]] = "in"
        elif any(leaf.startswith("port:scan_out") for leaf in row["leaves"].split()):
            found[row["cell"]] = "out"
    return found


# ============================================================================
# Path groups
# ============================================================================


PARTITION_PIN_GROUPS = [
    (r"^bist_", "BIST bus"),
    (r"^(wr|rd)_", "stream"),
    (r"^(ch\d_)?(cmd|cpl)_", "command"),
    (r"^phy_", "PHY"),
    (r"^scan_(in|out)", "scan"),
    (r"^(cfg|tbl|stripe|done)_", "control"),
    (r"^(rst_n|test_mode|scan_en)$", "reset and test"),
]
PORT_GROUPS = [
    (r"^scan_(in|out)", "scan port"),
    (r"^(test_mode|scan_en|bist_)", "test port"),
    (r"^(s|m)_axis", "stream port"),
    (r"^phy\d", "PHY port"),
    (r"^(apb_|irq)", "APB port"),
    (r"^(rst_n|presetn)$", "reset port"),
]


def pin_group(groups, name):
    for pattern, label in groups:
        if re.match(pattern, name):
            return label
    return "other"


def partition_label(instance):
    return "scheduler" if instance.startswith("u_sched") else "channel"


def end_kind(pin, master):
    """Kind of one end of a path: (side, label)."""
    if master == "port":
        return "port", pin_group(PORT_GROUPS, pin)
    instance, _, pin_name = pin.rpartition("/")
    if not STD_CELL.search(master):
        return "partition", f"{partition_label(instance)} {pin_group(PARTITION_PIN_GROUPS, pin_name)}"
    if re.match(r"^(SDF|DFF)", master):
        return "top", "register " + pin_name
    if master.startswith("ICG"):
        return "top", "clock gate " + pin_name
    return "top", "logic " + pin_name


def path_group(row):
    """Coarse and fine group of a path by its ends."""
    start_side, start_label = end_kind(row["start"], row["start_master"])
    end_side, end_label = end_kind(row["end"], row["end_master"])
    fine = f"{start_label} to {end_label}"
    if "scan" in start_label or "scan" in end_label or end_label == "register SI":
        if start_side == "top" and end_side == "top":
            coarse = "scan shift, top to top"
        else:
            coarse = "scan ports and partition chains"
    elif start_side == "port" or end_side == "port":
        coarse = "port paths"
    elif start_side == "top" and end_side == "partition":
        coarse = "top register to partition input"
    elif start_side == "partition" and end_side == "top":
        coarse = "partition output to top register"
    elif start_side == "partition" and end_side == "partition":
        coarse = "partition to partition"
    else:
        coarse = "top to top"
    return coarse, fine


def distance(row):
    if None in (row["start_x"], row["start_y"], row["end_x"], row["end_y"]):
        return 0.0
    return abs(row["start_x"] - row["end_x"]) + abs(row["start_y"] - row["end_y"])


# ============================================================================
# Averages and shares
# ============================================================================


def mean(values):
    return sum(values) / len(values) if values else 0.0


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


# ============================================================================
# Report
# ============================================================================


def class_table(final, classes, apart):
    counts = Counter(classes.values())
    areas = defaultdict(float)
    for name, label in classes.items():
        areas[label] += final[name][1]
    total_cells = len(classes)
    total_area = sum(areas.values())
    rows = []
    for label, *_ in CLASSES:
        if counts[label]:
            rows.append([label, f"{counts[label]:,}", f"{areas[label]:.1f}",
                         share(counts[label], total_cells), share(areas[label], total_area)])
    rows.append(["own cells", f"{total_cells:,}", f"{total_area:.1f}", "100.0%", "100.0%"])
    apart_counts = Counter(apart.values())
    apart_areas = defaultdict(float)
    for name, label in apart.items():
        apart_areas[label] += final[name][1]
    for label in ("fillers", "decaps", "partitions"):
        rows.append([f"{label} (apart)", f"{apart_counts[label]:,}", f"{apart_areas[label]:.1f}", "-", "-"])
    return table(["Class", "Cells", "Area um2", "Cells %", "Area %"], rows), total_cells, total_area


def synthesis_table(final, synthesis):
    kept = [name for name in synthesis if name in final and STD_CELL.search(final[name][0])]
    scan = [name for name in kept if re.match(r"^SDF", final[name][0]) and not re.match(r"^SDF", synthesis[name])]
    changed = [name for name in kept if name not in scan and final[name][0] != synthesis[name]]
    removed = [name for name in synthesis if name not in final]
    rows = [["synthesized standard cells", f"{sum(1 for m in synthesis.values() if STD_CELL.search(m)):,}"],
            ["kept to the final database", f"{len(kept):,}"],
            ["of these, swapped to scan flip-flops", f"{len(scan):,}"],
            ["of these, resized or swapped in threshold voltage", f"{len(changed):,}"],
            ["removed by the layout steps", f"{len(removed):,}"]]
    return table(["Synthesized cells", "Cells"], rows)


def stage_tables(stages, classes):
    rows = []
    previous = None
    for (stage, cells), (_, step) in zip(stages, STAGES):
        mine = {name: value for name, value in cells.items()
                if STD_CELL.search(value[0]) and not re.match(r"^(FILLER|DECAP)", value[0])}
        area = sum(area for _, area in mine.values())
        if previous is None:
            rows.append([stage, step, "-", "-", "-", f"{len(mine):,}", f"{area:.1f}"])
        else:
            added = [n for n in mine if n not in previous]
            removed = [n for n in previous if n not in mine]
            changed = [n for n in mine if n in previous and previous[n][0] != mine[n][0]]
            rows.append([stage, step, f"{len(added):,}", f"{len(removed):,}", f"{len(changed):,}",
                         f"{len(mine):,}", f"{area:.1f}"])
        previous = mine
    flow = table(["Stage", "Steps", "Added", "Removed", "Resized", "Own cells", "Area um2"], rows)

    # Final class against the stage where each surviving cell came in
    arrivals = defaultdict(Counter)
    used = []
    for name, label in classes.items():
        stage = first_stage(name, stages)
        arrivals[label][stage] += 1
        if stage not in used:
            used.append(stage)
    order = [stage for stage, _ in stages if stage in used]
    short = {}
    for stage in order:
        parts = stage.split("_")
        short[stage] = f"{parts[0]}_{parts[1]}" if parts[1].isdigit() else parts[0]
    rows = []
    for label, *_ in CLASSES:
        if label in arrivals:
            rows.append([label] + [f"{arrivals[label][stage]:,}" if arrivals[label][stage] else "-"
                                   for stage in order] + [f"{sum(arrivals[label].values()):,}"])
    rows.append(["all"] + [f"{sum(arrivals[l][stage] for l in arrivals):,}" for stage in order]
                + [f"{len(classes):,}"])
    matrix = table(["Class"] + [short[stage] for stage in order] + ["Final"], rows)
    return flow, matrix


def hold_tables(rows, classes, final, margin, stages):
    """Hold buffers by the worst path that they lie on at BC."""
    owner = {}
    for row in rows:
        if row["how"] == "untimed":
            continue
        holds = [(name, delay) for name, delay in row["cells"] if classes.get(name) == "hold buffers"]
        if not holds:
            continue
        row["hold_delay"] = sum(delay for _, delay in holds)
        row["without"] = row["slack"] - row["hold_delay"]
        for name, _ in holds:
            if name not in owner or row["without"] < owner[name]["without"]:
                owner[name] = row
    missing = [name for name, label in classes.items() if label == "hold buffers" and name not in owner]

    groups = defaultdict(lambda: dict(ends=[], buffers=[]))
    for row in {id(r): r for r in owner.values()}.values():
        coarse, fine = path_group(row)
        groups[(coarse, fine)]["ends"].append(row)
    for name, row in owner.items():
        groups[path_group(row)]["buffers"].append(name)

    arrived = {name: first_stage(name, stages) for name in owner}

    def summary(label, ends, buffers):
        return [label, f"{len(ends):,}", f"{len(buffers):,}",
                f"{sum(1 for n in buffers if arrived[n] == '4_1_cts'):,}",
                f"{sum(final[n][1] for n in buffers):.1f}",
                f"{mean([r['hold_delay'] for r in ends]):.1f}",
                f"{mean([r['without'] for r in ends]):.1f}",
                f"{min(r['without'] for r in ends):.1f}",
                f"{max(margin - r['without'] for r in ends):.1f}",
                f"{min(r['slack'] for r in ends):.1f}",
                f"{mean([r['launch'] for r in ends]):.1f}",
                f"{mean([r['capture'] for r in ends]):.1f}",
                f"{mean([-r['crpr'] for r in ends]):.1f}",
                f"{mean([r['margin'] for r in ends]):.1f}",
                f"{mean([r['arrival'] - r['hold_delay'] - r['launch'] for r in ends]):.1f}",
                f"{mean([distance(r) for r in ends]):.0f}"]

    header = ["Group", "Ends", "Buffers", "At tree", "Area um2", "Delay", "Slack w/o", "Worst w/o",
              "Need", "Slack", "Launch", "Capture", "CRPR", "Hold", "Data w/o", "Length um"]
    coarse_rows = []
    for coarse in sorted({c for c, _ in groups}, key=lambda c: -sum(
            len(g["buffers"]) for (cc, _), g in groups.items() if cc == c)):
        ends = [r for (c, _), g in groups.items() if c == coarse for r in g["ends"]]
        buffers = [b for (c, _), g in groups.items() if c == coarse for b in g["buffers"]]
        coarse_rows.append(summary(coarse, ends, buffers))
    fine_rows = []
    for (coarse, fine), group in sorted(groups.items(), key=lambda item: -len(item[1]["buffers"])):
        fine_rows.append(summary(fine, group["ends"], group["buffers"]))

    # Every endpoint, with or without buffers, by the same coarse groups
    every = defaultdict(list)
    for row in rows:
        if row["how"] == "worst" and row["start_master"] != "-":
            every[path_group(row)[0]].append(row)
    every_rows = []
    for coarse, ends in sorted(every.items(), key=lambda item: -len(item[1])):
        buffered = [r for r in ends if "hold_delay" in r]
        every_rows.append([coarse, f"{len(ends):,}", f"{len(buffered):,}",
                           f"{min(r['slack'] for r in ends):.1f}",
                           f"{min(r['slack'] - r.get('hold_delay', 0.0) for r in ends):.1f}",
                           f"{mean([r['launch'] for r in ends]):.1f}",
                           f"{mean([r['capture'] for r in ends]):.1f}",
                           f"{mean([-r['crpr'] for r in ends]):.1f}",
                           f"{mean([r['margin'] for r in ends]):.1f}"])
    every_text = table(["Group", "Ends", "Buffered", "Worst slack", "Worst w/o", "Launch", "Capture",
                        "CRPR", "Hold"], every_rows)

    # Register-to-register paths by how much of the clock tree their two
    # registers share
    branches = defaultdict(lambda: dict(ends=[], buffers=[]))
    for name, row in owner.items():
        if row["start_leaf"] == "-" or row["end_leaf"] == "-":
            continue
        if row["start_leaf"] == row["end_leaf"]:
            branch = "same leaf net"
        elif row["start_gate"] == row["end_gate"]:
            branch = "same clock gate, other leaf" if row["start_gate"] != "-" else "ungated, other leaf"
        else:
            branch = "other clock gate"
        row["branch"] = branch
        branches[branch]["buffers"].append(name)
    for row in {id(r): r for r in owner.values()}.values():
        if "branch" in row:
            branches[row["branch"]]["ends"].append(row)
    branch_rows = []
    for branch, group in sorted(branches.items(), key=lambda item: -len(item[1]["buffers"])):
        ends = group["ends"]
        branch_rows.append([branch, f"{len(ends):,}", f"{len(group['buffers']):,}",
                            f"{mean([r['capture'] - r['launch'] for r in ends]):.1f}",
                            f"{mean([-r['crpr'] for r in ends]):.1f}",
                            f"{mean([r['capture'] - r['launch'] + r['crpr'] for r in ends]):.1f}",
                            f"{mean([r['arrival'] - r['hold_delay'] - r['launch'] for r in ends]):.1f}",
                            f"{mean([margin - r['without'] for r in ends]):.1f}"])
    branch_text = table(["Clock branch", "Ends", "Buffers", "Capture-launch", "CRPR", "Skew seen",
                         "Data w/o", "Need"], branch_rows)

    # Buffers that the final wires no longer need: their path meets the
    # repair's margin without them
    spare = [name for name, row in owner.items() if row["without"] >= margin]
    spare_zero = [name for name, row in owner.items() if row["without"] >= 0]
    notes = [f"Hold buffers on a traced path: {len(owner):,}; on none: {len(missing):,}.",
             f"Buffers on paths that meet the {margin:g} ps margin without them: {len(spare):,}; "
             f"that meet 0 ps without them: {len(spare_zero):,}."]
    return table(header, coarse_rows), table(header, fine_rows), every_text, branch_text, notes, missing


def setup_tables(rows, classes, final):
    """Setup repeaters and placement buffers by the worst path that they lie on at WC."""
    kinds = ("setup repeaters", "setup logic rebuilt", "timing-driven placement buffers")
    owner = {}
    for row in rows:
        if row["how"] == "untimed":
            continue
        for name, _ in row["cells"]:
            if classes.get(name) in kinds and (name not in owner or row["slack"] < owner[name]["slack"]):
                owner[name] = row
    untimed = [name for row in rows if row["how"] == "untimed" for name, _ in row["cells"]]
    groups = defaultdict(lambda: dict(ends={}, cells=Counter()))
    for name, row in owner.items():
        key = path_group(row)
        groups[key]["ends"][row["end"]] = row
        groups[key]["cells"][classes[name]] += 1
    header = ["Group", "Ends", "Placement", "Setup", "Rebuilt", "Slack", "Length um"]

    def summary(label, ends, cells):
        return [label, f"{len(ends):,}", f"{cells['timing-driven placement buffers']:,}",
                f"{cells['setup repeaters']:,}", f"{cells['setup logic rebuilt']:,}",
                f"{min(r['slack'] for r in ends):.1f}", f"{mean([distance(r) for r in ends]):.0f}"]

    coarse_rows = []
    for coarse in sorted({c for c, _ in groups}, key=lambda c: -sum(
            sum(g["cells"].values()) for (cc, _), g in groups.items() if cc == c)):
        ends = [r for (c, _), g in groups.items() if c == coarse for r in g["ends"].values()]
        cells = sum((g["cells"] for (c, _), g in groups.items() if c == coarse), Counter())
        coarse_rows.append(summary(coarse, ends, cells))
    fine_rows = []
    for (coarse, fine), group in sorted(groups.items(), key=lambda item: -sum(item[1]["cells"].values())):
        fine_rows.append(summary(fine, list(group["ends"].values()), group["cells"]))
    wanted = [name for name, label in classes.items() if label in kinds]
    notes = [f"Cells traced: {len(owner):,} of {len(wanted):,}; on no timed path: {len(set(untimed)):,}."]
    return table(header, coarse_rows), table(header, fine_rows[:20]), notes


TREE_COLUMNS_SHOWN = [
    ("Placement", ("timing-driven placement buffers",)),
    ("Rules", ("design-rule repair at placement", "design-rule repair at global route")),
    ("Setup", ("setup repeaters",)),
    ("Scan", ("scan input repeaters", "scan output repeaters")),
    ("Hold", ("hold buffers",)),
    ("Ports", ("port buffers",)),
]


def tree_group(row):
    """Driver and the farthest kind of load of a repeater's tree."""
    if row["root_kind"] == "port":
        root_label = pin_group(PORT_GROUPS, row["root"])
    elif row["root_kind"] == "cell":
        root_label = end_kind(row["root"].replace("\\", ""), row["root_master"])[1]
    else:
        root_label = "open"
    sides = []
    for leaf in row["leaves"].split():
        master, _, pin = leaf.partition(":")
        sides.append(end_kind(pin.replace("\\", ""), "port" if master == "port" else master))
    partition = sorted({label for side, label in sides if side == "partition"})
    port = sorted({label for side, label in sides if side == "port"})
    reach = " and ".join(partition or port) or "top logic"
    return f"{root_label} to {reach}"


def tree_table(trees, classes, final, limit=24):
    """Added repeaters by the net that they drive."""
    groups = defaultdict(lambda: dict(cells=Counter(), spans=[], area=0.0))
    for row in trees:
        label = classes.get(row["cell"])
        if not any(label in kinds for _, kinds in TREE_COLUMNS_SHOWN):
            continue
        group = groups[tree_group(row)]
        group["cells"][label] += 1
        group["spans"].append(float(row["span"]))
        group["area"] += final[row["cell"]][1]

    def line(key, group):
        counts = [sum(group["cells"][k] for k in kinds) for _, kinds in TREE_COLUMNS_SHOWN]
        spans = group["spans"]
        return [key] + [f"{count:,}" for count in counts] + [f"{sum(counts):,}", f"{group['area']:.1f}",
                                                             f"{mean(spans):.0f}" if spans else "-",
                                                             f"{max(spans):.0f}" if spans else "-"]

    ranked = sorted(groups.items(), key=lambda item: -sum(item[1]["cells"].values()))
    rows = [line(key, group) for key, group in ranked[:limit]]
    if len(ranked) > limit:
        rest = dict(cells=Counter(), spans=[], area=0.0)
        for _, group in ranked[limit:]:
            rest["cells"] += group["cells"]
            rest["area"] += group["area"]
        row = line(f"{len(ranked) - limit} other groups", rest)
        rows.append(row[:-2] + ["-", "-"])
    total = dict(cells=Counter(), spans=[], area=0.0)
    for _, group in ranked:
        total["cells"] += group["cells"]
        total["spans"] += group["spans"]
        total["area"] += group["area"]
    rows.append(line("all", total))
    header = ["Driver to loads"] + [name for name, _ in TREE_COLUMNS_SHOWN] + ["All", "Area um2",
                                                                              "Span um", "Longest um"]
    return table(header, rows)


# ============================================================================
# Command line
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Break a routed level's cells down by purpose and stage.")
    parser.add_argument("--synthesis", required=True, help="synthesized netlist")
    parser.add_argument("--stages", required=True, help="folder of STAGE.tsv instance tables")
    parser.add_argument("--paths", required=True, help="folder of the path and tree tables")
    parser.add_argument("--hold-margin", type=float, default=10.0, help="hold margin of the repair, ps")
    args = parser.parse_args()

    try:
        synthesis = read_synthesis(args.synthesis)
        stages = []
        for stage, _ in STAGES:
            path = Path(args.stages) / f"{stage}.tsv"
            stages.append((stage, read_stage(path)))
        final = stages[-1][1]
        trees = read_table(Path(args.paths) / "trees.tsv", TREE_COLUMNS)
        hold_rows = read_paths(Path(args.paths) / "hold_paths.tsv")
        setup_rows = read_paths(Path(args.paths) / "setup_paths.tsv")
    except (InputError, ValueError) as error:
        print(f"ADDED_CELLS FAIL: {error}", file=sys.stderr)
        return 1

    classes, apart = classify(final, synthesis, stages, scan_port_nets(trees))
    classes_text, total_cells, total_area = class_table(final, classes, apart)
    flow_text, matrix_text = stage_tables(stages, classes)
    hold_coarse, hold_fine, hold_every, hold_branches, hold_notes, hold_missing = hold_tables(hold_rows, classes, final, args.hold_margin, stages)
    setup_coarse, setup_fine, setup_notes = setup_tables(setup_rows, classes, final)
    trees_text = tree_table(trees, classes, final)

    print(f"Own cells of the routed level by purpose ({total_cells:,} cells, {total_area:.1f} um2):\n")
    print(classes_text)
    print("\nSynthesized cells through the layout:\n")
    print(synthesis_table(final, synthesis))
    print("\nOwn cells after each stage:\n")
    print(flow_text)
    print("\nFinal cells by class and the stage that added them:\n")
    print(matrix_text)
    print(f"\nHold buffers by the worst BC hold path that they lie on (times in ps, margin {args.hold_margin:g}):\n")
    print(hold_coarse)
    print("\nThe same by the ends of the path:\n")
    print(hold_fine)
    print("\nEvery endpoint's worst BC hold path by group, buffered or not:\n")
    print(hold_every)
    print("\nHold buffers on paths between two top registers, by the clock tree that the registers share:\n")
    print(hold_branches)
    print("\n" + "\n".join(hold_notes))
    print("\nSetup repeaters and placement buffers by the worst WC setup path that they lie on:\n")
    print(setup_coarse)
    print("\nThe same by the ends of the path (largest 20):\n")
    print(setup_fine)
    print("\n" + "\n".join(setup_notes))
    print("\nAdded repeaters by the driver and the farthest loads of their buffer tree:\n")
    print(trees_text)

    others = sorted(name for name, label in classes.items() if label == "other")
    if others:
        print(f"\nCells of no class: {len(others)}, such as {', '.join(others[:5])}")
    if hold_missing:
        print(f"ADDED_CELLS FAIL: {len(hold_missing)} hold buffers on no traced path", file=sys.stderr)
        return 1
    print("\nADDED_CELLS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
