"""Cut the obstructions of an abstract back from its bounding box to the die's outline and away from its pins."""
import argparse
import re
import sys


def read_outline(def_path):
    """The die's corners in microns, from the DEF's DIEAREA."""
    units = None
    with open(def_path) as design:
        for line in design:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA (.*);", line)
            if found:
                points = [int(value) for value in re.findall(r"-?\d+", found.group(1))]
                if units is None:
                    sys.exit("abstract_outline: DIEAREA before UNITS in %s" % def_path)
                corners = [(points[i] / units, points[i + 1] / units) for i in range(0, len(points), 2)]
                if len(corners) == 2:
                    (x0, y0), (x1, y1) = corners
                    corners = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                return corners
    sys.exit("abstract_outline: no DIEAREA in %s" % def_path)


def bands_to_rectangles(bands):
    """Rectangles from horizontal bands of spans, each band merged with the one below when their spans match."""
    merged = []
    for bottom, top, spans in bands:
        if merged and merged[-1][1] == bottom and merged[-1][2] == spans:
            merged[-1][1] = top
        elif spans:
            merged.append([bottom, top, spans])
    return [(left, bottom, right, top) for bottom, top, spans in merged for left, right in spans]


def outline_bands(corners, levels):
    """The spans of the rectilinear outline in each band between consecutive levels."""
    edges = [(corners[i], corners[(i + 1) % len(corners)]) for i in range(len(corners))]
    vertical = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0]]
    bands = []
    for bottom, top in zip(levels, levels[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in vertical if low < middle < high)
        bands.append((bottom, top, list(zip(crossings[0::2], crossings[1::2]))))
    return bands


def subtract(spans, cuts):
    for cut_left, cut_right in cuts:
        kept = []
        for left, right in spans:
            if cut_right <= left or cut_left >= right:
                kept.append((left, right))
                continue
            if left < cut_left:
                kept.append((left, cut_left))
            if cut_right < right:
                kept.append((cut_right, right))
        spans = kept
    return spans


def obstruction(corners, keepouts):
    """The outline less the keepouts, as rectangles."""
    levels = sorted({y for _, y in corners} | {y for box in keepouts for y in (box[1], box[3])})
    levels = [y for y in levels if min(y for _, y in corners) <= y <= max(y for _, y in corners)]
    bands = []
    for bottom, top, spans in outline_bands(corners, levels):
        cuts = sorted((box[0], box[2]) for box in keepouts if box[1] < top and box[3] > bottom)
        bands.append((bottom, top, subtract(spans, cuts)))
    return bands_to_rectangles(bands)


def read_clearances(tech_path):
    """Each routing layer in order from the bottom, with the larger of its pitch and its widest spacing."""
    clearances = {}
    with open(tech_path) as tech:
        text = tech.read()
    for layer, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        if not re.search(r"^\s*TYPE ROUTING", body, re.M):
            continue
        values = [float(value) for value in re.findall(r"^\s*PITCH ([\d.]+)", body, re.M)]
        values += [float(value) for value in re.findall(r"^\s*SPACING ([\d.]+)", body, re.M)]
        for table in re.findall(r"SPACINGTABLE(.*?);", body, re.S):
            for row in re.findall(r"WIDTH [\d.]+((?:[ \t]+[\d.]+)+)", table):
                values += [float(value) for value in row.split()]
        clearances[layer] = max(values)
    return clearances


def read_pin_shapes(text):
    """Each pin shape of the abstract as its layer and rectangle."""
    shapes = []
    for body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        layer = None
        for line in body[1].splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
    return shapes


def microns(value):
    return ("%.4f" % value).rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    corners = read_outline(args.def_path)
    clearances = read_clearances(args.tech)
    order = list(clearances)
    with open(args.lef) as abstract:
        text = abstract.read()

    start = re.search(r"\n\s*OBS\s*\n", text)
    if not start:
        sys.exit("abstract_outline: no OBS in %s" % args.lef)
    end = text.index("\n  END", start.end())
    layers = re.findall(r"LAYER (\S+) ;", text[start.end():end])
    if not layers:
        sys.exit("abstract_outline: no obstruction layers in %s" % args.lef)

    # Each pin keeps its layer and the layer above free to the widest spacing of that layer, at least a track
    # pitch, so that the top's router reaches it from outside the L. Under the obstruction, or with the layer
    # above closed over a pin on the notch wall, the pin has no access point.
    shapes = read_pin_shapes(text[:start.start()])
    lines = []
    summary = []
    for layer in layers:
        keepouts = []
        for shape_layer, (x1, y1, x2, y2) in shapes:
            if shape_layer not in order:
                sys.exit("abstract_outline: the pin layer %s is no routing layer" % shape_layer)
            below = order.index(layer) - 1 if layer in order else -1
            if shape_layer == layer or (below >= 0 and shape_layer == order[below]):
                margin = clearances[layer]
                keepouts.append((x1 - margin, y1 - margin, x2 + margin, y2 + margin))
        boxes = obstruction(corners, keepouts)
        lines.append("    LAYER %s ;" % layer)
        lines += ["      RECT %s ;" % " ".join(microns(value) for value in box) for box in boxes]
        summary.append("%s %d" % (layer, len(boxes)))
    text = text[:start.end()] + "\n".join(lines) + text[end:]
    with open(args.out, "w") as out:
        out.write(text)
    print("abstract_outline: rectangles a layer: %s" % ", ".join(summary))


if __name__ == "__main__":
    main()
