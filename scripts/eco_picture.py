#!/usr/bin/env python3
"""Close-up picture of an ECO's new cells in place.

Usage: openroad -python -exit scripts/eco_picture.py ODB CELLS.csv OUT.png CELL [HALF_WIDTH [HALF_HEIGHT [PX_PER_UM]]]

CELLS.csv is the ECO report's cell list (flow/gastropod_rfi/eco/report.py). The window is
centred on CELL (um; default 40 x 14 um, 12 pixels a micron). Drawn: released cells (grey
outline), the ECO's added cells (orange, its registers red), the places of the cells that
it removed (blue outline), and the signal wires of every net that touches an added cell
(Metal1 to Metal5 in light to dark green). The script prints the added cells in the window.
"""

import csv
import os
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import window_painter, write_png  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))
from draw_trunks import wire_rects  # noqa: E402  the routed wire's segments and via boxes

WIRE = {"Metal1": (170, 220, 170), "Metal2": (110, 190, 110), "Metal3": (60, 160, 60),
        "Metal4": (20, 120, 20), "Metal5": (0, 80, 0)}


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    odb_path, cells_path, out_path, centre = sys.argv[1:5]
    half_w = float(sys.argv[5]) if len(sys.argv) > 5 else 40.0
    half_h = float(sys.argv[6]) if len(sys.argv) > 6 else 14.0
    scale_um = float(sys.argv[7]) if len(sys.argv) > 7 else 12.0
    for path in (odb_path, cells_path):
        if not os.path.isfile(path):
            sys.exit(f"eco_picture: missing {path}")
    with open(cells_path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    added = {row["cell"] for row in rows if row["change"] == "added"}
    removed = [row for row in rows if row["change"] == "removed"]
    if not added:
        sys.exit(f"eco_picture: {cells_path} lists no added cell")

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    inst = block.findInst(centre)
    if inst is None:
        sys.exit(f"eco_picture: no cell {centre}")
    box = inst.getBBox()
    cx, cy = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    x0, y0 = cx - half_w * dbu, cy - half_h * dbu
    x1, y1 = cx + half_w * dbu, cy + half_h * dbu
    scale = scale_um / dbu
    width, height = int((x1 - x0) * scale), int((y1 - y0) * scale)
    pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    fill = window_painter(pixels, x0, y0, x1, y1, scale)

    # Wires of the nets that touch an added cell
    nets = {}
    for name in sorted(added):
        cell = block.findInst(name)
        if cell is None:
            sys.exit(f"eco_picture: added cell {name} is not in {odb_path}")
        for iterm in cell.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() == "SIGNAL" and net.getWire() is not None:
                nets[net.getName()] = net
    # Lower layers first, so that the picture does not depend on the order of the nets
    shapes = [(layer, box) for net in nets.values() for layer, box in wire_rects(net) if layer in WIRE]
    for layer, (a, b, c, d) in sorted(shapes, key=lambda shape: list(WIRE).index(shape[0])):
        fill(a, b, c, d, WIRE[layer])

    # Cells, then the removed cells' places
    listed = []
    for cell in block.getInsts():
        outline = cell.getBBox()
        if outline.xMax() < x0 or outline.xMin() > x1 or outline.yMax() < y0 or outline.yMin() > y1:
            continue
        master = cell.getMaster().getName()
        if master.startswith("sg13g2_fill"):
            continue
        if cell.getName() in added:
            color = (220, 40, 40) if "sdf" in master else (255, 160, 40)
            fill(outline.xMin() + 1, outline.yMin() + 1, outline.xMax() - 1, outline.yMax() - 1, color)
            listed.append((cell.getName(), master))
        fill(outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax(), (120, 120, 120), outline=True)
    for row in removed:
        x, y = float(row["x_um"]) * dbu, float(row["y_um"]) * dbu
        fill(x, y, x + 2.0 * dbu, y + 3.78 * dbu, (40, 80, 220), outline=True)

    write_png(out_path, width, height, pixels.flatten())
    print(f"eco_picture: {out_path}, {width} x {height} pixels, {len(listed)} added cells in the window")
    for name, master in sorted(listed):
        print(f"  {name} {master}")


if __name__ == "__main__":
    main()
