#!/usr/bin/env python3
"""Which of a fix's nets lie in DRC windows that sign-off's draws checked.

Sign-off's drc check on a large die runs the deck on a sample of 10 um
windows, and --seed draws another sample. Each draw leaves the windows it
cut in its drc folder. This reads those windows' extents, maps them onto the
die's grid, and lists for each changed net the grid windows that its wires
and vias cross, with the draws that checked each. It exits 1 while any such
window is unchecked.
"""

import argparse
import glob
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_map import routing  # noqa: E402

WINDOW_UM = 10.0


def die(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x0, y0, x1, y1 = (int(value) / units for value in box.groups())
    return units, x1 - x0, y1 - y0


def checked_windows(folder, columns, rows, width, height):
    """Grid windows of one draw, from the median centre of each window's layers.

    A window holds every shape that crosses it, so a layer's extent can reach
    far beyond it, but most layers' extents centre on it."""
    import klayout.db as db

    found = set()
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        xs, ys = [], []
        for layer in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(layer))
            if region.count() < 100:
                continue
            extent = region.bbox()
            xs.append((extent.left + extent.right) / 2 * layout.dbu)
            ys.append((extent.bottom + extent.top) / 2 * layout.dbu)
        if not xs:
            sys.exit(f"drc windows: FAIL: no extent in {path}")
        x, y = sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2]
        found.add((min(columns - 1, int(x / (width / columns))), min(rows - 1, int(y / (height / rows)))))
    return found, len(files)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--nets", required=True, help="file with the changed nets, one a line")
    parser.add_argument("--draws", nargs="+", required=True, help="sign-off output folders with a drc folder")
    args = parser.parse_args()

    units, width, height = die(args.def_file)
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    column_um, row_um = width / columns, height / rows

    draws = {}
    for folder in args.draws:
        windows, count = checked_windows(folder, columns, rows, width, height)
        if count == 0:
            sys.exit(f"drc windows: FAIL: no windows in {folder}/drc")
        draws[os.path.basename(folder.rstrip("/"))] = windows
        print(f"{os.path.basename(folder.rstrip('/'))}: {len(windows)} windows of {columns * rows}")

    names = [name for name in open(args.nets).read().split() if name]
    unchecked = 0
    for name in names:
        segments, vias = routing(args.def_file, {name})
        boxes = [(min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)) for _, ax, ay, bx, by in segments]
        boxes += [(x, y, x, y) for x, y in vias]
        windows = set()
        for left, bottom, right, top in boxes:
            for column in range(int(left / units / column_um), int(right / units / column_um) + 1):
                for row in range(int(bottom / units / row_um), int(top / units / row_um) + 1):
                    windows.add((column, row))
        if not windows:
            print(f"{name}: no wires")
            continue
        parts = []
        for window in sorted(windows):
            by = [draw for draw, checked in draws.items() if window in checked]
            unchecked += not by
            parts.append(f"({window[0]},{window[1]}) {'+'.join(by) if by else 'unchecked'}")
        print(f"{name}: {len(windows)} windows: " + ", ".join(parts))
    print(f"drc windows: {'PASS' if not unchecked else 'FAIL'}: {unchecked} windows of the changed nets unchecked")
    return 1 if unchecked else 0


if __name__ == "__main__":
    sys.exit(main())
