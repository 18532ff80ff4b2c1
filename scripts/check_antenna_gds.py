# =============================================================================
# check_antenna_gds.py : process antenna ratios measured on the stream
# =============================================================================
#
# $PYTHON_EXE scripts/check_antenna_gds.py --gds FILE --top NAME --tlef FILE
#     --report FILE [--layers met1,met2,...] [--threads N]
#
# check_antennas judges the routed database by its LEFs, so the metal, gates
# and diffusion inside a macro count only as far as its LEF states them. This
# check measures the GDS itself, the cells' and the SRAMs' layouts included:
#
#   - For each metal layer L, the layout is connected through every layer up
#     to L and no higher (poly and diffusion through licon, li1, mcon, met1,
#     via, ..., L), so a piece of a net that joins the rest only above L is a
#     net of its own, as it is while L is etched.
#   - A gate is poly over diffusion; the gate area of a piece is the area of
#     the gates it reaches. A driver's or diode's diffusion (diffusion beside
#     the poly, joined through licon) counts only for the pieces it joins.
#   - The ratio of a piece is the side area of its L metal (perimeter times
#     the layer's THICKNESS) over its gate area, and its limit is the layer's
#     ANTENNADIFFSIDEAREARATIO curve in the technology LEF at the piece's
#     diffusion area.
#
# Only the side-area rule of met1 to met5 is judged here. li1, which the
# flow does not route, and the cut layers' area rule are left to
# check_antennas (the sign-off's antenna group), which reads the LEFs.
#
# Top-level wires carry their DEF net name as property 1 (KLayout's LEF/DEF
# reader, as flow/gds.py streams them); the check names each piece by it.
# Each piece over its limit is a line of the report, and the check fails on
# any; each layer's line also names the piece nearest its limit. A layer that can't be read, a tech LEF without the rule, or a piece
# with gates but no name stops it with an error.

import argparse
import re
import sys
import time

import klayout.db as db

# The kit's GDS layers (libs.tech/klayout/tech/sky130A.map): drawing purpose
LAYERS = {
    "diff": (65, 20), "poly": (66, 20), "licon1": (66, 44), "li1": (67, 20),
    "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20),
    "via2": (69, 44), "met3": (70, 20), "via3": (70, 44), "met4": (71, 20),
    "via4": (71, 44), "met5": (72, 20),
}
# From the bottom: each metal and the cut that joins it to the one below
STACK = [("li1", "licon1"), ("met1", "mcon"), ("met2", "via"), ("met3", "via2"),
         ("met4", "via3"), ("met5", "via4")]
LABEL_DATATYPE = 250


def fail(message):
    print(f"ANTENNA-GDS ERROR: {message}")
    sys.exit(2)


def tech_rules(tlef, metals):
    """THICKNESS and the diffusion side-area ratio curve of each metal."""
    text = open(tlef).read()
    rules = {}
    for metal in metals:
        match = re.search(rf"^LAYER {metal}\s*$(.*?)^END {metal}\s*$", text, re.M | re.S)
        if not match:
            fail(f"no LAYER {metal} in {tlef}")
        body = match.group(1)
        thickness = re.search(r"^\s*THICKNESS\s+([0-9.]+)\s*;", body, re.M)
        curve = re.search(r"ANTENNADIFFSIDEAREARATIO\s+PWL\s*\((.*?)\)\s*;", body, re.S)
        if not thickness or not curve:
            fail(f"{metal} in {tlef} has no THICKNESS or ANTENNADIFFSIDEAREARATIO PWL")
        points = [(float(a), float(b)) for a, b in re.findall(r"\(\s*([0-9.]+)\s+([0-9.]+)\s*\)", curve.group(1))]
        if len(points) < 2:
            fail(f"{metal}: unreadable PWL in {tlef}")
        rules[metal] = (float(thickness.group(1)), points)
    return rules


def pwl(points, x):
    if x <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    (x0, y0), (x1, y1) = points[-2], points[-1]
    return y1 + (y1 - y0) * (x - x1) / (x1 - x0)


def label_nets(layout, top, metals):
    """A text with the net name at each named top-level wire shape."""
    labels = {}
    count = 0
    for metal in metals:
        number, _ = LAYERS[metal]
        source = layout.find_layer(*LAYERS[metal])
        if source is None:
            continue
        target = layout.layer(number, LABEL_DATATYPE)
        labels[metal] = target
        shapes = top.shapes(target)
        for shape in top.shapes(source).each():
            name = shape.property(1)
            if name is None:
                continue
            box = shape.bbox()
            shapes.insert(db.Text(str(name), db.Trans(box.center())))
            count += 1
    return labels, count


