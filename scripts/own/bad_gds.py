# Bad GDS inputs for the layer check

import argparse
import os

import klayout.db as kdb

# One shape each: M8 in the top cell, Pad inside a cell that the top places (seen only
# when the check flattens), and a layer that no table maps. M8 is 80/0 and Pad 96/0 in the
# kit's layer properties and DRC deck. Last, for the gap check, in the die's south-west
# corner: two minimum M2 wires (20/0) whose tips are 25 nm apart, where the kit asks 31 nm,
# and an 18 x 34 nm M3 pad (30/0) 19 nm beside an M3 wire, where the kit asks 25 nm.
SQUARE = ((0.0, 0.0, 0.5, 0.5),)
CASES = (
    ("m8", 80, 0, "top", SQUARE),
    ("pad_in_cell", 96, 0, "child", SQUARE),
    ("unmapped", 150, 0, "top", SQUARE),
    ("m2_tips", 20, 0, "top", ((0.2, 0.5, 0.5, 0.518), (0.525, 0.5, 0.8, 0.518))),
    ("m3_pad", 30, 0, "top", ((0.5, 1.0, 0.518, 1.034), (0.537, 0.9, 0.555, 1.2))),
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
    for name, layer, datatype, where, boxes in CASES:
        cell = top if where == "top" else child
        index = layout.layer(layer, datatype)
        shapes = [cell.shapes(index).insert(kdb.DBox(*box)) for box in boxes]
        path = os.path.join(args.out_dir, name + ".gds")
        layout.write(path)
        print(f"bad_gds: wrote {path} with {len(boxes)} shapes on {layer}/{datatype} in {cell.name}")
        for shape in shapes:
            cell.shapes(index).erase(shape)


if __name__ == "__main__":
    main()
