#!/usr/bin/env python3
import argparse
import json
import sys

import klayout.db as db

TOLERANCE_UM = 0.001


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")


def same_box(box, values):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip((box.left, box.bottom, box.right, box.top), values))


def show(values):
    return "(" + ", ".join(f"{value:.3f}" for value in values) + ")"


def main():
    parser = argparse.ArgumentParser(description="Read a hand-off GDS back and hold it against the layout's DEF.")
    parser.add_argument("gds")
    parser.add_argument("--facts", required=True, help="facts of the block from its final DEF")
    args = parser.parse_args()
    with open(args.facts) as handle:
        facts = json.load(handle)
    checks = Checks()

    # READ
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        checks.check("gds read", False, f"{args.gds}: {error}")
        print(f"{checks.passed} passed, {checks.failed} failed")
        sys.exit(1)
    checks.check("gds read", True, f"{args.gds}, {layout.cells()} cells")

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    checks.check("gds top cell", tops == [facts["cell"]], f"top cells {' '.join(tops)}, expected {facts['cell']}")
    top = layout.cell(facts["cell"])
    if top is None:
        print(f"{checks.passed} passed, {checks.failed} failed")
        sys.exit(1)
    box = top.dbbox()
    die = (0.0, 0.0, facts["width"], facts["height"])
    checks.check("gds outline", same_box(box, die),
                 f"bounding box {show((box.left, box.bottom, box.right, box.top))} um, DEF die {show(die)} um")

    # PLACED BLOCKS
    # Each block's box in the GDS, from its instance and the master's size, must be the DEF's.
    for master, (width, height) in facts["masters"].items():
        expected = sorted(tuple(place["box"]) for place in facts["placements"] if place["master"] == master)
        found = []
        for instance in top.each_inst():
            if instance.cell.name == master:
                placed = instance.dcplx_trans * db.DBox(0, 0, width, height)
                found.append((placed.left, placed.bottom, placed.right, placed.top))
        found.sort()
        matched = len(found) == len(expected) and all(
            all(abs(a - b) <= TOLERANCE_UM for a, b in zip(one, other)) for one, other in zip(found, expected))
        checks.check(f"gds {master}", matched,
                     f"{len(found)} instances, {len(expected)} in the DEF"
                     + ("" if matched else f", first found {show(found[0]) if found else 'none'}"
                                           f", first expected {show(expected[0]) if expected else 'none'}"))
        cell = layout.cell(master)
        if cell is not None and master not in facts["black_boxes"]:
            checks.check(f"gds {master} outline", same_box(cell.dbbox(), (0, 0, width, height)),
                         f"{cell.dbbox().width():.3f} x {cell.dbbox().height():.3f} um, LEF {width:.3f} x {height:.3f} um")

    # EMPTY CELLS
    # Only the black boxes may come without layout.
    empty = sorted({layout.cell(index).name for index in top.called_cells()
                    if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0})
    unexpected = [name for name in empty if name not in facts["black_boxes"]]
    checks.check("gds empty cells", not unexpected,
                 f"empty {' '.join(empty) or 'none'}; black boxes {' '.join(facts['black_boxes']) or 'none'}")

    print(f"{checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