def check_layer(layout, top, metal, rules, labels, threads):
    """Pieces of nets over the limit when `metal` is etched."""
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    l2n.threads = threads
    regions = {}
    for name in ("diff", "poly", "licon1"):
        index = layout.find_layer(*LAYERS[name])
        if index is None:
            fail(f"no {name} layer {LAYERS[name]} in the stream")
        regions[name] = l2n.make_layer(index, name)
    gate = regions["poly"] & regions["diff"]
    source_drain = regions["diff"] - regions["poly"]
    l2n.register(gate, "gate")
    l2n.register(source_drain, "sd")
    # Each layer joins its own overlapping shapes, then the layers are
    # joined upward.
    for region in (regions["poly"], gate, source_drain, regions["licon1"]):
        l2n.connect(region)
    l2n.connect(regions["poly"], gate)
    l2n.connect(regions["poly"], regions["licon1"])
    l2n.connect(source_drain, regions["licon1"])
    below = regions["licon1"]
    metal_regions = {}
    for name, cut in STACK:
        if cut != "licon1":
            index = layout.find_layer(*LAYERS[cut])
            if index is None:
                fail(f"no {cut} layer in the stream")
            cut_region = l2n.make_layer(index, cut)
            l2n.connect(cut_region)
            l2n.connect(below, cut_region)
            below = cut_region
        index = layout.find_layer(*LAYERS[name])
        if index is None:
            fail(f"no {name} layer in the stream")
        metal_region = l2n.make_layer(index, name)
        l2n.connect(metal_region)
        l2n.connect(below, metal_region)
        metal_regions[name] = metal_region
        if name in labels:
            text = l2n.make_text_layer(labels[name], f"{name}_names")
            l2n.connect(metal_region, text)
        below = metal_region
        if name == metal:
            break
    l2n.extract_netlist()
    netlist = l2n.netlist()
    top_circuit = netlist.circuit_by_name(top.name)
    if top_circuit is None:
        fail(f"no circuit {top.name} after extraction")
    thickness, points = rules[metal]
    rows = []
    pieces = 0
    worst = None
    for net in top_circuit.each_net():
        wire = l2n.shapes_of_net(net, metal_regions[metal], False)
        if wire.is_empty():
            continue
        name = net.name
        # The supply nets carry no gate of their own; the tie cells' outputs
        # join them inside the cells, so their names may come along.
        if {"vccd1", "vssd1"} & set(name.split(",")):
            continue
        gate_area = l2n.shapes_of_net(net, gate, True).merged().area() * 1e-6
        if gate_area == 0:
            continue
        pieces += 1
        metal_all = l2n.shapes_of_net(net, metal_regions[metal], True).merged()
        side = metal_all.perimeter() * 1e-3 * thickness
        diff_area = l2n.shapes_of_net(net, source_drain, True).merged().area() * 1e-6
        ratio = side / gate_area
        limit = pwl(points, diff_area)
        if worst is None or ratio / limit > worst[2] / worst[3]:
            worst = (name or "(unnamed)", metal, ratio, limit)
        if ratio > limit:
            if not name:
                box = wire.bbox()
                fail(f"{metal}: a piece over its limit without a net name at {box}")
            rows.append((name, metal, ratio, limit, gate_area, diff_area, side))
    return rows, pieces, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tlef", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--layers", default="met1,met2,met3,met4,met5")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    metals = args.layers.split(",")
    for metal in metals:
        if metal not in dict(STACK) or metal == "li1":
            fail(f"unknown metal {metal}")
    rules = tech_rules(args.tlef, metals)

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"can't read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    labels, count = label_nets(layout, top, [name for name, _ in STACK if name != "li1"])
    if count == 0:
        fail("no top-level wire carries a net name (property 1)")

    lines = []
    failed = 0
    for metal in metals:
        start = time.time()
        rows, pieces, worst = check_layer(layout, top, metal, rules, labels, args.threads)
        rows.sort(key=lambda row: row[2] / row[3], reverse=True)
        nearest = "" if worst is None else \
            f", nearest {worst[0]} at {100 * worst[2] / worst[3]:.0f}% of its limit ({worst[2]:.0f} against {worst[3]:.0f})"
        lines.append(f"{metal}: {pieces} pieces with gates, {len(rows)} over the limit{nearest} ({time.time() - start:.0f} s)")
        for name, layer, ratio, limit, gate_area, diff_area, side in rows:
            lines.append(f"  VIOLATION {name} on {layer}: ratio {ratio:.0f} against {limit:.0f}"
                         f" (side area {side:.2f} um2, gate {gate_area:.4f} um2, diffusion {diff_area:.4f} um2)")
        failed += len(rows)
        print(lines[-len(rows) - 1], flush=True)
    verdict = "PASS" if failed == 0 else "FAIL"
    lines.append(f"{verdict} antenna on the stream: {failed} pieces over the limit on {','.join(metals)}")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(lines[-1])
    sys.exit(0 if failed == 0 else 1)


try:
    main()
except Exception as error:  # a crash is never a pass
    fail(f"{type(error).__name__}: {error}")
