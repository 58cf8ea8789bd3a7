#!/usr/bin/env python3
# ============================================================================
# sim_verdict.py : one verdict line from BIST and scan runs
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

TIMED_OUT = 124
TAIL_LINES = 10


class RunFailure(Exception):
    def __init__(self, reason, log=""):
        super().__init__(reason)
        self.log = log


def read_run(folder, name, wall):
    """Log of a finished run, or RunFailure with the reason."""
    folder = Path(folder)
    status_file = folder / "exit"
    log_file = folder / "sim.log"
    if not status_file.exists():
        raise RunFailure(f"{name}: no exit status, the simulator did not run")
    status_text = status_file.read_text().strip()
    if not status_text.isdigit():
        raise RunFailure(f"{name}: exit status '{status_text}' not read")
    status = int(status_text)
    log = log_file.read_text(errors="replace") if log_file.exists() else ""
    if status == TIMED_OUT:
        raise RunFailure(f"{name}: timed out after {wall} s", log)
    if status != 0:
        raise RunFailure(f"{name}: simulator exit {status}: {first_fault(log)}", log)
    return log


def first_fault(log):
    for line in log.splitlines():
        if re.search(r"FAIL|error|fatal", line, re.I):
            return line.strip()[:160]
    lines = [line.strip() for line in log.splitlines() if line.strip()]
    return lines[-1][:160] if lines else "empty log"


def bench_passed(log, folder):
    if re.search(r"^BENCH FAIL", log, re.M):
        raise RunFailure(f"{folder}: {first_fault(log)}", log)
    if not re.search(r"^BENCH PASS\s*$", log, re.M):
        raise RunFailure(f"{folder}: no verdict in the log", log)


# ============================================================================
# BIST
# ============================================================================

def bist_verdict(args):
    # The clean pass gives the cycle count. The second run sticks a cell in
    # every macro, and its bench passes only when every collar flags it.
    clean = read_run(Path(args.folder) / "pass", "pass", args.wall)
    bench_passed(clean, "pass")
    every = read_run(Path(args.folder) / "every", "every", args.wall)
    bench_passed(every, "every")

    counts = re.findall(r"^FIGURE bist_cycles (\d+)\s*$", clean, re.M)
    if len(counts) != 1:
        raise RunFailure(f"pass: {len(counts)} bist_cycles figures in the log, not 1")
    cycles = int(counts[0])
    if cycles > args.limit:
        raise RunFailure(f"{cycles} cycles, over the limit of {args.limit}")
    return f"{args.macros} macros {cycles} cycles"


# ============================================================================
# Scan shift
# ============================================================================

def scan_verdict(args):
    log = read_run(args.folder, "shift", args.wall)
    if re.search(r"SCAN SHIFT FAIL", log):
        raise RunFailure(f"shift: {first_fault(log)}", log)
    found = re.findall(r"^SCAN SHIFT PASS: (\d+) chains, (\d+) shifts", log, re.M)
    if len(found) != 1:
        raise RunFailure("shift: no verdict in the log", log)
    chains, shifts = found[0]
    return f"{chains} chains {shifts} shift cycles"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["bist", "scan", "workload"])
    parser.add_argument("level")
    parser.add_argument("folder")
    parser.add_argument("--label", required=True, help="run name in the verdict, such as RTL")
    parser.add_argument("--wall", required=True, help="time-out of each run in seconds")
    parser.add_argument("--netlist", default="", help="netlist named in the verdict")
    parser.add_argument("--macros", type=int, default=0)
    parser.add_argument("--limit", type=int, default=50000, help="most BIST cycles allowed")
    args = parser.parse_args()

    title = f"{args.kind.upper()} {args.label.upper()}"
    where = f" ({args.netlist})" if args.netlist else ""
    try:
        if args.kind == "bist":
            figures = bist_verdict(args)
        elif args.kind == "workload":
            bench_passed(read_run(args.folder, args.kind, args.wall), args.folder)
            figures = "bench passed"
        else:
            figures = scan_verdict(args)
    except (RunFailure, OSError) as failure:
        for line in getattr(failure, "log", "").splitlines()[-TAIL_LINES:]:
            print(f"  {line}")
        print(f"{title} FAIL {args.level}: {failure}{where}")
        sys.exit(1)
    print(f"{title} PASS {args.level} {figures}{where}")


if __name__ == "__main__":
    main()
