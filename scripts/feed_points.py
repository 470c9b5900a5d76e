#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
from pathlib import Path

LAYER = "M9"
NETS = ("VDD", "VSS")


class FeedError(Exception):
    pass


# DEF READING
def special_nets(text):
    match = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not match:
        raise FeedError("the DEF has no SPECIALNETS section")
    for statement in match[1].split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) > 1 and words[0] == "-":
            yield words[1], words[2:]


def routed_parts(words):
    part = None
    for index, word in enumerate(words):
        start = word == "NEW" or (word in ("ROUTED", "FIXED", "COVER", "SHIELD") and words[index - 1] == "+")
        if start:
            if part:
                yield part
            part = []
        elif part is not None:
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("RECT", "POLYGON", "VIA", "USE", "SOURCE"):
                yield part
                part = None
            else:
                part.append(word)
    if part:
        yield part


def points_of(words):
    points, index = [], 0
    while index < len(words):
        if words[index] != "(":
            index += 1
            continue
        end = words.index(")", index)
        values = words[index + 1:end]
        x = points[-1][0] if values[0] == "*" else int(values[0])
        y = points[-1][1] if values[1] == "*" else int(values[1])
        points.append((x, y))
        index = end + 1
    return points


def boxes_on_layer(words, layer):
    boxes = []
    for part in routed_parts(words):
        if len(part) < 2 or part[0] != layer:
            continue
        half = int(part[1]) // 2
        points = points_of(part[2:])
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2:
                boxes.append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
            elif y1 == y2:
                boxes.append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
            else:
                raise FeedError(f"a diagonal {layer} wire from {(x1, y1)} to {(x2, y2)}")
    for index, word in enumerate(words):
        if word == "RECT" and words[index + 1] == layer:
            (x1, y1), (x2, y2) = points_of(words[index + 2:index + 10])
            boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return boxes


def read_straps(path, nets, layer):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise FeedError(f"{path} states no distance units")
    units = int(units[1])
    found = {net: [] for net in nets}
    for name, words in special_nets(text):
        if name in found:
            found[name] += boxes_on_layer(words, layer)
    for net, boxes in found.items():
        if not boxes:
            raise FeedError(f"{net} has no {layer} strap in {path}")
    return units, found


# LANDING
def landing_rows(pitch, offset, top):
    rows, y = [], offset
    while y <= top:
        rows.append(y)
        y += pitch
    return rows


def land(boxes, rows, units, net):
    points = []
    for left, bottom, right, top in sorted(boxes):
        width = right - left
        if width > top - bottom:
            raise FeedError(f"{net} has a {LAYER} wire that runs across the straps at y = {bottom / units:g} um")
        x = (left + right) / 2
        for row in rows:
            y = row * units
            if y < bottom or y > top:
                continue

            # Sign-off feeds a square as wide as the strap around each point, so a row that crosses less than
            # half a width from the strap's end is refused rather than moved.
            if y - width / 2 < bottom or y + width / 2 > top:
                raise FeedError(f"{net}: the landing at ({x / units:g}, {row:g}) um falls off the end of its "
                                f"{LAYER} strap ({bottom / units:g} to {top / units:g} um)")
            points.append((x / units, row))
    if not points:
        raise FeedError(f"no landing row crosses a {LAYER} strap of {net}")
    return points


def write_points(path, command, layer, points):
    lines = [f"# Written by scripts/feed_points.py: {command}", "", "[power]"]
    for net, net_points in points.items():
        lines.append(f"sources.{net} = [")
        lines += [f'    ["{layer}", {x:.3f}, {y:.3f}],' for x, y in net_points]
        lines.append("]")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Feed points where the modem's grid lands on the block's M9 straps.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", default="signoff/feed_points.toml")
    parser.add_argument("--pitch", type=float, default=50.0, help="pitch of each rail's landing rows, in um")
    parser.add_argument("--offset", type=float, default=25.0, help="y of the first VDD row above the die's origin, in um")
    args = parser.parse_args()
    command = shlex.join(["python3", "scripts/feed_points.py", *sys.argv[1:]])

    try:
        units, straps = read_straps(args.def_file, NETS, LAYER)
        top = max(box[3] for boxes in straps.values() for box in boxes) / units

        # VDD and VSS rows of the modem's grid alternate, so the VSS rows lie half a pitch above the VDD rows.
        shifts = {"VDD": 0.0, "VSS": args.pitch / 2}
        points = {net: land(straps[net], landing_rows(args.pitch, args.offset + shifts[net], top), units, net)
                  for net in NETS}
    except FeedError as error:
        print(f"feed_points: {error}", file=sys.stderr)
        return 1

    write_points(args.out, command, LAYER, points)
    for net, net_points in points.items():
        print(f"{net}: {len(straps[net])} straps, {len(net_points)} feed points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
