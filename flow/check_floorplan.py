#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed level against its floorplan and scan targets
# ============================================================================
"""check_floorplan.py LEVEL [--build BUILD] [--def FILE] [--spares PLAN [--used NAME,...]]

Reads the level's placed DEF (or the DEF given), its floorplan.json and its layout settings, and
fails unless utilization, keep-outs, pin edges, macro places and orientation,
scan chains, routing layers and the SLVT share hold. The top's SLVT share is
also counted over the whole block, with each partition's DEF of the same
stage (BUILD/BLOCK/eco/6_final.def with --def, else the placed one) once for
each of its copies. With a spare plan (spares.json of flow/spare_plan.py) it
also counts the level's spare cells, their ties, places and chains, and the
largest distance from a standard cell to the nearest cluster. Exit 1 on any
fault, 2 if an input is missing.
"""

import argparse
import collections
import glob
import json
import os
import re
import sys
from pathlib import Path

# ============================================================================
# Targets
# ============================================================================

UTILIZATION_TOLERANCE = 0.01     # synthesized utilization against the plan's
PLACED_UTILIZATION_MOST = 0.70   # after scan, buffers and repair
STRIP_UTILIZATION_MOST = 0.70    # top strip, the top's only cell area
CHAIN_PLANNED = 400
CHAIN_LIMIT = 450
MAX_LAYER = {"mmc_chan": "M6", "mmc_sched": "M6", "mmc_top": "M7"}
CHAIN_PARAMETER = {"mmc_chan": "SCAN_CHAINS_CHAN", "mmc_sched": "SCAN_CHAINS_SCHED", "mmc_top": "SCAN_CHAINS_TOP"}
SUPPLY_PIN_LAYER = {"mmc_chan": "M6", "mmc_sched": "M6"}
SLVT_SHARE_MOST = 0.32           # of the standard cells, per level and over the block
SPARE_REACH_MOST = 25.0          # um from any standard cell to a cluster's centre
SPARE_OUTPUTS = ("Y", "QN")
VT_SUFFIX = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
KIT = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"

faults = []
notes = []


def fault(text):
    faults.append(text)


def need(path):
    if not Path(path).exists():
        print(f"check_floorplan.py: missing {path}")
        sys.exit(2)
    return path


# ============================================================================
# Readers
# ============================================================================

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def lef_supply_layers(path):
    layers = set()
    inside = False
    for line in open(path):
        words = line.split()
        if words[:2] in (["PIN", "VDD"], ["PIN", "VSS"]):
            inside = True
        elif inside and words[:1] == ["END"] and len(words) == 2 and words[1] in ("VDD", "VSS"):
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layers.add(words[1])
    return layers


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {"master": master, "x": float(x) / units, "y": float(y) / units,
                                "orient": orient, "status": status}
        elif re.search(r"-\s+\S+\s+\S+", entry):
            unplaced = re.search(r"-\s+(\S+)", entry).group(1)
            components[unplaced] = {"master": None}

    pins = {}
    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", entry)
        pins[match.group(1)] = {"layer": layer.group(1) if layer else None,
                                "x": float(place.group(2)) / units if place else None,
                                "y": float(place.group(3)) / units if place else None}

    nets = {}
    for entry in section("NETS").split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    return die, components, pins, nets


# ============================================================================
# Checks
# ============================================================================

