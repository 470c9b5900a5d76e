#!/usr/bin/env python3
import argparse
import collections
import re
import sys

TOKEN = re.compile(r'"[^"]*"|[();]|[^\s();]+')
ROUTED_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
BIN = 5000


class Unparsed(Exception):
    pass


def tokens(path):
    with open(path) as handle:
        text = "\n".join(line.split("#", 1)[0] for line in handle)
    return TOKEN.findall(text)


def skip_to_end(words, index, name):
    while index < len(words) - 1 and not (words[index] == "END" and words[index + 1] == name):
        index += 1
    if index >= len(words) - 1:
        raise Unparsed(f"no END {name}")
    return index + 2


def skip_statement(words, index):
    while words[index] != ";":
        index += 1
    return index + 1


def read_shapes(words, index, end_words, scale):
    """LAYER and RECT statements up to one of end_words: a list of (layer, rect) in database units."""
    shapes = []
    layer = None
    while words[index] not in end_words:
        word = words[index]
        if word == "LAYER":
            layer = words[index + 1]
            index = skip_statement(words, index)
        elif word == "RECT":
            values = words[index + 1:index + 7]
            if values[0] == "MASK":
                values = values[2:]
            rect = tuple(round(float(value) * scale) for value in values[:4])
            shapes.append((layer, (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]),
                                   max(rect[1], rect[3]))))
            index = skip_statement(words, index)
        elif word in ("POLYGON", "PATH"):
            raise Unparsed(f"{word} shapes are not read")
        else:
            index = skip_statement(words, index)
    return shapes, index


def read_lef(path, scale, layers, vias, macros):
    words = tokens(path)
    index = 0
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            name = words[index + 1]
            end = skip_to_end(words, index, name)
            body = words[index + 2:end - 2]
            kind = body[body.index("TYPE") + 1] if "TYPE" in body else None
            width = round(float(body[body.index("WIDTH") + 1]) * scale) if "WIDTH" in body else None
            direction = body[body.index("DIRECTION") + 1] if "DIRECTION" in body else None
            layers[name] = (kind, width, direction)
            index = end
        elif word == "VIA":
            name = words[index + 1]
            start = index + 2
            while words[start] not in ("LAYER", "END", "VIARULE"):
                start += 1
            shapes, index = read_shapes(words, start, ("END",), scale)
            vias[name] = shapes
            index = skip_to_end(words, index, name)
        elif word == "MACRO":
            name = words[index + 1]
            index += 2
            macro = {"size": None, "pins": {}, "obstructions": []}
            while not (words[index] == "END" and words[index + 1] == name):
                if words[index] == "SIZE":
                    macro["size"] = (round(float(words[index + 1]) * scale), round(float(words[index + 3]) * scale))
                    index = skip_statement(words, index)
                elif words[index] == "PIN":
                    pin = words[index + 1]
                    index += 2
                    entry = {"direction": None, "use": "SIGNAL", "shapes": []}
                    while not (words[index] == "END" and words[index + 1] == pin):
                        if words[index] == "DIRECTION":
                            entry["direction"] = words[index + 1]
                            index = skip_statement(words, index)
                        elif words[index] == "USE":
                            entry["use"] = words[index + 1]
                            index = skip_statement(words, index)
                        elif words[index] == "PORT":
                            shapes, index = read_shapes(words, index + 1, ("END",), scale)
                            entry["shapes"] += shapes
                            index += 1
                        else:
                            index = skip_statement(words, index)
                    macro["pins"][pin] = entry
                    index += 2
                elif words[index] == "OBS":
                    shapes, index = read_shapes(words, index + 1, ("END",), scale)
                    macro["obstructions"] += shapes
                    index += 1
                else:
                    index = skip_statement(words, index)
            macros[name] = macro
            index += 2
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "VIARULE", "SITE", "NONDEFAULTRULE", "SPACING"):
            name = words[index] if word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else words[index + 1]
            index = skip_to_end(words, index, name)
        elif word == "END" and words[index + 1] == "LIBRARY":
            break
        else:
            index = skip_statement(words, index)


