# Gaps at short edges on M1 to M3

import argparse
import re
import sys

import klayout.db as kdb

from gds_check import failer, read_text, read_top

CHECK = "short_edge_gaps"
LAYERS = ("M1", "M2", "M3")

# Least spacing between two facing polygon edges on M1, M2 and M3, by the lengths of the
# two edges (ASAP7 design rule manual, M1, M2 and M3 design rules): rule, shorter edge's
# length class, longer edge's length class, gap in nm. An edge is long over 36 nm, middle
# from 24 to 36 nm and short under 24 nm.
RULES = {
    ("long", "long"): ("S.1", 18),
    ("middle", "long"): ("S.2", 25),
    ("short", "long"): ("S.2", 25),
    ("middle", "middle"): ("S.3", 27),
    ("short", "short"): ("S.4", 31),
    ("short", "middle"): ("S.5", 31),
}
REACH_NM = max(gap for _, gap in RULES.values())
LISTED = 10


fail = failer(CHECK)


# GDS layer of each metal, as the kit's DRC deck reads it ("m2 = input(20, 0)")
def deck_layers(deck_path):
    text = read_text(deck_path, fail)
    numbers = {}
    for name, layer, datatype in re.findall(r"^\s*(m[1-3])\s*=\s*input\(\s*(\d+)\s*,\s*(\d+)\s*\)", text, re.M):
        numbers[name.upper()] = (int(layer), int(datatype))
    missing = [name for name in LAYERS if name not in numbers]
    if missing:
        fail(f"no GDS layer for {', '.join(missing)} in {deck_path}")
    return numbers


def length_class(length, dbu):
    nm = length * dbu * 1000.0
    if nm > 36.0 + 1e-6:
        return "long"
    if nm >= 24.0 - 1e-6:
        return "middle"
    return "short"


ORDER = {"short": 0, "middle": 1, "long": 2}


# The facing part of two parallel edges: its axis, the two edges' positions across it and
# the overlap along it
def facing(pair):
    first, second = pair.first, pair.second
    if first.dy() == 0 and second.dy() == 0:
        low = max(min(first.x1, first.x2), min(second.x1, second.x2))
        high = min(max(first.x1, first.x2), max(second.x1, second.x2))
        return ("x", min(first.y1, second.y1), max(first.y1, second.y1), low, high)
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.y1, first.y2), min(second.y1, second.y2))
        high = min(max(first.y1, first.y2), max(second.y1, second.y2))
        return ("y", min(first.x1, second.x1), max(first.x1, second.x1), low, high)
    return None


# Gaps under their rule in a merged region, keyed by where the edges face each other
def short_gaps(region, dbu):
    reach = int(round(REACH_NM / 1000.0 / dbu))
    pairs = region.space_check(reach, True, kdb.Region.Projection)
    measured = 0
    found = {}
    for pair in pairs.each():
        place = facing(pair)
        if place is None:
            continue
        measured += 1
        classes = sorted((length_class(pair.first.length(), dbu), length_class(pair.second.length(), dbu)),
                         key=ORDER.get)
        rule, gap_nm = RULES[tuple(classes)]
        gap = place[2] - place[1]
        if gap * dbu * 1000.0 < gap_nm - 1e-6:
            found[place] = (rule, gap * dbu * 1000.0, pair)
    return measured, found


def merged(layout, top, index, cells_only):
    shapes = top.begin_shapes_rec(index)
    if cells_only:
        shapes.min_depth = 1
    region = kdb.Region(shapes)
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--kit-deck", required=True, help="the kit's DRC deck, for the layer numbers")
    args = parser.parse_args()

    numbers = deck_layers(args.kit_deck)
    print(f"{CHECK}: layers " + ", ".join(f"{name} {numbers[name][0]}/{numbers[name][1]}" for name in LAYERS))

    # Read the layout and find its top cell
    layout, top = read_top(args.gds, args.top, CHECK, fail)
    dbu = layout.dbu

    # Measure each layer, whole, and again with only the cells' own metal; a gap that the
    # cells show on their own, at the same place and under the same rule, is the kit's
    # layout and is counted apart
    judged = {}
    for name in LAYERS:
        index = layout.find_layer(*numbers[name])
        if index is None:
            fail(f"no {name} layer ({numbers[name][0]}/{numbers[name][1]}) in {args.gds}")
        whole = merged(layout, top, index, False)
        if whole.is_empty():
            fail(f"no {name} shape under {args.top}")
        measured, found = short_gaps(whole, dbu)
        _, in_cells = short_gaps(merged(layout, top, index, True), dbu)
        kit = {place for place, (rule, _, _) in found.items() if place in in_cells and in_cells[place][0] == rule}
        ours = {place: found[place] for place in found if place not in kit}
        judged[name] = ours
        print(f"{CHECK}: {name}: {measured} facing edge pairs within {REACH_NM} nm, "
              f"{len(found)} under their rule, {len(kit)} of them inside or between the cells alone (not judged)")
        counts = {}
        for rule, gap, _ in ours.values():
            counts.setdefault(rule, []).append(gap)
        for rule in sorted(counts):
            print(f"{CHECK}: {name}.{rule}: {len(counts[rule])} gaps under the rule, least {min(counts[rule]):.2f} nm")
        for place, (rule, gap, pair) in sorted(ours.items(), key=lambda item: item[1][1])[:LISTED]:
            axis, near, far, low, high = place
            left, bottom, right, top_y = (low, near, high, far) if axis == "x" else (near, low, far, high)
            print(f"{CHECK}: {name}.{rule} gap {gap:.2f} nm at ({left * dbu:.3f}, {bottom * dbu:.3f}; "
                  f"{right * dbu:.3f}, {top_y * dbu:.3f}) um, edges "
                  f"{pair.first.length() * dbu * 1000:.0f} and {pair.second.length() * dbu * 1000:.0f} nm")

    # Judge
    total = sum(len(ours) for ours in judged.values())
    if total:
        listed = ", ".join(f"{name}.{rule}: {count}" for name in LAYERS
                           for rule, count in sorted(_rule_counts(judged[name]).items()))
        print(f"own: {CHECK} FAIL {total} gaps at short edges under the kit's M1 to M3 spacing rules ({listed})")
        sys.exit(1)
    print(f"own: {CHECK} PASS 0 gaps under the kit's M1 to M3 spacing rules outside the cells' own layout")


def _rule_counts(found):
    counts = {}
    for rule, _, _ in found.values():
        counts[rule] = counts.get(rule, 0) + 1
    return counts


if __name__ == "__main__":
    main()
