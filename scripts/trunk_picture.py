#!/usr/bin/env python3
"""Picture of a level's drawn clock trunks.

Usage: openroad -python -exit scripts/trunk_picture.py ODB OUT.png [WIDTH]

Draws the die, hardened blocks and SRAMs (grey and blue), and every drawn trunk's wire:
Metal4 in blue, Metal5 in red, the Metal3 steps of the pin stacks in green. Trunks are
the nets that the trunk stage drew (flow/common/draw_trunks.py).
"""

import os
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import write_png  # noqa: E402

COLORS = {"Metal4": (0, 0, 210), "Metal5": (210, 0, 0), "Metal3": (0, 150, 0)}


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    odb_path, out_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    if not os.path.isfile(odb_path):
        sys.exit(f"trunk_picture: missing {odb_path}")

    # Read the database
    print(f"trunk_picture: reading {odb_path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    # Thicken thin wires to one pixel at least, centred on the wire
    def fill(x0, y0, x1, y1, color):
        a = int((x0 - die.xMin()) * scale)
        b = max(a + 1, int((x1 - die.xMin()) * scale))
        c = int((die.yMax() - y1) * scale)
        d = max(c + 1, int((die.yMax() - y0) * scale))
        pixels[max(0, c):min(height, d), max(0, a):min(width, b)] = color

    # Macros
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            color = (190, 200, 235) if inst.getMaster().getName().startswith("RM_") else (225, 225, 225)
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), color)

    # Drawn trunks
    nets = 0
    for net in block.getNets():
        record = odb.dbStringProperty_find(net, "rfi_trunk_wire")
        if record is None:
            continue
        nets += 1
        for text in record.getValue().split(";"):
            words = text.split()
            if not words or words[0] != "W" or words[1] not in COLORS:
                continue
            xa, ya, xb, yb = (int(value) for value in words[2:6])
            fill(min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb), COLORS[words[1]])
    if nets == 0:
        sys.exit(f"trunk_picture: {odb_path} holds no drawn trunk")
    write_png(out_path, width, height, pixels.flatten().tolist())
    print(f"trunk_picture: {nets} drawn trunks, wrote {out_path} ({width} x {height})")


if __name__ == "__main__":
    main()
