#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict, deque
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODEL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
CHAIN_COUNT = 16
CHAIN_CLOCKS = ["clk"] * 15 + ["hclk"]
CHAIN_LIMIT = 1000
SHIFT_PERIOD_NS = 10.0

BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
SCAN_CELL = re.compile(r"^SDF([HL])")
FLOP_CELL = re.compile(r"^(SDF|DFF)")
TIE_CELL = re.compile(r"^TIE(LO|HI)")
SPARE_PREFIX = "spare_"
USED_HEADER = ["name", "cell", "cluster", "function", "chain", "follows"]


class CheckError(Exception):
    pass


# SIMULATOR COMMAND
# The command is a template with {top} and {files} (a file list, one path a line). It comes from the
# argument, then the environment, then the make include in tools/.
def simulator_command(variable, given=None):
    if given:
        return given
    if os.environ.get(variable):
        return os.environ[variable]
    include = REPO / "tools/tools.mk"
    if not include.exists():
        raise CheckError(f"no simulator command: set {variable} or define it in {include}")
    probe = f"checks-print-{variable}: ; $(info $({variable}))"
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", str(include), "--eval", probe,
                             f"checks-print-{variable}"], capture_output=True, text=True, cwd=REPO)
    command = result.stdout.strip()
    if result.returncode != 0 or not command:
        raise CheckError(f"{variable} is not defined in {include}")
    return command


def run_simulator(template, top, file_list, work_dir, log_path, timeout):
    for field in ("{top}", "{files}"):
        if field not in template:
            raise CheckError(f"simulator command lacks {field}: {template}")
    command = shlex.split(template.replace("{top}", top).replace("{files}", str(file_list)))
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=work_dir, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"simulator not found: {command[0]}")
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation ran past {timeout} s, see {log_path}")
    return result.returncode, log_path.read_text(errors="replace")


# CELL MODELS
MODULE_TEXT = re.compile(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)\bendmodule", re.S)
BODY_PORT = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:signed)?\s*(\[[^\]]*\])?([^;]*);",
                       re.M)
RANGE = re.compile(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]")


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def width_of(range_text):
    match = RANGE.match(range_text or "")
    if not match:
        return 1
    return abs(int(match.group(1)) - int(match.group(2))) + 1


class CellLibrary:
    def __init__(self):
        self.pins = {}

    def read(self, path):
        for match in MODULE_TEXT.finditer(strip_comments(Path(path).read_text(errors="replace"))):
            name, header, body = match.groups()
            order = []
            pins = {}
            direction = None
            for item in (header or "").split(","):
                item = item.strip()
                if not item:
                    continue
                words = re.match(r"(?:(input|output|inout)\s+)?(?:wire\s+|reg\s+|logic\s+)?(?:signed\s+)?"
                                 r"(\[[^\]]*\])?\s*(\w+)$", item)
                if not words:
                    continue
                if words.group(1):
                    direction = words.group(1)
                order.append(words.group(3))
                if direction:
                    pins[words.group(3)] = (direction, width_of(words.group(2)))
            for declaration in BODY_PORT.finditer(body):
                for port in re.split(r"\s*,\s*", declaration.group(3).strip()):
                    if port:
                        pins[port] = (declaration.group(1), width_of(declaration.group(2)))
            if name not in self.pins:
                self.pins[name] = {port: pins.get(port, ("input", 1)) for port in order}

    def kit_name(self, master):
        if master in self.pins:
            return master
        kit = re.sub(r"_ASAP7_75t_(L|SL|SRAM)$", "_ASAP7_75t_R", master)
        return kit if kit in self.pins else None

    def direction(self, master, pin):
        return self.pins[self.kit_name(master)][pin][0]


def load_library():
    library = CellLibrary()
    for name in KIT_MODEL_FILES:
        path = KIT_MODEL_DIR / name
        if not path.exists():
            raise CheckError(f"missing cell model {path}")
        library.read(path)
    return library


