#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x32.lef",
        "fakeram7_128x64.lef"]

HEADER = ["name", "kind", "cell", "x", "y", "orient", "cluster", "clock", "inputs"]
USED_HEADER = ["name", "cell", "cluster", "function", "chain", "follows"]
KIND_MASTERS = {
    "flop_clk": "SDFH", "flop_hclk": "SDFH", "inv": "INV", "buf": "BUF", "nand2": "NAND2", "nor2": "NOR2",
    "aoi22": "AOI22", "ao22": "AO22", "oai22": "OAI22", "xor2": "XOR2", "xnor2": "XNOR2",
    "tielo": "TIELO", "tiehi": "TIEHI",
}
REACH_CLASSES = {
    "flop": ("flop_clk", "flop_hclk"),
    "inv_buf": ("inv", "buf"),
    "two_input": ("nand2", "nor2", "xor2", "xnor2"),
    "complex": ("aoi22", "ao22", "oai22"),
}
CLOCKS = ("clk", "hclk")
CHAIN_CLOCKS = ["clk"] * 15 + ["hclk"]
SCAN_ENABLE = "scan_en"
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
SHOWN = 4


class CheckError(Exception):
    pass


# SPARE LIST
class Spare:
    def __init__(self, fields, line_number):
        self.name, self.kind, self.master, x, y, self.orient, self.cluster, self.clock, inputs = fields
        self.line = line_number
        self.x = float(x)
        self.y = float(y)
        self.inputs = {}
        if inputs != "-":
            for entry in inputs.split(","):
                pin, equals, net = entry.partition("=")
                if not equals or not pin or not net or pin in self.inputs:
                    raise ValueError(f"input entry '{entry}'")
                self.inputs[pin] = net


def read_list(path):
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")

    rows = [(number, line) for number, line in enumerate(lines, 1) if line.strip() and not line.startswith("#")]
    if not rows:
        raise CheckError(f"{path} has no header and no spares")
    number, header = rows[0]
    if header.split("\t") != HEADER:
        raise CheckError(f"{path} line {number}: header '{header}' is not '{chr(9).join(HEADER)}'")
    if len(rows) == 1:
        raise CheckError(f"{path} lists no spares")

    spares = {}
    for number, line in rows[1:]:
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise CheckError(f"{path} line {number}: {len(fields)} fields, not {len(HEADER)}")
        try:
            spare = Spare(fields, number)
        except ValueError as error:
            raise CheckError(f"{path} line {number}: unreadable {error}")
        if spare.name in spares:
            raise CheckError(f"{path} line {number}: {spare.name} listed twice")
        spares[spare.name] = spare

    problems = []
    for spare in spares.values():
        where = f"line {spare.line} ({spare.name})"
        if spare.kind not in KIND_MASTERS:
            problems.append(f"{where}: unknown kind '{spare.kind}'")
        elif not spare.master.startswith(KIND_MASTERS[spare.kind] + "x"):
            problems.append(f"{where}: cell {spare.master} is not a {spare.kind}")
        if not spare.name.startswith(f"spare_{spare.cluster}_"):
            problems.append(f"{where}: name not in cluster {spare.cluster}")
        if spare.orient not in ORIENTS:
            problems.append(f"{where}: orientation '{spare.orient}'")
        wanted_clock = spare.kind[5:] if spare.kind.startswith("flop_") else "-"
        if spare.clock != wanted_clock:
            problems.append(f"{where}: clock '{spare.clock}' for a {spare.kind}")
        if spare.kind in ("tielo", "tiehi") and spare.inputs:
            problems.append(f"{where}: a tie cell with inputs")
    if problems:
        raise CheckError(f"{path}: {len(problems)} bad rows, " + "; ".join(problems[:SHOWN]))
    return spares


class Used:
    def __init__(self, fields, line_number):
        self.name, self.master, self.cluster, self.function, chain, self.follows = fields
        self.line = line_number
        self.chain = None if chain == "-" else int(chain)