def check_utilization(level, plan, die, components, sizes):
    cx0, cy0, cx1, cy1 = plan["core"]
    core_area = (cx1 - cx0) * (cy1 - cy0)
    cells = macros = 0.0
    for name, comp in components.items():
        master = comp["master"]
        if master is None:
            fault(f"{name} is not placed")
            continue
        # Fillers and decaps close the rows after routing
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith(("fakeram", "mmc_")):
            macros += width * height
        else:
            cells += width * height
    if level == "mmc_top":
        strip = (cx1 - cx0) * (cy1 - (plan["blocks"][0]["y"] + plan["blocks"][0]["height"]))
        used = cells / strip
        notes.append(f"strip utilization {used:.1%} ({cells:.0f} um2 of cells in {strip:.0f} um2)")
        if used > STRIP_UTILIZATION_MOST:
            fault(f"top strip {used:.1%} full, over {STRIP_UTILIZATION_MOST:.0%}")
        return
    sizing = plan["sizing"]
    start = (sizing["cell_area_um2"] + sizing["macro_area_um2"]) / core_area
    placed = (cells + macros) / core_area
    notes.append(f"utilization {start:.1%} from synthesis (target {sizing['utilization']:.0%}), "
                 f"{placed:.1%} placed ({cells:.0f} um2 of cells, {macros:.0f} um2 of macros, core {core_area:.0f} um2)")
    if abs(start - sizing["utilization"]) > UTILIZATION_TOLERANCE:
        fault(f"starting utilization {start:.1%} is not the target {sizing['utilization']:.0%}")
    if placed > PLACED_UTILIZATION_MOST:
        fault(f"placed utilization {placed:.1%} over {PLACED_UTILIZATION_MOST:.0%}")


def check_macros(plan, components, sizes):
    places = collections.defaultdict(list)
    for slot in plan["macros"]:
        places[slot["master"]].append(slot)
    for slot in plan.get("blocks", []):
        places[slot["master"]].append(dict(slot, instance=slot["instance"]))
    boxes = []
    for master, slots in places.items():
        found = sorted((n for n, c in components.items() if c["master"] == master), key=natural_key)
        if len(found) != len(slots):
            fault(f"{len(found)} instances of {master}, floorplan has {len(slots)}")
            continue
        for name, slot in zip(found, slots):
            if "instance" in slot:
                name = slot["instance"]
            comp = components[name]
            if comp["orient"] != "N":
                fault(f"{name} is turned ({comp['orient']}); macros stay unrotated with pins west")
            if abs(comp["x"] - slot["x"]) > 0.001 or abs(comp["y"] - slot["y"]) > 0.001:
                fault(f"{name} at ({comp['x']}, {comp['y']}), floorplan says ({slot['x']}, {slot['y']})")
            if comp["status"] not in ("FIXED", "FIRM"):
                fault(f"{name} is not fixed")
            width, height = sizes[master]
            boxes.append((name, comp["x"], comp["y"], comp["x"] + width, comp["y"] + height))
    cx0, cy0, cx1, cy1 = plan["core"]
    for name, x0, y0, x1, y1 in boxes:
        if x0 < cx0 - 0.001 or y0 < cy0 - 0.001 or x1 > cx1 + 0.001 or y1 > cy1 + 0.001:
            fault(f"{name} leaves the core")
    return boxes


def check_keepouts(plan, components, sizes, boxes):
    halo_x, halo_y = plan["macro_halo"]
    zones = [(name, x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y) for name, x0, y0, x1, y1 in boxes]
    zones += [(f"gap {i}", *box) for i, box in enumerate(plan["blockages"])]
    inside = collections.Counter()
    for name, comp in components.items():
        master = comp["master"]
        if not master or master.startswith(("fakeram", "mmc_")) or master.startswith("TAPCELL"):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        x0, y0, x1, y1 = comp["x"], comp["y"], comp["x"] + width, comp["y"] + height
        for zone, zx0, zy0, zx1, zy1 in zones:
            if x0 < zx1 - 0.001 and x1 > zx0 + 0.001 and y0 < zy1 - 0.001 and y1 > zy0 + 0.001:
                inside[zone] += 1
    for zone, count in inside.items():
        fault(f"{count} cells inside the keep-out of {zone}")