def write_cell_wrappers(library, masters, path):
    # The kit models carry the R threshold suffix only, so every other threshold maps onto them by name.
    lines = ["`timescale 1ns/1ps", ""]
    for master in sorted(masters):
        if master in library.pins:
            continue
        kit = library.kit_name(master)
        pins = library.pins[kit]
        lines.append(f"module {master} ({', '.join(pins)});")
        for pin, (direction, width) in pins.items():
            vector = f"[{width - 1}:0] " if width > 1 else ""
            lines.append(f"  {direction} {vector}{pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        lines.append(f"  {kit} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def model_files_for(library, masters):
    for master in masters:
        if library.kit_name(master) is None:
            raise CheckError(f"no simulation model for cell {master}")
    return [KIT_MODEL_DIR / name for name in KIT_MODEL_FILES]


def sram_models(masters):
    paths = []
    for master in sorted(masters):
        if master.startswith("fakeram"):
            path = REPO / "models" / f"{master}.sv"
            if not path.exists():
                raise CheckError(f"missing memory model {path}")
            paths.append(path)
    return paths


# NETLIST READER
# Structural Verilog as the synthesis and layout tools write it: declarations, assigns and instances with
# named connections. Submodules defined in the same file are flattened.
TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.S | re.X)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        elif kind == "other":
            raise CheckError(f"unexpected character {value!r} in netlist")
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [("const", str((value >> i) & 1)) for i in range(31, -1, -1)]
    size, rest = text.replace(" ", "").split("'")
    rest = rest.lstrip("sS")
    base = {"b": 1, "o": 3, "h": 4, "d": 0}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    if base == 0:
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(("x" * base if digit == "x" else "z" * base if digit in "z?" else
                        format(int(digit, 16), f"0{base}b")) for digit in digits)
    width = int(size) if size else max(len(bits), 32)
    fill = bits[0] if bits[0] in "xz" else "0"
    bits = (fill * width + bits)[-width:]
    return [("const", bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.declared = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError("netlist ends early")
        if expected is not None and token[1] != expected:
            raise CheckError(f"expected '{expected}' in netlist, found '{token[1]}'")
        self.position += 1
        return token[1]

    def skip_balanced(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def skip_statement(self):
        while self.take() != ";":
            pass

    def span(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def names(self):
        names = [self.take()]
        while self.peek()[1] == ",":
            self.take(",")
            names.append(self.take())
        return names

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.take() == "module":
                module = self.module()
                modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced()
        if self.peek()[1] == "(":
            self.take("(")
            direction, span = None, None
            while self.peek()[1] != ")":
                value = self.take()
                if value in ("input", "output", "inout"):
                    direction, span = value, None
                elif value in ("wire", "logic", "reg", "signed"):
                    pass
                elif value == "[":
                    self.position -= 1
                    span = self.span()
                elif value != ",":
                    module.ports.append(value)
                    if direction:
                        module.directions[value] = direction
                        if span:
                            module.declared[value] = span
            self.take(")")
        self.take(";")
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
                span = None
                while self.peek()[1] in ("wire", "reg", "logic", "signed"):
                    self.take()
                if self.peek()[1] == "[":
                    span = self.span()
                for name in self.names():
                    if span:
                        module.declared[name] = span
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if keyword in ("supply0", "supply1"):
                        module.assigns.append(([(name, None)], [("const", keyword[-1])]))
                self.take(";")
            elif keyword == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            elif keyword in ("timeunit", "timeprecision", "parameter", "localparam", "specify", "defparam"):
                self.skip_statement()
            else:
                self.instance(module, keyword)

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced()
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
                continue
            if self.peek()[1] != ".":
                raise CheckError(f"instance {name} uses positional connections")
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            connections[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [(name, index) for index in range(first, second + step, step)]
            self.take("]")
            return [(name, first)]
        if name in module.declared:
            msb, lsb = module.declared[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]


class Netlist:
    def __init__(self, path, top, library):
        if not Path(path).exists():
            raise CheckError(f"missing netlist {path}")
        modules = Parser(tokenize(Path(path).read_text(errors="replace"))).modules()
        if top not in modules:
            raise CheckError(f"module {top} is not in {path}")
        self.library = library
        self.parent = {}
        self.cells = []
        self.top = modules[top]
        self.ports = [(name, self.top.directions.get(name, "input"), self.top.declared.get(name))
                      for name in self.top.ports]
        self.flatten(modules, self.top, "")
        self.index()
        self.port_roots = {}
        for name, direction, span in self.ports:
            indices = [None] if span is None else range(min(span), max(span) + 1)
            for index in indices:
                self.port_roots.setdefault(self.find((name, index)), (name, index, direction))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # A constant stands for its whole net
        if second[0] == "const":
            first, second = second, first
        self.parent[second] = first

    def flatten(self, modules, module, prefix):
        def local(bit):
            return bit if bit[0] == "const" else (prefix + bit[0], bit[1])

        for left, right in module.assigns:
            if len(left) != len(right):
                right = ([("const", "0")] * len(left) + right)[-len(left):]
            for target, source in zip(left, right):
                self.join(local(target), local(source))
        for master, name, connections in module.instances:
            if master in modules:
                child = modules[master]
                for pin, bits in connections.items():
                    span = child.declared.get(pin)
                    inner = [(f"{prefix}{name}/{pin}", None)]
                    if span:
                        step = -1 if span[0] >= span[1] else 1
                        inner = [(f"{prefix}{name}/{pin}", index) for index in range(span[0], span[1] + step, step)]
                    for inside, outside in zip(inner, bits):
                        self.join(local(outside), inside)
                self.flatten(modules, child, f"{prefix}{name}/")
                continue
            kit = self.library.kit_name(master)
            if kit is None and not master.startswith("fakeram"):
                raise CheckError(f"no simulation model for cell {master} ({prefix}{name})")
            pins = {}
            for pin, bits in connections.items():
                pins[pin] = [local(bit) for bit in bits]
            self.cells.append((prefix + name, master, pins))

    def index(self):
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for number, (name, master, pins) in enumerate(self.cells):
            if self.library.kit_name(master) is None:
                continue
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                root = self.find(bits[0])
                direction = self.library.direction(master, pin)
                (self.drivers if direction == "output" else self.loads)[root].append((number, pin))

    def port_bit(self, name, index):
        return self.find((name, index))

    def net_of(self, cell, pin):
        bits = self.cells[cell][2].get(pin)
        if not bits:
            return None
        return self.find(bits[0])

    def masters(self):
        return {master for _, master, _ in self.cells}


# CHAIN TRACING
def clock_source(netlist, cell):
    net = netlist.net_of(cell, "CLK")
    inverted = 0
    for _ in range(64):
        if net is None:
            return None, 0
        port = netlist.port_roots.get(net)
        if port is not None and port[2] == "input":
            return port[0] if port[1] is None else f"{port[0]}[{port[1]}]", inverted
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None, 0
        number, pin = drivers[0]
        master = netlist.cells[number][1]
        if CLOCK_GATE_CELL.match(master):
            net = netlist.net_of(number, "CLK")
        elif BUFFER_CELL.match(master):
            net = netlist.net_of(number, "A")
        elif INVERTER_CELL.match(master):
            net = netlist.net_of(number, "A")
            inverted ^= 1
        else:
            return None, 0
    return None, 0


def scan_loads(netlist, net, scan_outputs):
    # Every SI pin and scan output reached through buffers and inverters, with the inversions on the way
    found = []
    queue = deque([(net, 0)])
    seen = {net}
    while queue:
        current, inverted = queue.popleft()
        if current in scan_outputs:
            found.append(("out", scan_outputs[current], inverted))
        for number, pin in netlist.loads.get(current, []):
            master = netlist.cells[number][1]
            if SCAN_CELL.match(master) and pin == "SI":
                found.append(("si", number, inverted))
            elif (BUFFER_CELL.match(master) or INVERTER_CELL.match(master)) and pin == "A":
                following = netlist.net_of(number, "Y")
                if following is not None and following not in seen:
                    seen.add(following)
                    queue.append((following, inverted ^ bool(INVERTER_CELL.match(master))))
    return found


class Chain:
    def __init__(self, index):
        self.index = index
        self.stages = []
        self.inverters = 0
        self.clocks = set()
        self.error = None

    @property
    def length(self):
        return len(self.stages)

    @property
    def inversions(self):
        return self.inverters + self.length

    def latency(self):
        # Cycles from scan_in to the sampled scan_out. A stage whose predecessor captures earlier in the same
        # cycle (rising then falling edge) takes its value in that cycle.
        delay = 0
        previous = None
        for _, edge, _ in self.stages:
            if previous is not None and not (previous == "rise" and edge == "fall"):
                delay += 1
            previous = edge
        return delay


def trace_chains(netlist, count):
    scan_outputs = {netlist.port_bit("scan_out", i): i for i in range(count)}
    owner = {}
    chains = []
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        net = netlist.port_bit("scan_in", index)
        while True:
            where = f"after stage {chain.length}" + (f" ({netlist.cells[chain.stages[-1][0]][0]})"
                                                      if chain.stages else " (scan_in)")
            if net[0] == "const":
                chain.error = f"tied to a constant {where}"
                break
            found = scan_loads(netlist, net, scan_outputs)
            inputs = [item for item in found if item[0] == "si"]
            outputs = [item for item in found if item[0] == "out"]
            if len(inputs) + len(outputs) > 1:
                chain.error = f"forks {where} into {len(inputs)} SI pins and {len(outputs)} scan outputs"
                break
            if outputs:
                _, target, inverted = outputs[0]
                if target != index:
                    chain.error = f"reaches scan_out[{target}] {where}"
                else:
                    chain.inverters += inverted
                break
            if not inputs:
                chain.error = f"stops {where}: no SI pin or scan_out[{index}] follows"
                break
            _, number, inverted = inputs[0]
            if number in owner:
                chain.error = f"enters {netlist.cells[number][0]} again, already in chain {owner[number]}"
                break
            owner[number] = index
            master = netlist.cells[number][1]
            clock, clock_inverted = clock_source(netlist, number)
            if clock is None:
                chain.error = f"clock of {netlist.cells[number][0]} can't be traced to a port"
                break
            rising = (SCAN_CELL.match(master).group(1) == "H") ^ bool(clock_inverted)
            chain.stages.append((number, "rise" if rising else "fall", inverted))
            chain.inverters += inverted
            chain.clocks.add(clock)
            net = netlist.net_of(number, "QN")
            if net is None:
                chain.error = f"{netlist.cells[number][0]} has no QN net"
                break
    return chains, owner


# SPARE FLOPS
# A flop with the spare prefix stays outside the chains until a change takes it. It counts as a spare only
# while its QN is read by nothing and D, SI and SE sit on nets of a tie cell, so that a functional flop
# renamed to the prefix still fails.
def on_tie_cell(netlist, number, pin):
    net = netlist.net_of(number, pin)
    drivers = [] if net is None or net in netlist.port_roots else netlist.drivers.get(net, [])
    return len(drivers) == 1 and TIE_CELL.match(netlist.cells[drivers[0][0]][1]) is not None


def spare_uses(netlist, number):
    uses = []
    output = netlist.net_of(number, "QN")
    if output is not None:
        readers = len(netlist.loads.get(output, [])) + (output in netlist.port_roots)
        if readers:
            uses.append(f"QN read by {readers} {'pin' if readers == 1 else 'pins'}")
    for pin in ("D", "SI", "SE"):
        if not on_tie_cell(netlist, number, pin):
            uses.append(f"{pin} not on a tie cell")
    return uses


# USED SPARES
# The list that a metal change writes of the spares it took. A listed spare is a functional cell: a flop joins
# the chains like any scan flop, and every listed spare must be connected.
def read_used(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read used list {path}: {error.strerror}")
    rows = [line.split("\t") for line in lines if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != USED_HEADER:
        raise CheckError(f"used list {path} has no header '{chr(9).join(USED_HEADER)}'")
    used = {}
    for fields in rows[1:]:
        if len(fields) != len(USED_HEADER) or fields[0] in used:
            raise CheckError(f"used list {path}: unreadable or repeated row '{chr(9).join(fields)}'")
        name, cell, _, function, chain, follows = fields
        used[name] = (cell, None if chain == "-" else chain, follows, function)
    if not used:
        raise CheckError(f"used list {path} lists no spares")
    return used


def used_problems(netlist, used, chains, owner):
    numbers = {netlist.cells[number][0]: number for number in range(len(netlist.cells))}
    ahead = {}
    for chain in chains:
        previous = f"scan_in[{chain.index}]"
        for number, _, _ in chain.stages:
            ahead[number] = previous
            previous = netlist.cells[number][0]
    problems = []
    for name, (cell, chain, follows, _) in used.items():
        number = numbers.get(name)
        if number is None:
            problems.append(f"{name} is not in the netlist")
            continue
        master = netlist.cells[number][1]
        if master != cell:
            problems.append(f"{name} is a {master}, listed {cell}")
        if SCAN_CELL.match(master):
            if number not in owner:
                problems.append(f"{name} is on no chain")
            elif str(owner[number]) != chain:
                problems.append(f"{name} is in chain {owner[number]}, listed {chain}")
            elif ahead.get(number) != follows:
                problems.append(f"{name} follows {ahead.get(number)}, listed {follows}")
            if on_tie_cell(netlist, number, "D"):
                problems.append(f"{name} D is on a tie cell")
            continue
        outputs = [pin for pin in netlist.cells[number][2] if netlist.library.direction(master, pin) == "output"]
        read = False
        for pin in outputs:
            net = netlist.net_of(number, pin)
            read = read or (net is not None and (bool(netlist.loads.get(net)) or net in netlist.port_roots))
        if not read:
            problems.append(f"{name} output is unread")
    return problems


def sync_first_stages(rtl_dir):
    # Register loaded from the synchronizer's input, and every instance of the synchronizer in the RTL
    source = Path(rtl_dir) / "sync_cell.sv"
    if not source.exists():
        raise CheckError(f"missing {source}")
    first = re.search(r"(\w+)\s*<=\s*d\s*;", strip_comments(source.read_text()))
    if not first:
        raise CheckError(f"no first stage found in {source}")
    instances = set()
    for path in Path(rtl_dir).glob("*.sv"):
        text = strip_comments(path.read_text(errors="replace"))
        for match in re.finditer(r"\bsync_cell\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", text):
            instances.add(match.group(1))
    if not instances:
        return None
    names = "|".join(sorted(instances))
    return re.compile(rf"(^|[./])({names})(\[\d+\])*[./]{first.group(1)}(\[\d+\])*(\$|$|\[)")


# BENCH
BENCH = """\
`timescale 1ns/1ps
module {bench};

  localparam int CYCLES = {cycles};
  localparam int CHAINS = {chains};

{declarations}

  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] expected [CYCLES];
  logic [CHAINS-1:0] known [CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  {top} dut (
{connections}
  );

  initial begin
    $readmemh("{directory}/stimulus.hex", stimulus);
    $readmemh("{directory}/expected.hex", expected);
    $readmemh("{directory}/known.hex", known);
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // SHIFT
    // Inputs change at the start of a cycle, the rising edge follows at 2.5 ns, the falling edge at 7.5 ns,
    // and the outputs are sampled at 9 ns.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #{rise};
{rising}
      #{half};
{falling}
      #{sample};
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (known[cycle][chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
              $display("SCAN mismatch chain %0d cycle %0d got %b expected %b", chain, cycle,
                       scan_out[chain], expected[cycle][chain]);
            end
            errors[chain]++;
          end
        end
      end
      #{rest};
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d checked %0d errors %0d first %0d", chain, checked[chain], errors[chain],
               first_error[chain]);
    end
    $display("SCAN done");
    $finish;
  end

endmodule
"""


def port_declarations(netlist, held):
    declarations = []
    connections = []
    for name, direction, span in netlist.ports:
        vector = f"[{span[0]}:{span[1]}] " if span else ""
        if direction == "input":
            value = held.get(name, "'0")
            declarations.append(f"  logic {vector}{name} = {value};")
        else:
            declarations.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    return "\n".join(declarations), ",\n".join(connections)


def write_hex(path, words, width):
    digits = (width + 3) // 4
    Path(path).write_text("".join(f"{word:0{digits}x}\n" for word in words))


def build_file_list(netlist, library, netlist_path, out_dir, bench_path):
    masters = netlist.masters()
    wrappers = out_dir / "cells.v"
    write_cell_wrappers(library, [m for m in masters if not m.startswith("fakeram")], wrappers)
    files = model_files_for(library, [m for m in masters if not m.startswith("fakeram")])
    files += sram_models(masters)
    files += [wrappers, Path(netlist_path).resolve(), bench_path]
    file_list = out_dir / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    return file_list


def main():
    parser = argparse.ArgumentParser(
        description="Trace every scan chain of a netlist and shift a random pattern through it in the simulator.",
        epilog="A broken copy for a negative test can be made with sed, for example by cutting the SI pin of one "
               "flop: sed 's/\\.SI(_01234_)/.SI()/' NETLIST > BROKEN. Scan cases in tests/cases/scan_*.v run "
               "with --top scan_case.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="cli_rsrp")
    parser.add_argument("--out-dir", default=str(REPO / "build/checks/scan_shift"))
    parser.add_argument("--rtl-dir", default=str(REPO / "rtl"))
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sim", help="simulator command template, else $SIM_GATE, else SIM_GATE in tools/tools.mk")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--used", help="spares taken by a metal change (doc/spare_cells_used.tsv)")
    parser.add_argument("--trace-only", action="store_true", help="trace and report, simulate nothing (fails)")
    arguments = parser.parse_args()

    try:
        return check(arguments)
    except CheckError as error:
        print(f"scan shift: FAIL: {error}")
        return 1


def check(arguments):
    out_dir = Path(arguments.out_dir).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    used = read_used(arguments.used) if arguments.used else {}
    library = load_library()
    netlist = Netlist(arguments.netlist, arguments.top, library)
    failures = []

    # PORTS
    spans = {name: span for name, _, span in netlist.ports}
    for name in ("scan_in", "scan_out"):
        span = spans.get(name)
        if span is None or abs(span[0] - span[1]) + 1 != CHAIN_COUNT:
            raise CheckError(f"port {name} is not {CHAIN_COUNT} bits wide")

    # TRACE
    chains, owner = trace_chains(netlist, CHAIN_COUNT)
    clock_names = CHAIN_CLOCKS
    for chain in chains:
        if chain.error is None and chain.clocks != {clock_names[chain.index]}:
            chain.error = f"clocked by {', '.join(sorted(chain.clocks)) or 'nothing'}, " \
                          f"expected {clock_names[chain.index]}"
        if chain.error is None and chain.length == 0:
            chain.error = "holds no scan flop"
    scan_cells = []
    spare_cells = []
    for number, (name, master, _) in enumerate(netlist.cells):
        if SCAN_CELL.match(master):
            (spare_cells if name.startswith(SPARE_PREFIX) and name not in used else scan_cells).append(number)
    unchained = [netlist.cells[number][0] for number in scan_cells if number not in owner]
    chained_spares = [(owner[number], netlist.cells[number][0]) for number in spare_cells if number in owner]
    used_spares = []
    for number in spare_cells:
        uses = spare_uses(netlist, number)
        if uses:
            used_spares.append((netlist.cells[number][0], uses))
    plain_flops = [name for name, master, _ in netlist.cells if FLOP_CELL.match(master) and
                   not SCAN_CELL.match(master)]

    # SYNCHRONIZER ENDS
    # A used spare flop is known by the register that it holds.
    first_stage = sync_first_stages(arguments.rtl_dir)
    sync_ends = []
    for chain in chains:
        if chain.stages and first_stage is not None:
            name = netlist.cells[chain.stages[-1][0]][0]
            if first_stage.search(used[name][3] if name in used else name):
                sync_ends.append((chain.index, name))

    # EXPECTED SEQUENCES
    traced = [chain for chain in chains if chain.error is None]
    longest = max((chain.latency() + 1 for chain in traced), default=0)
    cycles = 2 * longest + arguments.margin
    generator = random.Random(arguments.seed)
    stimulus = [generator.getrandbits(CHAIN_COUNT) for _ in range(cycles)]
    expected = [0] * cycles
    known = [0] * cycles
    for chain in traced:
        delay = chain.latency()
        polarity = chain.inversions & 1
        for cycle in range(delay, cycles):
            bit = ((stimulus[cycle - delay] >> chain.index) & 1) ^ polarity
            expected[cycle] |= bit << chain.index
            known[cycle] |= 1 << chain.index

    results = {}
    log_path = out_dir / "simulation.log"
    if traced and not arguments.trace_only:
        write_hex(out_dir / "stimulus.hex", stimulus, CHAIN_COUNT)
        write_hex(out_dir / "expected.hex", expected, CHAIN_COUNT)
        write_hex(out_dir / "known.hex", known, CHAIN_COUNT)
        held = {"scan_en": "1'b1", "scan_mode": "1'b1", "rst_n": "1'b1", "hresetn": "1'b1"}
        clocks = sorted({clock for chain in traced for clock in chain.clocks} | set(clock_names))
        clocks = [clock for clock in clocks if clock in spans]
        declarations, connections = port_declarations(netlist, held)
        half = SHIFT_PERIOD_NS / 2
        bench_path = out_dir / "scan_shift_tb.sv"
        bench_path.write_text(BENCH.format(
            bench="scan_shift_tb", cycles=cycles, chains=CHAIN_COUNT, top=arguments.top,
            declarations=declarations, connections=connections, directory=out_dir,
            rise=SHIFT_PERIOD_NS / 4, half=half, sample=SHIFT_PERIOD_NS * 0.15, rest=SHIFT_PERIOD_NS / 10,
            rising="\n".join(f"      {clock} = 1'b1;" for clock in clocks),
            falling="\n".join(f"      {clock} = 1'b0;" for clock in clocks)))
        file_list = build_file_list(netlist, library, arguments.netlist, out_dir, bench_path)
        template = simulator_command("SIM_GATE", arguments.sim)
        status, log = run_simulator(template, "scan_shift_tb", file_list, out_dir, log_path, arguments.timeout)
        for match in re.finditer(r"SCAN chain (\d+) checked (\d+) errors (\d+) first (-?\d+)", log):
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
        if "SCAN done" not in log:
            failures.append(f"simulation did not finish (exit {status}), see {log_path}")

    # REPORT
    print(f"netlist {Path(arguments.netlist).resolve()}")
    print(f"{'chain':>5}  {'clock':<5} {'length':>6} {'inversions':>10} {'latency':>7} {'checked':>7} "
          f"{'errors':>6}  result")
    for chain in chains:
        checked, errors, first = results.get(chain.index, (0, 0, -1))
        if chain.error:
            verdict = f"FAIL ({chain.error})"
        elif arguments.trace_only:
            verdict = "TRACED"
        elif chain.index not in results or checked == 0:
            verdict = "FAIL (no result from the simulator)"
        elif errors:
            verdict = f"FAIL (first mismatch at cycle {first})"
        else:
            verdict = "PASS"
        if not verdict.startswith(("PASS", "TRACED")):
            failures.append(f"chain {chain.index}")
        clock = ",".join(sorted(chain.clocks)) or "-"
        print(f"{chain.index:>5}  {clock:<5} {chain.length:>6} {chain.inversions:>10} "
              f"{chain.latency() + 1 if chain.stages else 0:>7} {checked:>7} {errors:>6}  {verdict}")

    lengths = [chain.length for chain in chains if chain.stages]
    print(f"chains: {len(chains)}, traced {len(traced)}")
    if lengths:
        print(f"balance: longest {max(lengths)}, shortest {min(lengths)}, ratio {max(lengths) / min(lengths):.3f}")
    print(f"scan flops: {len(scan_cells)}, in chains {len(scan_cells) - len(unchained)}; "
          f"other flops: {len(plain_flops)}")
    print(f"spare scan flops: {len(spare_cells)} named {SPARE_PREFIX}*, {len(chained_spares) or 'none'} in a chain, "
          f"{len(used_spares) or 'none'} in use" + (f", apart from the {len(used)} spares of the used list" if used else ""))
    if used:
        problems = used_problems(netlist, used, chains, owner)
        for problem in problems:
            failures.append(f"used spare {problem}")
            print(f"used spare {problem}")
        if not problems:
            listed = sorted((owner[number], netlist.cells[number][0]) for number in scan_cells
                            if netlist.cells[number][0] in used)
            print(f"used spares: {len(used)} connected, flops in chains "
                  f"{', '.join(f'{index} ({name})' for index, name in listed)} behind their listed flops")
    print(f"shift: {cycles} cycles at {SHIFT_PERIOD_NS:g} ns, seed {arguments.seed}")
    over = [chain.index for chain in chains if chain.length > CHAIN_LIMIT]
    if over:
        failures.append(f"chains over {CHAIN_LIMIT} flops: {over}")
        print(f"chains over {CHAIN_LIMIT} flops: {', '.join(map(str, over))}")
    if unchained:
        failures.append(f"{len(unchained)} scan {'flop' if len(unchained) == 1 else 'flops'} outside every chain")
        print(f"scan flops outside every chain: {len(unchained)} (first {', '.join(unchained[:5])})")
    for index, name in chained_spares:
        failures.append(f"chain {index} passes spare flop {name}")
        print(f"chain {index} passes spare flop {name}")
    if used_spares:
        failures.append(f"{len(used_spares)} {'flop' if len(used_spares) == 1 else 'flops'} named as a spare but in use")
    for name, uses in used_spares[:5]:
        print(f"named as a spare but in use: {name} ({', '.join(uses)})")
    if first_stage is None:
        failures.append("no synchronizer instance found in the RTL")
        print(f"synchronizer first stages: no sync_cell instance found under {arguments.rtl_dir}")
    for index, name in sync_ends:
        failures.append(f"chain {index} ends on a synchronizer's first stage")
        print(f"chain {index} ends on a synchronizer's first stage: {name}")
    if first_stage is not None and not sync_ends:
        print("synchronizer first stages: none ends a chain")
    if arguments.trace_only:
        failures.append("trace only, nothing simulated")

    if failures:
        print(f"scan shift: FAIL ({'; '.join(failures)})")
        return 1
    print("scan shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