def read_used(path, spares):
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")

    rows = [(number, line) for number, line in enumerate(lines, 1) if line.strip() and not line.startswith("#")]
    if not rows:
        raise CheckError(f"{path} has no header and no spares")
    number, header = rows[0]
    if header.split("\t") != USED_HEADER:
        raise CheckError(f"{path} line {number}: header '{header}' is not '{chr(9).join(USED_HEADER)}'")
    if len(rows) == 1:
        raise CheckError(f"{path} lists no spares")

    used = {}
    problems = []
    for number, line in rows[1:]:
        fields = line.split("\t")
        if len(fields) != len(USED_HEADER):
            raise CheckError(f"{path} line {number}: {len(fields)} fields, not {len(USED_HEADER)}")
        try:
            entry = Used(fields, number)
        except ValueError:
            raise CheckError(f"{path} line {number}: chain '{fields[4]}' is not a number")
        if entry.name in used:
            raise CheckError(f"{path} line {number}: {entry.name} listed twice")
        used[entry.name] = entry
        where = f"line {number} ({entry.name})"
        spare = spares.get(entry.name)
        if spare is None:
            problems.append(f"{where}: not in the spare list")
            continue
        if (entry.master, entry.cluster) != (spare.master, spare.cluster):
            problems.append(f"{where}: {entry.master} in {entry.cluster}, the spare list has {spare.master} in "
                            f"{spare.cluster}")
        flop = spare.kind.startswith("flop_")
        if flop and (entry.chain is None or entry.follows == "-"):
            problems.append(f"{where}: a flop with no chain or no flop ahead")
        elif not flop and (entry.chain is not None or entry.follows != "-"):
            problems.append(f"{where}: a {spare.kind} with a chain")
        elif flop and not 0 <= entry.chain < len(CHAIN_CLOCKS):
            problems.append(f"{where}: chain {entry.chain}")
    if problems:
        raise CheckError(f"{path}: {len(problems)} bad rows, " + "; ".join(problems[:SHOWN]))
    return used


# CELL LIBRARY
class Master:
    def __init__(self, name):
        self.name = name
        self.block = False
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def pins_of(self, direction, uses=("SIGNAL",)):
        return [pin for pin, (pin_direction, use) in self.pins.items() if pin_direction == direction and use in uses]

    def clock_pin(self):
        for pin, (direction, use) in self.pins.items():
            if use == "CLOCK" or pin == "CLK":
                return pin
        return None

    def sequential(self):
        return self.clock_pin() is not None or re.match(r"^(SDF|DFF|ICG)", self.name) is not None


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as lef:
                lines = lef.read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        master = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = masters[words[1]] = Master(words[1])
            elif master is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == master.name:
                master = pin = None
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                master.pins[pin] = ["", "SIGNAL"]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION" and pin:
                master.pins[pin][0] = words[1]
            elif words[0] == "USE" and pin:
                master.pins[pin][1] = words[1]
            elif words[0] == "CLASS" and pin is None:
                master.block = words[1] == "BLOCK"
            elif words[0] == "SIZE" and pin is None:
                master.width, master.height = float(words[1]), float(words[3])
    if not masters:
        raise CheckError("no cell in the LEF files")
    return masters


# DEF READING
# Only COMPONENTS, PINS and NETS are read. A net's connections come before its first '+', and everything after
# it, routing included, is skipped to the closing ';'.
class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")


class Net:
    __slots__ = ("name", "pins", "ports")

    def __init__(self, name):
        self.name = name
        self.pins = []
        self.ports = []


class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_of = {}


def integer(word, where):
    try:
        return int(word)
    except ValueError:
        raise CheckError(f"{where}: '{word}' is not an integer")


