#!/usr/bin/env python3
"""Write the changed layout: the released DEF with the changed nets taken from the routing session."""
import argparse
import re
import sys


def sections(text):
    """The text before NETS, the NETS entries by name in order, and the text from END NETS on."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = text.index("\nEND NETS\n", start.end())
    body = text[start.end():end + 1]
    entries = {}
    order = []
    for chunk in re.split(r"(?m)^(?=    - )", body):
        if not chunk.strip():
            continue
        match = re.match(r"    - (\S+)", chunk)
        if not match or not chunk.rstrip().endswith(";"):
            sys.exit(f"splice: unparsed net entry: {chunk[:80]!r}")
        entries[match.group(1)] = chunk
        order.append(match.group(1))
    if len(order) != int(start.group(1)):
        sys.exit(f"splice: NETS says {start.group(1)} but holds {len(order)}")
    return text[:start.start()], order, entries, text[end + 1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="released routed DEF")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.changed) if line.strip()]
    start_head, start_order, start_nets, start_tail = sections(open(args.start).read())
    routed_head, routed_order, routed_nets, routed_tail = sections(open(args.routed).read())

    # The cells, pins and vias must be those of the start: the change is in the nets alone.
    for name in ("VIAS", "COMPONENTS", "PINS"):
        pattern = rf"(?ms)^{name} \d+ ;\n.*?^END {name}\n"
        first = re.search(pattern, start_head)
        second = re.search(pattern, routed_head)
        if not first or not second or first.group(0) != second.group(0):
            sys.exit(f"splice: {name} differs between the start and the routing session")

    missing = [name for name in changed if name not in routed_nets]
    if missing:
        sys.exit(f"splice: the routing session lacks changed nets {missing[:5]}")
    unrouted = [name for name in changed if "+ ROUTED" not in routed_nets[name]
                and len(re.findall(r"\( \S+ \S+ \)", routed_nets[name])) > 1]
    if unrouted:
        sys.exit(f"splice: changed nets left without wiring {unrouted[:5]}")
    extra = [name for name in routed_order if name not in changed and "+ ROUTED" in routed_nets[name]]
    if extra:
        sys.exit(f"splice: the routing session also routed {extra[:5]}")

    added = [name for name in changed if name not in start_nets]
    nets = [routed_nets[name] if name in changed else start_nets[name] for name in start_order]
    nets += [routed_nets[name] for name in added]
    with open(args.out, "w") as out:
        out.write(start_head)
        out.write(f"NETS {len(nets)} ;\n")
        out.write("".join(nets))
        out.write(start_tail)
    print(f"splice: {len(changed)} changed nets, {len(added)} of them new, {len(start_order) - len(changed) + len(added)} "
          f"nets as released")


if __name__ == "__main__":
    main()
