#!/usr/bin/env python3
# Signal nets that break the short-edge gap rules of M3
#
# Reads a routed design's DEF with the platform's LEFs, and measures on M3
# the rules of scripts/edge_rules.py. The router keeps a line end 18 nm from
# a wire, as the technology LEF asks, where the ASAP7 design rule manual
# (Table 3.12.1) wants 25 nm from a tip to a side. Each signal net with a
# shape in a break is written to --nets, to be routed again, and each supply
# shape in a break to --keepouts, grown by the gap that the router leaves
# short, as an obstruction for that round. M3 of the DEF and the LEFs is
# that of the GDS, since the cells and macros draw none; M2 is not, since
# some cells draw M2 inside that their LEF does not give, so M2 is judged on
# the GDS alone (scripts/edge_rules.py). Runs with a Python that has the
# klayout module.
#
#   tip_gaps.py --def FILE --vias FILE --lef FILE... --nets FILE --keepouts FILE
#
# --vias lists the signal vias (net, via, box), from flow/tip_gaps.tcl.

import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import edge_rules  # noqa: E402

LAYERS = ["M3"]
SUPPLIES = {"VDD", "VSS", "VDD or VSS"}
ROUTER_GAP_NM = 18  # the technology LEF's spacing and line-end spacing on M3
MARGIN_NM = 1


def fail(text):
    print(f"FAIL tip_gaps: {text}")
    sys.exit(1)


def net_of(iterator, layout):
    """The net of the shape under a recursive iterator: its own, or that of an instance above it"""
    ids = [iterator.shape().prop_id] + [element.inst().prop_id for element in iterator.path()]
    for prop_id in ids:
        if prop_id:
            for key, value in layout.properties(prop_id):
                if str(key) == "net":
                    return str(value)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--vias", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--keepouts", required=True)
    arguments = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.produce_net_names = True
    config.net_property_name = "net"
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    layout = db.Layout()
    try:
        layout.read(arguments.def_file, options)
    except RuntimeError as error:
        fail(f"cannot read {arguments.def_file}: {error}")
    top = layout.top_cell()
    scale = round(1e-3 / layout.dbu)  # database units a nm
    units = round(1 / layout.dbu)  # database units a micron

    # signal vias in 1 um bins, by the DEF's database units
    bins = {}
    for number, line in enumerate(open(arguments.vias), 1):
        fields = line.split()
        if len(fields) != 6:
            fail(f"{arguments.vias}:{number}: cannot read '{line.strip()}'")
        net, x0, y0, x1, y1 = fields[0], *map(int, fields[2:])
        for bx in range(x0 // units, x1 // units + 1):
            for by in range(y0 // units, y1 // units + 1):
                bins.setdefault((bx, by), []).append((net, db.Box(x0, y0, x1, y1)))
    if not bins:
        fail(f"{arguments.vias} lists no via")

    def via_nets(box):
        found = set()
        for bx in range(box.left // units, box.right // units + 1):
            for by in range(box.bottom // units, box.top // units + 1):
                for net, via_box in bins.get((bx, by), []):
                    if via_box.overlaps(box):
                        found.add(net)
        return found

    nets = set()
    keepouts = set()
    for layer in LAYERS:
        index = next((i for i in layout.layer_indexes() if layout.get_info(i).name == layer), None)
        if index is None:
            fail(f"{arguments.def_file} has no {layer}")
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            fail(f"{arguments.def_file} has no shape on {layer}")
        merged = region.merged()
        for rule, found in edge_rules.pairs_of(layer, merged, scale):
            if rule.startswith("L.1"):
                continue
            gap = int(rule.split()[-2])
            for pair in found.each():
                # the nets of each merged shape that the break touches: a
                # via's shapes carry no net, so the nets are those of the
                # wires in the same merged shape
                signal = set()
                supplies = []
                for polygon in merged.interacting(db.Region(pair.bbox().enlarged(1, 1))).each():
                    named = set()
                    iterator = db.RecursiveShapeIterator(layout, top, index, polygon.bbox(), False)
                    while not iterator.at_end():
                        net = net_of(iterator, layout)
                        shape = iterator.shape().polygon.transformed(iterator.trans())
                        if net and not db.Region(shape).interacting(db.Region(polygon)).is_empty():
                            named.add(net)
                        iterator.next()
                    if not named:
                        # only vias: a signal via's net, or else the supply
                        # grid's stack
                        named = via_nets(polygon.bbox()) or {"VDD or VSS"}
                    if named <= SUPPLIES:
                        supplies.append(polygon.bbox())
                    else:
                        signal |= named - SUPPLIES
                if not signal:
                    fail(f"{layer} {rule} at {edge_rules.place(pair, scale)} lies on no signal net")
                nets |= signal
                grow = round((gap - ROUTER_GAP_NM + MARGIN_NM) * scale)
                for box in supplies:
                    grown = box.enlarged(grow, grow)
                    keepouts.add((layer, grown.left, grown.bottom, grown.right, grown.top))
                print(f"tip_gaps: {layer} {rule} at {edge_rules.place(pair, scale)}, {pair.distance() / scale:.1f} nm: "
                      + ", ".join(sorted(signal)))

    Path(arguments.nets).write_text("".join(f"{net}\n" for net in sorted(nets)))
    # keepouts in microns, one a line: layer, then the box
    Path(arguments.keepouts).write_text("".join(
        f"{layer} {x0 / units:.4f} {y0 / units:.4f} {x1 / units:.4f} {y1 / units:.4f}\n"
        for layer, x0, y0, x1, y1 in sorted(keepouts)))
    print(f"tip_gaps: {len(nets)} signal nets to route again, {len(keepouts)} supply shapes kept out")


if __name__ == "__main__":
    main()
