"""Stream the final GDS: the DEF's wiring and pins with the seven-layer map, merged with
the cells' GDS. Fails on a cell without GDS (other than the allowed macros) and on an
orphan cell."""

import argparse
import os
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
    # The LEFs are named by absolute paths, since the reader counts a relative one from the
    # DEF's folder. It must also take them "with the DEF": with that off, it found no
    # technology via (VIA23, VIA34, VIA45) in the full DEF and dropped them with a warning only.
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()

    # Clear the LEF abstracts of the cells and macros to take their GDS in their place.
    # Only the LEFs' MACROs are cleared: the technology vias and the DEF's own vias are
    # cells of the layout too, and keep their shapes.
    macros = set()
    for lef in args.lef:
        with open(lef) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macros.add(match.group(1))
    cleared = 0
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and cell.name in macros:
            cell.clear()
            cleared += 1
    print(f"stream: {cleared} cell abstracts cleared for their GDS")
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
    # Every metal and via layer of M1 to M7 must have shapes: a reader that drops a via
    # warns only
    present = {(info.layer, info.datatype) for info in final.layer_infos()
               if not all(final.cell(top.cell_index()).begin_shapes_rec(final.layer(info)).at_end() for _ in [0])}
    required = {"M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40,
                "V4": 45, "M5": 50, "V5": 55, "M6": 60, "V6": 65, "M7": 70}
    for name, number in required.items():
        if (number, 0) not in present:
            print(f"stream: ERROR no shape on {name} ({number}/0)", file=sys.stderr)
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
