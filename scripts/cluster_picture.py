#!/usr/bin/env python3
"""Close-up picture of the clock tree cells around one net's driver, with their pins and
the trunk stage's pin stacks.

Usage: openroad -python -exit scripts/cluster_picture.py ODB OUT.png NET [HALF_WIDTH [HALF_HEIGHT [PX_PER_UM]]]

The window is centred on the driver of NET (um; default 14 x 10 um, 40 pixels a micron).
Drawn: cell outlines (grey), clock tree cells (buffers, inverters, delay cells and clock
gates on clock nets, light yellow; the driver of NET orange), the Metal1 of tree cells' clock pins (brown),
supply wires (Metal1 rails light grey, Metal4 and Metal5 straps and the reserved tracks pale
blue and pale red), and the drawn trunk pieces of the nets that the trunk stage recorded:
Metal3 green, Metal4 blue, Metal5 red, vias black. Thin grey dots mark the trunk grid
(Metal4 columns and Metal5 rows of flow/common/draw_trunks.py). The picture is read beside
the cell list that the script prints.
"""

import os
import re
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import window_painter, write_png  # noqa: E402

TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate|slgcp|lgcp)")
COLUMN_FIRST, COLUMN_STEP = 1.92, 2.4
ROW_FIRST, ROW_STEP = 1.68, 2.1
DRAWN = {"Metal3": (0, 160, 0), "Metal4": (0, 0, 220), "Metal5": (220, 0, 0)}
SUPPLY = {"Metal1": (215, 215, 215), "Metal4": (200, 210, 245), "Metal5": (245, 205, 205)}


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    odb_path, out_path, net_name = sys.argv[1:4]
    half_w = float(sys.argv[4]) if len(sys.argv) > 4 else 14.0
    half_h = float(sys.argv[5]) if len(sys.argv) > 5 else 10.0
    scale_um = float(sys.argv[6]) if len(sys.argv) > 6 else 40.0
    if not os.path.isfile(odb_path):
        sys.exit(f"cluster_picture: missing {odb_path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"cluster_picture: no net {net_name}")
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if not drivers:
        sys.exit(f"cluster_picture: {net_name} has no driving cell pin")
    driver = drivers[0].getInst()
    box = driver.getBBox()
    cx, cy = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    x0, y0 = cx - half_w * dbu, cy - half_h * dbu
    x1, y1 = cx + half_w * dbu, cy + half_h * dbu
    scale = scale_um / dbu
    width, height = int((x1 - x0) * scale), int((y1 - y0) * scale)
    pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    fill = window_painter(pixels, x0, y0, x1, y1, scale)

    # Supply wires
    for supply in block.getNets():
        if supply.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in supply.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer().getName()
                if layer in SUPPLY:
                    fill(wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax(), SUPPLY[layer])

    # Cells, tree cells filled, and the Metal1 of the tree cells' clock pins
    listed = []
    for inst in block.getInsts():
        cell = inst.getBBox()
        if cell.xMax() < x0 or cell.xMin() > x1 or cell.yMax() < y0 or cell.yMin() > y1:
            continue
        master = inst.getMaster()
        tree = bool(TREE_CELL.match(master.getName())) and any(
            iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK" for iterm in inst.getITerms())
        if tree:
            color = (255, 190, 90) if inst.getName() == driver.getName() else (255, 245, 170)
            fill(cell.xMin() + 1, cell.yMin() + 1, cell.xMax() - 1, cell.yMax() - 1, color)
        fill(cell.xMin(), cell.yMin(), cell.xMax(), cell.yMax(), (120, 120, 120), outline=True)
        clocks = []
        for iterm in inst.getITerms():
            pin_net = iterm.getNet()
            if pin_net is None or pin_net.getSigType() != "CLOCK":
                continue
            clocks.append(f"{iterm.getMTerm().getName()}={pin_net.getName()}")
            if not tree:
                continue
            transform = inst.getTransform()
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    if geometry.getTechLayer() is None or geometry.getTechLayer().getName() != "Metal1":
                        continue
                    low, high = odb.Point(geometry.xMin(), geometry.yMin()), odb.Point(geometry.xMax(), geometry.yMax())
                    transform.apply(low)
                    transform.apply(high)
                    fill(min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()),
                         max(low.y(), high.y()), (150, 90, 30))
        listed.append((cell.yMin(), cell.xMin(), inst.getName(), master.getName(), inst.getOrient(), clocks))

    # Trunk grid
    die = block.getDieArea()
    column = die.xMin() + round(COLUMN_FIRST * dbu)
    rows = [die.yMin() + round(ROW_FIRST * dbu) + k * round(ROW_STEP * dbu)
            for k in range(int((y0 - die.yMin()) // (ROW_STEP * dbu)) - 1, int((y1 - die.yMin()) // (ROW_STEP * dbu)) + 2)]
    columns = [column + k * round(COLUMN_STEP * dbu)
               for k in range(int((x0 - column) // (COLUMN_STEP * dbu)) - 1, int((x1 - column) // (COLUMN_STEP * dbu)) + 2)]
    for x in columns:
        for y in rows:
            fill(x - 0.05 * dbu, y - 0.05 * dbu, x + 0.05 * dbu, y + 0.05 * dbu, (90, 90, 90))

    # Drawn pieces, lowest layer first
    drawn = []
    for trunk in block.getNets():
        record = odb.dbStringProperty_find(trunk, "rfi_trunk_wire")
        if record is None:
            continue
        for text in record.getValue().split(";"):
            words = text.split()
            if words and words[0] == "W" and words[1] in DRAWN:
                xa, ya, xb, yb = (int(value) for value in words[2:6])
                half = 0.1 * dbu if words[1] == "Metal3" else 0.2 * dbu
                drawn.append((words[1], min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half))
            elif words and words[0] == "V":
                x, y = int(words[2]), int(words[3])
                drawn.append(("via", x - 0.095 * dbu, y - 0.095 * dbu, x + 0.095 * dbu, y + 0.095 * dbu))
    for layer in ("Metal3", "Metal4", "Metal5", "via"):
        for item in drawn:
            if item[0] == layer:
                fill(*item[1:], DRAWN.get(layer, (0, 0, 0)))

    write_png(out_path, width, height, pixels.flatten().tolist())
    print(f"cluster_picture: window {x0 / dbu:.2f} {y0 / dbu:.2f} to {x1 / dbu:.2f} {y1 / dbu:.2f} um, "
          f"wrote {out_path} ({width} x {height})")
    print(f"driver of {net_name}: {driver.getName()} ({driver.getMaster().getName()})")
    for y, x, name, master, orient, clocks in sorted(listed, key=lambda item: (-item[0], item[1])):
        if clocks:
            print(f"  row {y / dbu:8.2f} x {x / dbu:8.2f} {name:32s} {master:22s} {orient:4s} {' '.join(clocks)}")


if __name__ == "__main__":
    main()