def component_from(words, where):
    if len(words) < 3 or words[0] != "-":
        raise CheckError(f"{where}: unparsed component '{' '.join(words)}'")
    component = Component()
    component.name, component.master = words[1], words[2]
    component.status = "UNPLACED"
    component.x = component.y = None
    component.orient = None
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise CheckError(f"{where}: unparsed component '{' '.join(words)}'")
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            place = words[index + 2:index + 7]
            if len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS.values():
                raise CheckError(f"{where}: unparsed placement of {component.name}")
            component.status = keyword
            component.x, component.y = integer(place[1], where), integer(place[2], where)
            component.orient = place[4]
            index += 7
        elif keyword == "UNPLACED":
            index += 2
        elif keyword in ("SOURCE", "WEIGHT", "REGION"):
            index += 3
        else:
            raise CheckError(f"{where}: unparsed component attribute '+ {keyword}' of {component.name}")
    return component


def read_def(path):
    layout = Layout()
    section = None
    statement = []
    statement_line = 0
    net = None
    in_wiring = False
    declared = {}
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if in_wiring:
                if line.rstrip().endswith(";"):
                    in_wiring = False
                    net = None
                continue
            words = line.split()
            if not words:
                continue
            where = f"{path} line {number}"

            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    layout.units = integer(words[3], where)
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    declared[section] = integer(words[1], where) if len(words) > 1 else -1
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if statement or net is not None:
                    raise CheckError(f"{where}: END {section} inside a statement")
                section = None
                continue

            if section in ("COMPONENTS", "PINS"):
                if not statement:
                    statement_line = number
                statement += words
                if statement[-1] != ";":
                    continue
                statement.pop()
                if section == "COMPONENTS":
                    component = component_from(statement, f"{path} line {statement_line}")
                    layout.components[component.name] = component
                else:
                    if len(statement) < 2 or statement[0] != "-":
                        raise CheckError(f"{path} line {statement_line}: unparsed pin '{' '.join(statement)}'")
                    direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else ""
                    layout.ports[statement[1]] = direction
                statement = []
                continue

            index = 0
            if net is None:
                if words[0] != "-" or len(words) < 2:
                    raise CheckError(f"{where}: unparsed net line '{line.strip()}'")
                net = layout.nets[words[1]] = Net(words[1])
                index = 2
            while index < len(words):
                word = words[index]
                if word == "(":
                    if index + 3 >= len(words) or words[index + 3] != ")":
                        raise CheckError(f"{where}: unparsed connection in net {net.name}")
                    owner, pin = words[index + 1], words[index + 2]
                    if owner == "PIN":
                        net.ports.append(pin)
                    else:
                        net.pins.append((owner, pin))
                        layout.net_of[(owner, pin)] = net
                    index += 4
                elif word == ";":
                    net = None
                    break
                elif word == "+":
                    if words[-1] == ";":
                        net = None
                    else:
                        in_wiring = True
                    break
                else:
                    raise CheckError(f"{where}: unparsed net line '{line.strip()}'")

    if section is not None or statement or net is not None or in_wiring:
        raise CheckError(f"{path} ends inside {section or 'a net'}")
    if layout.units is None:
        raise CheckError(f"{path} has no UNITS")
    found = {"COMPONENTS": len(layout.components), "PINS": len(layout.ports), "NETS": len(layout.nets)}
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise CheckError(f"{path} has no {name} section")
    for name, count in declared.items():
        if found[name] != count:
            raise CheckError(f"{path}: {name} declares {count} entries, {found[name]} read")
    for net in layout.nets.values():
        for owner, pin in net.pins:
            if owner not in layout.components:
                raise CheckError(f"{path}: net {net.name} names a pin of {owner}, which is not a component")
        for port in net.ports:
            if port not in layout.ports and "PINS" in declared:
                raise CheckError(f"{path}: net {net.name} names port {port}, which is not in PINS")
    return layout


# HELPERS
def report(name, problems, detail, results):
    if problems:
        shown = "; ".join(problems[:SHOWN])
        more = f"; and {len(problems) - SHOWN} more" if len(problems) > SHOWN else ""
        print(f"FAIL {name}: {len(problems)} problem{'s' if len(problems) > 1 else ''}: {shown}{more}")
    else:
        print(f"PASS {name}: {detail}")
    results[name] = not problems


def um(value, units):
    return f"{value / units:.3f}"


def centre(component, master, units):
    width, height = master.width, master.height
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component.x / units + width / 2, component.y / units + height / 2


