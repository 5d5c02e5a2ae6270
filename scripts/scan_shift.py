#!/usr/bin/env python3
import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAIN_COUNT = 16
SHIFT_CLOCKS = ("core_clk", "cfg_clk")
SHIFT_PERIOD_NS = 10
FLOP_DELAY_NS = 0.1
EXTRA_BITS = 64

TOKEN = re.compile(r"""\s*(?:
    (\\\S+)
  | (\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | ([A-Za-z_][A-Za-z0-9_$]*)
  | ("[^"]*")
  | ([()\[\]{},;.:=#])
  )""", re.X)

CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# CHAIN FILE

def read_chains(path):
    chains = {}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != ["chain", "position", "instance", "master", "clock"]:
        fail(f"{path}: header must be chain, position, instance, master, clock")

    seen = set()
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 5 or not row[0].isdigit() or not row[1].isdigit():
            fail(f"{path}:{number}: cannot parse {row}")
        chain, position, instance, master, clock = int(row[0]), int(row[1]), row[2], row[3], row[4]
        kind = element_kind(master)
        if chain >= CHAIN_COUNT or kind not in ("flop", "latch") or clock not in SHIFT_CLOCKS:
            fail(f"{path}:{number}: bad chain, master or clock in {row}")
        name = plain_name(instance)
        if name in seen:
            fail(f"{path}:{number}: {instance} is listed twice")
        seen.add(name)
        chains.setdefault(chain, []).append((position, name, kind, clock))

    for chain in range(CHAIN_COUNT):
        elements = sorted(chains.get(chain, []))
        if [position for position, *_ in elements] != list(range(len(elements))):
            fail(f"{path}: positions of chain {chain} do not run 0 to {len(elements) - 1}")
        if not any(kind == "flop" for _, _, kind, _ in elements):
            fail(f"{path}: chain {chain} holds no flop")
        chains[chain] = [element[1:] for element in elements]
    return chains


def plain_name(name):
    return name.replace("\\", "")


