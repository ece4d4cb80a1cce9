#!/usr/bin/env python3
"""Counts the DRC windows that sign-off's draws have covered, and which windows hold content.

Sign-off checks a die in windows of 10 um, centred on a grid of COLUMNS x ROWS cells of the die
(pitch = die size / count, so a 120.96 um die in 13 columns has centres 9.305 um apart). Each
drawn window is a GDS file in a run's drc folder with the die's outline and the shapes that touch
the window, kept whole. A vertical wire (M3, M5) is in it only if it lies over the window, so
the x extent of those layers places the window's column; horizontal wires (M2, M4, M6) place its
row. A window without them, over a black box, is placed by the power grid's vias and straps and
then by the cells. Each layer whose shapes span at most 12 um along an axis leaves the grid cells
whose box, widened by the layer's slack, holds its extent. Where that leaves more than one cell,
cells taken by other windows of the same run, or named for the same window in another run, are
struck out. A window still left with more than one is listed and counted as covering none of
them, and so are two windows of one run that fit the same cell. A window that fits no cell stops
the count. Each window is also known by the exact extents of all its layers; the count of
distinct windows by those needs no placing. Where the two names do not agree one to one over the
runs, the cells concerned are listed as doubtful and counted as not drawn.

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


# Layers in the order in which they place a window, each with the slack by which its shapes may
# pass the window's 10 um box: signal wires, the power grid's vias V7 and V8, its M7 and M8
# straps (kept whole where they touch), then the rest, cells, which come with a halo of about
# 1.6 um. Only a layer whose shapes span at most 12 um along the axis says anything; each narrows
# the candidates unless it would leave none.
VERTICAL = [((30, 50), 0.8), ((75, 85), 0.8), ((70,), 1.2), (None, 1.8)]
HORIZONTAL = [((20, 40, 60), 0.8), ((75, 85), 0.8), ((80,), 1.2), (None, 1.8)]
OUTLINE, SKIP = 235, (31, 90, 235)
SPAN = 12.0


def fits(lo, hi, count, size, margin):
    pitch = size / count
    return [i for i in range(count)
            if lo >= (i + 0.5) * pitch - 5 - margin and hi <= (i + 0.5) * pitch + 5 + margin]


def place(boxes, tiers, axis, count, size):
    listed = {layer for layers, _ in tiers if layers for layer in layers}
    candidates, told = set(range(count)), False
    for layers, margin in tiers:
        for (layer, _), box in sorted(boxes.items()):
            if layer in SKIP or (layers is not None and layer not in layers) or \
                    (layers is None and layer in listed):
                continue
            lo, hi = (box.left, box.right) if axis == 0 else (box.bottom, box.top)
            if hi - lo > SPAN:
                continue
            narrowed = candidates & set(fits(lo, hi, count, size, margin))
            if narrowed:
                candidates, told = narrowed, True
        if told and len(candidates) == 1:
            break
    return candidates if told else set()


def window(path, die, grid):
    """Returns the grid cells that the window may be, and its identity (the exact extents of its
    layers)."""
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
    columns = place(boxes, VERTICAL, 0, grid[0], die[0])
    rows = place(boxes, HORIZONTAL, 1, grid[1], die[1])
    if not columns or not rows:
        raise SystemExit(f"{path}: fits columns {sorted(columns)} and rows {sorted(rows)}, no window")
    return {(c, r) for c in columns for r in rows}, identity


def resolve(runs_windows, known):
    """Settles windows that fit more than one cell: a cell taken by another window of the same
    run, or named for the same identity in another run, is struck out, until each has one."""
    changed = True
    while changed:
        changed = False
        for files in runs_windows:
            taken = {next(iter(c)) for _, c, _ in files if len(c) == 1}
            for entry in files:
                name, cells, identity = entry
                if len(cells) == 1:
                    continue
                left = (cells & known[identity]) if known.get(identity) else cells - taken
                if len(left) < len(cells) and left:
                    cells.intersection_update(left)
                    changed = True
                if len(cells) == 1:
                    known.setdefault(identity, set(cells))
    return [(name, sorted(cells)) for files in runs_windows for name, cells, _ in files if len(cells) != 1]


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


def net_bitmap(path, names, shape):
    """A 1 um bitmap of the wires and vias of the named nets."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    bitmap = np.zeros(shape, dtype=bool)
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    found, shapes, inside = set(), 0, False
    for line in nets.splitlines():
        line = line.strip()
        start = re.match(r"^-\s+(\S+)", line)
        if start:
            inside = start.group(1).replace("\\", "") in names
            if inside:
                found.add(start.group(1).replace("\\", ""))
        if not inside:
            continue
        m = re.match(r"^(?:\+\s+ROUTED|NEW)\s+(\S+)\s+(.*)$", line)
        if not m:
            continue
        points, last = [], None
        for px, py in POINT_RE.findall(m.group(2)):
            x = last[0] if px == "*" else int(px)
            y = last[1] if py == "*" else int(py)
            last = (x, y)
            points.append(last)
        if points:
            (x0, y0), (x1, y1) = points[0], points[-1]
            bitmap[int(min(y0, y1) // units):int(max(y0, y1) // units) + 1,
                   int(min(x0, x1) // units):int(max(x0, x1) // units) + 1] = True
            shapes += 1
    missing = names - found
    if missing:
        raise SystemExit(f"{path}: no net {sorted(missing)[0]}")
    if shapes == 0:
        raise SystemExit(f"{path}: no wire of the listed nets")
    return bitmap, shapes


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
    ap.add_argument("--nets", help="file of net names, one a line: count the windows that hold their wires "
                                   "(needs --def)")
    args = ap.parse_args()
    die, grid = tuple(args.die), tuple(args.grid)
    total = grid[0] * grid[1]

    runs_windows, known = [], {}
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            raise SystemExit(f"{run}: no windows")
        entries = []
        for path in files:
            cells, identity = window(path, die, grid)
            entries.append((path, cells, identity))
            if len(cells) == 1:
                known.setdefault(identity, set(cells))
        runs_windows.append(entries)
    unsettled = resolve(runs_windows, known)

    # Two windows of one run in one cell: neither is placed.
    for entries in runs_windows:
        seen = {}
        for path, cells, _ in entries:
            if len(cells) == 1:
                seen.setdefault(next(iter(cells)), []).append(path)
        for cell, paths in seen.items():
            if len(paths) > 1:
                for path in paths:
                    unsettled.append((path, f"{cell}, with another window of its run"))
                for path, cells, _ in entries:
                    if path in paths:
                        cells.clear()

    covered, history, names, identities = set(), [], {}, set()
    for run, entries in zip(args.runs, runs_windows):
        drawn = set()
        for path, cells, identity in entries:
            identities.add(identity)
            if len(cells) != 1:
                continue
            cell = next(iter(cells))
            drawn.add(cell)
            names.setdefault(identity, set()).add(cell)
        new = drawn - covered
        covered |= drawn
        history.append((run, len(entries), len(drawn), len(new)))
    # A window placed in two cells over the runs, or a cell that two windows were placed in, is
    # doubtful: those cells are counted as not drawn.
    claims = {}
    for identity, cells in names.items():
        for cell in cells:
            claims.setdefault(cell, set()).add(identity)
    doubtful = {c for v in names.values() if len(v) > 1 for c in v}
    doubtful |= {c for c, ids in claims.items() if len(ids) > 1}
    covered -= doubtful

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
        if args.nets:
            names = set(open(args.nets).read().split())
            if not names:
                raise SystemExit(f"{args.nets}: no net")
            wires, nshapes = net_bitmap(args.def_file, names, bitmap.shape)
            listed = classes(wires, die, grid)
            print(f"{args.nets}: {len(names)} nets, {nshapes} wires and vias read")
    elif args.nets:
        raise SystemExit("--nets needs --def")

    for run, n, placed, new in history:
        print(f"{run}: {n} windows, {placed} placed, {new} new")
    for name, cells in unsettled:
        print(f"not placed, counted as covering none: {name}, fits {cells}")
    print(f"distinct windows drawn, by their exact extents: {len(identities)} of {total}")
    for cell in sorted(doubtful):
        print(f"doubtful, counted as not drawn: window {cell}")
    print(f"covered: {len(covered)} of {total} windows, {100.0 * len(covered) / total:.1f}%")
    if content is not None:
        cc = len(covered & content)
        print(f"content windows: {cc} of {len(content)} covered, {len(content) - cc} not drawn")
        other = total - len(content)
        oc = len(covered - content)
        print(f"other windows: {oc} of {other} covered, {other - oc} not drawn")
    if args.nets:
        lc = len(covered & listed)
        print(f"windows with wires of the listed nets: {lc} of {len(listed)} covered, {len(listed) - lc} not drawn")
        print("not drawn (column, row): " + (" ".join(f"({i}, {j})" for i, j in sorted(listed - covered)) or "none"))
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
