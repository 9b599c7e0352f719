#!/usr/bin/env python3
"""usage: eco_windows.py DIE_X_UM DIE_Y_UM START_DEF ECO_DEF [RUN_DIR...]

Prints the 10 um windows of the die (the grid of drc_window_cover.py) that
hold a cell which the ECO added, removed, resized or moved, comparing the
components of the two DEFs, and for each sign-off run folder given, which of
those windows its DRC drew. Fill and tap cells are left out, since the ECO
places fill again everywhere. Wires that the router moved outside these
windows are not counted.
"""

import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_window_cover import WINDOW_UM, run_windows  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(path):
    """name -> (master, x, y) in database units, and the units per um"""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise SystemExit(f"{path}: no units or no COMPONENTS section")
    cells = {}
    for entry in section.group(1).split(";"):
        if not entry.strip():
            continue
        match = COMPONENT.match(entry)
        if not match:
            raise SystemExit(f"{path}: component not read: {entry.strip()[:80]}")
        name, master, x, y = match.groups()
        if not FILL.match(master):
            cells[name] = (master, int(x), int(y))
    return cells, int(units.group(1))


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    die_x, die_y = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = math.ceil(die_x / WINDOW_UM), math.ceil(die_y / WINDOW_UM)
    pitch_x, pitch_y = die_x / columns, die_y / rows
    start, units = components(sys.argv[3])
    eco, eco_units = components(sys.argv[4])
    if units != eco_units:
        raise SystemExit("the two DEFs have different units")
    changed = {}
    for name in sorted(set(start) | set(eco)):
        if start.get(name) == eco.get(name):
            continue
        for place in (start.get(name), eco.get(name)):
            if place is not None:
                window = (min(columns - 1, int(place[1] / units // pitch_x)),
                          min(rows - 1, int(place[2] / units // pitch_y)))
                changed[window] = changed.get(window, 0) + 1
    if not changed:
        raise SystemExit("no cell differs between the two DEFs")
    print(f"changed cells lie in {len(changed)} windows: "
          + " ".join(f"{c},{r}({n})" for (c, r), n in sorted(changed.items())))
    union = set()
    for run in sys.argv[5:]:
        drc_dir = os.path.join(run, "drc") if os.path.isdir(os.path.join(run, "drc")) else run
        drawn = run_windows(drc_dir, columns, rows, pitch_x, pitch_y) & set(changed)
        union |= drawn
        print(f"{run}: draws {len(drawn)} of them: " + " ".join(f"{c},{r}" for c, r in sorted(drawn)))
    if sys.argv[5:]:
        missing = sorted(set(changed) - union)
        print(f"drawn: {len(union)} of {len(changed)}; not drawn: " + " ".join(f"{c},{r}" for c, r in missing))


if __name__ == "__main__":
    main()