def driver_of(net, layout, masters):
    drivers = [port for port in net.ports if layout.ports.get(port) == "INPUT"]
    for owner, pin in net.pins:
        master = masters[layout.components[owner].master]
        if master.pins.get(pin, ("", ""))[0] == "OUTPUT":
            drivers.append((owner, pin))
    return drivers


def trace_clock(net, layout, masters, through_gates):
    """The port that drives a clock pin's net through buffers and inverters, with the cells passed. A clock gate
    is passed only when through_gates is set."""
    cells = []
    while net is not None and len(cells) < 64:
        drivers = driver_of(net, layout, masters)
        if len(drivers) != 1:
            return None, cells, f"{len(drivers)} drivers on net {net.name}"
        driver = drivers[0]
        if isinstance(driver, str):
            return driver, cells, ""
        owner, pin = driver
        master = layout.components[owner].master
        cells.append(owner)
        if master.startswith("ICG"):
            if not through_gates:
                return None, cells, f"clock gate {owner} ({master}) on the path"
            net = layout.net_of.get((owner, "CLK"))
        elif CLOCK_CELL.match(master):
            inputs = masters[master].pins_of("INPUT", ("SIGNAL", "CLOCK"))
            if len(inputs) != 1:
                return None, cells, f"{owner} ({master}) has {len(inputs)} inputs"
            net = layout.net_of.get((owner, inputs[0]))
        else:
            return None, cells, f"{owner} ({master}) drives the clock"
    return None, cells, "no port reached"


def nearest(x, y, groups):
    """Closest point of the groups, each a bounding box and its points; the box's distance is a lower bound."""
    bounds = []
    for (x0, y0, x1, y1), points in groups:
        bound = max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1)
        bounds.append((bound, points))
    bounds.sort(key=lambda entry: entry[0])
    best, best_name = float("inf"), None
    for bound, points in bounds:
        if bound >= best:
            break
        for px, py, name in points:
            distance = abs(px - x) + abs(py - y)
            if distance < best:
                best, best_name = distance, name
    return best, best_name


def groups_of(points_by_cluster):
    groups = []
    for points in points_by_cluster.values():
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        groups.append(((min(xs), min(ys), max(xs), max(ys)), points))
    return groups


# CHECKS
def check_cells(spares, layout, results):
    units = layout.units
    problems = []
    for spare in spares.values():
        component = layout.components.get(spare.name)
        if component is None:
            problems.append(f"{spare.name} missing")
            continue
        if component.master != spare.master:
            problems.append(f"{spare.name} is a {component.master}, listed {spare.master}")
        if component.x is None:
            problems.append(f"{spare.name} is not placed")
            continue
        if (component.x, component.y) != (round(spare.x * units), round(spare.y * units)):
            problems.append(f"{spare.name} at ({um(component.x, units)}, {um(component.y, units)}), "
                            f"listed ({spare.x:.3f}, {spare.y:.3f})")
        if component.orient != ORIENTS[spare.orient]:
            problems.append(f"{spare.name} oriented {component.orient}, listed {spare.orient} ({ORIENTS[spare.orient]})")
        if component.status != "FIXED":
            problems.append(f"{spare.name} is {component.status}, not FIXED")
    for name in sorted(layout.components):
        if name.startswith("spare_") and name not in spares:
            problems.append(f"{name} is not listed")

    counts = Counter(spare.kind for spare in spares.values())
    clusters = len({spare.cluster for spare in spares.values()})
    detail = f"{len(spares)} spares in {clusters} clusters in place and FIXED as listed (" + \
        ", ".join(f"{kind} {counts[kind]}" for kind in KIND_MASTERS) + ")"
    report("cells", problems, detail, results)