def element_kind(master):
    match = CELL.match(master)
    base = match.group(1) if match else master
    if re.match(r"SDFH", base):
        return "flop"
    if re.match(r"DLL", base):
        return "latch"
    if re.match(r"(BUF|HB)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if re.match(r"ICG", base):
        return "clock_gate"
    return "other"


# CELL MODELS
# Only the port directions are read here. The simulator reads the files.

def read_directions(files):
    directions = {}
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = directions.setdefault(name, {})
            for direction, names in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
                for pin in re.sub(r"\b(reg|wire)\b|\[[^\]]*\]|,", " ", names).split():
                    pins[pin] = direction
    return directions


# NETLIST

class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.ports = []
        self.ranges = {}
        self.nets = set()
        self.instances = {}
        self.order = []
        self.assigns = {}
        self.statements = []
        self.parse(Path(path).read_text())

    def parse(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
        tokens = []
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                break
            tokens.append(match.group(match.lastindex))
            position = match.end()
        if text[position:].strip():
            line = text.count("\n", 0, position) + 1
            fail(f"{self.path}:{line}: cannot parse {text[position:position + 40].strip()!r}")

        statements = []
        current = []
        for token in tokens:
            if token == "endmodule":
                if current:
                    fail(f"{self.path}: statement before endmodule is not closed")
                statements.append(["endmodule"])
            elif token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        if current:
            fail(f"{self.path}: text after the last statement")

        modules = [statement[1] for statement in statements if statement and statement[0] == "module"]
        if modules != [self.top]:
            fail(f"{self.path}: expected the single flat module {self.top}, found {modules}")

        for statement in statements:
            if statement[0] in ("module", "endmodule"):
                self.statements.append(statement)
            elif statement[0] in ("input", "output", "inout", "wire"):
                self.declare(statement)
                self.statements.append(statement)
            elif statement[0] == "assign":
                self.assign(statement)
                self.statements.append(statement)
            else:
                self.instance(statement)

    def declare(self, statement):
        names = statement[1:]
        width = None
        if names and names[0] == "[":
            close = names.index("]")
            high, low = int(names[1]), int(names[3])
            width = (high, low)
            names = names[close + 1:]
        for name in names:
            if name == ",":
                continue
            name = plain_name(name)
            self.nets.add(name)
            if width:
                self.ranges[name] = width
            if statement[0] != "wire":
                self.ports.append((name, statement[0], width))

    def bits(self, tokens):
        # A connection is a name, a bit or part select, a constant or a concatenation.
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                fail(f"{self.path}: unbalanced concatenation {' '.join(tokens)}")
            result = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                depth += token == "{"
                depth -= token == "}"
                if token == "," and depth == 0:
                    result += self.bits(part)
                    part = []
                else:
                    part.append(token)
            return result + self.bits(part)
        if "'" in tokens[0]:
            size, value = tokens[0].split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                return ["x"] * int(size or 1)
            number = int(digits, base)
            return [str((number >> bit) & 1) for bit in reversed(range(int(size or 32)))]
        name = plain_name(tokens[0])
        if len(tokens) == 1:
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        fail(f"{self.path}: cannot read connection {' '.join(tokens)}")

    def assign(self, statement):
        equal = statement.index("=")
        left = self.bits(statement[1:equal])
        right = self.bits(statement[equal + 1:])
        if len(left) != len(right):
            fail(f"{self.path}: widths differ in assign {' '.join(statement)}")
        self.assigns.update(zip(left, right))

    def instance(self, statement):
        master, name = statement[0], statement[1]
        if statement[2] != "(" or statement[-1] != ")":
            fail(f"{self.path}: cannot read instance statement {' '.join(statement[:6])}")
        pins = {}
        body = statement[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                fail(f"{self.path}: {name} must connect its pins by name")
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                depth += body[end] == "("
                depth -= body[end] == ")"
                if depth == 0:
                    break
                end += 1
            pins[pin] = body[index + 3:end]
            index = end + 1
        name = plain_name(name)
        self.instances[name] = (master, pins)
        self.order.append(name)
        self.statements.append(statement)

    def connect(self, directions):
        clashes = sorted(self.nets & self.instances.keys())
        if clashes:
            fail(f"{self.path}: {len(clashes)} names are both a net and an instance, which Verilog does not allow,"
                 f" for example {clashes[0]}")
        self.drivers = {}
        self.bit_pins = {}
        missing = set()
        for name, (master, pins) in self.instances.items():
            if PHYSICAL.match(master):
                continue
            model = directions.get(model_name(master))
            if model is None:
                missing.add(master)
                continue
            self.bit_pins[name] = {}
            for pin, tokens in pins.items():
                if pin not in model:
                    fail(f"{self.path}: {name} ({master}) has no pin {pin} in its model")
                bits = self.bits(tokens)
                self.bit_pins[name][pin] = bits
                if model[pin] == "output":
                    for offset, bit in enumerate(bits):
                        self.drivers[bit] = (name, pin, offset)
        if missing:
            fail(f"{self.path}: no simulation model for {', '.join(sorted(missing))}")

    def pin(self, name, pin):
        bits = self.bit_pins[name].get(pin, [])
        if len(bits) != 1:
            master = self.instances[name][0]
            fail(f"{name} ({master}) has {len(bits)} bits on pin {pin}")
        return bits[0]


def model_name(master):
    # The kit's models are RVT only, and the other flavours have the same function.
    match = CELL.match(master)
    return f"{match.group(1)}_ASAP7_75t_R" if match else master


# STRUCTURE

def driver_of(netlist, net):
    while net in netlist.assigns and net not in netlist.drivers:
        net = netlist.assigns[net]
    return net, netlist.drivers.get(net)


def clock_of(netlist, net, cache):
    start = net
    inverted = 0
    visited = set()
    while True:
        if net in cache:
            port, parity = cache[net]
            result = (port, parity ^ inverted)
            break
        net, driver = driver_of(netlist, net)
        if driver is None:
            result = (net, inverted)
            break
        name, pin, _ = driver
        if name in visited:
            fail(f"clock net {start} runs in a loop through {name}")
        visited.add(name)
        master = netlist.instances[name][0]
        kind = element_kind(master)
        if kind in ("buffer", "inverter"):
            inverted ^= kind == "inverter"
            net = netlist.pin(name, "A")
        elif kind == "clock_gate" and pin == "GCLK":
            net = netlist.pin(name, "CLK")
        else:
            fail(f"clock net {start} is driven through {name} ({master}), which shift mode cannot pass")
    cache[start] = result
    return result


def trace_chain(netlist, chain):
    net = f"scan_out[{chain}]"
    elements = []
    inverters = 0
    visited = set()
    while True:
        net, driver = driver_of(netlist, net)
        if net == f"scan_in[{chain}]":
            break
        if driver is None:
            fail(f"chain {chain}: after {len(elements)} elements from scan_out the path ends at {net},"
                 f" not at scan_in[{chain}]")
        name, pin, _ = driver
        if name in visited:
            fail(f"chain {chain}: loop through {name}")
        visited.add(name)
        master = netlist.instances[name][0]
        kind = element_kind(master)
        if kind == "flop" and pin == "QN":
            elements.append((name, kind))
            net = netlist.pin(name, "SI")
        elif kind == "latch" and pin == "Q":
            elements.append((name, kind))
            net = netlist.pin(name, "D")
        elif kind in ("buffer", "inverter"):
            inverters += kind == "inverter"
            net = netlist.pin(name, "A")
        else:
            fail(f"chain {chain}: scan path runs through {name} ({master}) pin {pin}")
    elements.reverse()
    return elements, inverters


def check_structure(netlist, chains):
    problems = []
    cache = {}
    on_chains = set()
    for chain in range(CHAIN_COUNT):
        try:
            traced, inverters = trace_chain(netlist, chain)
        except CheckError as error:
            problems.append(str(error))
            continue
        listed = chains[chain]
        flops_listed = sum(kind == "flop" for _, kind, _ in listed)
        flops_traced = sum(kind == "flop" for _, kind in traced)
        if flops_listed != flops_traced:
            problems.append(f"chain {chain}: {flops_listed} flops in the chain file, {flops_traced} in the netlist")
        for position, (file_element, net_element) in enumerate(zip(listed, traced)):
            if file_element[:2] != net_element:
                problems.append(f"chain {chain} position {position}: chain file has {file_element[0]},"
                                f" netlist has {net_element[0]}")
                break
        else:
            if len(listed) != len(traced):
                problems.append(f"chain {chain}: {len(listed)} elements in the chain file, {len(traced)} in the netlist")
        if inverters % 2:
            problems.append(f"chain {chain}: {inverters} inverters between the elements")

        # clocks and lockup latches
        previous = None
        for position, (name, kind) in enumerate(traced):
            on_chains.add(name)
            try:
                port, inverted = clock_of(netlist, netlist.pin(name, "CLK"), cache)
            except CheckError as error:
                problems.append(f"chain {chain} position {position}: {error}")
                continue
            if port not in SHIFT_CLOCKS or inverted:
                problems.append(f"chain {chain} position {position}: {name} is clocked from"
                                f" {'inverted ' if inverted else ''}{port}")
            if position < len(listed) and listed[position][0] == name and listed[position][2] != port:
                problems.append(f"chain {chain} position {position}: {name} is on {port},"
                                f" the chain file says {listed[position][2]}")
            if previous:
                previous_kind, previous_port = previous
                if kind == "flop" and previous_kind == "flop" and port != previous_port:
                    problems.append(f"chain {chain} position {position}: {name} on {port} follows"
                                    f" a {previous_port} flop without a lockup latch")
                if kind == "latch" and port != previous_port:
                    problems.append(f"chain {chain} position {position}: lockup latch {name} is on {port},"
                                    f" the flop before it on {previous_port}")
            previous = (kind, port)

    sequential = {name for name, (master, _) in netlist.instances.items() if re.match(r"(DFF|SDF|DHL|DLL)", master)}
    unchained = sorted(sequential - on_chains)
    if unchained:
        master = netlist.instances[unchained[0]][0]
        problems.append(f"{len(unchained)} flops or latches are on no chain, for example {unchained[0]} ({master})")
    return problems


# SIMULATION FILES

def write_netlist(netlist, path):
    physical = 0
    flop_masters = set()
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for statement in netlist.statements:
            if statement[0] in ("module", "endmodule", "input", "output", "inout", "wire", "assign"):
                handle.write(" ".join(statement) + ("\n" if statement[0] == "endmodule" else " ;\n"))
                continue
            # Taps, fillers and decaps have no pins, so they are left out.
            master = statement[0]
            if PHYSICAL.match(master):
                physical += 1
                continue
            if element_kind(master) == "flop":
                flop_masters.add(model_name(master))
                master = f"{model_name(master)}_delayed"
            else:
                master = model_name(master)
            handle.write(f"{master} {' '.join(statement[1:])} ;\n")
    return physical, sorted(flop_masters)


def write_flop_wrappers(masters, directions, path):
    # The kit's flops switch in zero time, and the clock tree reaches them after
    # different numbers of delta cycles, so a flop could take its neighbour's new
    # value on the same edge. Each flop output is delayed by 100 ps to avoid that race.
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for master in masters:
            pins = directions[master]
            inputs = sorted(pin for pin, direction in pins.items() if direction == "input")
            handle.write(f"module {master}_delayed (QN, {', '.join(inputs)});\n")
            handle.write(f"  output QN;\n  input {', '.join(inputs)};\n  wire QN_undelayed;\n\n")
            connections = ", ".join(f".{pin}({pin})" for pin in inputs)
            handle.write(f"  {master} flop (.QN(QN_undelayed), {connections});\n")
            handle.write(f"  assign #{FLOP_DELAY_NS} QN = QN_undelayed;\n")
            handle.write("endmodule\n\n")


def write_testbench(netlist, cycles, path):
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "core_rst_n": "1'b1", "cfg_rst_n": "1'b1"}
    widths = {name: width for name, _, width in netlist.ports}
    for name in ("scan_in", "scan_out", *SHIFT_CLOCKS, *held):
        if name not in widths:
            fail(f"{netlist.path}: port {name} is missing")
    for name in ("scan_in", "scan_out"):
        if widths[name] != (CHAIN_COUNT - 1, 0):
            fail(f"{netlist.path}: port {name} must be [{CHAIN_COUNT - 1}:0]")

    connections = []
    for name, direction, width in netlist.ports:
        if name in SHIFT_CLOCKS:
            connections.append(f"    .{name}(shift_clock)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif name in held:
            connections.append(f"    .{name}({held[name]})")
        elif direction == "input":
            size = abs(width[0] - width[1]) + 1 if width else 1
            connections.append(f"    .{name}({size}'d0)")
        else:
            connections.append(f"    .{name}()")

    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        f"  localparam CYCLES = {cycles};",
        "",
        "  reg shift_clock = 1'b1;",
        f"  reg [{CHAIN_COUNT - 1}:0] scan_in = {CHAIN_COUNT}'d0;",
        f"  wire [{CHAIN_COUNT - 1}:0] scan_out;",
        f"  reg [{CHAIN_COUNT - 1}:0] stimulus [0:CYCLES - 1];",
        "  integer cycle;",
        "  integer record;",
        "",
        f"  always #{SHIFT_PERIOD_NS / 2} shift_clock = ~shift_clock;",
        "",
        f"  {netlist.top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // SHIFT",
        "  // The clock starts high, so every cycle samples scan_out and applies",
        "  // the next scan_in bits at the falling edge ahead of its rising edge.",
        "  initial begin",
        '    $readmemb("stimulus.mem", stimulus);',
        '    record = $fopen("scan_out.txt", "w");',
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "      @(negedge shift_clock);",
        '      $fdisplay(record, "%0d %b", cycle, scan_out);',
        "      scan_in = stimulus[cycle];",
        "    end",
        '    $fdisplay(record, "end");',
        "    $fclose(record);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# TOOLS

def run(command, log, timeout, cwd):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s (log {log})")
        except OSError as error:
            fail(f"{command[0]} cannot run: {error}")
    elapsed = time.monotonic() - start
    if result.returncode != 0:
        tail = "".join(Path(log).read_text().splitlines(True)[-20:])
        fail(f"{command[0]} exited with {result.returncode} (log {log})\n{tail}")
    return elapsed


# The clock gate models carry a timing path that Icarus does not support. It
# does not touch a zero-delay simulation.
KNOWN_WARNINGS = ("sorry: ifnone with an edge-sensitive path is not supported",)


def check_log(log):
    for line in Path(log).read_text().splitlines():
        if re.search(r"warning|error|sorry", line, re.I) and not any(known in line for known in KNOWN_WARNINGS):
            fail(f"{log}: {line.strip()}")


def icarus_version(iverilog):
    try:
        output = subprocess.run([iverilog, "-V"], capture_output=True, text=True, timeout=60).stdout
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{iverilog} cannot run: {error}")
    # Icarus 12 leaves the delayed clock and data nets of the kit's timing checks
    # undriven, so every flop would stay X.
    match = re.search(r"version (\d+)\.", output)
    if not match or int(match.group(1)) < 13:
        fail(f"{iverilog} must be Icarus Verilog 13 or later, it says {output.splitlines()[:1]}")
    return output.splitlines()[0]


# CHECK

def compare(chains, stimulus, record_path, cycles):
    lines = Path(record_path).read_text().splitlines()
    if len(lines) != cycles + 1 or lines[-1] != "end":
        fail(f"{record_path}: {len(lines)} lines, expected {cycles} cycles and an end line")

    observed = []
    for number, line in enumerate(lines[:-1]):
        match = re.fullmatch(rf"(\d+) ([01xzXZ]{{{CHAIN_COUNT}}})", line)
        if not match or int(match.group(1)) != number:
            fail(f"{record_path}:{number + 1}: cannot parse {line!r}")
        observed.append(match.group(2)[::-1].lower())

    mismatches = []
    compared = 0
    for chain in range(CHAIN_COUNT):
        length = sum(kind == "flop" for _, kind, _ in chains[chain])
        for cycle in range(length, cycles):
            expected = str(int(stimulus[cycle - length][chain]) ^ (length & 1))
            value = observed[cycle][chain]
            compared += 1
            if value != expected:
                mismatches.append((cycle, chain, value, expected))
    return compared, sorted(mismatches)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate-level netlist through every chain.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", default=str(ROOT / "build" / "scan_shift"))
    parser.add_argument("--top", default="alf_est")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--sram-models", nargs="+",
                        default=[str(ROOT / "tb/models/fakeram_256x128.v"), str(ROOT / "tb/models/fakeram_256x64.v")])
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("netlist.v", "flops.v", "scan_shift_tb.v", "stimulus.mem", "sim.vvp", "scan_out.txt"):
        (work / stale).unlink(missing_ok=True)
    start = time.monotonic()

    # MODELS
    cell_models = sorted((Path(arguments.platform).resolve() / "verilog" / "stdcell").glob("asap7sc7p5t_*.v"))
    if len(cell_models) < 5:
        fail(f"cell models not found under {arguments.platform}/verilog/stdcell")
    for model in arguments.sram_models:
        if not Path(model).is_file():
            fail(f"SRAM model {model} not found")
    directions = read_directions([*cell_models, *arguments.sram_models])
    iverilog = shutil.which(arguments.iverilog)
    if iverilog is None:
        fail(f"{arguments.iverilog} not found")
    version = icarus_version(iverilog)
    vvp = str(Path(iverilog).with_name("vvp"))

    # STRUCTURE
    chains = read_chains(arguments.chains)
    netlist = Netlist(arguments.netlist, arguments.top)
    netlist.connect(directions)
    problems = check_structure(netlist, chains)
    lengths = [sum(kind == "flop" for _, kind, _ in chains[chain]) for chain in range(CHAIN_COUNT)]
    latches = sum(kind == "latch" for chain in chains.values() for _, kind, _ in chain)
    parse_time = time.monotonic() - start
    print(f"netlist {arguments.netlist}: {len(netlist.instances)} instances")
    print(f"chains {arguments.chains}: {sum(lengths)} flops and {latches} lockup latches,"
          f" lengths {min(lengths)} to {max(lengths)}")
    for problem in problems:
        print(f"STRUCTURE: {problem}")

    # SIMULATION
    cycles = max(lengths) + EXTRA_BITS
    generator = random.Random(arguments.seed)
    stimulus = ["".join(generator.choice("01") for _ in range(CHAIN_COUNT)) for _ in range(cycles)]
    (work / "stimulus.mem").write_text("".join(bits[::-1] + "\n" for bits in stimulus))
    physical, flop_masters = write_netlist(netlist, work / "netlist.v")
    write_flop_wrappers(flop_masters, directions, work / "flops.v")
    write_testbench(netlist, cycles, work / "scan_shift_tb.v")
    print(f"simulator {version}, {physical} physical-only instances left out")

    compile_command = [iverilog, "-o", "sim.vvp", "-s", "scan_shift_tb", "scan_shift_tb.v", "flops.v", "netlist.v",
                       *map(str, cell_models), *(str(Path(model).resolve()) for model in arguments.sram_models)]
    compile_time = run(compile_command, work / "compile.log", arguments.timeout, work)
    check_log(work / "compile.log")
    run_time = run([vvp, "-n", "sim.vvp"], work / "run.log", arguments.timeout, work)
    check_log(work / "run.log")
    compared, mismatches = compare(chains, stimulus, work / "scan_out.txt", cycles)

    # RESULT
    print(f"shifted {cycles} cycles, compared {compared} scan_out bits")
    print(f"times: parse and trace {parse_time:.0f} s, compile {compile_time:.0f} s, simulation {run_time:.0f} s")
    if mismatches:
        cycle, chain, value, expected = mismatches[0]
        what = "X" if value in "xz" else value
        print(f"SIMULATION: first mismatch on chain {chain} at cycle {cycle}: scan_out {what}, expected {expected}"
              f" ({len(mismatches)} mismatching bits on chains {sorted({m[1] for m in mismatches})})")
    if problems or mismatches:
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"ERROR: {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(2)
