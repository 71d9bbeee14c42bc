#!/usr/bin/env python3
"""Layout picture of a placed or routed level.

Usage: openroad -python -exit scripts/layout_picture.py ODB OUT.png [WIDTH]

Draws the die, hardened blocks (grey), SRAMs (dark blue) and the density of
standard cells (orange, darker where denser) into a PNG.
"""

import os
import struct
import sys
import zlib

import odb


def window_painter(pixels, x0, y0, x1, y1, scale):
    """A function that paints a box (database units) into a window's pixel array, filled or outlined."""
    height, width = pixels.shape[:2]

    def fill(a, b, c, d, color, outline=False):
        if c < x0 or a > x1 or d < y0 or b > y1:
            return
        i0 = max(0, int((a - x0) * scale))
        i1 = min(width, max(i0 + 1, int((c - x0) * scale)))
        j0 = max(0, int((y1 - d) * scale))
        j1 = min(height, max(j0 + 1, int((y1 - b) * scale)))
        if outline:
            pixels[j0:j1, i0:min(width, i0 + 1)] = color
            pixels[j0:j1, max(0, i1 - 1):i1] = color
            pixels[j0:min(height, j0 + 1), i0:i1] = color
            pixels[max(0, j1 - 1):j1, i0:i1] = color
        else:
            pixels[j0:j1, i0:i1] = color

    return fill


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("-")]
    if len(args) < 2:
        sys.exit(__doc__)
    odb_path, out_path = args[0], args[1]
    width = int(args[2]) if len(args) > 2 else 1200
    if not os.path.isfile(odb_path):
        sys.exit(f"layout_picture: missing {odb_path}")

    # Read the database
    print(f"layout_picture: reading {odb_path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = bytearray([255] * (width * height * 3))
    density = [0.0] * (width * height)

    def span(box):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        return max(0, x0), min(width, x1), max(0, y0), min(height, y1)

    def fill(box, color, frame=(40, 40, 40)):
        x0, x1, y0, y1 = span(box)
        for y in range(y0, y1):
            for x in range(x0, x1):
                edge = x in (x0, x1 - 1) or y in (y0, y1 - 1)
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(frame if edge else color)

    # Accumulate standard-cell area per pixel, draw macros
    macros = 0
    cells = 0
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            macros += 1
            color = (70, 90, 150) if master.getName().startswith("RM_") else (200, 200, 200)
            fill(box, color)
            continue
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP"):
            continue
        cells += 1
        x0, x1, y0, y1 = span(box)
        share = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) * scale * scale / max(1, (x1 - x0) * (y1 - y0))
        for y in range(y0, y1):
            for x in range(x0, x1):
                density[y * width + x] += share

    # Shade the cells
    for index, value in enumerate(density):
        if value > 0:
            level = min(1.0, value)
            pixels[index * 3:index * 3 + 3] = bytes((255, int(235 - 150 * level), int(200 - 190 * level)))

    # Frame the die
    for x in range(width):
        for y in (0, height - 1):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = b"\x00\x00\x00"
    for y in range(height):
        for x in (0, width - 1):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = b"\x00\x00\x00"

    write_png(out_path, width, height, pixels)
    print(f"layout_picture: {macros} macros, {cells} cells, wrote {out_path} ({width} x {height})")


if __name__ == "__main__":
    main()