def check_ties(spares, used, layout, masters, results):
    problems = []
    checked_nets = {}
    inputs_checked = 0
    inputs_taken = 0
    for spare in spares.values():
        if spare.name not in layout.components or spare.master not in masters:
            continue
        signal_inputs = set(masters[spare.master].pins_of("INPUT"))
        if set(spare.inputs) != signal_inputs:
            problems.append(f"{spare.name} lists inputs {','.join(sorted(spare.inputs)) or '-'}, "
                            f"its cell has {','.join(sorted(signal_inputs)) or '-'}")
        for pin, listed in sorted(spare.inputs.items()):
            net = layout.net_of.get((spare.name, pin))
            if spare.name in used and (net is None or net.name != listed):
                inputs_taken += 1
                continue
            inputs_checked += 1
            if net is None:
                problems.append(f"{spare.name} {pin} is on no net, listed {listed}")
            elif net.name != listed:
                problems.append(f"{spare.name} {pin} is on net {net.name}, listed {listed}")
            if listed in layout.nets:
                checked_nets.setdefault(listed, spare.cluster)
            else:
                problems.append(f"tie net {listed} of {spare.name} is not in the layout")
        if spare.kind == "tielo":
            net = layout.net_of.get((spare.name, "L"))
            if net is None or not re.fullmatch(rf"spare_{re.escape(spare.cluster)}_low\d+", net.name):
                problems.append(f"{spare.name} L drives {net.name if net else 'no net'}, "
                                f"not a spare_{spare.cluster}_low net")

    for name, cluster in sorted(checked_nets.items()):
        net = layout.nets[name]
        if net.ports:
            problems.append(f"tie net {name} reaches port {','.join(net.ports)}")
        drivers = driver_of(net, layout, masters)
        ties = [driver for driver in drivers if not isinstance(driver, str) and driver[0] in spares
                and spares[driver[0]].kind in ("tielo", "tiehi")]
        if len(drivers) != 1 or len(ties) != 1:
            shown = ", ".join(driver if isinstance(driver, str) else " ".join(driver) for driver in drivers) or "nothing"
            problems.append(f"tie net {name} is driven by {shown}, not by one spare tie cell")
        elif spares[ties[0][0]].cluster != cluster:
            problems.append(f"tie net {name} of cluster {cluster} is driven by {ties[0][0]} of cluster "
                            f"{spares[ties[0][0]].cluster}")
        for owner, pin in net.pins:
            if (owner, pin) in ties:
                continue
            spare = spares.get(owner)
            if spare is None:
                problems.append(f"tie net {name} holds functional pin {owner} {pin}")
            elif spare.cluster != cluster:
                problems.append(f"tie net {name} of cluster {cluster} holds {owner} {pin} of cluster {spare.cluster}")
            elif spare.inputs.get(pin) != name:
                problems.append(f"tie net {name} holds {owner} {pin}, which the list does not put there")

    detail = f"{inputs_checked} spare inputs on their listed tie nets, {len(checked_nets)} tie nets each driven " \
             f"by a tie cell of its own cluster and holding only its own cluster's spare inputs"
    if used:
        detail += f", and {inputs_taken} inputs of used spares off them"
    report("ties", problems, detail, results)


def check_outputs(spares, used, layout, masters, results):
    problems = []
    outputs = 0
    for spare in spares.values():
        if spare.name not in layout.components or spare.master not in masters or spare.name in used:
            continue
        for pin in masters[spare.master].pins_of("OUTPUT"):
            if spare.kind == "tielo":
                continue
            outputs += 1
            net = layout.net_of.get((spare.name, pin))
            if net is None:
                continue
            others = [f"{owner} {other}" for owner, other in net.pins if (owner, other) != (spare.name, pin)]
            others += [f"port {port}" for port in net.ports]
            if others:
                problems.append(f"{spare.name} {pin} is on net {net.name} with {len(others)} more "
                                f"({', '.join(others[:3])})")
    detail = f"{outputs} spare outputs unread" + (f", {len(used)} used spares left out" if used else "")
    report("outputs", problems, detail, results)


