# Bad GDS inputs for the layer check

import argparse
import os

import klayout.db as kdb

# One shape each: M8 in the top cell, Pad inside a cell that the top places (seen only
# when the check flattens), and a layer that no table maps. M8 is 80/0 and Pad 96/0 in the
# kit's layer properties and DRC deck.
CASES = (
    ("m8", 80, 0, "top"),
    ("pad_in_cell", 96, 0, "child"),
    ("unmapped", 150, 0, "top"),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out_dir")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    print(f"bad_gds: reading {args.gds}")
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"bad_gds: no cell {args.top} in {args.gds}")
    children = [layout.cell(index) for index in top.each_child_cell()]
    if not children:
        raise SystemExit(f"bad_gds: {args.top} places no cell")
    child = min(children, key=lambda cell: cell.name)
    os.makedirs(args.out_dir, exist_ok=True)

    # Write each case, then take its shape out again
    for name, layer, datatype, where in CASES:
        cell = top if where == "top" else child
        index = layout.layer(layer, datatype)
        shape = cell.shapes(index).insert(kdb.DBox(0.0, 0.0, 0.5, 0.5))
        path = os.path.join(args.out_dir, name + ".gds")
        layout.write(path)
        print(f"bad_gds: wrote {path} with a shape on {layer}/{datatype} in {cell.name}")
        cell.shapes(index).erase(shape)


if __name__ == "__main__":
    main()
