"""Which windows of the die the sign-off DRC runs judged.

The die is cut into windows of about 10 um, as many columns and rows as 10 um
steps cover it. Each run folder holds drc/windowN.gds, the clip that the deck
ran on, and a window is named by the column and row of that clip's centre.
Usage: drc_windows.py DIE_WIDTH_UM DIE_HEIGHT_UM RUN_FOLDER...
"""
import glob
import math
import os
import statistics
import sys

import klayout.db as db


def judged(folder, step_x, step_y):
    windows = set()
    clips = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not clips:
        sys.exit(f"{folder}: no drc/window*.gds")
    for path in clips:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        # The clip keeps whole shapes that touch the window, so rails and
        # straps run far past it. The layers whose extent stays within
        # 1.5 windows centre on it.
        xs, ys = [], []
        for index in layout.layer_indexes():
            extent = top.dbbox_per_layer(index)
            if extent.empty() or extent.width() > 1.5 * step_x or extent.height() > 1.5 * step_y:
                continue
            xs.append(extent.center().x)
            ys.append(extent.center().y)
        if not xs:
            sys.exit(f"{path}: no layer stays within the window")
        windows.add((int(statistics.median(xs) // step_x), int(statistics.median(ys) // step_y)))
    return windows


def main():
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = math.ceil(width / 10), math.ceil(height / 10)
    step_x, step_y = width / columns, height / rows
    seen = set()
    for folder in sys.argv[3:]:
        windows = judged(folder, step_x, step_y)
        new = windows - seen
        seen |= windows
        print(f"{folder}: {len(windows)} windows, {len(new)} new, {len(seen)} of {columns * rows} so far")
    missing = sorted((column, row) for column in range(columns) for row in range(rows)
                     if (column, row) not in seen)
    print(f"judged {len(seen)} of {columns * rows} windows, {len(missing)} not yet")
    for column, row in missing:
        print(f"not judged: column {column}, row {row} "
              f"(x {column * step_x:.1f} to {(column + 1) * step_x:.1f} um, y {row * step_y:.1f} to {(row + 1) * step_y:.1f} um)")


if __name__ == "__main__":
    main()
