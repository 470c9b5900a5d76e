#!/usr/bin/env python3
import json
import sys

TOP = "cli_rsrp"
GATE_CELL = "ICGx2_ASAP7_75t_L"
MACROS = ("fakeram7_256x32", "fakeram7_128x64")
REGISTERS = ("$dff", "$aldff")
HELD_LOW = ("scan_en", "scan_mode")


def port_name(prefix, cell):
    return prefix + "_" + "".join(c if c.isalnum() else "_" for c in cell.lstrip("$\\"))


# Registers behind a clock gate move to clk with the gate's enable as their load enable. Registers on hclk are
# removed, their outputs become free inputs and their data, enable and load pins become outputs, so that what
# the compute domain hands across is compared in every clk cycle. The SRAM macros are cut the same way.
def main(source, target):
    design = json.load(open(source))
    module = design["modules"][TOP]
    ports = module["ports"]
    cells = module["cells"]
    next_bit = 1 + max(b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int))

    def new_bits(width):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + width))
        next_bit += width
        return bits

    # SCAN HELD OFF
    held = {ports[name]["bits"][0] for name in HELD_LOW}
    for name in HELD_LOW:
        del ports[name]
    for cell in cells.values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = ["0" if b in held else b for b in bits]

    # CLOCK GATES
    clk = ports["clk"]["bits"][0]
    hclk = ports["hclk"]["bits"][0]
    gates = {}
    for name in [n for n, c in cells.items() if c["type"] == GATE_CELL]:
        pins = cells.pop(name)["connections"]
        gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0], pins["SE"][0])

    fabric = []
    for name, cell in list(cells.items()):
        if cell["type"] not in REGISTERS:
            continue
        pins = cell["connections"]
        clock = pins["CLK"][0]
        if clock in gates:
            root, enable, test_enable = gates[clock]
            if root in gates:
                sys.exit(f"{name}: a gate behind a gate")
            load = new_bits(1)
            cells[name + "$gate_enable"] = {
                "hide_name": 1, "type": "$or", "attributes": {},
                "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": [enable], "B": [test_enable], "Y": load}}
            cell["type"] += "e"
            cell["parameters"]["EN_POLARITY"] = 1
            cell["port_directions"]["EN"] = "input"
            pins["EN"] = load
            pins["CLK"] = [root]
            clock = root
        if clock == hclk:
            fabric.append(name)
        elif clock != clk:
            sys.exit(f"{name}: clock bit {clock} is neither clk nor hclk")

    # COMPUTE RESET SYNCHRONIZER
    # Its asynchronous clear is taken at the next clk edge, the same in both copies of the miter, while the raw
    # rst_n still gates the outputs at once.
    for name in [n for n, c in cells.items() if c["type"] == "$aldff" and n not in fabric]:
        cell = cells[name]
        pins = cell["connections"]
        if cell["parameters"]["ALOAD_POLARITY"] not in (0, "0", "00000000000000000000000000000000"):
            sys.exit(f"{name}: load active high")
        width = len(pins["D"])
        data = new_bits(width)
        cells[name + "$load"] = {
            "hide_name": 1, "type": "$mux", "attributes": {},
            "parameters": {"WIDTH": width},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": pins["AD"], "B": pins["D"], "S": pins["ALOAD"], "Y": data}}
        cell["type"] = "$dff"
        for pin in ("AD", "ALOAD"):
            del pins[pin]
            del cell["port_directions"][pin]
        del cell["parameters"]["ALOAD_POLARITY"]
        pins["D"] = data

    # FABRIC DOMAIN
    for name in fabric:
        cell = cells.pop(name)
        for pin, bits in cell["connections"].items():
            if pin == "Q":
                ports[port_name("fabric", name)] = {"direction": "input", "bits": bits}
            elif pin != "CLK" and any(isinstance(b, int) for b in bits):
                ports[port_name("fabric", name) + "_" + pin] = {"direction": "output", "bits": bits}

    # MACROS
    for name in [n for n, c in cells.items() if c["type"] in MACROS]:
        cell = cells.pop(name)
        if cell["connections"]["clk"][0] != clk:
            sys.exit(f"{name}: macro off clk")
        for pin, bits in cell["connections"].items():
            if pin == "rd_out":
                ports[port_name("macro", name) + "_rd"] = {"direction": "input", "bits": bits}
            elif pin != "clk":
                ports[port_name("macro", name) + "_" + pin] = {"direction": "output", "bits": bits}

    design["modules"] = {TOP: module}
    print(f"{len(fabric)} fabric registers cut, {len(gates)} clock gates turned into load enables")
    json.dump(design, open(target, "w"))


if __name__ == "__main__":
    main(*sys.argv[1:])
