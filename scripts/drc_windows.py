#!/usr/bin/env python3
"""Counts the DRC windows that sign-off's draws have covered, and which windows hold content.

Sign-off checks a die in windows of 10 um, centred on a grid of COLUMNS x ROWS cells of the die
(pitch = die size / count, so a 120.96 um die in 13 columns has centres 9.305 um apart). Each
drawn window is a GDS file in a run's drc folder with the die's outline and the shapes that touch
the window, kept whole. A vertical wire (M3, M5, M7) is in it only if it lies over the window, so
the x extent of those layers places the window's column; horizontal wires (M2, M4, M6) place its
row. The window is the one grid cell whose box, widened by 0.6 um, holds both extents. A file
that fits no cell or more than one, or two files of one run in the same cell, stop the count.
Each window is also known by the exact extents of all its layers, and the two names must agree
one to one over all runs.

With --def, each window is also classed from the final layout: 'content' when its 10 um box
touches a standard cell (fill and taps included) or a regular net's wire or via, else 'other'
(macro area, power straps and empty die only). --macro-def NAME=DEF brings a hardened block's own
cells and wires into the top's windows, through each instance's placement and orientation.
"""
import argparse
import glob
import os
import re

import numpy as np

# ---------------------------------------------------------------------------------------------
# windows of the draws


VERTICAL, HORIZONTAL, OUTLINE = (30, 50, 70), (20, 40, 60), 235
MARGIN = 0.6


def fits(lo, hi, count, size):
    pitch = size / count
    return [i for i in range(count)
            if lo >= (i + 0.5) * pitch - 5 - MARGIN and hi <= (i + 0.5) * pitch + 5 + MARGIN]