def place(rect, location, orient, size):
    x, y = location
    width, height = size
    x1, y1, x2, y2 = rect
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    else:
        raise Unparsed(f"orientation {orient}")
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def read_def(path):
    """Components, tracks, and each net's connections and routed shapes."""
    words = tokens(path)
    scale = None
    components = {}
    tracks = collections.defaultdict(list)
    nets = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word == "UNITS":
            scale = int(words[index + 3])
            index = skip_statement(words, index)
        elif word == "TRACKS":
            end = words.index(";", index)
            statement = words[index:end]
            if statement[3] != "DO" or statement[5] != "STEP" or "LAYER" not in statement:
                raise Unparsed(f"TRACKS statement {' '.join(statement)}")
            for layer in statement[statement.index("LAYER") + 1:]:
                tracks[layer, statement[1]].append((int(statement[2]), int(statement[4]), int(statement[6])))
            index = end + 1
        elif word == "COMPONENTS":
            index = skip_statement(words, index)
            while words[index] == "-":
                end = index
                while words[end] != ";":
                    end += 1
                statement = words[index:end]
                for keyword in ("FIXED", "PLACED", "COVER"):
                    if keyword in statement:
                        at = statement.index(keyword)
                        components[statement[1]] = (statement[2], (int(statement[at + 2]), int(statement[at + 3])),
                                                    statement[at + 5])
                index = end + 1
            index = skip_to_end(words, index, "COMPONENTS")
        elif word == "NETS":
            index = skip_statement(words, index)
            while words[index] == "-":
                end = index
                while words[end] != ";":
                    end += 1
                name = words[index + 1].replace("\\", "")
                nets[name] = parse_net(words[index + 2:end])
                index = end + 1
            index = skip_to_end(words, index, "NETS")
        else:
            index += 1
    if scale is None:
        raise Unparsed("no UNITS")
    return scale, components, tracks, nets


def parse_net(words):
    connections = []
    paths = []
    index = 0
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")))
        index += 4
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            path = [words[index + 1]]
            index += 2
            while index < len(words) and words[index] not in ("NEW", "+"):
                if words[index] == "(":
                    close = words.index(")", index)
                    path.append(("point", words[index + 1:close]))
                    index = close + 1
                elif words[index] == "RECT":
                    path.append(("rect", [int(value) for value in words[index + 2:index + 6]]))
                    index += 7
                elif words[index] in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                elif words[index] == "TAPER":
                    index += 1
                elif words[index] == "VIRTUAL":
                    raise Unparsed("virtual points are not read")
                else:
                    path.append(("via", words[index]))
                    index += 1
            paths.append(path)
        else:
            index += 1
    return connections, paths


