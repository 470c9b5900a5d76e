#!/usr/bin/env python3
import argparse
import re
import sys


class DamageError(Exception):
    pass


def connection(cell, pin):
    return f"( {cell} {pin} )"


def functional_net(line):
    """A net with two pins or more, all on its first line, and no port and no spare among them."""
    words = line.split()
    if len(words) < 2 or words[0] != "-" or "+" not in words or "PIN" in words or "spare_" in line:
        return None
    connections = words[2:words.index("+")]
    return words[1] if len(connections) >= 8 and len(connections) % 4 == 0 else None


def net_of(path, cell, pin):
    wanted = connection(cell, pin)
    name = None
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                name = ""
            elif name is None:
                continue
            elif line.startswith("END NETS"):
                break
            words = line.split(maxsplit=2)
            if words[:1] == ["-"]:
                name = words[1]
            if wanted in line:
                return name
    raise DamageError(f"{cell} {pin} is on no net")


def damage(source, target, args):
    edits = 0
    cell_found = False
    section = None
    step = None
    in_net = False
    wanted_net = getattr(args, "net", None)
    if args.case in ("remove", "move"):
        pin = r"\S+" if args.case == "remove" else re.escape(args.pin)
        pins = re.compile(rf"\( {re.escape(args.cell)} {pin} \) ?")
    for line in source:
        words = line.split()
        if words[:1] == ["ROW"] and step is None and "STEP" in words:
            step = int(words[words.index("STEP") + 1])
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
            if section == "COMPONENTS" and args.case == "remove":
                line = f"COMPONENTS {int(words[1]) - 1} ;\n"
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and words[:2] == ["-", args.cell]:
            cell_found = True
            if args.case == "remove":
                edits += 1
                continue
            if args.case == "shift":
                if step is None:
                    raise DamageError("no ROW with a STEP ahead of the components")
                match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                if not match:
                    raise DamageError(f"{args.cell} has no location")
                x = int(match[1]) + args.sites * step
                line = f"{line[:match.start()]}( {x} {match[2]} ){line[match.end():]}"
                edits += 1
        elif section == "NETS":
            starts = words[:1] == ["-"]
            if starts:
                in_net = True
                if wanted_net is None and args.case in ("connect", "move") and functional_net(line):
                    wanted_net = words[1]
            if in_net and args.case in ("remove", "move"):
                line, count = pins.subn("", line)
                edits += count
            if starts and words[1] == wanted_net:
                if args.case == "break":
                    line, count = re.subn(r"^(\s*- \S+ \( \S+ \S+) \)", r"\1", line)
                else:
                    added = connection(args.cell, args.pin)
                    line, count = re.subn(r"^(\s*- \S+ )", lambda match: f"{match[1]}{added} ", line)
                if not count:
                    raise DamageError(f"net {wanted_net} has no connection on its first line")
                edits += 1
            if in_net and "+" in words or words[-1:] == [";"]:
                in_net = False
        target.write(line)

    if args.case in ("remove", "shift") and not cell_found:
        raise DamageError(f"{args.cell} is not a component")
    expected = {"remove": None, "shift": 1, "break": 1, "connect": 1, "move": 2}[args.case]
    if edits == 0 or (expected and edits != expected):
        raise DamageError(f"{args.case} {args.cell or wanted_net}: {edits} edits made, {expected or 'some'} expected")
    if args.case in ("connect", "move"):
        print(f"{args.case} {args.cell} {args.pin}: on net {wanted_net}")
    else:
        print(f"{args.case} {args.cell or wanted_net}: {edits} edits")


def main():
    parser = argparse.ArgumentParser(description="Damaged copies of a DEF with spare cells, for the spare check's bad inputs.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    cases = parser.add_subparsers(dest="case", required=True)
    remove = cases.add_parser("remove", help="drop a cell and its connections")
    remove.add_argument("cell")
    shift = cases.add_parser("shift", help="move a cell along its row")
    shift.add_argument("cell")
    shift.add_argument("--sites", type=int, default=1)
    connect = cases.add_parser("connect", help="put a pin on a net as well (by default a functional net)")
    connect.add_argument("cell")
    connect.add_argument("pin")
    connect.add_argument("net", nargs="?")
    connect.add_argument("--net-of", nargs=2, metavar=("CELL", "PIN"), help="the net on this pin")
    move = cases.add_parser("move", help="take a pin off its net and put it on another (by default a functional net)")
    move.add_argument("cell")
    move.add_argument("pin")
    move.add_argument("net", nargs="?")
    move.add_argument("--net-of", nargs=2, metavar=("CELL", "PIN"), help="the net on this pin")
    broken = cases.add_parser("break", help="leave the first connection of a net unclosed")
    broken.add_argument("net")
    args = parser.parse_args()
    if args.case == "break":
        args.cell = None

    try:
        if getattr(args, "net_of", None):
            args.net = net_of(args.def_file, *args.net_of)
        with open(args.def_file) as source, open(args.out, "w") as target:
            damage(source, target, args)
    except (OSError, DamageError) as error:
        print(f"spare_damage: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
