#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

PREFIX = "00110101"
PERIOD_NS = 10
CAPTURE_CYCLES = 3

# The kit's sequential models are UDPs whose outputs change in the active
# region, so in a zero-delay run a flop whose clock passes more buffers than
# its neighbour's takes the neighbour's new value (seen with eight buffers).
# These models update in the nonblocking region instead.
SEQUENTIAL_MODELS = """
`timescale 1ns/10ps
{scan_flops}
{clock_gates}
"""
SCAN_FLOP = """module SDFHx{drive}_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule
"""
CLOCK_GATE = """module {name}_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""
CLOCK_GATES = ["ICGx1", "ICGx2", "ICGx2p67DC", "ICGx3", "ICGx4", "ICGx4DC",
               "ICGx5", "ICGx5p33DC", "ICGx6p67DC", "ICGx8DC"]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, modules):
    with open(path) as handle:
        tokens = [t for t in TOKEN.findall(handle.read()) if not t.startswith(("//", "/*"))]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: unexpected end of file")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            fail(f"{path}: expected '{expected}', found '{token}'")
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(expression())
                if take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(size)))]
        name = plain(token)
        if peek() == "[":
            take("[")
            index = take()
            if peek() == ":":
                fail(f"{path}: part select of {name} is not read")
            take("]")
            return [f"{name}[{index}]"]
        return [name]

    while position < len(tokens):
        take("module")
        module = Module(plain(take()))
        modules[module.name] = module
        take("(")
        while take() != ")":
            pass
        take(";")
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = 1
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = abs(high - low) + 1
                while True:
                    name = plain(take())
                    if token != "wire":
                        module.ports.append(name)
                        module.direction[name] = token
                        module.width[name] = width
                    if take() == ";":
                        break
            elif token == "assign":
                target = expression()
                take("=")
                source = expression()
                take(";")
                if len(target) != len(source):
                    fail(f"{path}: assignment of unequal widths in {module.name}")
                module.assigns.extend(zip(target, source))
            else:
                cell = plain(token)
                name = plain(take())
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression() if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, name, pins))


def read_directions(paths):
    directions = {}
    current = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*module\s+(\S+)\s*\(", line)
                if found:
                    current = directions.setdefault(found.group(1), {})
                    continue
                found = re.match(r"\s*(input|output)\s+(?:reg\s+)?(?:\[[^]]*\]\s*)?([^;]+);", line)
                if found and current is not None:
                    for name in found.group(2).split(","):
                        current[name.strip()] = found.group(1)
    return directions


def pin_bits(module_name, pin, modules):
    """Names of a pin's single bits, in the order of its connection."""
    if module_name in modules and modules[module_name].width.get(pin, 1) > 1:
        width = modules[module_name].width[pin]
        return [f"{pin}[{i}]" for i in reversed(range(width))]
    return [pin]


# Structural checks