def vt_counts(components):
    """Standard cells by threshold voltage; fillers and decaps close the rows
    after routing and are left out, as from the utilization."""
    counts = collections.Counter()
    for comp in components.values():
        master = comp["master"]
        if master is None or master.startswith(("FILLER", "DECAP")):
            continue
        for suffix, vt in VT_SUFFIX.items():
            if master.endswith(suffix):
                counts[vt] += 1
                break
    return counts


def share_note(label, counts):
    total = sum(counts.values())
    share = counts["SLVT"] / total if total else 0.0
    notes.append(f"{label}: {total} standard cells, SLVT {counts['SLVT']} ({share:.2%}), "
                 f"LVT {counts['LVT']}, RVT {counts['RVT']}")
    if total == 0:
        fault(f"{label}: no standard cell counted")
    if share > SLVT_SHARE_MOST:
        fault(f"{label}: SLVT share {share:.2%} over {SLVT_SHARE_MOST:.0%}")


def check_vt(level, components, build, final):
    counts = vt_counts(components)
    share_note(f"SLVT share of {level}", counts)
    if level != "mmc_top":
        return
    block = collections.Counter(counts)
    copies = collections.Counter(comp["master"] for comp in components.values()
                                 if comp["master"] in ("mmc_chan", "mmc_sched"))
    for master, count in sorted(copies.items()):
        path = build / master / ("eco/6_final.def" if final else "place/3_place.def")
        part = vt_counts(read_def(need(path))[1])
        for vt, number in part.items():
            block[vt] += count * number
    share_note(f"SLVT share of the whole block ({', '.join(f'{n} x {m}' for m, n in sorted(copies.items()))})", block)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_pins(plan, die, pins):
    x0, y0, x1, y1 = die
    for edge_plan in plan["pins"]:
        edge = edge_plan["edge"]
        patterns = [p for group in edge_plan["groups"] for p in group]
        for name, pin in pins.items():
            plain = name.replace("\\", "")
            if not any(re.fullmatch(p.replace("[", r"\[").replace("*", ".*"), plain) for p in patterns):
                continue
            if pin["x"] is None:
                fault(f"pin {plain} is not placed")
                continue
            at = {"north": abs(pin["y"] - y1), "south": abs(pin["y"] - y0),
                  "west": abs(pin["x"] - x0), "east": abs(pin["x"] - x1)}[edge]
            if at > 0.5:
                fault(f"pin {plain} is not on the {edge} edge")
            if pin["layer"] != edge_plan["layer"]:
                fault(f"pin {plain} on {pin['layer']}, floorplan says {edge_plan['layer']}")
        if "under" in edge_plan:
            for pattern, tile in edge_plan["under"].items():
                block = next(b for b in plan["blocks"] if b["instance"] == tile)
                for name, pin in pins.items():
                    if re.fullmatch(pattern.replace("*", ".*"), name.replace("\\", "")) and pin["x"] is not None:
                        if not block["x"] <= pin["x"] <= block["x"] + block["width"]:
                            fault(f"pin {name} is not under {tile}")


def trace_chains(components, pins, nets):
    """Follows each scan input through SI pins and QN nets, across buffers and
    inverters, to a scan output."""
    loads = collections.defaultdict(list)
    net_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            loads[net].append((inst, pin))

    def is_scan(inst):
        master = components.get(inst, {}).get("master") or ""
        return master.startswith("SDFH")

    def is_repeater(inst):
        master = components.get(inst, {}).get("master") or ""
        return re.match(r"(BUF|HB|INV|CKINV)", master) is not None

    # The AND with scan_en that stitching puts in front of each scan output
    def is_out_gate(inst):
        master = components.get(inst, {}).get("master") or ""
        return master.startswith("AND2") and inst.startswith("scan_out_gate_")

    def next_stop(net):
        seen = set()
        frontier = [net]
        while frontier:
            current = frontier.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN" and pin.replace("\\", "").startswith("scan_out"):
                    return ("out", pin)
                if pin == "SI" and is_scan(inst):
                    return ("flop", inst)
            for inst, pin in loads[current]:
                if inst != "PIN" and is_repeater(inst) and pin == "A" and (inst, "Y") in net_of:
                    frontier.append(net_of[(inst, "Y")])
                if inst != "PIN" and is_out_gate(inst) and pin in ("A", "B") and (inst, "Y") in net_of:
                    frontier.append(net_of[(inst, "Y")])
        return None

    chains = {}
    for name in pins:
        plain = name.replace("\\", "")
        if not plain.startswith("scan_in"):
            continue
        net = net_of.get(("PIN", name))
        if net is None:
            continue
        flops = []
        stop = next_stop(net)
        while stop and stop[0] == "flop":
            flops.append(stop[1])
            if len(flops) > 100000 or (stop[1], "QN") not in net_of:
                stop = None
                break
            stop = next_stop(net_of[(stop[1], "QN")])
        if flops:
            chains[plain] = (flops, stop[1].replace("\\", "") if stop else None)
    return chains


