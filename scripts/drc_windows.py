import argparse
import glob
import json
import math
import multiprocessing
import os

import klayout.db as db

# The deck runs on windows of an even grid over the die's bounding box, at most 10 um a side. Each window's
# clip carries the whole die's boundary, the supply straps across it, the cells and wires within about 0.6 um
# of the window, and at times one stray cell from elsewhere. A window is told by the grid place that the most
# short shapes lie within 0.7 um of, which over an SRAM, where a window holds few shapes of its own, need not
# be the place that holds most shape centres. A clip is left unplaced, and counts for no window, where two
# places tie, where more than two cells' worth of short shapes lie away from the place, or where the place is
# taken by another clip of the same draw.
parser = argparse.ArgumentParser()
parser.add_argument("--window", type=float, default=10.0, help="largest window side in um")
parser.add_argument("--json", help="also write each folder's windows and the L's windows to this file")
parser.add_argument("--longest", type=float, default=2.0, help="longest shape that places a window, in um")
parser.add_argument("--halo", type=float, default=0.7, help="farthest that a clip's cells lie from its window, in um")
parser.add_argument("--stray", type=int, default=64, help="most short shapes that may lie away from the window")
parser.add_argument("--require-all", action="store_true", help="fail unless every window of the L is placed")
parser.add_argument("--jobs", type=int, default=1, help="clips read side by side")
parser.add_argument("folders", nargs="+")
args = parser.parse_args()


def die_of(layout):
    outline = db.Region(layout.top_cell().begin_shapes_rec(layout.layer(235, 0)))
    return outline, outline.bbox().to_dtype(layout.dbu)


def read_clip(clip):
    """The clip's die box, its count of short shapes, and how many lie near each grid place."""
    layout = db.Layout()
    layout.read(clip)
    top = layout.top_cell()
    die = die_of(layout)[1]
    columns = math.ceil(die.width() / args.window - 1e-9)
    rows = math.ceil(die.height() / args.window - 1e-9)
    width = die.width() / columns
    height = die.height() / rows
    near = {}
    shapes = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == 235:
            continue
        for shape in db.Region(top.begin_shapes_rec(index)).each():
            box = shape.bbox().to_dtype(layout.dbu)
            if max(box.width(), box.height()) > args.longest:
                continue
            shapes += 1
            for column in range(max(0, math.floor((box.left - args.halo) / width)),
                                min(columns - 1, math.ceil((box.right + args.halo) / width) - 1) + 1):
                for row in range(max(0, math.floor((box.bottom - args.halo) / height)),
                                 min(rows - 1, math.ceil((box.top + args.halo) / height) - 1) + 1):
                    near[(column, row)] = near.get((column, row), 0) + 1
    return clip, (die.left, die.bottom, die.right, die.top), shapes, near


# CLIPS
work = []
for folder in args.folders:
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not clips:
        raise SystemExit(f"no windows in {folder}")
    work.extend(clips)
with multiprocessing.Pool(args.jobs) as pool:
    read = {clip: result for clip, *result in pool.map(read_clip, work)}

first = db.Layout()
first.read(work[0])
die_outline, die = die_of(first)
die_dbu = first.dbu
columns = math.ceil(die.width() / args.window - 1e-9)
rows = math.ceil(die.height() / args.window - 1e-9)
width = die.width() / columns
height = die.height() / rows

# PLACES
covered = {}
drawn_by_folder = {}
unplaced_clips = 0
for folder in args.folders:
    drawn = set()
    unplaced = []
    for clip in sorted(glob.glob(os.path.join(folder, "window*.gds"))):
        box, shapes, near = read[clip]
        if box != (die.left, die.bottom, die.right, die.top):
            raise SystemExit(f"{clip}: die {box} differs from {die}")
        if not shapes:
            raise SystemExit(f"{clip}: no shape")
        ranked = sorted(near.items(), key=lambda item: -item[1])
        (column, row), count = ranked[0]
        if len(ranked) > 1 and ranked[1][1] == count:
            unplaced.append(f"{os.path.basename(clip)} ({shapes} short shapes, as near to ({column}, {row}) as to {ranked[1][0]})")
            continue
        if shapes - count > args.stray:
            unplaced.append(f"{os.path.basename(clip)} ({shapes} short shapes, {shapes - count} away from ({column}, {row}))")
            continue
        if (column, row) in drawn:
            unplaced.append(f"{os.path.basename(clip)} ({shapes} short shapes, at ({column}, {row}) with another clip)")
            continue
        drawn.add((column, row))
        covered.setdefault((column, row), []).append(folder)
    drawn_by_folder[folder] = sorted(drawn)
    unplaced_clips += len(unplaced)
    print(f"{folder}: {len(drawn) + len(unplaced)} windows, {len(unplaced)} unplaced" + (": " + ", ".join(unplaced) if unplaced else ""))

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
if args.require_all and missing:
    print(f"FAIL: {len(missing)} windows of the L are not covered")
    raise SystemExit(1)
