import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", default=[], help="cell and macro LEF files")
    parser.add_argument("--gds", nargs="+", default=[], help="standard cell GDS files")
    parser.add_argument("--block", nargs="*", default=[], help="hardened blocks as NAME=GDS")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    platform = Path(args.platform)

    # DEF, WITH THE PLATFORM'S LAYER MAP
    # Every LEF is given by its full path, since the technology file would look for them beside the DEF.
    tech = db.Technology()
    tech.load(str(platform / "KLayout" / "asap7.lyt"))
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(platform / "lef" / "asap7_tech_1x_201209.lef")]
    lefdef.lef_files += [str(Path(lef).resolve()) for lef in args.lef]
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    for gds in args.gds:
        layout.read(gds)

    # BLOCK LAYOUTS
    # A block's GDS carries its own copy of the standard cells. Those already read are kept, so
    # that no cell gets its shapes twice, and only the block's own cell is filled in.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for block in args.block:
        name, gds = block.split("=", 1)
        before = {cell.name: cell.bbox() for cell in layout.each_cell()}
        layout.read(gds, block_options)
        changed = [
            cell.name for cell in layout.each_cell()
            if cell.name in before and not before[cell.name].empty() and cell.bbox() != before[cell.name]
        ]
        if changed:
            sys.exit(f"{gds} changed {len(changed)} cells already read, such as {changed[0]}")
        cell = layout.cell(name)
        if cell is None or cell.is_empty():
            sys.exit(f"{gds} holds no layout for {name}")
        print(f"gds: {name} from {gds}, {cell.dbbox().width():.3f} x {cell.dbbox().height():.3f} um")
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            if cell.name in args.black_box:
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
