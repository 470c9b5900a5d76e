#!/usr/bin/env python3
import fnmatch
import json
import sys
import threading

from shared_miter import TOP, cell_path, load, register_name

CONTROLLED = {"$mux", "$pmux"}


# One copy of the registers, with a taint bit beside each. The mutant's next state and outputs are computed
# from the same registers as the RTL's. A taint bit is set where the two next values differ, or where a
# tainted value reaches the mutant's next value through its logic, and a mux passes only the taint of the
# input that its untainted select picks. By induction from the common start, an untainted register holds
# the same value in both designs, so the designs agree while no output is tainted or differs.
class Builder:
    def __init__(self, start):
        self.next_bit = start
        self.cells = {}
        self.cache = {}

    def bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def cell(self, kind, inputs, parameters, width=1):
        name = f"taint${len(self.cells)}"
        output = self.bits(width)
        self.cells[name] = {
            "hide_name": 1, "type": kind, "attributes": {}, "parameters": parameters,
            "port_directions": dict({pin: "input" for pin in inputs}, Y="output"),
            "connections": dict(inputs, Y=output)}
        return output[0] if width == 1 else output

    def any_of(self, bits):
        if "1" in bits:
            return "1"
        bits = sorted(set(b for b in bits if isinstance(b, int)))
        if not bits:
            return None
        if len(bits) == 1:
            return bits[0]
        key = ("or",) + tuple(bits)
        if key not in self.cache:
            self.cache[key] = self.cell("$reduce_or", {"A": bits},
                                        {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": 1})
        return self.cache[key]

    def both(self, a, b):
        if a is None or b is None or not (isinstance(a, int) or a == "1") or not (isinstance(b, int) or b == "1"):
            return None
        if a == "1" or b == "1":
            return b if a == "1" else a
        return self.cell("$and", {"A": [a], "B": [b]},
                         {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1})

    def invert(self, bit):
        if not isinstance(bit, int):
            return "0" if bit == "1" else "1"
        return self.cell("$not", {"A": [bit]}, {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1})

    def pick(self, select, when_low, when_high):
        if when_low is None and when_high is None:
            return None
        low = "0" if when_low is None else when_low
        high = "0" if when_high is None else when_high
        return self.cell("$mux", {"A": [low], "B": [high], "S": [select]}, {"WIDTH": 1})

    def differs(self, a, b):
        if a == b:
            return None
        return self.cell("$ne", {"A": a, "B": b},
                         {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": 1})


def main(gold_path, gate_path, scope_path, target):
    gold, gold_names = load(gold_path)
    gate, gate_names = load(gate_path)
    scope = [line.split() for line in open(scope_path) if line.strip() and not line.startswith("#")]
    kept = [p for kind, p, *_ in scope if kind == "keep"]
    loose = [p for kind, p, *_ in scope if kind == "free"]

    # GATE BITS MOVED PAST THE GOLD ONES
    offset = 1 + max(b for net in gold["netnames"].values() for b in net["bits"] if isinstance(b, int))

    def moved(bits):
        return [b + offset if isinstance(b, int) else b for b in bits]

    rename = {}
    for name, port in gate["ports"].items():
        if port["direction"] == "input":
            for bit, gold_bit in zip(moved(port["bits"]), gold["ports"][name]["bits"]):
                rename[bit] = gold_bit

    gold_registers = {}
    for name, cell in gold["cells"].items():
        if cell["type"] == "$dff":
            gold_registers[register_name(cell, gold_names)] = (name, cell)

    # ONE SET OF REGISTERS
    gate_registers = []
    gate_logic = {}
    for name, cell in gate["cells"].items():
        pins = {pin: moved(bits) for pin, bits in cell["connections"].items()}
        cell = dict(cell, connections=pins)
        if cell["type"] == "$dff":
            register = register_name(gate["cells"][name], gate_names)
            partner_name, partner = gold_registers.get(register, (None, None))
            if partner is None or len(partner["connections"]["Q"]) != len(pins["Q"]):
                sys.exit(f"register {register} has no partner of its width")
            for bit, gold_bit in zip(pins["Q"], partner["connections"]["Q"]):
                rename[bit] = gold_bit
            gate_registers.append((register, partner_name, cell))
        else:
            gate_logic["gate$" + name] = cell

    # A register that the mutant no longer has cannot steer it, so it takes no taint bit.
    unused = sorted(set(gold_registers) - {register for register, _, _ in gate_registers})

    def renamed(bits):
        return [rename.get(b, b) for b in bits]

    for cell in gate_logic.values():
        cell["connections"] = {pin: renamed(bits) for pin, bits in cell["connections"].items()}

    builder = Builder(offset * 2 + 1)
    clock = gold["ports"]["clk"]["bits"][0]

    # TAINT THROUGH THE MUTANT'S LOGIC
    # Muxes and bitwise gates carry a taint bit for each output bit, so that the words of a mapped array and
    # the stages of a shift register are tracked apart. Any other cell taints its whole output from any
    # tainted input bit.
    driver = {}
    for name, cell in gate_logic.items():
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for index, b in enumerate(cell["connections"][pin]):
                    if isinstance(b, int):
                        driver[b] = (name, index)

    taint_of = {}
    taint_state = {}
    for register, partner_name, cell in gate_registers:
        for index, q in enumerate(gold["cells"][partner_name]["connections"]["Q"]):
            bit = builder.bits(1)[0]
            taint_state[f"{register}[{index}]"] = (bit, partner_name, cell, index)
            taint_of[q] = bit
    cell_taint = {}

    def taint_bit(b):
        if not isinstance(b, int):
            return None
        if b in taint_of:
            return taint_of[b]
        if b in driver:
            return taint_output(*driver[b])
        return None

    def taint(bits):
        return builder.any_of([taint_bit(b) for b in bits])

    def bitwise(cell):
        kind = cell["type"]
        if kind in ("$mux", "$pmux", "$bwmux"):
            return True
        if kind in ("$and", "$or", "$xor", "$xnor"):
            return len(cell["connections"]["A"]) == len(cell["connections"]["B"]) == len(cell["connections"]["Y"])
        if kind in ("$not", "$pos"):
            return len(cell["connections"]["A"]) == len(cell["connections"]["Y"])
        return False

    def taint_output(name, index):
        key = (name, index)
        if key in cell_taint:
            if cell_taint[key] == "busy":
                sys.exit(f"combinational loop at {name}")
            return cell_taint[key]
        cell = gate_logic[name]
        pins = cell["connections"]
        if not bitwise(cell):
            whole = (name, None)
            if whole not in cell_taint:
                cell_taint[whole] = "busy"
                cell_taint[whole] = builder.any_of([taint(bits) for pin, bits in pins.items()
                                                    if cell["port_directions"][pin] == "input"])
            if cell_taint[whole] == "busy":
                sys.exit(f"combinational loop at {name}")
            return cell_taint[whole]
        cell_taint[key] = "busy"
        kind = cell["type"]
        if kind == "$mux":
            result = builder.any_of([taint_bit(pins["S"][0]),
                                     builder.pick(pins["S"][0], taint_bit(pins["A"][index]), taint_bit(pins["B"][index]))])
        elif kind == "$bwmux":
            result = builder.any_of([taint_bit(pins["S"][index]),
                                     builder.pick(pins["S"][index], taint_bit(pins["A"][index]),
                                                  taint_bit(pins["B"][index]))])
        elif kind == "$pmux":
            width = len(pins["A"])
            selects = pins["S"]
            chosen = builder.any_of([builder.both(select, taint_bit(pins["B"][i * width + index]))
                                     for i, select in enumerate(selects)])
            live = [select for select in selects if isinstance(select, int)]
            if live:
                picked = builder.pick(builder.any_of(live), taint_bit(pins["A"][index]), chosen)
            else:
                picked = chosen if "1" in selects else taint_bit(pins["A"][index])
            result = builder.any_of([taint(selects), picked])
        elif kind in ("$and", "$or"):
            # A tainted input counts only where the other input lets it through: a 0 at an AND or a 1 at an
            # OR fixes the output in both designs.
            a, b = pins["A"][index], pins["B"][index]
            taint_a, taint_b = taint_bit(a), taint_bit(b)
            if kind == "$or":
                a, b = builder.invert(a), builder.invert(b)
            result = builder.any_of([builder.both(taint_a, taint_b),
                                     builder.both(taint_a, builder.any_of([b, taint_b])),
                                     builder.both(taint_b, builder.any_of([a, taint_a]))])
        else:
            result = builder.any_of([taint_bit(pins[pin][index]) for pin in ("A", "B") if pin in pins])
        cell_taint[key] = result
        return result

    cells = dict(gold["cells"])
    cells.update(gate_logic)

    # NEXT TAINT
    for register, (bit, partner_name, cell, index) in taint_state.items():
        gold_d = [gold["cells"][partner_name]["connections"]["D"][index]]
        gate_d = renamed([cell["connections"]["D"][index]])
        source = builder.any_of([taint(gate_d), builder.differs(gold_d, gate_d)])
        builder.cells[f"taint_state${len(builder.cells)}"] = {
            "hide_name": 1, "type": "$dff", "attributes": {},
            "parameters": {"CLK_POLARITY": 1, "WIDTH": 1},
            "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
            "connections": {"CLK": [clock], "D": ["0" if source is None else source], "Q": [bit]}}

    # WHAT MUST STAY CLEAN
    # A scope line "qualify PORT VALID" compares PORT only in cycles where the RTL's VALID output is 1, for data
    # that the interface leaves free while its valid is 0. VALID itself is compared in every cycle.
    qualified = {}
    for kind, *words in scope:
        if kind == "qualify":
            if len(words) != 2:
                sys.exit(f"qualify takes a port and its valid output: {' '.join(words)}")
            qualified[words[0]] = words[1]
    for port, valid in qualified.items():
        for name in (port, valid):
            if gold["ports"].get(name, {}).get("direction") != "output":
                sys.exit(f"qualify {port} {valid}: {name} is not an output")
        if len(gold["ports"][valid]["bits"]) != 1:
            sys.exit(f"qualify {port} {valid}: {valid} is not one bit")
    flags = []
    for name, port in gold["ports"].items():
        if port["direction"] == "output":
            gate_bits = renamed(moved(gate["ports"][name]["bits"]))
            port_flags = [taint(gate_bits), builder.differs(port["bits"], gate_bits)]
            if name in qualified:
                valid = gold["ports"][qualified[name]]["bits"][0]
                port_flags = [builder.both(flag, valid) for flag in port_flags]
            flags += port_flags
    trigger = builder.any_of(flags)
    cells.update(builder.cells)

    # LOCALIZATION
    ports = {name: port for name, port in gold["ports"].items() if port["direction"] == "input"}
    freed = 0
    if kept:
        for register, (name, cell) in gold_registers.items():
            path = cell_path(name)
            if not any(fnmatch.fnmatchcase(path, p) for p in kept) or any(fnmatch.fnmatchcase(path, p) for p in loose):
                ports["free_" + "".join(c if c.isalnum() else "_" for c in path)] = {
                    "direction": "input", "bits": cells.pop(name)["connections"]["Q"]}
                freed += 1
    # RESET LENGTH
    # A scope line "reset_cycles N" holds rst_n low for at least N clk cycles once it falls, as the
    # specification requires. A shorter pulse can leave a valid tone in a pipeline whose gate closes as the
    # reset ends.
    lengths = [int(p) for kind, p, *_ in scope if kind == "reset_cycles"]
    if lengths:
        request = builder.bits(1)
        count = builder.bits(6)
        low = builder.cell("$logic_not", {"A": request}, {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1})
        busy = builder.cell("$reduce_bool", {"A": count}, {"A_SIGNED": 0, "A_WIDTH": 6, "Y_WIDTH": 1})
        held = builder.any_of([low, busy])
        less = builder.cell("$sub", {"A": count, "B": ["1"]},
                            {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 6, "B_WIDTH": 1, "Y_WIDTH": 6}, 6)
        start = [str((lengths[0] - 1) >> i & 1) for i in range(6)]
        running = builder.cell("$mux", {"A": ["0"] * 6, "B": less, "S": [busy]}, {"WIDTH": 6}, 6)
        following = builder.cell("$mux", {"A": running, "B": start, "S": [low]}, {"WIDTH": 6}, 6)
        builder.cells["reset_length$count"] = {
            "hide_name": 1, "type": "$dff", "attributes": {},
            "parameters": {"CLK_POLARITY": 1, "WIDTH": 6},
            "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
            "connections": {"CLK": [clock], "D": following, "Q": count}}
        builder.cells["reset_length$out"] = {
            "hide_name": 1, "type": "$not", "attributes": {},
            "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": [held], "Y": gold["ports"]["rst_n"]["bits"]}}
        cells.update(builder.cells)
        del ports["rst_n"]
        ports["rst_n_request"] = {"direction": "input", "bits": request}
    ports["trigger"] = {"direction": "output", "bits": ["0" if trigger is None else trigger]}
    netnames = dict(gold["netnames"])
    for name, net in gate["netnames"].items():
        netnames["gate$" + name] = dict(net, bits=renamed(moved(net["bits"])))
    for register, (bit, *_) in taint_state.items():
        netnames["taint." + register] = {"hide_name": 0, "bits": [bit], "attributes": {}}
    module = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": ports, "cells": cells,
              "netnames": netnames}
    json.dump({"creator": "taint_miter", "modules": {"miter": module}}, open(target, "w"))
    print(f"{len(gate_registers)} registers with {len(taint_state)} taint bits, {freed} of them freed, "
          f"{len(builder.cells)} taint cells; not in the mutant: {' '.join(unused) or 'none'}")
    unmatched = [p for p in kept + loose if not any(fnmatch.fnmatchcase(cell_path(n), p) for n, _ in gold_registers.values())]
    if unmatched:
        sys.exit(f"region patterns that match no register: {' '.join(unmatched)}")


if __name__ == "__main__":
    # The taint cones are walked by recursion, as deep as the longest chain of cells.
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 30)
    outcome = []

    def run():
        try:
            main(*sys.argv[1:])
        except SystemExit as stop:
            outcome.append(stop.code)
        except BaseException as error:
            outcome.append(f"{type(error).__name__}: {error}")

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    if outcome:
        sys.exit(outcome[0])
