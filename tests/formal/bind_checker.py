#!/usr/bin/env python3
import json
import sys


def net_bits(module, name):
    if name in module["netnames"]:
        return module["netnames"][name]["bits"]
    if name in module["ports"]:
        return module["ports"][name]["bits"]
    sys.exit(f"no net {name}")


# Each checker input is wired to the nets named by its net attribute, the first at the low end, or to the net
# of its own name. An output drives a new net, named after the checker and the port, for a later checker to
# read. Nothing in the design is driven, so the design under proof is unchanged.
def main(netlist_path, top, checker_path, target):
    design = json.load(open(netlist_path))
    module = design["modules"][top]
    checkers = json.load(open(checker_path))["modules"]
    if len(checkers) != 1:
        sys.exit("the checker file must hold one module")
    (checker_name, checker), = checkers.items()

    used = [net["bits"] for net in list(module["netnames"].values()) + list(module["ports"].values())]
    used += [bits for cell in module["cells"].values() for bits in cell["connections"].values()]
    next_bit = 1 + max(b for bits in used for b in bits if isinstance(b, int))
    connections = {}
    directions = {}
    for port, info in checker["ports"].items():
        if info["direction"] == "output":
            bits = list(range(next_bit, next_bit + len(info["bits"])))
            next_bit += len(bits)
            module["netnames"][f"{checker_name}.{port}"] = {"hide_name": 0, "bits": bits, "attributes": {}}
            connections[port] = bits
            directions[port] = "output"
            continue
        attributes = checker["netnames"].get(port, {}).get("attributes", {})
        name = attributes.get("net", port)
        bits = [bit for net in name.split() for bit in net_bits(module, net)]
        if len(bits) != len(info["bits"]):
            sys.exit(f"checker port {port} has {len(info['bits'])} bits, net {name} has {len(bits)}")
        connections[port] = bits
        directions[port] = "input"

    module["cells"]["check_" + checker_name] = {
        "hide_name": 0, "type": checker_name, "attributes": {}, "parameters": {},
        "port_directions": directions, "connections": connections}
    design["modules"][checker_name] = checker
    json.dump(design, open(target, "w"))
    print(f"{checker_name} bound to {top} on {len(connections)} nets")


if __name__ == "__main__":
    main(*sys.argv[1:])