def scan_enable_check(modules, directions):
    """Every scan enable reached from the scan_en port through buffers only."""
    problems = []
    for module in modules.values():
        drivers = {}
        for target, source in module.assigns:
            drivers[target] = ("assign", source)
        for cell, name, pins in module.instances:
            cell_directions = directions.get(re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell), {})
            if cell in modules:
                cell_directions = modules[cell].direction
            for pin, bits in pins.items():
                for bit_pin, net in zip(pin_bits(cell, pin, modules), bits):
                    if cell_directions.get(bit_pin.split("[")[0]) == "output":
                        drivers[net] = (cell, name, bit_pin)

        def source_of(net):
            inverted = False
            for _ in range(500):
                if module.direction.get(net.split("[")[0]) == "input":
                    return net, inverted
                if net.startswith("1'b"):
                    return f"the constant {net}", inverted
                if net not in drivers:
                    return f"undriven net {net}", inverted
                driver = drivers[net]
                if driver[0] == "assign":
                    net = driver[1]
                    continue
                cell, name, pin = driver
                if not re.match(r"(BUF|HB|INV|CKINV)", cell) or len(cells[name].get("A", [])) != 1:
                    return f"{name} ({cell})", inverted
                net = cells[name]["A"][0]
                if "INV" in cell:
                    inverted = not inverted
            return "a loop", inverted

        cells = {name: pins for cell, name, pins in module.instances}
        loads = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                for net in bits:
                    loads.setdefault(net, []).append((cell, name, pin))

        def clocks_scan_flops(net):
            # Scan flops or module ports behind a gated clock, through buffers and inverters
            pending, seen = [net], set()
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                for cell, name, pin in loads.get(net, []):
                    cell_directions = directions.get(re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell), {})
                    if cell_directions.get(pin) == "output":
                        continue
                    if re.match(r"(BUF|HB|INV|CKINV)", cell) and pin == "A":
                        pending.extend(cells[name].get("Y", []))
                    elif not re.match(r"fakeram", cell):
                        return f"{name} ({cell})"
            return None

        for cell, name, pins in module.instances:
            scan_pin = None
            if re.match(r"(SDFH|ICG)", cell):
                scan_pin = "SE"
            elif cell in modules and "scan_en" in modules[cell].direction:
                scan_pin = "scan_en"
            if scan_pin is None:
                continue
            bits = pins.get(scan_pin, [])
            if len(bits) != 1:
                problems.append(f"{module.name}: {name}/{scan_pin} is unconnected")
                continue
            source, inverted = source_of(bits[0])
            # A gate that clocks SRAMs alone has its test enable tied low, because no
            # scan flop needs its clock during shift.
            if re.match(r"ICG", cell) and re.search(r"\(TIELO", source) and not inverted:
                sink = clocks_scan_flops(pins["GCLK"][0]) if len(pins.get("GCLK", [])) == 1 else "no clock output"
                if sink is None:
                    continue
                problems.append(f"{module.name}: {name}/SE is tied low, and its clock reaches {sink}")
                continue
            if source != "scan_en" or inverted:
                state = " through an odd number of inverters" if inverted else ""
                problems.append(f"{module.name}: {name}/{scan_pin} comes from {source}{state}")
    return problems


def scan_flops(modules, name, prefix=""):
    found = []
    for cell, instance, pins in modules[name].instances:
        if cell.startswith("SDFH"):
            found.append(prefix + instance)
        elif cell in modules:
            found.extend(scan_flops(modules, cell, f"{prefix}{instance}/"))
    return found


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: unreadable line '{line}'")
            chain, position, instance, clock, polarity = fields
            chain, position = int(chain), int(position)
            entry = chains.setdefault(chain, {"clock": clock, "flops": []})
            if position != len(entry["flops"]) + 1 or clock != entry["clock"]:
                fail(f"{path}:{number}: chain {chain} is out of order or changes clock")
            expected = "inverted" if position % 2 else "true"
            if polarity != expected:
                fail(f"{path}:{number}: polarity {polarity}, but position {position} is {expected}")
            entry["flops"].append(instance.replace("\\", ""))
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered from 0 without gaps")
    return chains


# Patterns

def stream(chain):
    marker = format(chain, "08b")
    walking_one = "0000" + "1" + "0000"
    walking_zero = "1111" + "0" + "1111"
    return [int(bit) for bit in PREFIX + marker + walking_one + walking_zero]