def window(path, die, grid):
    """Returns the window's grid cell and its identity (the exact extents of its layers)."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = {}
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            info = layout.get_info(index)
            boxes[(info.layer, info.datatype)] = region.bbox().to_dtype(layout.dbu)
    identity = tuple(sorted((k, round(b.left, 4), round(b.bottom, 4), round(b.right, 4), round(b.top, 4))
                            for k, b in boxes.items() if k[0] != OUTLINE))
    vertical = [b for k, b in boxes.items() if k[0] in VERTICAL]
    horizontal = [b for k, b in boxes.items() if k[0] in HORIZONTAL]
    if not vertical or not horizontal:
        raise SystemExit(f"{path}: no wires to place the window by")
    columns = fits(min(b.left for b in vertical), max(b.right for b in vertical), grid[0], die[0])
    rows = fits(min(b.bottom for b in horizontal), max(b.top for b in horizontal), grid[1], die[1])
    if len(columns) != 1 or len(rows) != 1:
        raise SystemExit(f"{path}: fits columns {columns} and rows {rows}, not one window")
    return (columns[0], rows[0]), identity


# ---------------------------------------------------------------------------------------------
# content of the layout, on a 1 um bitmap

SIZE_RE = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for m in SIZE_RE.finditer(text):
            s = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", m.group(2))
            c = re.search(r"CLASS\s+(\w+)", m.group(2))
            if s:
                sizes[m.group(1)] = (float(s.group(1)), float(s.group(2)), c.group(1) if c else "CORE")
    if not sizes:
        raise SystemExit("no MACRO sizes in the LEF files")
    return sizes


COMP_RE = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
POINT_RE = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path, sizes):
    """Returns die (um), units, blocks [(master, x, y, orient)], a bitmap of content and the
    counts behind it."""
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    d = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    die = ((int(d.group(3)) - int(d.group(1))) / units, (int(d.group(4)) - int(d.group(2))) / units)
    bitmap = np.zeros((int(np.ceil(die[1])) + 1, int(np.ceil(die[0])) + 1), dtype=bool)

    def mark(x0, y0, x1, y1):
        bitmap[int(min(y0, y1) // units):int(max(y0, y1) // units) + 1,
               int(min(x0, x1) // units):int(max(x0, x1) // units) + 1] = True

    comps = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    blocks, cells = [], 0
    for name, master, x, y, orient in COMP_RE.findall(comps):
        if master not in sizes:
            raise SystemExit(f"{path}: no LEF size for {master}")
        w, h, cls = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = int(x), int(y)
        if cls == "BLOCK":
            blocks.append((master, x, y, orient))
        else:
            cells += 1
            mark(x, y, x + w * units - 1, y + h * units - 1)
    if cells == 0:
        raise SystemExit(f"{path}: no standard cells read")

    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    shapes = 0
    for line in nets.splitlines():
        line = line.strip()
        m = re.match(r"^(?:\+\s+ROUTED|NEW)\s+(\S+)\s+(.*)$", line)
        if not m:
            continue
        rest = m.group(2)
        if rest.startswith("+ SHAPE"):
            rest = rest.split(None, 3)[3] if len(rest.split(None, 3)) > 3 else ""
        points, last = [], None
        for px, py in POINT_RE.findall(rest):
            x = last[0] if px == "*" else int(px)
            y = last[1] if py == "*" else int(py)
            last = (x, y)
            points.append(last)
        r = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        if r and points:
            x, y = points[0]
            mark(x + int(r.group(1)), y + int(r.group(2)), x + int(r.group(3)), y + int(r.group(4)))
            shapes += 1
        elif points:
            mark(*points[0], *points[-1])
            shapes += 1
    if shapes == 0:
        raise SystemExit(f"{path}: no routed wires read")
    return die, units, blocks, bitmap, cells, shapes


def place_block(bitmap, inner, x, y, orient, units):
    """ORs a block's bitmap into the parent's at its DEF placement (lower left after orienting)."""
    transforms = {"N": lambda a: a, "S": lambda a: a[::-1, ::-1], "FN": lambda a: a[:, ::-1],
                  "FS": lambda a: a[::-1, :]}
    if orient not in transforms:
        raise SystemExit(f"orientation {orient} of a block is not handled")
    a = transforms[orient](inner)
    x0, y0 = x // units, y // units
    h, w = a.shape
    h, w = min(h, bitmap.shape[0] - y0), min(w, bitmap.shape[1] - x0)
    bitmap[y0:y0 + h, x0:x0 + w] |= a[:h, :w]


def classes(bitmap, die, grid):
    (width, height), (columns, rows) = die, grid
    content = set()
    for i in range(columns):
        for j in range(rows):
            cx, cy = (i + 0.5) * width / columns, (j + 0.5) * height / rows
            x0, x1 = max(0, int(cx - 5)), int(cx + 5) + 1
            y0, y1 = max(0, int(cy - 5)), int(cy + 5) + 1
            if bitmap[y0:y1, x0:x1].any():
                content.add((i, j))
    return content


# ---------------------------------------------------------------------------------------------


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("runs", nargs="+", help="sign-off output folders of DRC runs")
    ap.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    ap.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    ap.add_argument("--def", dest="def_file", help="final DEF of the level, to class the windows")
    ap.add_argument("--lef", nargs="*", default=[], help="LEF files with every master's size")
    ap.add_argument("--macro-def", nargs="*", default=[], help="NAME=DEF of a hardened block")
    ap.add_argument("--map", action="store_true", help="print the windows on the grid, north at the top")
    args = ap.parse_args()
    die, grid = tuple(args.die), tuple(args.grid)
    total = grid[0] * grid[1]

    covered, history, names = set(), [], {}
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            raise SystemExit(f"{run}: no windows")
        drawn = {}
        for path in files:
            cell, identity = window(path, die, grid)
            if cell in drawn:
                raise SystemExit(f"{run}: {os.path.basename(path)} and {drawn[cell]} both fit window {cell}")
            drawn[cell] = os.path.basename(path)
            names.setdefault(identity, set()).add(cell)
        new = set(drawn) - covered
        covered |= set(drawn)
        history.append((run, len(drawn), len(new)))
    cells_named = [c for v in names.values() for c in v]
    if any(len(v) != 1 for v in names.values()) or len(cells_named) != len(set(cells_named)):
        raise SystemExit("the windows' extents and their grid cells do not match one to one")

    content = None
    if args.def_file:
        sizes = lef_sizes(args.lef)
        ddie, units, blocks, bitmap, cells, shapes = read_def(args.def_file, sizes)
        if abs(ddie[0] - die[0]) > 0.01 or abs(ddie[1] - die[1]) > 0.01:
            raise SystemExit(f"{args.def_file}: die {ddie}, not {die}")
        print(f"{args.def_file}: {cells} standard cells, {shapes} wires and vias read")
        inner = {}
        for spec in args.macro_def:
            name, path = spec.split("=", 1)
            _, iunits, _, ibitmap, icells, ishapes = read_def(path, sizes)
            if iunits != units:
                raise SystemExit(f"{path}: units {iunits}, not {units}")
            inner[name] = ibitmap
            print(f"{path}: {icells} standard cells, {ishapes} wires and vias read")
        for master, x, y, orient in blocks:
            if master in inner:
                place_block(bitmap, inner[master], x, y, orient, units)
        content = classes(bitmap, die, grid)

    for run, n, new in history:
        print(f"{run}: {n} windows, {new} new")
    print(f"covered: {len(covered)} of {total} windows, {100.0 * len(covered) / total:.1f}%")
    if content is not None:
        cc = len(covered & content)
        print(f"content windows: {cc} of {len(content)} covered, {len(content) - cc} not drawn")
        other = total - len(content)
        oc = len(covered - content)
        print(f"other windows: {oc} of {other} covered, {other - oc} not drawn")
    if args.map:
        for j in reversed(range(grid[1])):
            row = ""
            for i in range(grid[0]):
                c, k = (i, j) in covered, content is None or (i, j) in content
                row += ("#" if c else "o") if k else ("+" if c else ".")
            print(row)
        print("# content, drawn; o content, not drawn; + other, drawn; . other, not drawn")


if __name__ == "__main__":
    main()
