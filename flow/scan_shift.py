#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chains traced in a netlist, shift testbench
# ============================================================================
"""scan_shift.py LEVEL NETLIST OUTDIR --cells DIR [--seed N]

Exit 1 when a chain is broken, branches, or leaves a scan flip-flop out,
2 when an input is missing. The simulator run is left to the caller.
"""

import argparse
import random
import re
import sys
from pathlib import Path

# ============================================================================
# Levels
# ============================================================================

CHAIN_PARAMETER = {"mmc_chan": "SCAN_CHAINS_CHAN", "mmc_sched": "SCAN_CHAINS_SCHED", "mmc_top": "SCAN_CHAINS_TOP"}
MACRO_MODELS = ["tests/models/fakeram_256x64.sv", "tests/models/fakeram7_64x28.sv"]

SHIFT_PERIOD_NS = 10
ALTERNATING_BITS = 64
RANDOM_BITS = 128

SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[A-Z]+$")
INVERTER_CELL = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_[A-Z]+$")
# Each scan_out leaves through an AND with scan_en, so that it is 0 outside shift
OUT_GATE_CELL = re.compile(r"^AND2\w*_ASAP7_75t_[A-Z]+$")
CLOCK_GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_[A-Z]+$")
KIT_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")


def fail(text, code=1):
    print(f"scan_shift.py: {text}")
    sys.exit(code)


def package_value(name):
    text = Path("rtl/mmc_pkg.sv").read_text()
    values = {}
    for key, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        if re.fullmatch(r"[\w\s+*()-]+", expression):
            values[key] = eval(expression, {"__builtins__": {}}, dict(values))
    if name not in values:
        fail(f"no value of {name} in rtl/mmc_pkg.sv", 2)
    return values[name]


# ============================================================================
# Netlist reader
# ============================================================================

class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            fail(f"no module in {path}")
        self.name = module.group(1)
        self.port_order = [port.strip() for port in module.group(2).split(",")]
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.parent = {}
        for statement in split_statements(module.group(3)):
            self.read_statement(statement)

    # ---------------------------------------------------------------- statements
    def read_statement(self, statement):
        statement = statement.strip()
        words = statement.split(None, 1)
        if not words:
            return
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            declared = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            high, low = declared.group(2), declared.group(3)
            for name in declared.group(4).split(","):
                name = name.strip()
                if high is not None:
                    self.widths[name] = (int(high), int(low))
                if keyword != "wire":
                    self.ports[name] = keyword
        elif keyword == "assign":
            left, right = words[1].split("=", 1)
            left_bits = self.expand(left.strip())
            right_bits = self.expand(right.strip())
            if len(left_bits) != len(right_bits):
                fail(f"assign of unequal widths: {statement.strip()}")
            for a, b in zip(left_bits, right_bits):
                self.join(a, b)
        else:
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                fail(f"cannot read: {statement.strip()[:120]}")
            cell, name, body = instance.groups()
            self.instances[name] = (cell, {pin: self.expand(expression) for pin, expression in pin_list(body)})

    # ---------------------------------------------------------------- nets
    def expand(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:-1]):
                bits += self.expand(part)
            return bits
        constant = re.match(r"(\d+)'[bB]([01]+)$", expression)
        if constant:
            return [f"const{bit}" for bit in constant.group(2)]
        if expression.startswith("\\"):
            return [expression.rstrip()]
        ranged = re.match(r"(\w+)\[(\d+):(\d+)\]$", expression)
        if ranged:
            name, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if expression in self.widths:
            high, low = self.widths[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
        if expression == "":
            return []
        return [expression]

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def port_bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        return [name]

    # ---------------------------------------------------------------- connectivity
    def index(self):
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    net = self.find(bit)
                    entry = (name, pin, position)
                    if is_output(cell, pin):
                        self.drivers.setdefault(net, []).append(entry)
                    else:
                        self.loads.setdefault(net, []).append(entry)
        self.port_nets = {}
        for port, direction in self.ports.items():
            for bit in self.port_bits(port):
                self.port_nets.setdefault(self.find(bit), []).append((bit, direction))


def split_statements(body):
    statements = []
    current = []
    position = 0
    while position < len(body):
        character = body[position]
        if character == "\\":
            end = position
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[position:end + 1])
            position = end + 1
            continue
        if character == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
        position += 1
    return statements


