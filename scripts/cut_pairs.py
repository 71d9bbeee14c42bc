#!/usr/bin/env python3
"""Cuts of two nets that sign-off's layout extraction would read as one contact.

Usage:
  openroad -python -exit scripts/cut_pairs.py ODB [REPORT]

The kit's Magic technology, which sign-off's LVS uses to extract the GDS, reads Via1 to
Via4 by growing each cut by 0.005 um and closing gaps of up to 2 x 0.105 um, and TopVia1 by
growing 0.1 um and closing up to 2 x 0.11 um (its GDS input rules), so that a via array
becomes one contact. Two cuts of one layer whose gaps in x and in y are both at most
REACH (0.22 um for Via1 to Via4, 0.42 um for TopVia1, each layer's minimum spacing) are
read as one contact. The check lists every such pair of cuts of two different nets in the
routed database (wires and special wires, so the supply grid too) and fails if there is
one. flow/common/cut_spacing.tcl makes the router keep cuts farther apart than that.

The check fails, too, if the database cannot be read or holds no cut of a listed layer.
"""

import collections
import sys

# Gap (um) in x and in y up to which two cuts of a layer become one contact
REACH = {"Via1": 0.22, "Via2": 0.22, "Via3": 0.22, "Via4": 0.22, "TopVia1": 0.42}
BUCKET = 2.0  # um, the grid that pairs only cuts near each other


def close_pairs(cuts, reach, dbu):
    """Pairs of cuts of different nets whose gaps in x and y are both <= reach (um).

    cuts: list of (x0, y0, x1, y1, net) in database units. Returns (gap_x, gap_y, a, b)
    with the gaps in um."""
    limit = int(round(reach * dbu))
    size = int(round(BUCKET * dbu))
    grid = collections.defaultdict(list)
    for index, cut in enumerate(cuts):
        for gx in range((cut[0] - limit) // size, (cut[2] + limit) // size + 1):
            for gy in range((cut[1] - limit) // size, (cut[3] + limit) // size + 1):
                grid[(gx, gy)].append(index)
    seen = set()
    pairs = []
    for members in grid.values():
        for i_pos, i in enumerate(members):
            for j in members[i_pos + 1:]:
                a, b = cuts[i], cuts[j]
                if a[4] == b[4] or (min(i, j), max(i, j)) in seen:
                    continue
                gap_x = max(b[0] - a[2], a[0] - b[2], 0)
                gap_y = max(b[1] - a[3], a[1] - b[3], 0)
                if gap_x <= limit and gap_y <= limit:
                    seen.add((min(i, j), max(i, j)))
                    pairs.append((gap_x / dbu, gap_y / dbu, a, b))
    return pairs


def read_cuts(odb_path):
    import os
    import odb
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))
    from draw_trunks import wire_rects  # the routed wire's segments and via boxes
    if not os.path.isfile(odb_path):
        raise SystemExit(f"cut_pairs: no database {odb_path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    chip = database.getChip()
    if chip is None:
        raise SystemExit(f"cut_pairs: no design in {odb_path}")
    block = chip.getBlock()
    cuts = collections.defaultdict(list)

    def add(net, via, x, y):
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in REACH:
                cuts[layer.getName()].append((box.xMin() + x, box.yMin() + y,
                                              box.xMax() + x, box.yMax() + y, net))

    for net in block.getNets():
        name = net.getName()
        if net.getWire() is not None:
            for layer, rect in wire_rects(net):
                if layer in REACH:
                    cuts[layer].append(rect + (name,))
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    x, y = box.getViaXY()
                    add(name, box.getTechVia() or box.getBlockVia(), x, y)
    return block.getDbUnitsPerMicron(), cuts


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__)
        return 2
    dbu, cuts = read_cuts(argv[1])
    lines = []
    total = 0
    for layer, reach in REACH.items():
        if not cuts[layer]:
            lines.append(f"{layer}: no cut found, the database cannot be judged")
            total += 1
            continue
        pairs = close_pairs(cuts[layer], reach, dbu)
        total += len(pairs)
        lines.append(f"{layer}: {len(cuts[layer])} cuts, {len(pairs)} pairs of two nets within {reach} um")
        for gap_x, gap_y, a, b in pairs:
            lines.append(f"  {a[4]} at ({a[0] / dbu:.3f}, {a[1] / dbu:.3f}) with {b[4]} at "
                         f"({b[0] / dbu:.3f}, {b[1] / dbu:.3f}): gap {gap_x:.3f} x {gap_y:.3f} um")
    lines.append(f"cut pairs: {'FAIL' if total else 'PASS'} ({total} found)")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if len(argv) == 3:
        with open(argv[2], "w") as handle:
            handle.write(text)
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
