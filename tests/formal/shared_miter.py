#!/usr/bin/env python3
import fnmatch
import json
import sys

TOP = "cli_rsrp"


def load(path):
    module = json.load(open(path))["modules"][TOP]
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit][0])):
                names[bit] = (name, index)
    return module, names


def register_name(cell, names):
    name, index = names.get(cell["connections"]["Q"][0], ("?", 0))
    return f"{name}[{index}]" if index else name


def check(cells, name, a, b, out):
    width = len(a)
    cells[name + "$compare"] = {
        "hide_name": 1, "type": "$ne", "attributes": {},
        "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": 1},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": a, "B": b, "Y": [out]}}
    return out


def cell_path(name):
    return name.replace("$driver$", "").replace("$memory\\", "")


# Both copies read one set of registers, except those the scope keeps apart, and every shared register's next
# value and every output is compared. If they agree in every reachable state, the two designs agree in every
# cycle, by induction from the common start.
def main(gold_path, gate_path, scope_path, target):
    gold, gold_names = load(gold_path)
    gate, gate_names = load(gate_path)
    scope = [line.split() for line in open(scope_path) if line.strip() and not line.startswith("#")]
    patterns = [p for kind, p in scope if kind == "apart"]
    kept = [p for kind, p in scope if kind == "keep"]
    loose = [p for kind, p in scope if kind == "free"]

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
            register = register_name(cell, gold_names)
            if register in gold_registers:
                sys.exit(f"two registers named {register}")
            gold_registers[register] = (name, cell)

    # REGISTERS OUTSIDE THE REGIONS ARE SHARED
    cells = dict(gold["cells"])
    shared = []
    separate = []
    freed = []
    for name, cell in gate["cells"].items():
        pins = {pin: moved(bits) for pin, bits in cell["connections"].items()}
        cell = dict(cell, connections=pins)
        if cell["type"] == "$dff":
            register = register_name(gate["cells"][name], gate_names)
            if not any(fnmatch.fnmatchcase(cell_path(name), p) for p in patterns):
                partner_name, partner = gold_registers.get(register, (None, None))
                if partner is None or len(partner["connections"]["Q"]) != len(pins["Q"]):
                    sys.exit(f"register {register} has no partner of its width")
                for bit, gold_bit in zip(pins["Q"], partner["connections"]["Q"]):
                    rename[bit] = gold_bit
                shared.append((register, partner["connections"]["D"], pins["D"]))
                path = cell_path(partner_name)
                if kept and (not any(fnmatch.fnmatchcase(path, p) for p in kept)
                             or any(fnmatch.fnmatchcase(path, p) for p in loose)):
                    freed.append(partner_name)
                continue
            separate.append(cell_path(name))
        cells["gate$" + name] = cell

    for cell in cells.values():
        for pin, bits in cell["connections"].items():
                cell["connections"][pin] = [rename.get(b, b) for b in bits]
    for index, (register, gold_d, gate_d) in enumerate(shared):
        shared[index] = (register, gold_d, [rename.get(b, b) for b in gate_d])

    # WHAT MUST AGREE
    # New bits start past the gate's moved bits, which can reach past twice the offset when the patch adds logic.
    gate_bits = [net["bits"] for net in list(gate["netnames"].values()) + list(gate["ports"].values())]
    gate_bits += [bits for cell in gate["cells"].values() for bits in cell["connections"].values()]
    next_bit = max(offset * 2, offset + max(b for bits in gate_bits for b in bits if isinstance(b, int))) + 1
    flags = []
    for index, (register, gold_d, gate_d) in enumerate(shared):
        flags.append(check(cells, f"next{index}", gold_d, gate_d, next_bit + len(flags)))
    for name, port in gold["ports"].items():
        if port["direction"] == "output":
            gate_bits = [rename.get(b, b) for b in moved(gate["ports"][name]["bits"])]
            flags.append(check(cells, f"port_{name}", port["bits"], gate_bits, next_bit + len(flags)))
    next_bit += len(flags)
    cells["any_difference"] = {
        "hide_name": 0, "type": "$reduce_or", "attributes": {},
        "parameters": {"A_SIGNED": 0, "A_WIDTH": len(flags), "Y_WIDTH": 1},
        "port_directions": {"A": "input", "Y": "output"},
        "connections": {"A": flags, "Y": [next_bit]}}

    # LOCALIZATION
    # A freed register still has its next value compared, but reads a free input in its place, which can only
    # add behaviour.
    ports = {name: port for name, port in gold["ports"].items() if port["direction"] == "input"}
    for name in freed:
        ports["free_" + "".join(c if c.isalnum() else "_" for c in cell_path(name))] = {
            "direction": "input", "bits": cells.pop(name)["connections"]["Q"]}
    ports["trigger"] = {"direction": "output", "bits": [next_bit]}
    netnames = dict(gold["netnames"])
    for name, net in gate["netnames"].items():
        netnames["gate$" + name] = dict(net, bits=[rename.get(b, b) for b in moved(net["bits"])])
    module = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": ports, "cells": cells,
              "netnames": netnames}
    json.dump({"creator": "shared_miter", "modules": {"miter": module}}, open(target, "w"))
    print(f"{len(shared)} registers shared, {len(freed)} of them freed, {len(separate)} kept apart: {' '.join(sorted(separate)) or 'none'}")
    unmatched = [p for p in patterns if not any(fnmatch.fnmatchcase(r, p) for r in separate)]
    unmatched += [p for p in kept + loose if not any(fnmatch.fnmatchcase(cell_path(n), p) for n, _ in gold_registers.values())]
    if unmatched:
        sys.exit(f"region patterns that match no register: {' '.join(unmatched)}")


if __name__ == "__main__":
    main(*sys.argv[1:])
