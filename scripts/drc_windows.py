import argparse
import json
import glob
import math
import os

import klayout.db as db

# The deck runs on windows of an even grid over the die's bounding box, at most 10 um a side. Each window's
# clip carries the whole die's boundary, the supply straps across it, whole cells and some wires from around
# it. A window is told by the grid place that holds the centres of most of its short shapes. Where no place
# holds half of them, as over an SRAM, where the clip's few shapes lie mostly in the places around it, or where
# the place is taken by a larger clip of the same draw, the clip is left unplaced and counts for no window.
parser = argparse.ArgumentParser()
parser.add_argument("--window", type=float, default=10.0, help="largest window side in um")
parser.add_argument("--json", help="also write each folder's windows and the L's windows to this file")
parser.add_argument("--longest", type=float, default=2.0, help="longest shape that places a window, in um")
parser.add_argument("folders", nargs="+")
args = parser.parse_args()

covered = {}
drawn_by_folder = {}
unplaced_clips = 0
die = None
for folder in args.folders:
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not clips:
        raise SystemExit(f"no windows in {folder}")
    drawn = set()
    unplaced = []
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
        columns = math.ceil(die.width() / args.window - 1e-9)
        rows = math.ceil(die.height() / args.window - 1e-9)
        width = die.width() / columns
        height = die.height() / rows
        centred = {}
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == 235:
                continue
            for shape in db.Region(top.begin_shapes_rec(index)).each():
                box = shape.bbox().to_dtype(layout.dbu)
                if max(box.width(), box.height()) > args.longest:
                    continue
                place = (min(columns - 1, math.floor(box.center().x / width)),
                         min(rows - 1, math.floor(box.center().y / height)))
                centred[place] = centred.get(place, 0) + 1
        shapes = sum(centred.values())
        if not shapes:
            raise SystemExit(f"{clip}: no shape")
        column, row = max(centred, key=lambda place: (centred[place], place))
        if 2 * centred[(column, row)] < shapes:
            unplaced.append(f"{os.path.basename(clip)} ({shapes} short shapes, at most {centred[(column, row)]} in one place)")
            continue
        if (column, row) in drawn:
            unplaced.append(f"{os.path.basename(clip)} ({shapes} short shapes, in ({column}, {row}) with another clip)")
            continue
        drawn.add((column, row))
        covered.setdefault((column, row), []).append(folder)
    drawn_by_folder[folder] = sorted(drawn)
    unplaced_clips += len(unplaced)
    print(f"{folder}: {len(clips)} windows, {len(unplaced)} unplaced" + (": " + ", ".join(unplaced) if unplaced else ""))

# A window belongs to the L unless it lies wholly in the notch.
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
      f"{columns * rows} in the bounding box; {unplaced_clips} clips unplaced")
missing = sorted(windows_of_l - set(covered))
print(f"windows of the L not drawn or unplaced: {len(missing)}" + (f": {missing}" if missing else ""))
for (column, row), folders in sorted(covered.items()):
    if len(folders) > 1:
        print(f"window ({column}, {row}) drawn {len(folders)} times")
if args.json:
    with open(args.json, "w") as channel:
        json.dump({"l": sorted(windows_of_l), "drawn": drawn_by_folder}, channel)
