"""Stream the final GDS: the DEF's wiring and pins with the seven-layer map, merged with
the cells' GDS. Fails on a cell without GDS (other than the allowed macros) and on an
orphan cell."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells")
    parser.add_argument("--gds", nargs="+", required=True, help="cell GDS files")
    parser.add_argument("--allow-empty", default="", help="regex of cells allowed to have no GDS")
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    # The LEFs are named here, so that no path counts from the DEF's folder
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()

    # Clear the LEF abstracts of the cells, keeping the DEF's vias, to take the GDS in their place
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        print(f"stream: merging {gds}")
        layout.read(gds)

    # Copy the top cell's tree alone
    final = db.Layout()
    final.dbu = layout.dbu
    top = final.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    errors = 0
    allow = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in final.each_cell():
        if cell.is_empty():
            if allow is not None and allow.fullmatch(cell.name):
                print(f"stream: cell {cell.name} has no GDS; allowed (a macro whose kit view is an abstract)")
            else:
                print(f"stream: ERROR cell {cell.name} has no GDS", file=sys.stderr)
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"stream: ERROR orphan cell {cell.name}", file=sys.stderr)
            errors += 1
    if errors:
        print(f"stream: {errors} errors, no GDS written", file=sys.stderr)
        return 1
    final.write(args.out)
    layers = sorted(f"{info.layer}/{info.datatype}" for info in final.layer_infos())
    print(f"stream: wrote {args.out}, {final.cells()} cells, layers {' '.join(layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
