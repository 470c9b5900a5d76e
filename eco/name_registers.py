#!/usr/bin/env python3
"""Copy of the changed netlist with each used spare flop named as the register of the patched RTL it holds."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--used", required=True, help="list of used spares")
    parser.add_argument("--synth", required=True, help="synthesized patched RTL, for the register names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    synth = open(args.synth).read()
    renames = {}
    for line in open(args.used):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or fields[0] == "name" or fields[4] == "-":
            continue
        name, register = fields[0], fields[3]
        found = sorted(set(re.findall(r"\\(" + re.escape(register) + r"\$\S+)\s", synth)))
        if len(found) != 1:
            sys.exit(f"name_registers: {register} matches {len(found)} registers of the synthesized netlist")
        renames[name] = found[0]
    if not renames:
        sys.exit("name_registers: the list holds no used flop")

    text = open(args.netlist).read()
    for name, register in renames.items():
        text, count = re.subn(r"(?m)^(\s*\S+\s+)" + re.escape(name) + r"(\s+\()", r"\g<1>\\" + register.replace("\\", r"\\") + r" \2",
                              text)
        if count != 1:
            sys.exit(f"name_registers: {name} found {count} times in {args.netlist}")
        print(f"{name} -> {register}")
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