def check_scan(level, config_chains, components, pins, nets, exclude):
    chains = trace_chains(components, pins, nets)
    scan_flops = {n for n, c in components.items() if (c["master"] or "").startswith("SDFH")}
    chained = [f for flops, end in chains.values() for f in flops]
    if len(chains) != config_chains:
        fault(f"{len(chains)} chains, the level has {config_chains}")
    for port, (flops, end) in sorted(chains.items(), key=lambda item: natural_key(item[0])):
        notes.append(f"{port}: {len(flops)} flip-flops to {end}")
        if end is None:
            fault(f"chain at {port} does not reach a scan output")
        elif re.sub(r"scan_in", "scan_out", port) != end:
            notes.append(f"{port} ends at {end}")
        if len(flops) > CHAIN_LIMIT:
            fault(f"chain at {port} holds {len(flops)} flip-flops, over the limit of {CHAIN_LIMIT}")
        elif len(flops) > CHAIN_PLANNED:
            notes.append(f"chain at {port} holds {len(flops)}, over the planned {CHAIN_PLANNED}")
        for flop in flops:
            if re.search(exclude, flop.replace("\\", "")):
                fault(f"synchronizer first stage {flop} sits in chain {port}")
    missing = scan_flops - set(chained)
    if missing:
        fault(f"{len(missing)} scan flip-flops in no chain, such as {sorted(missing)[0]}")
    if len(chained) != len(set(chained)):
        fault("a flip-flop sits in two chains")
    spares_chained = [f for f in chained if f.startswith("spare_")]
    if spares_chained:
        fault(f"{len(spares_chained)} spare flip-flops sit in scan chains, such as {spares_chained[0]}")
    plain = [n for n, c in components.items() if re.match(r"DFFHQN", c["master"] or "") and not n.startswith("spare_")]
    for name in plain:
        if not re.search(exclude, name.replace("\\", "")):
            fault(f"{name} has no scan twin and is not a synchronizer stage")