def split_top(text):
    parts = []
    depth = 0
    current = []
    position = 0
    while position < len(text):
        character = text[position]
        if character == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[position:end + 1])
            position = end + 1
            continue
        if character in "{(":
            depth += 1
        elif character in "})":
            depth -= 1
        if character == "," and depth == 0:
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(character)
        position += 1
    if "".join(current).strip():
        parts.append("".join(current).strip())
    return parts


def pin_list(body):
    pins = []
    for part in split_top(body):
        connection = re.match(r"\.(\w+)\s*\((.*)\)$", part.strip(), re.S)
        if not connection:
            fail(f"cannot read connection {part.strip()[:80]}")
        pins.append((connection.group(1), connection.group(2)))
    return pins


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def is_output(cell, pin):
    if KIT_CELL.search(cell) or cell.startswith("fakeram"):
        return pin in OUTPUT_PINS
    return pin in ("scan_out",)


# ============================================================================
# Chain walk
# ============================================================================

def follow(netlist, net, inversions, seen):
    """Scan inputs and scan_out bits reached from net through buffers and inverters."""
    ends = []
    for bit, direction in netlist.port_nets.get(net, []):
        if direction == "output" and bit.startswith("scan_out["):
            ends.append(("port", bit, inversions))
    for name, pin, _ in netlist.loads.get(net, []):
        cell = netlist.instances[name][0]
        if SCAN_CELL.match(cell) and pin == "SI":
            ends.append(("flop", name, inversions))
        elif (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)) and pin == "A" and name not in seen:
            seen.add(name)
            output = netlist.find(netlist.instances[name][1]["Y"][0])
            ends += follow(netlist, output, inversions + (1 if INVERTER_CELL.match(cell) else 0), seen)
        elif OUT_GATE_CELL.match(cell) and pin in ("A", "B") and name not in seen:
            # An AND that logic reads from a flip-flop is no part of a chain;
            # the chain's own gate takes scan_en, uninverted, on its other
            # input (repair may swap the two).
            other = "B" if pin == "A" else "A"
            enable = input_root(netlist, netlist.find(netlist.instances[name][1][other][0]))
            if enable == ("scan_en", 0):
                seen.add(name)
                output = netlist.find(netlist.instances[name][1]["Y"][0])
                ends += follow(netlist, output, inversions, seen)
    return ends


def input_root(netlist, net):
    """The input port behind a net, through buffers and inverters, with its
    count of inversions, or None."""
    inversions = 0
    for _ in range(64):
        for bit, direction in netlist.port_nets.get(net, []):
            if direction == "input":
                return bit, inversions % 2
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        driver, _, _ = drivers[0]
        cell, pins = netlist.instances[driver]
        if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
            inversions += 1 if INVERTER_CELL.match(cell) else 0
            net = netlist.find(pins["A"][0])
        else:
            return None
    return None


def walk_chain(netlist, bit):
    start = netlist.find(f"scan_in[{bit}]")
    net = start
    flops = []
    inversions = 0
    while True:
        ends = follow(netlist, net, 0, set())
        if len(ends) != 1:
            where = flops[-1] if flops else f"scan_in[{bit}]"
            described = ", ".join(f"{kind} {name}" for kind, name, _ in ends) or "nothing"
            fail(f"chain {bit} after {len(flops)} flip-flops ({where}) reaches {described}")
        kind, name, inverted = ends[0]
        inversions += inverted
        if kind == "port":
            if name != f"scan_out[{bit}]":
                fail(f"chain {bit} ends at {name}")
            return flops, inversions
        if name in flops:
            fail(f"chain {bit} loops at {name}")
        flops.append(name)
        inversions += 1
        net = netlist.find(netlist.instances[name][1]["QN"][0])


def clock_root(netlist, name):
    net = netlist.find(netlist.instances[name][1]["CLK"][0])
    for _ in range(64):
        for bit, direction in netlist.port_nets.get(net, []):
            if direction == "input":
                return bit
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        driver, _, _ = drivers[0]
        cell, pins = netlist.instances[driver]
        if CLOCK_GATE_CELL.match(cell):
            net = netlist.find(pins["CLK"][0])
        elif BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
            net = netlist.find(pins["A"][0])
        else:
            return None
    return None


# ============================================================================
# Partition ports at the top
# ============================================================================