def path_shapes(path, layers, vias):
    """Rectangles of one routed path, each as (layer, rect, group), a via's rectangles sharing a group."""
    layer = path[0]
    shapes = []
    segments = []
    point = None
    for kind, value in path[1:]:
        if kind == "point":
            x = point[0] if value[0] == "*" else int(value[0])
            y = point[1] if value[1] == "*" else int(value[1])
            width = layers[layer][1]
            extension = int(value[2]) if len(value) > 2 else width // 2
            if point is not None and (x, y) != point:
                (x1, y1), (x2, y2) = sorted([point, (x, y)])
                if y1 == y2:
                    rect = (x1 - extension, y1 - width // 2, x2 + extension, y1 + width // 2)
                elif x1 == x2:
                    rect = (x1 - width // 2, y1 - extension, x1 + width // 2, y2 + extension)
                else:
                    raise Unparsed(f"diagonal wire on {layer}")
                shapes.append((layer, rect, None))
                segments.append((layer, abs(x2 - x1) + abs(y2 - y1)))
            point = (x, y)
        elif kind == "rect":
            dx1, dy1, dx2, dy2 = value
            shapes.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2), None))
        else:
            if value not in vias:
                raise Unparsed(f"via {value} is not in the technology LEF")
            group = object()
            via_layers = []
            for via_layer, (x1, y1, x2, y2) in vias[value]:
                shapes.append((via_layer, (x1 + point[0], y1 + point[1], x2 + point[0], y2 + point[1]), group))
                if layers[via_layer][0] == "ROUTING":
                    via_layers.append(via_layer)
            layer = via_layers[1] if via_layers[0] == layer else via_layers[0]
    return shapes, segments


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bins(rect):
    for x in range(rect[0] // BIN, rect[2] // BIN + 1):
        for y in range(rect[1] // BIN, rect[3] // BIN + 1):
            yield x, y


def pieces(shapes, terminals):
    """The number of separate pieces of metal that a net's shapes and terminals make."""
    items = [(layer, rect) for layer, rect, _ in shapes] + terminals
    parent = list(range(len(items)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    groups = {}
    for item, (_, _, group) in enumerate(shapes):
        if group is not None:
            parent[root(item)] = root(groups.setdefault(group, item))
    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            if items[first][0] == items[second][0] and touch(items[first][1], items[second][1]):
                parent[root(first)] = root(second)
    return len({root(item) for item in range(len(items))})


def read_report(path):
    """The router's violations as (type, sources, layer). A line of any other form is not read."""
    violations = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    index = 0
    while index < len(lines):
        kind = re.fullmatch(r"violation type: (.+)", lines[index])
        sources = re.fullmatch(r"\s+srcs: (.*)", lines[index + 1]) if index + 1 < len(lines) else None
        box = re.fullmatch(r"\s+bbox = \(.*\) - \(.*\) on Layer (\S+)", lines[index + 2]) \
            if index + 2 < len(lines) else None
        if not (kind and sources and box):
            raise Unparsed(f"line {index + 1}: {lines[index]}")
        violations.append((kind.group(1), sources.group(1).split(), box.group(1)))
        index += 3
    return violations


def name_list(names, most=8):
    names = sorted(names)
    shown = " ".join(names[:most])
    return shown + (f" and {len(names) - most} more" if len(names) > most else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--block", default="u_block")
    parser.add_argument("--table")
    args = parser.parse_args()
    failed = False

    def verdict(name, good, text):
        nonlocal failed
        failed |= not good
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}")

    try:
        scale, components, tracks, nets = read_def(args.def_file)
        layers, vias, macros = {}, {}, {}
        read_lef(args.tech, scale, layers, vias, macros)
        read_lef(args.cells, scale, layers, vias, macros)
        read_lef(args.abstract, scale, layers, vias, macros)
    except (OSError, Unparsed, ValueError, IndexError, KeyError) as error:
        print(f"FAIL inputs: cannot read the top or its LEF ({error})")
        print("top access: FAIL")
        return 1

    # PINS
    if args.block not in components or components[args.block][0] not in macros:
        print(f"FAIL inputs: no block {args.block} with an abstract in the top")
        print("top access: FAIL")
        return 1
    block_master, block_location, block_orient = components[args.block]
    abstract = macros[block_master]
    signal_pins = {name for name, pin in abstract["pins"].items() if pin["use"] == "SIGNAL"}
    pin_nets = {}
    for net, (connections, _) in nets.items():
        for instance, pin in connections:
            if instance == args.block:
                pin_nets.setdefault(pin, []).append(net)
    missing = {pin for pin in signal_pins if len(pin_nets.get(pin, [])) != 1}
    shared, reversed_pins = set(), set()
    for pin in signal_pins - missing:
        connections = nets[pin_nets[pin][0]][0]
        cells = [(instance, name) for instance, name in connections if instance != args.block]
        if len(connections) != 2 or len(cells) != 1 or cells[0][0] not in components \
                or components[cells[0][0]][0] not in macros:
            shared.add(pin)
            continue
        cell_pin = macros[components[cells[0][0]][0]]["pins"].get(cells[0][1], {})
        if {abstract["pins"][pin]["direction"], cell_pin.get("direction")} != {"INPUT", "OUTPUT"}:
            reversed_pins.add(pin)
    checked = sorted(signal_pins - missing - shared - reversed_pins)
    verdict("pins", signal_pins and len(checked) == len(signal_pins),
            f"{len(signal_pins)} signal pins in the abstract, {len(checked)} on a net of their own with one cell "
            "pin of the other direction"
            + (f"; no such net: {name_list(missing | shared)}" if missing or shared else "")
            + (f"; not driven or not read: {name_list(reversed_pins)}" if reversed_pins else ""))
    pin_net = {pin: pin_nets[pin][0] for pin in checked}

    # SHAPES
    owners = collections.defaultdict(list)

    def add_owner(layer, rect, owner):
        for key in bins(rect):
            owners[layer, key].append((rect, owner))

    terminal_nets = {}
    for net, (connections, _) in nets.items():
        for instance, pin in connections:
            terminal_nets[f"{instance}/{pin}"] = net
    wires = {}
    try:
        for layer, rect in abstract["obstructions"]:
            add_owner(layer, place(rect, block_location, block_orient, abstract["size"]), "obstruction of the block")
        for instance, (master, location, orient) in components.items():
            macro = macros[master]
            if instance != args.block:
                for layer, rect in macro["obstructions"]:
                    add_owner(layer, place(rect, location, orient, macro["size"]), f"obstruction of {instance}")
            for pin, entry in macro["pins"].items():
                for layer, rect in entry["shapes"]:
                    add_owner(layer, place(rect, location, orient, macro["size"]), f"{instance}/{pin}")
        # Every net's wires are traced, the nets of other copies in the top among them.
        net_pins = {net: pin for pin, net in pin_net.items()}
        for net, (_, paths) in nets.items():
            shapes, segments = [], []
            for path in paths:
                path_shape, path_segment = path_shapes(path, layers, vias)
                shapes += path_shape
                segments += path_segment
            if net in net_pins:
                wires[net_pins[net]] = (shapes, segments)
            for layer, rect, _ in shapes:
                if layers[layer][0] == "ROUTING":
                    add_owner(layer, rect, f"wire of {net}")
    except (Unparsed, KeyError, IndexError, TypeError, ValueError) as error:
        print(f"FAIL inputs: cannot read the placement or the routing ({error})")
        print("top access: FAIL")
        return 1

    # TRACKS
    # Each pin shape's centre must lie on one of the top's tracks of its layer in the layer's own direction.
    off_track = {}
    for pin in sorted(signal_pins):
        if not abstract["pins"][pin]["shapes"]:
            off_track[pin] = "no shape"
        for layer, rect in abstract["pins"][pin]["shapes"]:
            box = place(rect, block_location, block_orient, abstract["size"])
            axis = {"HORIZONTAL": "Y", "VERTICAL": "X"}.get(layers.get(layer, (None, None, None))[2])
            centre = (box[1] + box[3]) / 2 if axis == "Y" else (box[0] + box[2]) / 2
            distances = [abs(centre - start - min(max(round((centre - start) / step), 0), count - 1) * step)
                         for start, count, step in tracks.get((layer, axis), [])]
            if not distances:
                off_track.setdefault(pin, f"{layer}, no tracks")
            elif min(distances):
                off_track.setdefault(pin, f"{layer}, {min(distances) / scale:.3f} um off")
    verdict("tracks", signal_pins and not off_track,
            f"{len(signal_pins) - len(off_track)} of {len(signal_pins)} signal pins centred on a track of their "
            "layer in its preferred direction"
            + (f"; off track: {', '.join(f'{pin} ({text})' for pin, text in sorted(off_track.items())[:8])}"
               + (f" and {len(off_track) - 8} more" if len(off_track) > 8 else "") if off_track else ""))

    # WIRING
    unrouted, open_pins, off_layers = [], [], []
    rows = []
    total = 0
    for pin in checked:
        shapes, segments = wires[pin]
        terminals = []
        for instance, terminal in nets[pin_net[pin]][0]:
            master, location, orient = components[instance]
            terminals += [(layer, place(rect, location, orient, macros[master]["size"]))
                          for layer, rect in macros[master]["pins"][terminal]["shapes"]]
        length = sum(length for _, length in segments) / scale
        total += length
        count = pieces(shapes, terminals) if shapes else None
        if not segments:
            unrouted.append(pin)
        elif count != 1:
            open_pins.append(f"{pin} ({count} pieces)")
        if any(layer not in ROUTED_LAYERS for layer, _ in segments):
            off_layers.append(pin)
        cell = [instance for instance, _ in nets[pin_net[pin]][0] if instance != args.block][0]
        status = "unrouted" if not segments else "open" if count != 1 else "connected"
        via_count = len({id(group) for _, _, group in shapes if group is not None})
        rows.append(f"{pin}\t{abstract['pins'][pin]['direction'].lower()}\t{abstract['pins'][pin]['shapes'][0][0]}\t"
                    f"{cell}\t{length:.3f}\t{via_count}\t{status}")
    verdict("wiring", len(checked) == len(signal_pins) and not unrouted and not open_pins and not off_layers,
            f"{len(checked) - len(unrouted) - len(open_pins)} of {len(signal_pins)} nets join the block pin and "
            f"the cell pin in one piece of metal, {total:.1f} um of wire on M2 to M7"
            + (f"; no wire: {name_list(unrouted)}" if unrouted else "")
            + (f"; open: {name_list(open_pins)}" if open_pins else "")
            + (f"; wire outside M2 to M7: {name_list(off_layers)}" if off_layers else ""))

    # SHORTS
    shorts = {}
    for pin in checked:
        net = pin_net[pin]
        for layer, rect, _ in wires[pin][0]:
            if layers[layer][0] != "ROUTING":
                continue
            for key in bins(rect):
                for other, owner in owners[layer, key]:
                    if owner == f"wire of {net}" or terminal_nets.get(owner) == net:
                        continue
                    if overlap(rect, other):
                        shorts.setdefault(pin, (layer, owner, other))
    verdict("shorts", checked and not shorts,
            f"{len(shorts)} of {len(checked)} nets overlap metal of another net, a cell's or the block's "
            "obstructions or an unused pin"
            + ("".join(f"; {pin} on {layer} with {owner} at ({other[0] / scale:.3f}, {other[1] / scale:.3f}) "
                       f"- ({other[2] / scale:.3f}, {other[3] / scale:.3f})"
                       for pin, (layer, owner, other) in sorted(shorts.items())[:8])))

    # ROUTER'S REPORT
    try:
        violations = read_report(args.report)
    except (OSError, Unparsed) as error:
        verdict("drc", False, f"cannot read the router's report ({error})")
    else:
        kinds = collections.Counter(f"{kind} on {layer}" for kind, _, layer in violations)
        named = {source.split(":", 1)[1] for _, sources, _ in violations for source in sources
                 if source.startswith("net:")}
        verdict("drc", not violations,
                f"{len(violations)} violations in the router's report"
                + (f" ({', '.join(f'{count} {kind}' for kind, count in kinds.most_common())}), at nets "
                   f"{name_list(named)}" if violations else ""))

    if args.table:
        with open(args.table, "w") as handle:
            handle.write("pin\tdirection\tlayer\tcell\twire_um\tvias\tstatus\n")
            handle.write("\n".join(rows) + "\n")
    print(f"top access: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
