#!/usr/bin/env python3
"""Compare two abstract LEFs block by block: the header, each PIN and the OBS, whatever their order."""
import re
import sys


def blocks(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"(?ms)^  PIN (\S+)\n.*?^  END \1\n", text):
        found[f"PIN {match.group(1)}"] = match.group(0)
    for match in re.finditer(r"(?ms)^  OBS\n.*?^  END\n", text):
        found["OBS"] = match.group(0)
    rest = re.sub(r"(?ms)^  PIN (\S+)\n.*?^  END \1\n|^  OBS\n.*?^  END\n", "", text)
    found["header"] = rest
    return found


first, second = blocks(sys.argv[1]), blocks(sys.argv[2])
differ = sorted(name for name in set(first) | set(second) if first.get(name) != second.get(name))
pins = sum(1 for name in first if name.startswith("PIN "))
if differ:
    print(f"lef: FAIL ({len(differ)} blocks differ: {', '.join(differ[:5])})")
    sys.exit(1)
print(f"lef: PASS (header, {pins} pins and the obstructions equal)")
