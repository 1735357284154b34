#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

NAME = "scan_shift"
REFUSED = 1
CANNOT_RUN = 2

BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 900
MARGIN = 512       # cycles run past the longest chain
OVERLAP = 256      # fewest cycles over which a returned sequence must match
SEED = 7

# LEVELS
# Clock roots in the order of the bench's clock vector, and the root that
# clocks each chain.
PORT_ROOTS = ["clk_core", "clk_link"]
PORT_CHAINS = {0: "clk_core", 1: "clk_link"}
TOP_ROOTS = ["clk_core"] + [f"p{port}_link_clk" for port in range(8)] + ["clk_apb"]
TOP_CHAINS = {16: "clk_core", 17: "clk_apb"}
for port in range(8):
    TOP_CHAINS[2 * port] = "clk_core"
    TOP_CHAINS[2 * port + 1] = f"p{port}_link_clk"
TEST_CONTROLS = ("test_mode", "scan_en")


def cannot_run(reason):
    print(f"FAIL {NAME} n/a {reason}")
    sys.exit(CANNOT_RUN)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


# LIBERTY
BRACES = re.compile(r"[{}]")
GROUP = re.compile(r"\b(\w+)\s*\(([^()]*)\)\s*\{")


def block_end(text, opening):
    depth = 0
    for match in BRACES.finditer(text, opening):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    return None


def children(body):
    found = []
    position = 0
    while match := GROUP.search(body, position):
        end = block_end(body, match.end() - 1)
        if end is None:
            return found
        found.append((match.group(1), match.group(2).strip().strip('"'), body[match.end():end - 1]))
        position = end
    return found


def own_text(body):
    parts = []
    position = 0
    while match := GROUP.search(body, position):
        parts.append(body[position:match.start()])
        position = block_end(body, match.end() - 1) or len(body)
    parts.append(body[position:])
    return "".join(parts)


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*(\"[^\"]*\"|[^;\n]+?)\s*;", own_text(body))
    return match.group(1).strip('"').strip() if match else None


OPERATORS = {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "^": "^", "(": "(", ")": ")"}


def verilog_expression(cell, function, names):
    tokens = re.findall(r"[A-Za-z_]\w*|\S", function)
    result = []
    operand_before = False
    for token in tokens:
        starts_operand = token not in OPERATORS or token in "(!"
        if starts_operand and operand_before:
            result.append("&")
        if token in ("0", "1"):
            result.append(f"1'b{token}")
        elif token in OPERATORS:
            result.append(OPERATORS[token])
        elif token in names:
            result.append(token)
        else:
            cannot_run(f"{cell}: cannot read '{token}' in function '{function}'")
        operand_before = token not in OPERATORS or token == ")"
    return " ".join(result)


class Cell:
    def __init__(self, pins, model):
        self.pins = pins                 # pin: (direction, msb, lsb), msb and lsb None for a bit
        self.model = model
        self.through = None              # (input pin, inverts) of a buffer or inverter
        self.clock = None                # clock pin of a clock gate


def bus_types(text):
    types = {}
    for match in re.finditer(r"\btype\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)\}", text):
        high = re.search(r"bit_from\s*:\s*(\d+)", match.group(2))
        low = re.search(r"bit_to\s*:\s*(\d+)", match.group(2))
        if high and low:
            types[match.group(1)] = (int(high.group(1)), int(low.group(1)))
    return types


def port_list(pins):
    declarations = []
    for pin, (direction, msb, lsb) in pins.items():
        width = "" if msb is None else f" [{msb}:{lsb}]"
        declarations.append(f"{direction}{width} {pin}")
    return ", ".join(declarations)


