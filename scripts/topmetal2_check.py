#!/usr/bin/env python3
# TopMetal2 check

import argparse
import json
import os
import subprocess
import sys

METAL1 = (8, 0)
TOPMETAL1 = (126, 0)
TOPMETAL2 = 134
TOPVIA2 = 133
# Drawing, pin and fill shapes are metal; the other datatypes only mark it
TOPMETAL2_METAL = (0, 2, 22)
WIDE = 5.0
RUN = 50.0
SPACE = 5.0

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))


def stop(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def dump_odb(path):
    """Print the TopMetal2 rectangles of a database in um; runs in OpenROAD's Python."""
    import odb
    import odb_wires

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    found = []

    def keep(layer, box):
        if layer is not None and layer.getName() == "TopMetal2":
            found.append([value / dbu for value in box])

    # Special and signal wiring with their vias
    for net in block.getNets():
        for layer, box, _ in odb_wires.special_shapes(net):
            keep(layer, box)
        for layer, box, _ in odb_wires.wire_shapes(net):
            keep(layer, box)

    # Pins, obstructions and the cells' own TopMetal2
    for bterm in block.getBTerms():
        for layer, box in odb_wires.pin_shapes(bterm):
            keep(layer, box)
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        keep(box.getTechLayer(), odb_wires.corners(box))
    for inst in block.getInsts():
        master = inst.getMaster()
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes += list(mpin.getGeometry())
        for box in boxes:
            if box.getTechLayer() is not None and box.getTechLayer().getName() == "TopMetal2":
                # Transform the corners: apply() takes no Rect in this OpenROAD's Python
                points = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                for point in points:
                    inst.getTransform().apply(point)
                xs, ys = [point.x() for point in points], [point.y() for point in points]
                keep(box.getTechLayer(), (min(xs), min(ys), max(xs), max(ys)))
    print("RECTANGLES " + json.dumps(found))


def odb_rectangles(path):
    helper = subprocess.run(["openroad", "-python", "-exit", "-no_init", os.path.abspath(__file__), "--dump-odb", path],
                            capture_output=True, text=True)
    for line in helper.stdout.splitlines():
        if line.startswith("RECTANGLES "):
            return json.loads(line[len("RECTANGLES "):])
    stop(f"cannot read {path} in OpenROAD:\n{helper.stdout[-2000:]}{helper.stderr[-2000:]}")


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 shapes and wide-line spacing of a layout")
    parser.add_argument("layout", help="GDS or OpenROAD database (.odb)")
    parser.add_argument("--allowed", action="store_true",
                        help="TopMetal2 may be drawn (a chip-level layout); only the spacing rule applies")
    parser.add_argument("--examples", type=int, default=5)
    args = parser.parse_args()

    import klayout.db as kdb

    if not os.path.isfile(args.layout):
        stop(f"cannot read {args.layout}")
    print(f"Reading {args.layout}")

    # Collect TopMetal2, flat, in database units
    if args.layout.endswith(".odb"):
        dbu = 0.001
        drawn = kdb.Region()
        for x0, y0, x1, y1 in odb_rectangles(args.layout):
            drawn.insert(kdb.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
        other = 0
        cell = "database"
    else:
        layout = kdb.Layout()
        layout.read(args.layout)
        if layout.top_cells() is None or len(layout.top_cells()) != 1:
            stop(f"{args.layout} has {len(layout.top_cells())} top cells, not one")
        top = layout.top_cell()
        cell = top.name
        dbu = layout.dbu
        # Refuse a layout without the kit's Metal1, whose layer numbers would not be IHP's
        metal1 = layout.find_layer(*METAL1)
        if metal1 is None or top.bbox_per_layer(metal1).empty():
            stop(f"{args.layout} has no Metal1 {METAL1}, so its layers are not the kit's")
        # Count the supply straps one layer down, to show that the top metal was read
        topmetal1 = layout.find_layer(*TOPMETAL1)
        straps = kdb.Region(top.begin_shapes_rec(topmetal1)).count() if topmetal1 is not None else 0
        print(f"  TopMetal1 {TOPMETAL1[0]}/{TOPMETAL1[1]}: {straps} shapes")
        if straps == 0:
            stop(f"{args.layout} has no TopMetal1 {TOPMETAL1}, which carries both levels' supply pins")
        # Take every datatype of TopMetal2 and TopVia2, so that a label or a via counts too
        drawn = kdb.Region()
        other = 0
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in (TOPMETAL2, TOPVIA2):
                continue
            shapes = kdb.Region(top.begin_shapes_rec(index))
            texts = kdb.Texts(top.begin_shapes_rec(index)).count()
            if shapes.count() + texts == 0:
                continue
            print(f"  layer {info.layer}/{info.datatype}: {shapes.count()} shapes, {texts} texts")
            if info.layer == TOPMETAL2 and info.datatype in TOPMETAL2_METAL:
                drawn += shapes
            else:
                other += shapes.count()
            other += texts
    drawn.merge()
    print(f"Cell {cell}: {drawn.count()} merged TopMetal2 polygons, {other} other TopMetal2 or TopVia2 shapes")

    failures = []
    if not args.allowed and drawn.count() + other:
        box = drawn.bbox()
        where = (f", within ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})"
                 if drawn.count() else "")
        failures.append(f"TopMetal2 is drawn in the block ({drawn.count()} polygons, {other} other shapes{where})")

    # Lines wider than 5 um, and any TopMetal2 closer than 5 um to them over a run above 50 um
    half = round(WIDE / 2 / dbu)
    wide = drawn.sized(-half).sized(half)
    # Shielding is off, because the wide lines are also part of the drawn metal and would
    # shield every edge. Two wide lines beside each other give two edge pairs.
    pairs = drawn.separation_check(wide, round(SPACE / dbu), False, kdb.Metrics.Projection, None,
                                   round(RUN / dbu) + 1, None, False)
    print(f"Wide lines (over {WIDE} um): {wide.count()}; edge pairs closer than {SPACE} um over a run above {RUN} um: {pairs.count()}")
    for index, pair in enumerate(pairs.each()):
        if index >= args.examples:
            print(f"  ... {pairs.count() - args.examples} more")
            break
        first, second = pair.first, pair.second
        print(f"  {pair.distance() * dbu:.2f} um apart: ({first.x1 * dbu:.2f}, {first.y1 * dbu:.2f})-({first.x2 * dbu:.2f}, {first.y2 * dbu:.2f})"
              f" and ({second.x1 * dbu:.2f}, {second.y1 * dbu:.2f})-({second.x2 * dbu:.2f}, {second.y2 * dbu:.2f})")
    if pairs.count():
        failures.append(f"{pairs.count()} edge pairs of wide TopMetal2 closer than {SPACE} um")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("PASS: TopMetal2")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--dump-odb":
        dump_odb(sys.argv[2])
    else:
        main()
