#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"\b(\w+)_ASAP7_75t_(SL|R|L)\b")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def count_masters(path, spare_prefix):
    """Cells by master, and the spare cells among them by master."""
    masters = Counter()
    spares = Counter()
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise SystemExit(f"{path}: no COMPONENTS section")
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
            masters[match.group(2)] += 1
            if match.group(1).lstrip("\\").startswith(spare_prefix):
                spares[match.group(2)] += 1
    else:
        text = re.sub(r"//.*", "", text)
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
            if match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                masters[match.group(1)] += 1
                if match.group(2).lstrip("\\").startswith(spare_prefix):
                    spares[match.group(1)] += 1
    return masters, spares


def share(masters):
    total = slvt = 0
    for master, count in masters.items():
        cell = CELL.fullmatch(master)
        if not cell or cell.group(1).startswith(PHYSICAL):
            continue
        total += count
        if cell.group(2) == "SL":
            slvt += count
    if total == 0:
        raise SystemExit("no standard cells found")
    return slvt, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="DEF or netlist of the tile")
    parser.add_argument("--top", help="DEF or netlist of the top, without the tiles' cells")
    parser.add_argument("--tiles", type=int, default=8, help="tile instances in the top")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--spare-prefix", default="spare_", help="instance prefix of the spare cells")
    args = parser.parse_args()

    levels = [("tile", args.tile)]
    if args.top:
        levels.append(("top", args.top))
    failed = False
    flat_slvt = flat_total = 0
    for name, path in levels:
        masters, spares = count_masters(path, args.spare_prefix)
        slvt, total = share(masters)
        spare_slvt, spare_total = share(spares) if spares else (0, 0)
        percent = 100.0 * slvt / total
        verdict = "PASS" if percent <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {name}: {slvt} of {total} cells SLVT, {percent:.1f}% (limit {args.limit}%) in {path}")
        # The share counts the spares. The figure without them is given beside it.
        print(f"     {name}: {spare_total} spare cells ({spare_slvt} SLVT) among them; without spares "
              f"{slvt - spare_slvt} of {total - spare_total}, {100.0 * (slvt - spare_slvt) / (total - spare_total):.1f}%")
        copies = args.tiles if name == "tile" else 1
        flat_slvt += copies * slvt
        flat_total += copies * total

    if args.top:
        percent = 100.0 * flat_slvt / flat_total
        verdict = "PASS" if percent <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} chip: {flat_slvt} of {flat_total} cells SLVT, {percent:.1f}% "
              f"({args.tiles} tiles and the top)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
