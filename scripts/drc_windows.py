import argparse
import json
import glob
import math
import os

import klayout.db as db

# The deck runs on windows of an even grid over the die's bounding box, at most 10 um a side. Each window's
# clip carries the whole die's boundary, whole cells and a few long shapes from outside, so a window is told by
# the median of its shapes' centres.
parser = argparse.ArgumentParser()
parser.add_argument("--window", type=float, default=10.0, help="largest window side in um")
parser.add_argument("--json", help="also write each folder's windows and the L's windows to this file")
parser.add_argument("folders", nargs="+")
args = parser.parse_args()

covered = {}
drawn_by_folder = {}
die = None
for folder in args.folders:
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not clips:
        raise SystemExit(f"no windows in {folder}")
    drawn = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        outline = db.Region(top.begin_shapes_rec(layout.layer(235, 0)))
        boundary = outline.bbox().to_dtype(layout.dbu)
        if die is None:
            die = boundary
            die_outline = db.Region(list(outline.each()))
            die_dbu = layout.dbu
        elif die != boundary:
            raise SystemExit(f"{clip}: die {boundary} differs from {die}")
        xs = []
        ys = []
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == 235:
                continue
            for shape in db.Region(top.begin_shapes_rec(index)).each():
                centre = shape.bbox().center()
                xs.append(centre.x * layout.dbu)
                ys.append(centre.y * layout.dbu)
        if not xs:
            raise SystemExit(f"{clip}: no shape")
        xs.sort()
        ys.sort()
        middle = db.DPoint(xs[len(xs) // 2], ys[len(ys) // 2])
        columns = math.ceil(die.width() / args.window - 1e-9)
        rows = math.ceil(die.height() / args.window - 1e-9)
        column = math.floor(middle.x / (die.width() / columns))
        row = math.floor(middle.y / (die.height() / rows))
        drawn.add((column, row))
        covered.setdefault((column, row), []).append(folder)
    if len(drawn) != len(clips):
        raise SystemExit(f"{folder}: {len(clips)} windows fall on {len(drawn)} grid places")
    drawn_by_folder[folder] = sorted(drawn)
    print(f"{folder}: {len(clips)} windows")

# A window belongs to the L unless it lies wholly in the notch.
width = die.width() / columns
height = die.height() / rows
windows_of_l = set()
for column in range(columns):
    for row in range(rows):
        window = db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
        if not (die_outline & db.Region(window.to_itype(die_dbu))).is_empty():
            windows_of_l.add((column, row))
outside = set(covered) - windows_of_l
if outside:
    raise SystemExit(f"windows outside the L: {sorted(outside)}")
print(f"windows drawn together: {len(covered)} of the L's {len(windows_of_l)} ({100 * len(covered) / len(windows_of_l):.0f}%), "
      f"{columns * rows} in the bounding box")
for (column, row), folders in sorted(covered.items()):
    if len(folders) > 1:
        print(f"window ({column}, {row}) drawn {len(folders)} times")
if args.json:
    with open(args.json, "w") as channel:
        json.dump({"l": sorted(windows_of_l), "drawn": drawn_by_folder}, channel)