def describe(name, body, types):
    groups = children(body)
    pins = {}
    functions = {}
    roles = {}
    for kind, argument, inner in groups:
        if kind not in ("pin", "bus"):
            continue
        direction = attribute(inner, "direction")
        if direction not in ("input", "output"):
            continue
        msb = lsb = None
        if kind == "bus":
            bus_type = attribute(inner, "bus_type")
            if bus_type not in types:
                cannot_run(f"{name}: bus {argument} has no known type")
            msb, lsb = types[bus_type]
        pins[argument] = (direction, msb, lsb)
        function = attribute(inner, "function") or attribute(inner, "state_function")
        if function:
            functions[argument] = function
        for role in ("clock", "enable", "test", "out"):
            if attribute(inner, f"clock_gate_{role}_pin") == "true":
                roles[role] = argument
    outputs = [pin for pin, (direction, _, _) in pins.items() if direction == "output"]
    inputs = [pin for pin, (direction, _, _) in pins.items() if direction == "input"]
    header = f"module {name} ({port_list(pins)});\n"
    kinds = {kind for kind, _, _ in groups}

    # No pins (tap, filler, decap)
    if not pins:
        return Cell(pins, f"module {name};\nendmodule\n")

    # Memory macro as a stub, since shift never reads it
    if "memory" in kinds:
        lines = [f"  assign {pin} = '0;\n" for pin in outputs]
        return Cell(pins, header + "".join(lines) + "endmodule\n")

    # Clock gate
    if attribute(body, "clock_gating_integrated_cell"):
        if attribute(body, "clock_gating_integrated_cell") != "latch_posedge_precontrol":
            cannot_run(f"{name} is not a latch_posedge_precontrol clock gate")
        if sorted(roles) != ["clock", "enable", "out", "test"]:
            cannot_run(f"{name} lacks a clock, enable, test or output pin role")
        clock, enable, test, output = (roles[role] for role in ("clock", "enable", "test", "out"))
        model = (header
                 + "  reg enabled;\n"
                 + f"  always_latch\n    if (!{clock})\n      enabled = {enable} | {test};\n"
                 + f"  assign {output} = {clock} & enabled;\n"
                 + "endmodule\n")
        cell = Cell(pins, model)
        cell.clock = clock
        return cell

    # Edge-triggered flop
    flops = [(argument, inner) for kind, argument, inner in groups if kind == "ff"]
    if flops:
        if len(flops) > 1 or "latch" in kinds or "statetable" in kinds:
            cannot_run(f"{name}: more than one state element")
        argument, inner = flops[0]
        if attribute(inner, "clear") or attribute(inner, "preset"):
            cannot_run(f"{name}: flops with clear or preset are not modelled")
        state, *other = [part.strip() for part in argument.split(",")]
        clocked_on = attribute(inner, "clocked_on")
        next_state = attribute(inner, "next_state")
        edge = re.fullmatch(r"(!?)\s*(\w+)", clocked_on or "")
        if not edge or edge.group(2) not in inputs or not next_state:
            cannot_run(f"{name}: cannot read the flop's clock or next state")
        names = set(inputs) | {state} | set(other)
        lines = [f"  reg {state};\n"]
        lines += [f"  wire {complement} = ~{state};\n" for complement in other]
        lines.append(f"  always @({'negedge' if edge.group(1) else 'posedge'} {edge.group(2)})\n")
        lines.append(f"    {state} <= {verilog_expression(name, next_state, set(inputs))};\n")
        for pin in outputs:
            if pin not in functions:
                cannot_run(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(name, functions[pin], names)};\n")
        return Cell(pins, header + "".join(lines) + "endmodule\n")

    if "latch" in kinds or "statetable" in kinds:
        cannot_run(f"{name}: latches are not modelled")

    # Combinational
    lines = []
    for pin in outputs:
        if pin not in functions:
            cannot_run(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(name, functions[pin], set(inputs))};\n")
    cell = Cell(pins, header + "".join(lines) + "endmodule\n")
    if len(inputs) == 1 and len(outputs) == 1:
        function = functions[outputs[0]].replace(" ", "")
        if function in (inputs[0], f"({inputs[0]})"):
            cell.through = (inputs[0], False)
        elif function in (f"!{inputs[0]}", f"(!{inputs[0]})"):
            cell.through = (inputs[0], True)
    return cell