def partition_chains(netlist):
    """Top chains that pass through a partition: each must meet its partition's port."""
    offsets = [("u_sched", package_value("SCAN_CHAINS_TOP"), package_value("SCAN_CHAINS_SCHED"))]
    first = package_value("SCAN_CHAINS_TOP") + package_value("SCAN_CHAINS_SCHED")
    per_channel = package_value("SCAN_CHAINS_CHAN")
    for channel in range(package_value("CHANNELS")):
        offsets.append((f"u_chan{channel}", first + channel * per_channel, per_channel))

    faults = []
    for instance, offset, count in offsets:
        if instance not in netlist.instances:
            faults.append(f"no partition instance {instance}")
            continue
        pins = netlist.instances[instance][1]
        inputs = list(reversed(pins.get("scan_in", [])))
        outputs = list(reversed(pins.get("scan_out", [])))
        if len(inputs) != count or len(outputs) != count:
            faults.append(f"{instance} has {len(inputs)} scan inputs and {len(outputs)} outputs, not {count}")
            continue
        for index in range(count):
            top_bit = offset + index
            if not reaches_net(netlist, f"scan_in[{top_bit}]", netlist.find(inputs[index])):
                faults.append(f"scan_in[{top_bit}] does not reach {instance}.scan_in[{index}]")
            if not reaches_net(netlist, outputs[index], netlist.find(f"scan_out[{top_bit}]")):
                faults.append(f"{instance}.scan_out[{index}] does not reach scan_out[{top_bit}]")
    return faults


def reaches_net(netlist, source, target):
    """True when target is source or follows it through buffers and pairs
    of inverters alone, which repair puts on long wires."""
    net = netlist.find(source)
    frontier = [(net, 0)]
    seen = {(net, 0)}
    while frontier:
        net, inverted = frontier.pop()
        if net == target and not inverted:
            return True
        for name, pin, _ in netlist.loads.get(net, []):
            cell, pins = netlist.instances[name]
            if pin != "A":
                continue
            if BUFFER_CELL.match(cell):
                step = (netlist.find(pins["Y"][0]), inverted)
            elif INVERTER_CELL.match(cell):
                step = (netlist.find(pins["Y"][0]), 1 - inverted)
            else:
                continue
            if step not in seen:
                seen.add(step)
                frontier.append(step)
    return False


# ============================================================================
# Testbench
# ============================================================================

def pattern(chain, count, seed):
    draw = random.Random(seed * 1000 + chain)
    bits = [(index + chain) % 2 for index in range(ALTERNATING_BITS)]
    bits += [draw.randint(0, 1) for _ in range(count - ALTERNATING_BITS)]
    return bits