def check_flop_clocks(spares, layout, masters, results):
    problems = []
    depths = Counter()
    flops = [spare for spare in spares.values() if spare.kind.startswith("flop_") and spare.name in layout.components]
    for spare in flops:
        pin = masters[spare.master].clock_pin() if spare.master in masters else None
        net = layout.net_of.get((spare.name, pin)) if pin else None
        if net is None:
            problems.append(f"{spare.name} clock pin is on no net")
            continue
        port, cells, reason = trace_clock(net, layout, masters, through_gates=False)
        if port is None:
            problems.append(f"{spare.name}: {reason}")
        elif port != spare.clock:
            problems.append(f"{spare.name} is clocked by {port}, listed {spare.clock}")
        else:
            depths[spare.clock, len(cells)] += 1
    detail = f"{len(flops)} spare flops ungated on their listed clocks, cells from the port: " + \
        ", ".join(f"{clock} {depth} ({count})" for (clock, depth), count in sorted(depths.items()))
    report("flop_clocks", problems, detail, results)


def scan_predecessor(net, layout, masters):
    """The scan flop or port that drives a scan input's net through buffers and inverters."""
    for _ in range(64):
        drivers = driver_of(net, layout, masters)
        if len(drivers) != 1:
            return None, f"{len(drivers)} drivers on net {net.name}"
        driver = drivers[0]
        if isinstance(driver, str):
            return driver, ""
        owner, pin = driver
        master = masters[layout.components[owner].master]
        if "SI" in master.pins:
            return owner, ""
        if not CLOCK_CELL.match(master.name):
            return None, f"{owner} ({master.name}) drives the scan path"
        inputs = master.pins_of("INPUT", ("SIGNAL", "CLOCK"))
        net = layout.net_of.get((owner, inputs[0])) if len(inputs) == 1 else None
        if net is None:
            return None, f"{owner} ({master.name}) has no single input net"
    return None, "no scan flop or port reached"


def scan_successors(net, layout, masters):
    """Scan inputs and ports reached from a flop's output through buffers and inverters."""
    found = []
    nets = [net]
    seen = {net.name}
    while nets:
        following = []
        for current in nets:
            found += [f"port {port}" for port in current.ports]
            for owner, pin in current.pins:
                master = masters[layout.components[owner].master]
                if master.pins.get(pin, ("", ""))[0] != "INPUT":
                    continue
                if pin == "SI":
                    found.append(owner)
                elif CLOCK_CELL.match(master.name):
                    for output in master.pins_of("OUTPUT"):
                        after = layout.net_of.get((owner, output))
                        if after is not None and after.name not in seen:
                            seen.add(after.name)
                            following.append(after)
        nets = following
    return found


def chain_of(name, layout, masters):
    """Chain number of a scan flop, found by walking back to scan_in, and the flop ahead of it."""
    ahead = None
    current = name
    seen = set()
    while current not in seen and len(seen) < 5000:
        seen.add(current)
        net = layout.net_of.get((current, "SI"))
        if net is None:
            return None, ahead, f"{current} SI is on no net"
        owner, reason = scan_predecessor(net, layout, masters)
        if owner is None:
            return None, ahead, reason
        if ahead is None:
            ahead = owner
        match = re.fullmatch(r"scan_in\[(\d+)\]", owner)
        if match:
            return int(match[1]), ahead, ""
        if owner in layout.ports:
            return None, ahead, f"port {owner} drives the scan path"
        current = owner
    return None, ahead, f"no scan_in port behind {name}"