def check_spares(level, plan, spare_plan, components, nets, sizes, used=()):
    """Every planned spare is there, on its own tie nets with its outputs
    free, outside every keep-out, and every standard cell lies within reach
    of a cluster. The top's south strip holds only the PHY ports' buffers
    under the tiles, a pin zone, and its distance is noted apart. Spares
    that a metal-only change has used are named in used: they keep their
    masters and places, and each must drive a net, in place of its ties."""
    expected = {}
    for cluster in spare_plan["clusters"]:
        for cell in spare_plan["cells"]:
            expected[f"spare_{cluster['index']:02d}_{cell['kind']}"] = (cluster["index"], cell)
    found = {n: c for n, c in components.items() if n.startswith("spare_")}
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    if missing:
        fault(f"{len(missing)} planned spare cells missing, such as {missing[0]}")
    if extra:
        fault(f"{len(extra)} spare cells not in the plan, such as {extra[0]}")
    for name in sorted(set(found) & set(expected)):
        if found[name]["master"] != expected[name][1]["master"]:
            fault(f"{name} is {found[name]['master']}, planned {expected[name][1]['master']}")

    net_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
    unknown = sorted(set(used) - set(expected))
    if unknown:
        fault(f"{len(unknown)} used spares not in the plan, such as {unknown[0]}")
    for name in sorted(set(used) & set(expected)):
        if not any((name, pin) in net_of for pin in SPARE_OUTPUTS):
            fault(f"{name} is listed as used but drives no net")
    if used:
        notes.append(f"spares used by a change: {len(used)} ({', '.join(sorted(used))})")
    for name, (index, cell) in sorted(expected.items()):
        if name not in found or name in used:
            continue
        kind = cell["kind"]
        high = spare_plan["tied_high"].get(kind, [])
        for pin in spare_plan["inputs"].get(kind, []):
            want = f"spare_{index:02d}_{'high' if pin in high else 'low'}"
            if net_of.get((name, pin)) != want:
                fault(f"{name}/{pin} on {net_of.get((name, pin))}, not on {want}")
        for pin in SPARE_OUTPUTS:
            if (name, pin) in net_of:
                fault(f"{name}/{pin} drives {net_of[(name, pin)]}")
    for index in range(len(spare_plan["clusters"])):
        for tie, pin in (("tielo", "L"), ("tiehi", "H")):
            name = f"spare_{index:02d}_{tie}"
            want = f"spare_{index:02d}_{'low' if tie == 'tielo' else 'high'}"
            if name in found and net_of.get((name, pin)) != want:
                fault(f"{name}/{pin} on {net_of.get((name, pin))}, not on {want}")

    def box(comp):
        width, height = sizes.get(comp["master"], (0.0, 0.0))
        return comp["x"], comp["y"], comp["x"] + width, comp["y"] + height

    for name, comp in sorted(found.items()):
        x0, y0, x1, y1 = box(comp)
        for zx0, zy0, zx1, zy1 in spare_plan["keepouts"]:
            if x0 < zx1 - 0.001 and x1 > zx0 + 0.001 and y0 < zy1 - 0.001 and y1 > zy0 + 0.001:
                fault(f"{name} lies in the keep-out ({zx0}, {zy0}, {zx1}, {zy1})")
                break

    centres = []
    for cluster in spare_plan["clusters"]:
        members = [box(comp) for n, comp in found.items() if n.startswith(f"spare_{cluster['index']:02d}_")]
        if members:
            centres.append((sum((b[0] + b[2]) / 2 for b in members) / len(members),
                            sum((b[1] + b[3]) / 2 for b in members) / len(members)))
    if not centres:
        fault("no spare cluster placed")
        return
    south = min(b["y"] for b in plan["blocks"]) if plan.get("blocks") else None
    reach = 0.0
    south_reach = 0.0
    farthest = None
    counted = 0
    for name, comp in components.items():
        master = comp["master"] or ""
        if (not master or name.startswith("spare_") or master.startswith(("fakeram", "mmc_", "TAPCELL", "FILLER", "DECAP"))):
            continue
        x0, y0, x1, y1 = box(comp)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distance = min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres)
        if south is not None and y1 <= south:
            south_reach = max(south_reach, distance)
            continue
        counted += 1
        if distance > reach:
            reach, farthest = distance, name
    standard = sum(1 for n, c in components.items()
                   if c["master"] and not c["master"].startswith(("fakeram", "mmc_", "TAPCELL", "FILLER", "DECAP")))
    notes.append(f"spares: {len(found)} cells in {len(centres)} clusters ({len(found) / standard:.2%} of "
                 f"{standard} standard cells), planned {len(expected)}")
    notes.append(f"spare reach: {reach:.2f} um at most over {counted} cells ({farthest}), plan {spare_plan['plan_reach_um']} um, "
                 f"limit {SPARE_REACH_MOST} um")
    if south is not None:
        notes.append(f"spare reach of the south strip's port buffers (pin zone, not judged): {south_reach:.2f} um")
    if reach > SPARE_REACH_MOST:
        fault(f"{farthest} lies {reach:.2f} um from the nearest spare cluster, over {SPARE_REACH_MOST} um")


