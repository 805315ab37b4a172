# GDS layers above M7 check

import argparse
import re
import sys

from gds_check import failer, read_text as read_file, read_top

CHECK = "gds_layers"

# Layers of the stock stack that the seven-metal stack drops
ABOVE_M7 = ("V7", "M8", "V8", "M9", "V9", "Pad")


fail = failer(CHECK)


def read_text(path):
    return read_file(path, fail)


# Layer numbers by name: the kit's layer properties name V7 to V9 ("75 / 0 V7 drawing"),
# and only its DRC deck names Pad ("pad = input(96, 0)")
def kit_numbers(properties_path, deck_path):
    numbers = {}
    for layer, name in re.findall(r"<name>\s*(\d+)\s*/\s*\d+\s+(\S+)\s", read_text(properties_path)):
        if name in ABOVE_M7:
            numbers.setdefault(name, int(layer))
    for name, layer in re.findall(r"^\s*(\w+)\s*=\s*input\(\s*(\d+)\s*,\s*\d+\s*\)", read_text(deck_path), re.M):
        match = [known for known in ABOVE_M7 if known.lower() == name.lower()]
        if match:
            numbers.setdefault(match[0], int(layer))
    missing = [name for name in ABOVE_M7 if name not in numbers]
    if missing:
        fail(f"no GDS layer number found for {', '.join(missing)} in {properties_path} or {deck_path}")
    return numbers


# Layer and datatype pairs that the seven-metal layer properties and layer map hold, and
# the map's names
def stack_layers(properties_path, technology_path):
    allowed = set()
    named = {}
    for layer, datatype in re.findall(r"<source>\s*(\d+)/(\d+)@\d+\s*</source>", read_text(properties_path)):
        allowed.add((int(layer), int(datatype)))
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", read_text(technology_path)):
        allowed.add((int(layer), int(datatype)))
        named[name.strip()] = (int(layer), int(datatype))
    for name in ("M1", "M7"):
        if name not in named:
            fail(f"no {name} in the layer map of {technology_path}")
    return allowed, named


def count_shapes(layout, cell, index):
    count = 0
    shapes = layout.begin_shapes(cell, index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--stack-properties", required=True, help="seven-metal .lyp")
    parser.add_argument("--stack-technology", required=True, help="seven-metal .lyt")
    parser.add_argument("--kit-properties", required=True, help="the kit's .lyp")
    parser.add_argument("--kit-deck", required=True, help="the kit's DRC deck")
    args = parser.parse_args()

    # Read the layer tables
    numbers = kit_numbers(args.kit_properties, args.kit_deck)
    print(f"{CHECK}: above M7 in the kit: " + ", ".join(f"{name} {numbers[name]}" for name in ABOVE_M7))
    allowed, named = stack_layers(args.stack_properties, args.stack_technology)
    forbidden = {number: name for name, number in numbers.items()}
    leftover = sorted(pair for pair in allowed if pair[0] in forbidden)
    if leftover:
        fail(f"the seven-metal layer tables still hold {leftover}")
    print(f"{CHECK}: {len(allowed)} layer and datatype pairs in the seven-metal tables")

    # Read the layout and find its top cell
    layout, top = read_top(args.gds, args.top, CHECK, fail)

    # Count every shape of the top cell, flattened, on each layer outside the stack
    bad = []
    stack_shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pair = (info.layer, info.datatype)
        count = count_shapes(layout, top, index)
        if pair in allowed:
            stack_shapes += count
            continue
        if count == 0:
            continue
        name = forbidden.get(info.layer, "unmapped")
        bad.append((pair, name, count))
        print(f"{CHECK}: {count} shapes on {info.layer}/{info.datatype} ({name})")

    # A layout without M1 or M7 shapes is not a block's GDS
    for name in ("M1", "M7"):
        layer, datatype = named[name]
        index = layout.find_layer(layer, datatype)
        if index is None or count_shapes(layout, top, index) == 0:
            fail(f"no {name} ({layer}/{datatype}) shape under {args.top}, so this is not a finished block")
    print(f"{CHECK}: {stack_shapes} shapes on the seven-metal layers")

    # Judge
    if bad:
        listed = ", ".join(f"{pair[0]}/{pair[1]} ({name}): {count}" for pair, name, count in bad)
        print(f"own: {CHECK} FAIL {sum(count for _, _, count in bad)} shapes above M7 or on unmapped layers ({listed})")
        sys.exit(1)
    print(f"own: {CHECK} PASS 0 shapes above M7 or on unmapped layers, {stack_shapes} on the stack")


if __name__ == "__main__":
    main()