def check_used(spares, used, layout, masters, results):
    problems = []
    flops = []
    for entry in used.values():
        spare = spares[entry.name]
        if entry.name not in layout.components or spare.master not in masters:
            continue
        master = masters[spare.master]
        readers = 0
        for pin in master.pins_of("OUTPUT"):
            net = layout.net_of.get((spare.name, pin))
            if net is not None:
                readers += len(net.pins) - 1 + len(net.ports)
        tied = [pin for pin, listed in sorted(spare.inputs.items())
                if getattr(layout.net_of.get((spare.name, pin)), "name", None) == listed]
        all_tied = bool(spare.inputs) and len(tied) == len(spare.inputs)
        if not readers and (all_tied or not spare.inputs):
            problems.append(f"{spare.name} is listed as used but not connected")
            continue
        if not readers:
            problems.append(f"{spare.name} is listed as used, its output is unread")
        if all_tied:
            problems.append(f"{spare.name} is listed as used, every input is on its tie net")
        if not spare.kind.startswith("flop_"):
            continue

        if tied:
            problems.append(f"{spare.name} {','.join(tied)} still on the tie net")
        chain, ahead, reason = chain_of(spare.name, layout, masters)
        ahead = ahead.replace("\\", "") if ahead else ahead
        if chain is None:
            problems.append(f"{spare.name} is on no chain ({reason})")
            continue
        if chain != entry.chain:
            problems.append(f"{spare.name} is in chain {chain}, listed {entry.chain}")
        elif ahead != entry.follows:
            problems.append(f"{spare.name} follows {ahead}, listed {entry.follows}")
        if CHAIN_CLOCKS[chain] != spare.clock:
            problems.append(f"{spare.name} on {spare.clock} is in chain {chain} of {CHAIN_CLOCKS[chain]}")
        output = layout.net_of.get((spare.name, "QN"))
        following = scan_successors(output, layout, masters) if output else []
        if len(following) != 1:
            problems.append(f"{spare.name} QN reaches {len(following)} scan inputs and ports, not one")
        enable = layout.net_of.get((spare.name, "SE"))
        port = trace_clock(enable, layout, masters, through_gates=False)[0] if enable else None
        if port != SCAN_ENABLE:
            problems.append(f"{spare.name} SE is not on {SCAN_ENABLE}")
        flops.append(chain)

    detail = f"{len(used)} used spares connected, their outputs read, {len(flops)} flops in chains " \
             f"{', '.join(map(str, sorted(flops)))} of their own clocks behind their listed flops"
    report("used", problems, detail, results)


