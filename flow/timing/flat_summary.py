#!/usr/bin/env python3
# ============================================================================
# flat_summary.py : summary and verdict of the flat timing sessions
# ============================================================================

import argparse
import sys
from pathlib import Path

SINGLE = {
    "stage", "corner", "mode", "clocks", "cells", "crpr",
    "setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns", "hold_failing",
    "crossing_setup_wns", "crossing_setup_endpoints", "crossing_setup_failing",
    "crossing_hold_wns", "crossing_hold_endpoints", "crossing_hold_failing",
    "insertion_max", "skew_setup", "skew_hold", "crossing_skew_setup", "crossing_skew_hold",
    "spare_flops_unclocked",
}
REPORTS = [
    "setup_ends.rpt", "setup_paths.rpt", "hold_ends.rpt", "hold_paths.rpt",
    "crossing_setup_ends.rpt", "crossing_setup_paths.rpt",
    "crossing_hold_ends.rpt", "crossing_hold_paths.rpt", "latency.rpt",
]


def read_session(folder, faults):
    """Results of one session, or None where it did not complete."""
    result = folder / "result.txt"
    if not result.is_file():
        faults.append(f"{folder.name}: no result.txt, the session did not run")
        return None
    values = {"latency": [], "free_input": []}
    done = False
    for number, line in enumerate(result.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "done" and len(words) == 1:
            done = True
        elif key in SINGLE and len(words) == 2 and key not in values:
            values[key] = words[1]
        elif key == "latency" and len(words) in (6, 8):
            values["latency"].append(words[1:])
        elif key == "free_input" and len(words) == 5 and words[2] in ("setup", "hold"):
            values["free_input"].append(words[1:])
        else:
            faults.append(f"{folder.name}: unparsed or repeated line {number} of result.txt: {line}")
    if not done:
        faults.append(f"{folder.name}: the session stopped before its end (see flat.log)")
        return None
    missing = sorted(SINGLE - values.keys())
    if missing:
        faults.append(f"{folder.name}: no {', '.join(missing)} in result.txt")
        return None
    if not values["latency"]:
        faults.append(f"{folder.name}: no clock pin in the latency section")
    if values["clocks"] not in ("ideal", "propagated"):
        faults.append(f"{folder.name}: clocks {values['clocks']} are neither ideal nor propagated")
    for name in REPORTS + (["skew.rpt"] if values["clocks"] == "propagated" else []):
        report = folder / name
        if not report.is_file() or report.stat().st_size == 0:
            faults.append(f"{folder.name}: {name} is missing or empty")
    return values


def number(text):
    return None if text == "ideal" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--insertion", type=float, required=True, help="most clock insertion, ps")
    parser.add_argument("--skew", type=float, required=True, help="most skew, ps")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--free-input", action="append", default=[], metavar="MODE:PORT",
                        help="an input that the mode leaves free and that must have timed paths")
    parser.add_argument("sessions", type=Path, nargs="+")
    args = parser.parse_args()

    faults = []
    misses = []
    sessions = []
    for folder in args.sessions:
        values = read_session(folder, faults)
        if values is not None:
            sessions.append(values)

    free_inputs = {}
    for item in args.free_input:
        mode, _, port = item.partition(":")
        if not mode or not port:
            parser.error(f"--free-input {item} is not MODE:PORT")
        free_inputs.setdefault(mode, set()).add(port)

    # Slack, insertion and skew against their targets
    for values in sessions:
        name = f"{values['corner']} {values['mode']}"
        timed = {(port, check) for port, check, _, _ in values["free_input"]}
        for port in sorted(free_inputs.get(values["mode"], ())):
            for check in ("setup", "hold"):
                if (port, check) not in timed:
                    faults.append(f"{name}: no timed {check} path from {port}")
        for port, check, slack, end in values["free_input"]:
            if float(slack) < 0:
                misses.append(f"{name}: {check} from {port} to {end} {slack} ps")
        if values["crpr"] != "1":
            faults.append(f"{name}: clock pessimism removal is off")
        for key in ("setup_wns", "hold_wns", "crossing_setup_wns", "crossing_hold_wns"):
            if float(values[key]) < 0:
                misses.append(f"{name}: {key.replace('_', ' ')} {values[key]} ps")
        # A slack of a few hundredths of a ps rounds to -0.00, so the count decides too
        for key in ("setup_failing", "hold_failing", "crossing_setup_failing", "crossing_hold_failing"):
            if int(values[key]) > 0:
                misses.append(f"{name}: {values[key]} endpoints {key.replace('_failing', '').replace('_', ' ')}")
        for key in ("crossing_setup_endpoints", "crossing_hold_endpoints"):
            if int(values[key]) == 0:
                faults.append(f"{name}: no path between levels")
        if values["clocks"] == "propagated":
            if number(values["insertion_max"]) > args.insertion:
                misses.append(f"{name}: insertion {values['insertion_max']} ps over {args.insertion:g}")
            for key in ("skew_setup", "skew_hold"):
                if number(values[key]) > args.skew:
                    misses.append(f"{name}: {key.replace('_', ' ')} {values[key]} ps over {args.skew:g}")

    lines = []
    if sessions:
        first = sessions[0]
        lines.append(f"Flat timing of the top with its partitions at stage {first['stage']}, "
                     f"{first['cells']} cells, clocks {first['clocks']}")
    lines.append(f"Targets: no negative slack, insertion at most {args.insertion:g} ps, "
                 f"skew at most {args.skew:g} ps; times in ps")
    lines.append("")
    header = ("Corner", "Mode", "Setup WNS", "TNS", "Ends", "Hold WNS", "TNS", "Ends",
              "Cross setup", "Ends", "Cross hold", "Ends", "Insertion", "Skew setup", "Skew hold")
    row = ("{:<6} {:<5} {:>9} {:>10} {:>5} {:>8} {:>8} {:>5} "
           "{:>11} {:>5} {:>10} {:>5} {:>9} {:>10} {:>9}")
    lines.append(row.format(*header))
    for values in sessions:
        lines.append(row.format(
            values["corner"], values["mode"], values["setup_wns"], values["setup_tns"],
            values["setup_failing"], values["hold_wns"], values["hold_tns"], values["hold_failing"],
            values["crossing_setup_wns"], values["crossing_setup_failing"],
            values["crossing_hold_wns"], values["crossing_hold_failing"], values["insertion_max"],
            values["skew_setup"], values["skew_hold"]))

    # Latency by level from the first slow-corner session
    slow = [values for values in sessions if values["corner"] == "SS"]
    if slow:
        values = slow[0]
        lines.append("")
        lines.append(f"Clock pins by level ({values['corner']} {values['mode']}):")
        lines.append("")
        if values["clocks"] == "ideal":
            lines.append("{:<8} {:<6} {:<5} {:>6}".format("Level", "Kind", "Clock", "Pins"))
            for level, kind, clock, count, _ in values["latency"]:
                lines.append("{:<8} {:<6} {:<5} {:>6}".format(level, kind, clock, count))
            lines.append("")
            lines.append("The clocks are ideal on the placed levels, so every clock pin is timed at 0 ps.")
            lines.append("Insertion and skew are not measured until the clock trees are built.")
        else:
            lines.append("{:<8} {:<6} {:<5} {:>6} {:>11} {:>10} {:>9}".format(
                "Level", "Kind", "Clock", "Pins", "Least early", "Mean late", "Most late"))
            for level, kind, clock, count, least, mean, most in values["latency"]:
                lines.append("{:<8} {:<6} {:<5} {:>6} {:>11} {:>10} {:>9}".format(
                    level, kind, clock, count, least, mean, most))
            lines.append("")
            crossing = ", ".join(f"{values['corner']} {values['mode']} setup {values['crossing_skew_setup']} "
                                 f"hold {values['crossing_skew_hold']}" for values in slow)
            lines.append(f"Skew of the worst paths between levels: {crossing}")
        lines.append(f"Spare flip-flops, clocks tied low and no sinks: {values['spare_flops_unclocked']}")

    free_lines = [f"{values['corner']:<6} {values['mode']:<5} {port} {check} {slack} ps to {end}"
                  for values in sessions for port, check, slack, end in values["free_input"]]
    if free_lines:
        lines.append("")
        lines.append("Inputs that the mode leaves free, worst path from each:")
        lines.append("")
        lines.extend(free_lines)

    lines.append("")
    for fault in faults:
        lines.append(f"FAULT {fault}")
    for miss in misses:
        lines.append(f"MISS  {miss}")
    verdict = "FAIL" if faults or misses or not sessions else "PASS"
    lines.append(f"FLAT_TIMING {verdict} ({len(sessions)} of {len(args.sessions)} sessions, "
                 f"{len(misses)} targets missed, {len(faults)} faults)")

    text = "\n".join(lines) + "\n"
    args.out.write_text(text)
    sys.stdout.write(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
