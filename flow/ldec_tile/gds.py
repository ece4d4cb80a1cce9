import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", default="ldec_tile")
    parser.add_argument("--lef", nargs="+", default=[], help="macro LEF files")
    parser.add_argument("--gds", nargs="+", default=[], help="cell and macro GDS files")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    platform = Path(args.platform)

    # DEF, WITH THE PLATFORM'S LAYER MAP
    # The technology file names its LEF relative to the DEF, so every LEF is given by its full path here.
    tech = db.Technology()
    tech.load(str(platform / "KLayout" / "asap7.lyt"))
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(platform / "lef" / "asap7_tech_1x_201209.lef")]
    lefdef.lef_files += [str(Path(lef).resolve()) for lef in args.lef]
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)

    # CELL LAYOUTS
    for gds in args.gds:
        layout.read(gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            if cell.name in args.allow_empty:
                print(f"gds: {cell.name} has no layout and stays an empty cell")
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing))}")

    # PIN METAL
    # Pins come out on datatype 251 alone, so each is copied to the drawn metal, where the top's
    # wires meet it.
    copied = 0
    for info in layout.layer_infos():
        if info.datatype != 251:
            continue
        pin_layer = layout.layer(info)
        metal = layout.layer(db.LayerInfo(info.layer, 0))
        top.shapes(metal).insert(top.shapes(pin_layer))
        copied += top.shapes(pin_layer).size()
    print(f"gds: {copied} pin shapes copied to drawn metal")

    layout.write(args.out)
    print(f"gds: wrote {args.out} with {len(list(top.each_inst()))} instances")


if __name__ == "__main__":
    main()