# The bound holds for the spares as inserted, used ones among them. After a change, the used spares are logic
# cells like any other, and the reach over the unused ones, which are what a later change can use, is reported
# as the reach left without a verdict.
def check_reach(spares, used, layout, masters, bound, results, judge=True):
    units = layout.units
    spare_points = {name: defaultdict(list) for name in REACH_CLASSES}
    clock_points = {clock: defaultdict(list) for clock in CLOCKS}
    for spare in spares.values():
        component = layout.components.get(spare.name)
        if component is None or component.x is None or spare.master not in masters or spare.name in used:
            continue
        x, y = centre(component, masters[spare.master], units)
        for name, kinds in REACH_CLASSES.items():
            if spare.kind in kinds:
                spare_points[name][spare.cluster].append((x, y, spare.name))
        if spare.kind.startswith("flop_"):
            clock_points[spare.clock][spare.cluster].append((x, y, spare.name))

    cells = []
    registers = {clock: [] for clock in CLOCKS}
    untraced = 0
    port_of_net = {}
    for component in layout.components.values():
        if (component.name in spares or component.name.startswith("spare_")) and component.name not in used:
            continue
        master = masters.get(component.master)
        if master is None or master.block or NOT_LOGIC.match(component.master):
            continue
        if component.x is None:
            continue
        x, y = centre(component, master, units)
        cells.append((x, y, component.name))
        if not master.sequential() or component.master.startswith("ICG"):
            continue
        pin = master.clock_pin()
        net = layout.net_of.get((component.name, pin)) if pin else None
        if net is None:
            untraced += 1
            continue
        if net.name not in port_of_net:
            port_of_net[net.name] = trace_clock(net, layout, masters, through_gates=True)[0]
        port = port_of_net[net.name]
        if port in registers:
            registers[port].append((x, y, component.name))
        else:
            untraced += 1

    worst_of = {}

    def reach(name, targets, points_by_cluster, what):
        if not points_by_cluster:
            report(name, [f"no spare for {len(targets)} {what}"], "", results)
            return
        groups = groups_of(points_by_cluster)
        worst = (-1.0, None, None)
        over = 0
        for x, y, cell in targets:
            distance, spare = nearest(x, y, groups)
            if distance > bound:
                over += 1
            if distance > worst[0]:
                worst = (distance, (x, y, cell), spare)
        distance, (x, y, cell), spare = worst
        worst_of[name] = distance
        detail = f"worst {distance:.2f} um from {cell} at ({x:.3f}, {y:.3f}) to {spare}, " \
                 f"{over} of {len(targets)} {what} over {bound:g} um"
        if not judge:
            print(f"NOTE {name} left: {detail}")
        elif over:
            print(f"FAIL {name}: {detail}")
        else:
            print(f"PASS {name}: {detail}")
        results[name] = not over

    if not cells:
        report("reach", ["no logic cell in the layout"], "", results)
        return
    for name in REACH_CLASSES:
        reach(f"reach_{name}", cells, spare_points[name], "logic cells")
    for clock in CLOCKS:
        if not registers[clock]:
            report(f"reach_{clock}_registers", [f"no register traced to {clock}"], "", results)
            continue
        reach(f"reach_{clock}_registers", registers[clock], clock_points[clock], f"{clock} registers")
    if untraced:
        print(f"NOTE reach: {untraced} registers trace to neither clock and are left out")
    if used:
        names = [f"reach_{kind}" for kind in REACH_CLASSES] + [f"reach_{clock}_registers" for clock in CLOCKS]
        figures = ", ".join(f"{name[6:].replace('_', ' ')} " + (f"{worst_of[name]:.2f} um" if name in worst_of else "none")
                            for name in names)
        over = [name[6:].replace("_", " ") for name in names if not results.get(name)]
        verdict = f"{', '.join(over)} over {bound:g} um" if over else f"all within {bound:g} um"
        print(f"reach left: {len(spares) - len(used)} unused spares, worst {figures}; {verdict}")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Spare cells of the final layout against the list written at insertion.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--list", dest="list_file", required=True, help="spares.tsv written by flow/spares.tcl")
    parser.add_argument("--used", dest="used_file", help="spares taken by a metal change (doc/spare_cells_used.tsv)")
    parser.add_argument("--bound-um", type=float, default=45.0, help="largest distance from a cell to a spare of each class")
    parser.add_argument("--lef", action="append", help="LEF file (default: the kit's cell and SRAM LEFs)")
    args = parser.parse_args()

    stage = "list"
    try:
        spares = read_list(args.list_file)
        clusters = len({spare.cluster for spare in spares.values()})
        print(f"PASS list: {len(spares)} spares in {clusters} clusters")
        used = {}
        if args.used_file:
            stage = "used_list"
            used = read_used(args.used_file, spares)
            kinds = Counter(spares[name].kind for name in used)
            print(f"PASS used_list: {len(used)} spares used (" +
                  ", ".join(f"{kind} {kinds[kind]}" for kind in KIND_MASTERS if kinds[kind]) + ")")
        stage = "lef"
        masters = read_lefs(args.lef or [os.path.join(LEF_DIR, name) for name in LEFS])
        stage = "def"
        layout = read_def(args.def_file)
        unknown = sorted({component.master for component in layout.components.values()} - set(masters))
        if unknown:
            raise CheckError(f"{args.def_file}: {len(unknown)} masters not in the LEFs ({', '.join(unknown[:SHOWN])})")
        print(f"PASS def: {len(layout.components)} components, {len(layout.nets)} nets")
    except CheckError as error:
        print(f"FAIL {stage}: {error}")
        print(f"spare check: FAIL ({stage})")
        return 1

    results = {}

    check_cells(spares, layout, results)
    check_ties(spares, used, layout, masters, results)
    check_outputs(spares, used, layout, masters, results)
    check_flop_clocks(spares, layout, masters, results)
    if used:
        check_used(spares, used, layout, masters, results)
    check_reach(spares, set(), layout, masters, args.bound_um, results)
    if used:
        check_reach(spares, used, layout, masters, args.bound_um, {}, judge=False)

    failed = [name for name, passed in results.items() if not passed]
    if failed:
        print(f"spare check: FAIL ({', '.join(failed)})")
        return 1
    print("spare check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
