#!/usr/bin/env python3
"""Print the RTL files in compile order: design.json's list, else the packages first and then rtl/."""
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
design = root / "design.json"
if design.exists():
    files = [name for name in json.loads(design.read_text())["files"] if name.startswith("rtl/")]
else:
    names = sorted(path.name for path in (root / "rtl").glob("*.sv"))
    files = ["rtl/" + name for name in names if name.endswith("_pkg.sv")]
    files += ["rtl/" + name for name in names if not name.endswith("_pkg.sv")]
if not files:
    sys.exit("no RTL files found")
print(" ".join(files))