def find_delay(observed, sent, window):
    for delay in range(1, len(observed) + 1):
        for invert in (0, 1):
            ok = True
            for k in range(delay - 1, delay - 1 + window):
                expected = (sent[k - delay + 1] ^ invert) if k - delay + 1 < len(sent) else 0 ^ invert
                if k >= len(observed) or observed[k] != str(expected):
                    ok = False
                    break
            if ok:
                return delay, invert
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--netlist", required=True, action="append",
                        help="stitched netlist; repeat for the partitions")
    parser.add_argument("--chains", required=True, help="chain file of the level under test")
    parser.add_argument("--models", nargs="+",
                        default=sorted(glob.glob(os.path.join(os.path.dirname(__file__), "..", "rtl", "macro", "*.sv"))),
                        help="behavioural SRAM models")
    parser.add_argument("--work", required=True, help="folder for the bench and its results")
    parser.add_argument("--timeout", type=int, default=7200, help="simulation limit in seconds")
    args = parser.parse_args()

    # Tools and files
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    cell_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    cell_models = sorted(glob.glob(os.path.join(cell_folder, "asap7sc7p5t_*_RVT_TT_*.v")))
    cell_models = [path for path in cell_models if "_SEQ_" not in path]
    cell_models += [os.path.join(cell_folder, "dff.v"), os.path.join(cell_folder, "empty.v")]
    if len(cell_models) != 6:
        fail(f"ASAP7 cell models incomplete in {cell_folder}")
    if not args.models:
        fail("no SRAM models given")
    for path in args.netlist + [args.chains] + args.models + cell_models:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    # Netlists, with every threshold flavour on the RVT models
    modules = {}
    sources = []
    for index, path in enumerate(args.netlist):
        read_netlist(path, modules)
        # Both levels' netlists can share a file name, so each copy is numbered.
        copy = os.path.join(args.work, f"{index}_{os.path.basename(path)}")
        with open(path) as handle:
            text = re.sub(r"\b(\w+_ASAP7_75t_)(L|SL|SRAM)\b", r"\1R", handle.read())
        with open(copy, "w") as handle:
            handle.write(text)
        sources.append(copy)
    if args.top not in modules:
        fail(f"module {args.top} is in none of the netlists")
    top = modules[args.top]

    helper = os.path.join(args.work, "sequential_models.v")
    with open(helper, "w") as handle:
        handle.write(SEQUENTIAL_MODELS.format(
            scan_flops="".join(SCAN_FLOP.format(drive=d) for d in range(1, 5)),
            clock_gates="".join(CLOCK_GATE.format(name=n) for n in CLOCK_GATES)))

    # Structural checks
    problems = []
    directions = read_directions(cell_models + [helper])
    enable_problems = scan_enable_check(modules, directions)
    problems += [f"scan enable: {p}" for p in enable_problems]

    chains = read_chains(args.chains)
    listed = [flop for entry in chains.values() for flop in entry["flops"]]
    present = scan_flops(modules, args.top)
    missing = sorted(set(present) - set(listed))
    unknown = sorted(set(listed) - set(present))
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {missing[:3]}")
    if unknown:
        problems.append(f"{len(unknown)} chain entries not in the netlist, such as {unknown[:3]}")
    if len(listed) != len(set(listed)):
        problems.append("a flop stands twice in the chain file")

    chain_count = len(chains)
    for port, direction in (("scan_in", "input"), ("scan_out", "output"), ("scan_en", "input")):
        if top.direction.get(port) != direction:
            fail(f"{args.top} has no {direction} {port}")
    if top.width["scan_in"] != chain_count or top.width["scan_out"] != chain_count:
        fail(f"{chain_count} chains in {args.chains}, {top.width['scan_in']} scan ports on {args.top}")
    clocks = sorted({entry["clock"] for entry in chains.values()})
    for clock in clocks:
        if top.direction.get(clock) != "input":
            fail(f"chain clock {clock} is not an input of {args.top}")

    # Stimulus: one line a cycle, chain 0 last
    longest = max(len(entry["flops"]) for entry in chains.values())
    pattern_length = len(stream(0))
    cycles = longest + pattern_length
    sent = {chain: stream(chain) for chain in chains}
    stimulus = os.path.join(args.work, "stimulus.txt")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            bits = [sent[c][cycle] if cycle < pattern_length else 0 for c in range(chain_count)]
            handle.write("".join(str(b) for b in reversed(bits)) + "\n")

    # Bench
    # scan_en rises together with the first pattern bit after a few capture
    # cycles, so a registered enable would lose that bit.
    connections = []
    for port in top.ports:
        if port in clocks or port in ("scan_en", "scan_in"):
            connections.append(f".{port}({port})")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif top.direction[port] == "input":
            connections.append(f".{port}({top.width[port]}'d0)")
        else:
            connections.append(f".{port}()")
    observed_path = os.path.join(args.work, "observed.txt")
    half = PERIOD_NS // 2
    clock_regs = ", ".join(f"{c} = 1'b0" for c in clocks)
    rise = " ".join(f"{c} = 1;" for c in clocks)
    fall = " ".join(f"{c} = 0;" for c in clocks)
    port_list = ",\n      ".join(connections)
    bench = os.path.join(args.work, "scan_shift_bench.v")
    with open(bench, "w") as handle:
        handle.write(f"""`timescale 1ns/10ps
module scan_shift_bench;
  reg {clock_regs};
  reg scan_en = 1'b0;
  reg [{chain_count - 1}:0] scan_in = '0;
  wire [{chain_count - 1}:0] scan_out;
  reg [{chain_count - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle, observed;

  {args.top} dut (
      {port_list});

  initial begin
    $readmemb("{stimulus}", stimulus);
    observed = $fopen("{observed_path}", "w");
    repeat ({CAPTURE_CYCLES}) begin
      #{half} {rise}
      #{half} {fall}
    end
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_en = 1'b1;
      scan_in = stimulus[cycle];
      #{half} {rise}
      #{half - 1} $fdisplay(observed, "%b", scan_out);
      #1 {fall}
    end
    $fclose(observed);
    $finish;
  end
endmodule
""")

    # Simulation
    started = time.time()
    binary = os.path.join(args.work, "scan_shift.vvp")
    compile_log = os.path.join(args.work, "compile.log")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_bench", bench, helper,
               *cell_models, *args.models, *sources]
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(compile_log) as log:
            errors = [line.rstrip() for line in log if "error" in line.lower()][:5]
        fail(f"the simulator could not compile the bench (see {compile_log}): {errors}")
    compiled = time.time()
    try:
        with open(os.path.join(args.work, "simulation.log"), "w") as log:
            result = subprocess.run(["vvp", "-n", binary], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran over {args.timeout} s")
    if result.returncode != 0:
        fail(f"the simulation ended with exit code {result.returncode}")
    finished = time.time()

    with open(observed_path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles:
        fail(f"{len(lines)} cycles observed, {cycles} expected")

    # Comparison: after cycle k the last flop of a chain of n holds
    # scan_in of cycle k - n + 1, inverted when n is odd.
    print(f"scan shift: {args.top}, {chain_count} chains, {len(listed)} flops, {cycles} shift cycles")
    for chain in range(chain_count):
        length = len(chains[chain]["flops"])
        invert = length % 2
        observed = [line[chain_count - 1 - chain] for line in lines]
        window = range(length - 1, length - 1 + pattern_length)
        good = all(observed[k] == str(sent[chain][k - length + 1] ^ invert) for k in window)
        polarity = "inverted" if invert else "true"
        if good:
            print(f"  chain {chain:2d} {chains[chain]['clock']:8s} {length:6d} flops, {polarity}: pass")
            continue
        found = find_delay(observed, sent[chain], pattern_length)
        if found is None:
            seen = "no delay or polarity reproduces the pattern (broken or stuck)"
        else:
            seen = f"the pattern arrives after {found[0]} cycles, {'inverted' if found[1] else 'true'}"
        print(f"  chain {chain:2d} {chains[chain]['clock']:8s} {length:6d} flops, {polarity}: FAIL, {seen}")
        problems.append(f"chain {chain}: expected {length} cycles {polarity}, {seen}")

    print(f"scan shift: compile {compiled - started:.0f} s, simulation {finished - compiled:.0f} s")
    if problems:
        for problem in problems:
            print(f"scan shift: FAIL: {problem}")
        return 1
    print("scan shift: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"scan shift: FAIL: {error}")
        sys.exit(2)
