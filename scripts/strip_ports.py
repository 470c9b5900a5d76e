#!/usr/bin/env python3
"""Copy a flat Verilog netlist with the named output ports turned into inner wires, for an equivalence check
that leaves those outputs out."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    name = re.escape(port)
    header = re.search(r"\bmodule\s+\w+\s*\(([^;]*)\);", text)
    kept = [part for part in header.group(1).split(",") if part.strip() != port]
    text = text[:header.start(1)] + ",".join(kept) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + name + r"\s*;)", r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit(f"output {port} not found in {source}")
open(target, "w").write(text)
