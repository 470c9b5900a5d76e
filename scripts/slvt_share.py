#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, default=25.0)
    args = parser.parse_args()

    # COMPONENTS
    try:
        lines = open(args.def_file).read().split("\n")
    except OSError as error:
        print(f"slvt share: FAIL (cannot read {args.def_file}: {error.strerror})")
        return 1
    inside = False
    counts = {"L": 0, "SL": 0}
    spares = 0
    declared = None
    seen = 0
    for number, line in enumerate(lines, 1):
        if line.startswith("COMPONENTS "):
            inside = True
            declared = int(line.split()[1])
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside or not line.lstrip().startswith("-"):
            continue
        match = COMPONENT.match(line)
        if not match:
            print(f"slvt share: FAIL (unparsed component at line {number})")
            return 1
        seen += 1
        name, master = match.groups()
        if master.startswith("fakeram") or PHYSICAL.match(master):
            continue
        vt = re.search(r"_ASAP7_75t_(S?L)$", master)
        if not vt:
            print(f"slvt share: FAIL ({name} is a {master}, of no known threshold)")
            return 1
        counts[vt.group(1)] += 1
        spares += name.startswith("spare_")
    if declared is None or seen != declared:
        print(f"slvt share: FAIL (read {seen} components, the DEF declares {declared})")
        return 1

    # SHARE
    total = counts["L"] + counts["SL"]
    share = 100.0 * counts["SL"] / max(total, 1)
    print(f"logic cells {total} (spares {spares}), SLVT {counts['SL']}, LVT {counts['L']}")
    if total == 0 or share > args.limit:
        print(f"slvt share: FAIL ({share:.2f}% of logic cells, limit {args.limit:g}%)")
        return 1
    print(f"slvt share: PASS ({share:.2f}% of logic cells, limit {args.limit:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
