#!/usr/bin/env python3
import argparse
import glob
import os

import klayout.db as db


# A window's GDS holds the die's outline and shapes clipped to the window and
# its margin on most layers. The window is named by the centre of the box
# around the layers whose shapes span under 15 um both ways.
def window(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    limit = 15.0 / layout.dbu
    box = None
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty() or region.bbox().width() > limit or region.bbox().height() > limit:
            continue
        box = region.bbox() if box is None else box + region.bbox()
    if box is None or box.empty():
        raise SystemExit(f"{path}: no window found")
    center = box.center()
    return (round(center.x * layout.dbu), round(center.y * layout.dbu))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of DRC runs")
    parser.add_argument("--windows", type=int, required=True, help="windows of the die")
    parser.add_argument("--map", nargs=4, type=float, metavar=("WIDTH", "HEIGHT", "COLUMNS", "ROWS"),
                        help="print the covered windows on a grid of the die, north at the top")
    args = parser.parse_args()
    covered = set()
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            raise SystemExit(f"{run}: no windows")
        drawn = {window(path) for path in files}
        covered |= drawn
        print(f"{run}: {len(drawn)} windows, {len(covered)} of {args.windows} covered so far")
    print(f"covered: {len(covered)} of {args.windows} windows, {100.0 * len(covered) / args.windows:.1f}%")
    if args.map:
        width, height, columns, rows = args.map
        columns, rows = int(columns), int(rows)
        grid = [["."] * columns for _ in range(rows)]
        for x, y in covered:
            grid[min(rows - 1, int(y * rows / height))][min(columns - 1, int(x * columns / width))] = "#"
        for row in reversed(grid):
            print("".join(row))


if __name__ == "__main__":
    main()