def liberty_paths(platform, cell):
    flavour = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", cell)
    folder = os.path.join(platform, "lib", "NLDM")
    if flavour:
        vt = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[flavour.group(1)]
        return sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{vt}_TT_*.lib*")))
    return sorted(glob.glob(os.path.join(folder, f"{cell}.lib*")))


def load_cells(platform, wanted, unconnected):
    by_path = {}
    for cell in wanted:
        for path in liberty_paths(platform, cell):
            by_path.setdefault(path, set()).add(cell)
    found = {}
    for path in sorted(by_path):
        cells = by_path[path] - found.keys()
        if not cells:
            continue
        text = read_text(path)
        types = bus_types(text)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            if cell in cells and cell not in found:
                end = block_end(text, match.end() - 1)
                if end is None:
                    cannot_run(f"{cell} in {os.path.basename(path)} is not closed")
                found[cell] = describe(cell, text[match.end():end - 1], types)
    # Physical cells without Liberty (tap cells) have no pins to connect
    for cell in wanted & unconnected - found.keys():
        found[cell] = Cell({}, f"module {cell};\nendmodule\n")
    missing = sorted(wanted - found.keys())
    if missing:
        cannot_run(f"no Liberty cell for {' '.join(missing[:6])}")
    return found


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: direction
        self.ranges = {}       # vector name: (msb, lsb)
        self.instances = []    # (master, name, {pin bit: net bit})
        self.raw = []          # (master, name, {pin: [net bits, msb first]})
        self.assigns = []      # (net bit, net bit)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def pin_bits(pin, msb, lsb):
    if msb is None:
        return [pin]
    step = -1 if msb >= lsb else 1
    return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]