def write_testbench(path, netlist, chains, clocks, seed):
    width = len(netlist.port_bits("scan_in"))
    shifts = max(length for _, length, _ in chains) + ALTERNATING_BITS + RANDOM_BITS
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module mmc_scan_tb;",
        "",
        f"  localparam int SHIFTS = {shifts};",
        f"  localparam int CHAINS = {len(chains)};",
        "",
        "  logic shift_clk = 1'b0;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire  [{width - 1}:0] scan_out;",
        "  int   length [CHAINS];",
        "  int   chain_bit [CHAINS];",
        "  bit   inverts [CHAINS];",
        "  bit   bits [CHAINS][SHIFTS];",
        "  int   errors = 0;",
        "",
        f"  always #{SHIFT_PERIOD_NS / 2} shift_clk = ~shift_clk;",
        "",
    ]

    # every input held, clocks shared, test ports set
    connections = []
    for port in netlist.port_order:
        direction = netlist.ports[port]
        if port in clocks:
            connections.append(f"    .{port}(shift_clk)")
        elif port in ("scan_en", "test_mode"):
            connections.append(f"    .{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(f"  {netlist.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # chains as traced, then shift and compare after every edge: X until the
    # chain is full, then the pattern delayed by its length
    lines.append("  initial begin")
    for index, (bit, length, inverts) in enumerate(chains):
        lines.append(f"    chain_bit[{index}] = {bit}; length[{index}] = {length}; inverts[{index}] = 1'b{inverts};")
    for index, (bit, length, inverts) in enumerate(chains):
        text = "".join(str(value) for value in pattern(bit, shifts, seed))
        lines.append(f"    bits[{index}] = '{{{', '.join(text)}}};")
    lines += [
        "",
        "    for (int c = 0; c < CHAINS; c++) scan_in[chain_bit[c]] = bits[c][0];",
        "    for (int shift = 1; shift <= SHIFTS; shift++) begin",
        "      @(negedge shift_clk);",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        logic seen;",
        "        seen = scan_out[chain_bit[c]];",
        "        if (shift < length[c]) begin",
        "          if (seen !== 1'bx) begin",
        "            if (errors < 20) $display(\"SCAN chain %0d: %b after %0d shifts, chain shorter than %0d\", chain_bit[c], seen, shift, length[c]);",
        "            errors++;",
        "          end",
        "        end else begin",
        "          if (seen !== (bits[c][shift - length[c]] ^ inverts[c])) begin",
        "            if (errors < 20) $display(\"SCAN chain %0d: bit %0d out as %b after %0d shifts\", chain_bit[c], shift - length[c], seen, shift);",
        "            errors++;",
        "          end",
        "        end",
        "        if (shift < SHIFTS) scan_in[chain_bit[c]] = bits[c][shift];",
        "      end",
        "    end",
        "    if (errors != 0) begin",
        "      $error(\"SCAN SHIFT FAIL: %0d bits wrong\", errors);",
        "    end else begin",
        f"      $display(\"SCAN SHIFT PASS: %0d chains, %0d shifts, clock {SHIFT_PERIOD_NS} ns\", CHAINS, SHIFTS);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# ============================================================================
# Partition stand-ins
# ============================================================================

def write_stubs(path, netlist):
    """Partitions at the top stand as ports only: their own chains are shifted at their level."""
    stubs = {}
    for name, (cell, pins) in netlist.instances.items():
        if KIT_CELL.search(cell) or cell.startswith("fakeram"):
            continue
        stubs.setdefault(cell, {})
        for pin, bits in pins.items():
            stubs[cell][pin] = max(stubs[cell].get(pin, 0), len(bits))
    lines = []
    for cell, pins in sorted(stubs.items()):
        ports = [f"  input wire [{width - 1}:0] {pin}" for pin, width in sorted(pins.items())]
        lines += [f"module {cell} (", ",\n".join(ports), ");", "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return sorted(stubs)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAIN_PARAMETER))
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--cells", required=True, help="folder of cell models, one file per kit file and flavour")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in [args.netlist, args.cells, "rtl/mmc_pkg.sv"] + MACRO_MODELS:
        if not Path(path).exists():
            fail(f"missing {path}", 2)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    netlist = Netlist(args.netlist)
    netlist.index()
    if netlist.name != args.level:
        fail(f"{args.netlist} holds {netlist.name}, not {args.level}")
    count = package_value(CHAIN_PARAMETER[args.level])

    # own chains
    chains = []
    report = []
    chained = set()
    clocks = set()
    for bit in range(count):
        flops, inversions = walk_chain(netlist, bit)
        domains = sorted({clock_root(netlist, flop) or "?" for flop in flops})
        if "?" in domains:
            fail(f"chain {bit}: a flip-flop has no clock port")
        if len(domains) != 1:
            fail(f"chain {bit} crosses clock domains {domains}")
        clocks.update(domains)
        chained.update(flops)
        chains.append((bit, len(flops), inversions % 2))
        report.append(f"chain {bit:2d}  {domains[0]:<5} {len(flops):4d} flip-flops  "
                      f"{'inverting' if inversions % 2 else 'non-inverting':<13}  {flops[0]} .. {flops[-1]}")

    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_CELL.match(cell)}
    left_out = sorted(scan_flops - chained)
    if left_out:
        fail(f"{len(left_out)} scan flip-flops in no chain, first {left_out[0]}")

    if args.level == "mmc_top":
        faults = partition_chains(netlist)
        if faults:
            fail("; ".join(faults[:8]))
        report.append(f"partition chains {count} to {len(netlist.port_bits('scan_in')) - 1} meet their partition ports")

    # simulation inputs
    files = sorted(Path(args.cells).glob("*.v"))
    if not files:
        fail(f"no cell models in {args.cells}", 2)
    files += [Path(model) for model in MACRO_MODELS]
    if args.level == "mmc_top":
        write_stubs(out / "partitions.sv", netlist)
        files.append(out / "partitions.sv")
    files.append(Path(args.netlist).resolve())
    write_testbench(out / "scan_tb.sv", netlist, chains, sorted(clocks), args.seed)
    files.append(out / "scan_tb.sv")
    (out / "files.f").write_text("\n".join(str(Path(f).resolve()) for f in files) + "\n")

    summary = f"{args.level}: {count} chains, {len(chained)} flip-flops, clocks {' '.join(sorted(clocks))}, netlist {args.netlist}"
    (out / "chains.txt").write_text(summary + "\n" + "\n".join(report) + "\n")
    print(summary)
    for line in report:
        print("  " + line)


if __name__ == "__main__":
    main()
