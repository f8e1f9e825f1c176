#!/usr/bin/env python3
# Feature length and spacing at short edges over the whole die
#
# Measures, on every shape of the die, the rules of the ASAP7 design rule
# manual that depend on the lengths of the edges that face each other
# (Table 3.12.1 for M1 to M3, Tables 3.18.1 and 3.18.2 for M8 and M9), and
# the feature length of M8 and M9. Edges are those of the merged shapes of a
# layer, all nets together, and gaps are measured by projection. Reads the
# GDS (--gds, with the platform's layer numbers) or a shape list written
# from a database by scripts/grid_shapes.tcl (--shapes). Runs with a Python
# that has the klayout module ($PYTHON_EXE).
#
#   edge_rules.py --gds FILE --top NAME [--layers M2,M3,M8,M9]
#   edge_rules.py --shapes FILE [--layers M8,M9]
#   edge_rules.py --self-test      damaged copies of a clean grid must fail

import argparse
import sys

import klayout.db as db

GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M8": 80, "M9": 90}

# Edge classes: lengths from low to high in nm, each bound given with its
# side, "[" or "]" where the bound is in the class and "(" or ")" where not
M1_SHORT = ("[", 0, 24, ")")  # < 24 nm
M1_MID = ("[", 24, 36, "]")  # >= 24 nm and <= 36 nm
M1_TIP = ("[", 0, 36, "]")  # <= 36 nm
M1_SIDE = ("(", 36, None, ")")  # > 36 nm
M8_TIP = ("[", 0, 80, ")")  # < 80 nm
M8_SIDE = ("[", 80, None, ")")  # >= 80 nm

# Spacing rules: name, gap in nm, class of one edge, class of the other
M1_RULES = [
    ("S.1 side to side", 18, M1_SIDE, M1_SIDE),
    ("S.2 tip to side", 25, M1_TIP, M1_SIDE),
    ("S.3 tip to tip", 27, M1_MID, M1_MID),
    ("S.4 tip to tip", 31, M1_SHORT, M1_SHORT),
    ("S.5 tip to tip", 31, M1_MID, M1_SHORT),
]
M8_RULES = [
    ("S.1 side to side", 40, M8_SIDE, M8_SIDE),
    ("S.2 tip to side", 43, M8_TIP, M8_SIDE),
    ("S.3 tip to tip", 46, M8_TIP, M8_TIP),
]
RULES = {"M1": M1_RULES, "M2": M1_RULES, "M3": M1_RULES, "M8": M8_RULES, "M9": M8_RULES}
FEATURE_LENGTH = {"M8": 40, "M9": 40}
SHOWN = 5


def fail(text):
    print(f"FAIL edge_rules: {text}")
    sys.exit(1)


def in_class(edges, span, scale):
    """The edges whose length lies in the class, in whole database units"""
    opening, low, high, closing = span
    low = round(low * scale) + (opening == "(")
    high = None if high is None else round(high * scale) + (closing == "]")
    return edges.with_length(low, high, False)


def place(pair, scale):
    box = pair.bbox()
    return f"({box.left / scale / 1000:.3f}, {box.bottom / scale / 1000:.3f})"


def pairs_of(layer, merged, scale):
    """Each rule of the layer with the edge pairs that break it"""
    edges = merged.edges()
    found = []
    if layer in FEATURE_LENGTH:
        limit = FEATURE_LENGTH[layer]
        found.append((f"L.1 feature length {limit} nm", edges.with_length(0, round(limit * scale), False)))
    for name, gap, one, other in RULES[layer]:
        first = in_class(edges, one, scale)
        second = in_class(edges, other, scale)
        distance = round(gap * scale)
        if one == other:
            pairs = first.space_check(distance, False, db.Metrics.Projection)
        else:
            pairs = first.separation_check(second, distance, False, db.Metrics.Projection)
        found.append((f"{name} {gap} nm", pairs))
    return found


def measure(regions, scale):
    """Breaks of each rule on each layer: {(layer, rule): (count, worst nm, places)}"""
    breaks = {}
    for layer, region in regions.items():
        for rule, found in pairs_of(layer, region.merged(), scale):
            items = list(found.each())
            if rule.startswith("L.1"):
                worst = min((edge.length() for edge in items), default=None)
                places = [f"({min(e.p1.x, e.p2.x) / scale / 1000:.3f}, {min(e.p1.y, e.p2.y) / scale / 1000:.3f})"
                          for e in items[:SHOWN]]
            else:
                worst = min((pair.distance() for pair in items), default=None)
                places = [place(pair, scale) for pair in items[:SHOWN]]
            breaks[(layer, rule)] = (len(items), None if worst is None else worst / scale, places)
    return breaks


def report(breaks, source):
    failed = 0
    for (layer, rule), (count, worst, places) in sorted(breaks.items()):
        if count:
            failed += count
            print(f"edge_rules: {layer} {rule}: {count} breaks, worst {worst:.1f} nm, at {'; '.join(places)}"
                  + (" and more" if count > len(places) else ""))
        else:
            print(f"edge_rules: {layer} {rule}: none")
    if failed:
        print(f"FAIL edge_rules: {failed} breaks in {source}")
        return False
    print(f"PASS edge_rules: no break in {source}")
    return True


