#!/usr/bin/env python3
"""usage: drc_window_cover.py DIE_X_UM DIE_Y_UM RUN_DIR...

Prints the 10 um windows of the die that each sign-off DRC run drew, from the
clips it leaves in its drc folder, and the windows that no run drew.
"""

import glob
import math
import os
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0


def clip_centre(layout):
    # the clip keeps die-long rails and straps on some layers, so the centre is the
    # median over the layers whose shapes the clip cut in that direction
    top = layout.top_cell()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        box = top.dbbox_per_layer(layer)
        if box.empty():
            continue
        if box.width() < 1.5 * WINDOW_UM:
            xs.append(box.center().x)
        if box.height() < 1.5 * WINDOW_UM:
            ys.append(box.center().y)
    if not xs or not ys:
        return None
    return statistics.median(xs), statistics.median(ys)


def run_windows(drc_dir, columns, rows, pitch_x, pitch_y):
    windows = set()
    for path in sorted(glob.glob(os.path.join(drc_dir, "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        centre = clip_centre(layout)
        if centre is None:
            raise SystemExit(f"{path}: no clipped shapes, the window cannot be placed")
        column = min(columns - 1, int(centre[0] // pitch_x))
        row = min(rows - 1, int(centre[1] // pitch_y))
        windows.add((column, row))
    if not windows:
        raise SystemExit(f"{drc_dir}: no window GDS found")
    return windows


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    die_x, die_y = float(sys.argv[1]), float(sys.argv[2])
    columns = math.ceil(die_x / WINDOW_UM)
    rows = math.ceil(die_y / WINDOW_UM)
    pitch_x = die_x / columns
    pitch_y = die_y / rows
    union = set()
    for run in sys.argv[3:]:
        drc_dir = os.path.join(run, "drc") if os.path.isdir(os.path.join(run, "drc")) else run
        windows = run_windows(drc_dir, columns, rows, pitch_x, pitch_y)
        new = windows - union
        union |= windows
        print(f"{run}: {len(windows)} windows, {len(new)} not drawn before, {len(union)} so far")
    missing = sorted((c, r) for c in range(columns) for r in range(rows) if (c, r) not in union)
    print(f"drawn: {len(union)} of {columns * rows} windows")
    if missing:
        print("not drawn: " + " ".join(f"{c},{r}" for c, r in missing))


if __name__ == "__main__":
    main()
