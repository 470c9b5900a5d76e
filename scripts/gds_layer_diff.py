#!/usr/bin/env python3
"""Compare two GDS files layer by layer on the flattened top cell, and name the layers that differ."""
import argparse
import os
import re
import sys

import klayout.db as db

TOP = "cli_rsrp"


def layer_names(path):
    """'layer/datatype' to name, from the kit's KLayout layer properties."""
    names = {}
    if path and os.path.exists(path):
        text = open(path).read()
        for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@\d+</source>", text):
            names[source] = " ".join(name.split()[3:]) or name
    return names


def flat_layers(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"gds_layer_diff: {path} has no cell {TOP}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        layers[f"{info.layer}/{info.datatype}"] = region
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--names", help="the kit's .lyp, for layer names")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    names = layer_names(args.names)
    first = flat_layers(args.first)
    second = flat_layers(args.second)
    changed = []
    for key in sorted(set(first) | set(second), key=lambda k: tuple(int(part) for part in k.split("/"))):
        a = first.get(key, db.Region())
        b = second.get(key, db.Region())
        difference = a ^ b
        area = difference.area() / 1e6
        state = "differs" if not difference.is_empty() else "same"
        print(f"{key:8} {names.get(key, ''):18} {a.count():9d} {b.count():9d} {state:8} {area:.4f} um2 "
              f"{difference.count()} polygons")
        if state == "differs":
            changed.append(f"{key} {names.get(key, '')}".strip())
    print(f"layers that differ: {len(changed)}: {', '.join(changed) if changed else 'none'}")


if __name__ == "__main__":
    main()