def parse_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", read_text(path), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            cannot_run(f"{os.path.basename(path)} ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            cannot_run(f"{os.path.basename(path)}: '{expected}' expected, found '{token}'")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def reference(module):
        token = take()
        if re.fullmatch(r"\d+'[bB][01]", token):
            return [token]
        if re.fullmatch(r"\d+'.*", token):
            cannot_run(f"{os.path.basename(path)}: constant {token} is not a single bit")
        if token.startswith("\\"):
            return [token]
        if peek() == "[":
            take("[")
            high = int(take())
            low = high
            if peek() == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        return module.bits(token)

    def expression(module):
        if peek() == "{":
            take("{")
            bits = reference(module)
            while peek() == ",":
                take(",")
                bits += reference(module)
            take("}")
            return bits
        return reference(module)

    while position < len(tokens):
        take("module")
        module = Module(take())
        modules[module.name] = module
        if peek() == "(":
            while take() != ")":
                pass
        take(";")
        while (token := take()) != "endmodule":
            if token in ("input", "output", "inout", "wire"):
                vector = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    vector = (msb, lsb)
                while True:
                    name = take()
                    if vector:
                        module.ranges[name] = vector
                    if token != "wire":
                        module.ports[name] = token
                    if take() == ";":
                        break
            elif token == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    cannot_run(f"{module.name}: assign of unequal widths")
                module.assigns += list(zip(left, right))
            else:
                master = token
                instance = take().lstrip("\\")
                take("(")
                pins = {}
                while peek() == ".":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = [] if peek() == ")" else expression(module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.raw.append((master, instance, pins))
    return modules


def bind_pins(module, masters):
    for master, instance, pins in module.raw:
        bound = {}
        for pin, bits in pins.items():
            if pin not in masters[master]:
                cannot_run(f"{module.name}: {instance} ({master}) has no pin {pin}")
            _, msb, lsb = masters[master][pin]
            names = pin_bits(pin, msb, lsb)
            if bits and len(bits) != len(names):
                cannot_run(f"{module.name}: {instance} pin {pin} has {len(bits)} bits, not {len(names)}")
            bound.update(zip(names, bits))
        module.instances.append((master, instance, bound))


# CHAIN TRACE
# Each scan_out bit is followed back through buffers, inverters, scan flops
# and partition copies to a scan_in bit. The trace names the last flop and
# the clock root of every stage, and bounds the simulation. Lengths come from
# the simulation alone.
class Chain:
    def __init__(self):
        self.start = None
        self.length = 0
        self.inverters = 0
        self.last = None
        self.clocks = set()
        self.problem = None


class Connectivity:
    def __init__(self, module, masters):
        self.module = module
        self.drivers = {}
        for number, (master, _, bound) in enumerate(module.instances):
            for pin_bit, net in bound.items():
                if masters[master][pin_bit.split("[")[0]][0] == "output":
                    self.drivers[net] = (number, pin_bit)
        self.aliases = dict(module.assigns)
        self.inputs = {bit for port, direction in module.ports.items() if direction == "input"
                       for bit in module.bits(port)}

    def clock_root(self, net, cells):
        visited = set()
        while net is not None and net not in visited:
            visited.add(net)
            if net in self.aliases:
                net = self.aliases[net]
            elif net in self.inputs:
                return net
            elif net in self.drivers:
                master, _, bound = self.module.instances[self.drivers[net][0]]
                cell = cells.get(master)
                if cell and cell.through:
                    net = bound.get(cell.through[0])
                elif cell and cell.clock:
                    net = bound.get(cell.clock)
                else:
                    return None
            else:
                return None
        return None


def trace_module(name, modules, cells, masters, cache):
    if name in cache:
        return cache[name]
    module = modules[name]
    context = Connectivity(module, masters)
    scan_inputs = module.bits("scan_in")

    chains = {}
    for index, output in enumerate(reversed(module.bits("scan_out"))):
        chain = Chain()
        net = output
        visited = set()
        while chain.problem is None:
            if net in visited:
                chain.problem = "closed loop"
                break
            visited.add(net)
            if net in context.aliases:
                net = context.aliases[net]
                continue
            if re.fullmatch(r"\d+'[bB][01]", net):
                chain.problem = f"tied to {net}"
                break
            if net in context.inputs:
                if net in scan_inputs:
                    chain.start = len(scan_inputs) - 1 - scan_inputs.index(net)
                else:
                    chain.problem = f"starts at port {net}"
                break
            if net not in context.drivers:
                chain.problem = f"{net} has no driver"
                break
            number, pin_bit = context.drivers[net]
            master, instance, bound = module.instances[number]
            if master.startswith("SDFH"):
                chain.length += 1
                chain.last = chain.last or instance
                chain.clocks.add(context.clock_root(bound.get("CLK"), cells) or "unknown")
                net = bound.get("SI")
            elif master in cells and cells[master].through:
                pin, inverts = cells[master].through
                chain.inverters += inverts
                net = bound.get(pin)
            elif master in modules and pin_bit.startswith("scan_out["):
                inner = trace_module(master, modules, cells, masters, cache)[int(pin_bit[9:-1])]
                if inner.problem:
                    chain.problem = f"{instance}: {inner.problem}"
                    break
                chain.length += inner.length
                chain.inverters += inner.inverters
                chain.last = chain.last or f"{instance}/{inner.last}"
                for clock in inner.clocks:
                    chain.clocks.add(context.clock_root(bound.get(clock), cells) or "unknown")
                net = bound.get(f"scan_in[{inner.start}]")
            else:
                chain.problem = f"{net} is driven by {instance} ({master})"
                break
            if net is None:
                chain.problem = f"{instance} has an open scan input"
        chains[index] = chain
    cache[name] = chains
    return chains


def count_scan_flops(name, modules, cache):
    if name not in cache:
        total = 0
        for master, _, _ in modules[name].instances:
            if master.startswith("SDFH"):
                total += 1
            elif master in modules:
                total += count_scan_flops(master, modules, cache)
        cache[name] = total
    return cache[name]


# RETURNED SEQUENCE
# Bit t of each integer is the value in cycle t. A chain of L stages returns
# scan_in[t - L] at scan_out[t], inverted when L is odd, because every scan
# flop drives its QN.
def measure(sent, seen, known, cycles):
    for length in range(cycles - OVERLAP + 1):
        span = cycles - length
        mask = (1 << span) - 1
        expected = sent & mask
        if length % 2:
            expected ^= mask
        if ((seen >> length) & mask) == expected and ((known >> length) & mask) == mask:
            return length
    return None


def diagnose(index, streams, cycles):
    sent, seen, known = streams[index]
    if known != (1 << cycles) - 1:
        tail = known >> (cycles // 2)
        unknown = (cycles - cycles // 2) - bin(tail).count("1")
        if unknown:
            return f"{unknown} unknown values in the second half of the run"
    if seen >> (cycles // 2) == 0:
        return "scan_out stuck at 0"
    if seen >> (cycles // 2) == (1 << (cycles - cycles // 2)) - 1:
        return "scan_out stuck at 1"
    for length in range(cycles - OVERLAP + 1):
        span = cycles - length
        mask = (1 << span) - 1
        returned = (seen >> length) & mask
        if returned == (sent & mask) ^ (0 if length % 2 else mask):
            return f"scan_in returns after {length} cycles with the wrong polarity"
        for other, (other_sent, _, _) in streams.items():
            if other != index and returned in (other_sent & mask, (other_sent & mask) ^ mask):
                return f"returns scan_in[{other}] after {length} cycles"
    return f"no copy of scan_in within {cycles - OVERLAP} cycles"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("port", "top"), required=True)
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--partition", help="partition netlist, for the top")
    parser.add_argument("--patch", help="sed script applied to a copy of the partition netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # TOOLS AND INPUTS
    for tool in ("verilator", "make", "c++", "sed"):
        if not shutil.which(tool):
            cannot_run(f"{tool} not on PATH")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        cannot_run("FLOW_HOME is not set")
    platform = os.path.join(flow_home, "platforms", "asap7")
    scripts = os.path.dirname(os.path.abspath(__file__))
    bench = os.path.join(scripts, "scan_shift_tb.sv")
    if arguments.level == "port":
        design, roots, chain_clocks = "tgx_port", PORT_ROOTS, PORT_CHAINS
        partition = arguments.netlist
        netlists = [arguments.netlist]
    else:
        design, roots, chain_clocks = "weta_tgx", TOP_ROOTS, TOP_CHAINS
        partition = arguments.partition
        if not partition:
            cannot_run("the top needs --partition")
        netlists = [arguments.netlist, partition]
    flow = os.path.normpath(os.path.join(scripts, "..", "flow"))
    setups = [os.path.join(flow, name, "setup.tcl") for name in ("tgx_port", design)]
    for path in [bench, arguments.patch, *netlists, *setups]:
        if path and not os.path.isfile(path):
            cannot_run(f"{path} not found")

    out = os.path.abspath(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    # Synchronizer first stages, as named for the stitch
    first_stages = set()
    for path in setups:
        match = re.search(r"set\s+::sync_first_stage\s+\{([^}]*)\}", read_text(path))
        if not match:
            cannot_run(f"no sync_first_stage in {path}")
        first_stages.add(match.group(1).strip())

    # BAD CASE
    if arguments.patch:
        patched = os.path.join(out, "tgx_port_patched.v")
        with open(patched, "w") as copy:
            edited = subprocess.run(["sed", "-f", arguments.patch, partition], stdout=copy,
                                    stderr=subprocess.PIPE, text=True)
        if edited.returncode:
            cannot_run(f"sed -f {arguments.patch} failed: {edited.stderr.strip()}")
        if read_text(patched) == read_text(partition):
            cannot_run(f"{arguments.patch} changes nothing in {partition}")
        netlists = [patched if path == partition else path for path in netlists]

    # NETLISTS
    started = time.monotonic()
    modules = {}
    for path in netlists:
        for name, module in parse_netlist(path).items():
            modules.setdefault(name, module)
    if design not in modules or "tgx_port" not in modules:
        cannot_run(f"{design} or tgx_port missing from the netlists")
    used = set()
    connected = set()
    pending = [design]
    while pending:
        for master, _, pins in modules[pending.pop()].raw:
            if master in modules:
                pending.append(master)
            else:
                used.add(master)
                if pins:
                    connected.add(master)
    cells = load_cells(platform, used, used - connected)
    masters = {name: cell.pins for name, cell in cells.items()}
    for name, module in modules.items():
        masters[name] = {}
        for port, direction in module.ports.items():
            msb, lsb = module.ranges.get(port, (None, None))
            masters[name][port] = (direction, msb, lsb)
    for module in modules.values():
        bind_pins(module, masters)
    top = modules[design]
    for port in ("scan_in", "scan_out", *TEST_CONTROLS, *roots):
        if port not in top.ports:
            cannot_run(f"{design} has no port {port}")
    width = len(top.bits("scan_in"))
    if width != len(top.bits("scan_out")) or sorted(chain_clocks) != list(range(width)):
        cannot_run(f"{design} has {width} scan inputs, {len(chain_clocks)} chains expected")

    traced = trace_module(design, modules, cells, masters, {})
    flops = count_scan_flops(design, modules, {})
    if all(chain.problem is None for chain in traced.values()):
        bound = max(chain.length for chain in traced.values())
    else:
        bound = flops
    cycles = bound + MARGIN
    parsed = time.monotonic()

    # MODELS AND BENCH
    with open(os.path.join(out, "cells.v"), "w") as models:
        for name in sorted(cells):
            models.write(cells[name].model)
    connections = []
    for port, direction in top.ports.items():
        if port in roots:
            value = f"clocks[{roots.index(port)}]"
        elif port == "scan_in" or port == "scan_out":
            value = port
        elif direction == "output":
            value = ""
        elif port in TEST_CONTROLS or port.endswith("rst_n"):
            value = "'1"
        else:
            value = "'0"
        connections.append(f"    .{port} ({value})")
    with open(os.path.join(out, "scan_shift_dut.svh"), "w") as include:
        include.write(f"  {design} u_dut (\n" + ",\n".join(connections) + "\n  );\n")

    # BUILD
    # The partition copies share one compiled model (hierarchical
    # Verilation). That cuts the top's build from about four minutes to one,
    # and the run grows from about 1 s to 25 s.
    objects = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--timescale", "1ps/1ps", "--x-assign", "unique", "--x-initial", "unique",
               f"-GROOTS={len(roots)}", f"-GCHAINS={width}", f"-I{out}", "--Mdir", objects, "-o", "scan_shift"]
    if design != "tgx_port":
        with open(os.path.join(out, "blocks.vlt"), "w") as blocks:
            blocks.write('`verilator_config\nhier_block -module "tgx_port"\n')
        command += ["--hierarchical", os.path.join(out, "blocks.vlt")]
    command += [os.path.join(out, "cells.v"), *[os.path.abspath(path) for path in netlists], bench]
    with open(os.path.join(out, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
        except subprocess.TimeoutExpired:
            cannot_run(f"Verilator build did not finish in {BUILD_TIMEOUT} s")
    if built.returncode:
        with open(os.path.join(out, "build.log")) as log:
            errors = [line for line in log.read().splitlines() if "%Error" in line or "error:" in line]
        print("\n".join(errors[:10]))
        cannot_run(f"Verilator build failed, see {os.path.join(out, 'build.log')}")
    compiled = time.monotonic()

    # SIMULATION
    # Verilator has two states only, so every flop starts from a seeded random
    # value. A stage that does not pass scan_in along shows as a mismatch.
    shift_log = os.path.join(out, "shift.txt")
    try:
        run = subprocess.run([os.path.join(objects, "scan_shift"), f"+cycles={cycles}", f"+log={shift_log}",
                              f"+verilator+seed+{SEED}", "+verilator+rand+reset+2"],
                             capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        cannot_run(f"simulation did not finish in {RUN_TIMEOUT} s")
    with open(os.path.join(out, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    for line in (run.stdout + run.stderr).splitlines():
        if not (line == f"SHIFT DONE {cycles}" or line.startswith("- ") or not line.strip()):
            cannot_run(f"unexpected simulation output: {line}")
    if run.returncode or f"SHIFT DONE {cycles}" not in run.stdout or not os.path.isfile(shift_log):
        cannot_run("simulation ended without its results")
    simulated = time.monotonic()

    # SHIFT LOG
    streams = {index: [0, 0, 0] for index in range(width)}
    with open(shift_log) as log:
        rows = [row for row in log.read().split("\n") if row]
    if len(rows) != cycles:
        cannot_run(f"{len(rows)} shift cycles logged, {cycles} expected")
    for cycle, row in enumerate(rows):
        if not re.fullmatch(rf"[01]{{{width}}} [01xXzZ]{{{width}}}", row):
            cannot_run(f"cannot read shift cycle {cycle}: {row}")
        sent_text, seen_text = row.split()
        sent = int(sent_text, 2)
        seen = int(re.sub(r"[xXzZ]", "0", seen_text), 2)
        known = int("".join("0" if value in "xXzZ" else "1" for value in seen_text), 2)
        for index in range(width):
            stream = streams[index]
            stream[0] |= (sent >> index & 1) << cycle
            stream[1] |= (seen >> index & 1) << cycle
            stream[2] |= (known >> index & 1) << cycle

    # RESULTS
    print(f"{design}: {flops} scan flops, {cycles} shift cycles")
    print(f"{'chain':>5}  {'clock':12} {'length':>7}  last flop")
    failures = []
    notes = []
    total = 0
    for index in range(width):
        chain = traced[index]
        length = measure(*streams[index], cycles)
        clocks = "+".join(sorted(chain.clocks)) or "-"
        print(f"{index:5}  {clocks:12} {'-' if length is None else length:>7}  {chain.last or '-'}")
        if length is None:
            failures.append(f"chain {index}: {diagnose(index, streams, cycles)}")
        else:
            total += length
        if chain.problem:
            notes.append(f"chain {index} trace: {chain.problem}")
            continue
        if chain.start != index:
            failures.append(f"chain {index}: traced back to scan_in[{chain.start}]")
        if length is not None and chain.length != length:
            notes.append(f"chain {index} trace: {chain.length} scan flops on the path")
        if chain.inverters:
            notes.append(f"chain {index} trace: {chain.inverters} inverters on the path")
        if chain.clocks != {chain_clocks[index]}:
            failures.append(f"chain {index}: clocked by {clocks}, {chain_clocks[index]} expected")
        leaf = chain.last.split("/")[-1] if chain.last else ""
        if any(fnmatch.fnmatchcase(leaf, pattern) for pattern in first_stages):
            failures.append(f"chain {index}: ends on synchronizer first stage {chain.last}")
    print(f"Chains hold {total} flops, the netlist {flops} scan flops")
    if total != flops:
        failures.append(f"chains hold {total} of {flops} scan flops")
    print(f"Parse {parsed - started:.0f} s, build {compiled - parsed:.0f} s, run {simulated - compiled:.0f} s")
    for line in notes + failures:
        print(line)

    if failures:
        print(f"FAIL {NAME} {len(failures)} problems, {failures[0]}")
        sys.exit(REFUSED)
    print(f"PASS {NAME} {width} chains, {total} flops, every scan flop on exactly one chain")


if __name__ == "__main__":
    main()