def check_layers(level, pins, build, config):
    order = [f"M{i}" for i in range(1, 10)]
    top = config.get("MAX_ROUTING_LAYER")
    if top != MAX_LAYER[level]:
        fault(f"routing up to {top}, the level routes up to {MAX_LAYER[level]}")
    for name, pin in pins.items():
        if pin["layer"] and order.index(pin["layer"]) > order.index(MAX_LAYER[level]):
            fault(f"pin {name} on {pin['layer']}, above {MAX_LAYER[level]}")
    if level in SUPPLY_PIN_LAYER:
        lef = Path(build) / level / "abstract" / f"{level}.lef"
        if lef.exists():
            layers = lef_supply_layers(lef)
            if layers != {SUPPLY_PIN_LAYER[level]}:
                fault(f"supply pins of the view on {sorted(layers)}, not {SUPPLY_PIN_LAYER[level]}")
        else:
            notes.append("no view written yet: supply pin layer not judged")


def chain_count(level):
    text = open(need("rtl/mmc_pkg.sv")).read()
    match = re.search(rf"localparam\s+int\s+{CHAIN_PARAMETER[level]}\s*=\s*(\d+)", text)
    if not match:
        print(f"check_floorplan.py: no {CHAIN_PARAMETER[level]} in rtl/mmc_pkg.sv")
        sys.exit(2)
    return int(match.group(1))


def read_config(level):
    values = {}
    for path in (f"flow/{level}/config.mk", "flow/common.mk"):
        for line in open(need(path)):
            match = re.match(r"export\s+(\w+)\s*=\s*(.*)", line)
            if match and match.group(1) not in values:
                values[match.group(1)] = match.group(2).strip()
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(MAX_LAYER))
    parser.add_argument("--build", default="build")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--spares")
    parser.add_argument("--used", default="")
    args = parser.parse_args()

    build = Path(args.build)
    plan = json.load(open(need(build / args.level / "floorplan" / "floorplan.json")))
    def_file = args.def_file or need(build / args.level / "place" / "3_place.def")
    config = read_config(args.level)

    lefs = glob.glob(f"{KIT}/lef/asap7sc7p5t_28_*_1x_220121a.lef") + glob.glob(f"{KIT}/lef/fakeram*.lef")
    lefs += [str(need(build / block / "abstract" / f"{block}.lef"))
             for block in {b["master"] for b in plan.get("blocks", [])}]
    sizes = lef_sizes(lefs)

    die, components, pins, nets = read_def(def_file)
    if [round(v, 3) for v in die] != [round(v, 3) for v in plan["die"]]:
        fault(f"die {die} is not the floorplan's {plan['die']}")
    check_utilization(args.level, plan, die, components, sizes)
    boxes = check_macros(plan, components, sizes)
    check_keepouts(plan, components, sizes, boxes)
    check_pins(plan, die, pins)
    check_scan(args.level, chain_count(args.level), components, pins, nets,
               config["SCAN_EXCLUDE_REGEX"].replace("$$", "$"))
    check_layers(args.level, pins, build, config)
    check_vt(args.level, components, build, args.def_file is not None)
    if args.spares:
        used = [name for name in args.used.split(",") if name]
        check_spares(args.level, plan, json.load(open(need(args.spares))), components, nets, sizes, used)
    elif args.used:
        fault("used spares named without a spare plan")
    elif any(name.startswith("spare_") for name in components):
        fault("spare cells placed, but no spare plan given")

    for line in notes:
        print(f"  {line}")
    for line in faults:
        print(f"FAULT {line}")
    print(f"{args.level}: floorplan check {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