def read_gds(path, top, layers):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        fail(f"{path} has no cell {top}")
    scale = round(1e-3 / layout.dbu)  # database units a nm
    regions = {}
    for layer in layers:
        index = layout.find_layer(db.LayerInfo(GDS_LAYERS[layer], 0))
        if index is None:
            fail(f"{path} has no shape on {layer} ({GDS_LAYERS[layer]}/0)")
        # A region on a layout's layer reads it lazily: copy its shapes, so
        # that it outlives the layout
        regions[layer] = db.Region()
        regions[layer].insert(db.Region(cell.begin_shapes_rec(index)))
    return regions, scale


def read_shapes(path, layers):
    regions = {layer: db.Region() for layer in layers}
    scale = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if fields and fields[0] == "units":
                scale = round(int(fields[1]) / 1000)
                continue
            if len(fields) != 5:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            if fields[0] in regions:
                regions[fields[0]].insert(db.Box(*map(int, fields[1:])))
    if not scale:
        fail(f"{path} gives no database units")
    return regions, scale


def self_test():
    """Clean grids pass; each damage to them must fail the rule it breaks"""
    scale = 1  # 1 database unit a nm

    def m8_grid():
        region = db.Region()
        for row in range(4):  # rails 200 nm wide, 70 nm apart
            region.insert(db.Box(0, row * 270, 5000, row * 270 + 200))
        # a tip 43 nm from a side, and two tips 46 nm apart, which pass
        region.insert(db.Box(2000, 1053, 2060, 1200))
        region.insert(db.Box(6000, 1000, 6060, 1300))
        region.insert(db.Box(6000, 1346, 6060, 1700))
        return region

    def m2_grid():
        region = db.Region()
        for track in range(4):  # wires 18 nm wide, 18 nm apart
            region.insert(db.Box(0, track * 36, 1000, track * 36 + 18))
        # tips 31 nm apart, and a tip 25 nm from a side, which pass
        region.insert(db.Box(1031, 0, 2000, 18))
        region.insert(db.Box(1025, 36, 1100, 200))
        return region

    cases = [
        ("M8", m8_grid, "clean", [], None),
        ("M8", m8_grid, "a 39 nm step at a rail's end", [db.Box(4900, 80, 5039, 120)], "L.1"),
        ("M8", m8_grid, "a 42 nm tip-to-side gap", [db.Box(3000, 1052, 3060, 1200)], "S.2"),
        ("M8", m8_grid, "a 45 nm tip-to-tip gap", [db.Box(7000, 1000, 7060, 1300), db.Box(7000, 1345, 7060, 1700)], "S.3"),
        ("M8", m8_grid, "a 39 nm side-to-side gap", [db.Box(0, 1049, 5000, 1249)], "S.1"),
        ("M2", m2_grid, "clean", [], None),
        ("M2", m2_grid, "a 17 nm side-to-side gap", [db.Box(0, 143, 1000, 161)], "S.1"),
        ("M2", m2_grid, "a 24 nm tip-to-side gap", [db.Box(0, 300, 1000, 318), db.Box(1024, 250, 1100, 400)], "S.2"),
        ("M2", m2_grid, "a 26 nm gap between tips of 30 nm",
         [db.Box(0, 500, 1000, 530), db.Box(1026, 500, 2000, 530)], "S.3"),
        ("M2", m2_grid, "a 30 nm gap between tips of 18 nm",
         [db.Box(0, 600, 1000, 618), db.Box(1030, 600, 2000, 618)], "S.4"),
        ("M2", m2_grid, "a 30 nm gap between tips of 30 and 18 nm",
         [db.Box(0, 700, 1000, 730), db.Box(1030, 706, 2000, 724)], "S.5"),
    ]
    passed = True
    for layer, grid, name, extra, rule in cases:
        region = grid()
        for box in extra:
            region.insert(box)
        breaks = measure({layer: region}, scale)
        broken = sorted(r.split()[0] for (_, r), (count, _, _) in breaks.items() if count)
        if rule is None and broken:
            print(f"FAIL edge_rules: self-test, the clean {layer} grid broke {broken}")
            passed = False
        elif rule is not None and broken != [rule]:
            print(f"FAIL edge_rules: self-test, {layer}, {name} broke {broken or 'nothing'}, not {rule} alone")
            passed = False
        else:
            print(f"edge_rules: self-test, {layer}, {name}: {', '.join(broken) or 'no break'}")
    if not passed:
        sys.exit(1)
    print("PASS edge_rules: self-test, each damaged grid failed as it must")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--shapes")
    parser.add_argument("--layers", default="M2,M3,M8,M9")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        self_test()
        return
    layers = arguments.layers.split(",")
    unknown = [layer for layer in layers if layer not in RULES]
    if unknown:
        fail(f"no rules for {unknown}")
    if arguments.gds and arguments.top:
        regions, scale = read_gds(arguments.gds, arguments.top, layers)
        source = arguments.gds
    elif arguments.shapes:
        regions, scale = read_shapes(arguments.shapes, layers)
        source = arguments.shapes
    else:
        fail("give --gds and --top, or --shapes")
    empty = [layer for layer, region in regions.items() if region.is_empty()]
    if empty:
        fail(f"no shape on {', '.join(empty)} in {source}")
    print(f"edge_rules: {source}: " + ", ".join(f"{layer} {region.count()} shapes" for layer, region in regions.items()))
    if not report(measure(regions, scale), source):
        sys.exit(1)


if __name__ == "__main__":
    main()
