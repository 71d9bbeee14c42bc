"""Bridge the gaps between two wires of one net that lie closer than the layer's spacing

Run with: openroad -python -exit scripts/route_gaps.py IN.odb OUT.odb [--def OUT.def]

The router may join two parallel wires of one net through a jog on the layer above, and
leave them a few nanometres apart on their own layer. Sign-off's routing check counts such
a notch as a spacing violation of that net. For every net with a routed wire, this stage
takes its wire and via shapes on each routing layer, finds every pair that faces the other
across a gap wider than zero and narrower than the layer's minimum spacing, and fills the
gap over the length on which the two face each other, as a rectangle of the same net. No
other net can lie inside such a gap, so the fill does not come nearer to any other net than
the two wires already are. It changes no cell and no connection. It prints every fill and
the count; a database that it cannot read, a layer without a spacing rule or a block via
ends the run with an error. It reads the segments and vias of each wire, not the
rectangles that a wire can also carry, among them its own fills, so it runs on the final
stages' database and never on its own output (``make top-route-gaps`` keeps that database
as 6_final_routed.odb). The DEF is written, as the flow's final report writes it, without
the routing obstructions.
"""

import argparse
import sys

import odb

ROUTING_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")


def net_boxes(net):
    """The net's wire and via shapes by layer name, as (xl, yl, xh, yh)"""
    boxes = {}
    wire = net.getWire()
    if wire is None:
        return boxes
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    while itr.getNextPath(path):
        pshape = odb.dbWirePathShape()
        while itr.getNextShape(pshape):
            shape = pshape.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    sys.exit(f"route_gaps: {net.getName()} has a block via, which this stage does not read")
                x, y = pshape.point.getX(), pshape.point.getY()
                parts = [(box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                         for box in via.getBoxes()]
            else:
                parts = [(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]
            for layer, xl, yl, xh, yh in parts:
                if layer is None or layer.getName() not in ROUTING_LAYERS:
                    continue
                boxes.setdefault(layer.getName(), set()).add((xl, yl, xh, yh))
    return boxes


def covered(gap, others):
    """True when the union of other shapes of the net already spans the gap"""
    xl, yl, xh, yh = gap
    near = [o for o in others if o[0] < xh and o[2] > xl and o[1] < yh and o[3] > yl]
    xs = sorted({xl, xh} | {min(max(o[0], xl), xh) for o in near} | {min(max(o[2], xl), xh) for o in near})
    ys = sorted({yl, yh} | {min(max(o[1], yl), yh) for o in near} | {min(max(o[3], yl), yh) for o in near})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if x1 <= x0 or y1 <= y0:
                continue
            if not any(o[0] <= x0 and o[2] >= x1 and o[1] <= y0 and o[3] >= y1 for o in near):
                return False
    return True


def gaps(boxes, spacing):
    """Gaps between facing shapes of one net on one layer, closer than spacing, narrowest first.
    A gap that the net's other shapes, or a fill chosen before it, already span needs no fill."""
    candidates = []
    items = sorted(boxes)
    for i, a in enumerate(items):
        for b in items[i + 1:]:
            if b[0] - a[2] >= spacing:
                break  # sorted by left edge: every later box lies further to the right
            # Facing across x: the y ranges overlap, the x ranges do not
            y_low, y_high = max(a[1], b[1]), min(a[3], b[3])
            x_low, x_high = max(a[0], b[0]), min(a[2], b[2])
            if y_high > y_low and x_high < x_low and x_low - x_high < spacing:
                candidates.append((x_low - x_high, (x_high, y_low, x_low, y_high)))
            elif x_high > x_low and y_high < y_low and y_low - y_high < spacing:
                candidates.append((y_low - y_high, (x_low, y_high, x_high, y_low)))
    found = []
    for _, gap in sorted(candidates):
        if not covered(gap, items + found):
            found.append(gap)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb_in")
    parser.add_argument("odb_out")
    parser.add_argument("--def", dest="def_out", help="also write the DEF")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb_in) is None:
        sys.exit(f"route_gaps: cannot read {args.odb_in}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    spacing = {}
    for name in ROUTING_LAYERS:
        layer = tech.findLayer(name)
        if layer is None or layer.getSpacing() <= 0:
            sys.exit(f"route_gaps: no spacing rule for {name}")
        spacing[name] = layer.getSpacing()
    unit = block.getDbUnitsPerMicron()

    fills = 0
    for net in block.getNets():
        if net.isSpecial():
            continue
        found = []
        for name, boxes in net_boxes(net).items():
            for gap in gaps(boxes, spacing[name]):
                found.append((name, gap))
        if not found:
            continue
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        for name, (xl, yl, xh, yh) in found:
            cx, cy = (xl + xh) // 2, (yl + yh) // 2
            encoder.newPath(tech.findLayer(name), "ROUTED")
            encoder.addPoint(cx, cy)
            encoder.addRect(xl - cx, yl - cy, xh - cx, yh - cy)
            print(f"FILL {net.getName()} {name} {xl / unit:.3f} {yl / unit:.3f} {xh / unit:.3f} {yh / unit:.3f} um")
            fills += 1
        encoder.end()

    print(f"route_gaps: {fills} gaps filled")
    odb.write_db(db, args.odb_out)
    if args.def_out:
        # As the flow's final report writes its DEF: without the routing obstructions
        obstructions = list(block.getObstructions())
        for obstruction in obstructions:
            odb.dbObstruction_destroy(obstruction)
        print(f"route_gaps: {len(obstructions)} routing obstructions left out of the DEF")
        if not odb.write_def(block, args.def_out):
            sys.exit(f"route_gaps: cannot write {args.def_out}")


if __name__ == "__main__":
    main()
