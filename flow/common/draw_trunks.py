#!/usr/bin/env python3
# Drawn clock trunks

import argparse
import heapq
import os
import re
import sys
import time

try:
    import odb
    import openroad
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

import numpy

TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate|slgcp|lgcp)")
# A clock gate keeps its orientation: in p16a and p16b a mirrored gate came back unmirrored
# from the global route stage, by a step not found, and its stacks then missed its pins
GATE_CELL = re.compile(r"sg13g2_s?lgcp")
SRAM = re.compile(r"RM_IHPSG13_")
PROPERTY = "rfi_trunk_wire"
CELLS = "rfi_trunk_cells"
RULE = "clock_double_width"

# Trunk tracks between the reserved tracks, from the die origin, um
COLUMN_FIRST, COLUMN_STEP = 1.92, 2.4
ROW_FIRST, ROW_STEP = 1.68, 2.1
RESERVED_M4 = (0.96, 2.4)
RESERVED_M5 = (0.84, 2.1)
RESERVED_HALF = 0.1
TRUNK_HALF = 0.2

# Spacing, um: Metal2 to Metal5 by the wider shape's width, cuts for any neighbour
WIDE_SPACING = 0.24
NARROW_SPACING = 0.21
HUGE_SPACING = 0.6
CUT_SPACING = 0.29

# Pin stacks, from the kit's via definitions
VIA1 = {"horizontal": "Via1_XY_s", "vertical": "Via1_YY_s"}
VIA2 = "Via2_YX_s"
VIA3 = "Via3_XY"
VIA4 = "Via4_YX"

# Antenna limit of the kit, ratio of a gate's connected metal to its gate area
ANTENNA_RATIO = 200.0

ROUTING = ("Metal2", "Metal3", "Metal4", "Metal5")
CUTS = ("Via1", "Via2", "Via3", "Via4")


def flow_dir():
    return os.environ.get("RFI_FLOW_DIR", os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def stop(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(message, flush=True)


class Shapes:
    """Rectangles of one layer in 4 um bins, each with its owner."""

    def __init__(self, bin_size):
        self.bin = bin_size
        self.bins = {}

    def add(self, box, owner):
        x0, y0, x1, y1 = box
        for bx in range(x0 // self.bin, x1 // self.bin + 1):
            for by in range(y0 // self.bin, y1 // self.bin + 1):
                self.bins.setdefault((bx, by), []).append((box, owner))

    def near(self, box, reach):
        x0, y0, x1, y1 = box
        seen = set()
        for bx in range((x0 - reach) // self.bin, (x1 + reach) // self.bin + 1):
            for by in range((y0 - reach) // self.bin, (y1 + reach) // self.bin + 1):
                for item in self.bins.get((bx, by), ()):
                    if id(item) not in seen:
                        seen.add(id(item))
                        yield item


class Layout:
    def __init__(self, block):
        self.block = block
        self.tech = block.getDb().getTech()
        self.dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
        self.layers = {name: self.tech.findLayer(name) for name in ("Metal1",) + ROUTING + CUTS}
        self.vias = {}
        for name in list(VIA1.values()) + [VIA2, VIA3, VIA4]:
            via = self.tech.findVia(name)
            if via is None:
                stop(f"the technology has no via {name}")
            self.vias[name] = via
        self.shapes = {name: Shapes(self.um(4.0)) for name in ROUTING + CUTS}
        self.drawn = {name: Shapes(self.um(4.0)) for name in ROUTING + CUTS}

    def um(self, value):
        return int(round(value * self.dbu))

    def spacing(self, layer, width_a, width_b):
        if layer in CUTS:
            return self.um(CUT_SPACING)
        width = max(width_a, width_b)
        if width >= self.um(10.0):
            return self.um(HUGE_SPACING)
        if width >= self.um(0.39):
            return self.um(WIDE_SPACING)
        return self.um(NARROW_SPACING)

    def clear(self, layer, box, owner, exempt=()):
        """Whether a shape of owner keeps its spacing to every other owner's shape."""
        width = min(box[2] - box[0], box[3] - box[1])
        reach = self.um(HUGE_SPACING)
        for other, other_owner in list(self.shapes[layer].near(box, reach)) + list(self.drawn[layer].near(box, reach)):
            if other_owner == owner or other_owner in exempt:
                continue
            space = self.spacing(layer, width, min(other[2] - other[0], other[3] - other[1]))
            dx = max(other[0] - box[2], box[0] - other[2])
            dy = max(other[1] - box[3], box[1] - other[3])
            if dx < space and dy < space:
                return False
        return True


def via_boxes(layout, via, x, y):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None:
            continue
        yield layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def master_boxes(inst, items):
    transform = inst.getTransform()
    for box in items:
        low, high = odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())
        transform.apply(low)
        transform.apply(high)
        yield box.getTechLayer(), (min(low.x(), high.x()), min(low.y(), high.y()),
                                   max(low.x(), high.x()), max(low.y(), high.y()))


def pin_boxes(iterm):
    boxes = []
    for mpin in iterm.getMTerm().getMPins():
        boxes += list(master_boxes(iterm.getInst(), mpin.getGeometry()))
    return boxes


# Clock nets above the leaf level, as the rule report traces them
def find_trunks(block, clocks):
    queue = []
    for name in clocks:
        bterm = block.findBTerm(name)
        if bterm is not None and bterm.getNet() is not None:
            queue.append(bterm.getNet())
    if not queue:
        stop(f"none of the clock ports {clocks} is connected")
    seen, trunks = set(), []
    while queue:
        net = queue.pop(0)
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        trunk = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            if TREE_CELL.match(master.getName()):
                trunk = True
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        queue.append(output.getNet())
            elif master.isBlock() and not SRAM.match(master.getName()):
                trunk = True
        if trunk:
            trunks.append(net)
    return trunks


# Fixed shapes: supplies, obstructions, macros and ports
def collect_fixed(layout, trunk_names):
    block = layout.block
    count = 0
    for net in block.getNets():
        owner = net.getName()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    for name, rect in via_boxes(layout, via, *box.getViaXY()):
                        if name in layout.shapes:
                            layout.shapes[name].add(rect, owner)
                            count += 1
                else:
                    name = box.getTechLayer().getName()
                    if name in layout.shapes:
                        layout.shapes[name].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()), owner)
                        count += 1
        if owner in trunk_names or net.getWire() is None:
            continue
        for rect_layer, rect in wire_rects(net):
            if rect_layer in layout.shapes:
                layout.shapes[rect_layer].add(rect, owner)
                count += 1
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        name = box.getTechLayer().getName() if box.getTechLayer() else None
        if name in layout.shapes:
            layout.shapes[name].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()), "obstruction")
            count += 1
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        for layer, rect in master_boxes(inst, master.getObstructions()):
            if layer is not None and layer.getName() in layout.shapes:
                layout.shapes[layer.getName()].add(rect, f"obstruction {inst.getName()}")
                count += 1
        for iterm in inst.getITerms():
            net = iterm.getNet()
            owner = net.getName() if net is not None else f"{inst.getName()}/{iterm.getMTerm().getName()}"
            for layer, rect in pin_boxes(iterm):
                if layer is not None and layer.getName() in layout.shapes:
                    layout.shapes[layer.getName()].add(rect, owner)
                    count += 1
    for bterm in block.getBTerms():
        owner = bterm.getNet().getName() if bterm.getNet() is not None else bterm.getName()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                name = box.getTechLayer().getName()
                if name in layout.shapes:
                    layout.shapes[name].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()), owner)
                    count += 1
    return count


def wire_rects(net):
    wire = net.getWire()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                x, y = item.getViaXY()
                for box in via.getBoxes():
                    if box.getTechLayer() is not None:
                        yield box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            else:
                yield item.getTechLayer().getName(), (item.xMin(), item.yMin(), item.xMax(), item.yMax())


class Grid:
    """Trunk tracks: Metal4 columns and Metal5 rows, with the owner of each edge and node."""

    FREE, FIXED, SHARED = 0, -1, -2

    def __init__(self, layout):
        self.layout = layout
        x0, y0, x1, y1 = layout.die
        self.x0 = x0 + layout.um(COLUMN_FIRST)
        self.y0 = y0 + layout.um(ROW_FIRST)
        self.dx = layout.um(COLUMN_STEP)
        self.dy = layout.um(ROW_STEP)
        self.half = layout.um(TRUNK_HALF)
        self.columns = (x1 - self.half - self.x0) // self.dx + 1
        self.rows = (y1 - self.half - self.y0) // self.dy + 1
        # Metal4 edge (i, j) joins rows j and j + 1; Metal5 edge (i, j) joins columns i and i + 1
        self.m4 = numpy.zeros((self.columns, self.rows - 1), dtype=numpy.int32)
        self.m5 = numpy.zeros((self.columns - 1, self.rows), dtype=numpy.int32)
        self.node = numpy.zeros((self.columns, self.rows), dtype=numpy.int32)

    def x(self, column):
        return self.x0 + column * self.dx

    def y(self, row):
        return self.y0 + row * self.dy

    def column_range(self, low, high):
        """Columns whose trunk wire [x - half, x + half] overlaps (low, high)."""
        first = max(0, -(-(low - self.half - self.x0 + 1) // self.dx))
        last = min(self.columns - 1, (high + self.half - self.x0 - 1) // self.dx)
        return first, last

    def row_range(self, low, high):
        first = max(0, -(-(low - self.half - self.y0 + 1) // self.dy))
        last = min(self.rows - 1, (high + self.half - self.y0 - 1) // self.dy)
        return first, last

    def mark(self, array, first_i, last_i, first_j, last_j, owner):
        if first_i > last_i or first_j > last_j:
            return
        view = array[first_i:last_i + 1, first_j:last_j + 1]
        if owner == Grid.FIXED:
            view[...] = Grid.FIXED
            return
        free = view == Grid.FREE
        foreign = (view != Grid.FREE) & (view != owner) & (view != Grid.FIXED)
        view[foreign] = Grid.SHARED
        view[free] = owner

    def block_shape(self, layer, box, owner):
        """Mark every edge and node whose trunk wire would come too close to the shape."""
        width = min(box[2] - box[0], box[3] - box[1])
        space = self.layout.spacing(layer, self.layout.um(0.4), width)
        x0, y0, x1, y1 = box[0] - space, box[1] - space, box[2] + space, box[3] + space
        ci, cj = self.column_range(x0, x1)
        ri, rj = self.row_range(y0, y1)
        if layer == "Metal4":
            # Edge j spans rows j and j + 1 with their ends
            self.mark(self.m4, ci, cj, max(0, ri - 1), min(self.rows - 2, rj), owner)
            self.mark(self.node, ci, cj, ri, rj, owner)
        elif layer == "Metal5":
            self.mark(self.m5, max(0, ci - 1), min(self.columns - 2, cj), ri, rj, owner)
            self.mark(self.node, ci, cj, ri, rj, owner)
        elif layer == "Via4":
            space = self.layout.um(CUT_SPACING)
            half_cut = self.layout.um(0.095)
            ci = max(0, -(-(box[0] - space - half_cut - self.x0 + 1) // self.dx))
            cj = min(self.columns - 1, (box[2] + space + half_cut - self.x0 - 1) // self.dx)
            ri = max(0, -(-(box[1] - space - half_cut - self.y0 + 1) // self.dy))
            rj = min(self.rows - 1, (box[3] + space + half_cut - self.y0 - 1) // self.dy)
            self.mark(self.node, ci, cj, ri, rj, owner)

    def usable(self, array, index, owner):
        value = array[index]
        return value == Grid.FREE or value == owner


class Access:
    """One pin's stack to a trunk row: shapes and the grid node where routing starts."""

    def __init__(self, pieces, entry, cost):
        self.pieces = pieces
        self.entry = entry
        self.cost = cost


def allowed_x(layout, x):
    """Whether a 0.4 um Metal4 wire centred at x clears the reserved tracks."""
    first, step = layout.um(RESERVED_M4[0]), layout.um(RESERVED_M4[1])
    offset = (x - layout.die[0] - first) % step
    low = layout.um(RESERVED_HALF + TRUNK_HALF + WIDE_SPACING)
    return low <= offset <= step - low


def allowed_y(layout, y):
    first, step = layout.um(RESERVED_M5[0]), layout.um(RESERVED_M5[1])
    offset = (y - layout.die[1] - first) % step
    low = layout.um(RESERVED_HALF + TRUNK_HALF + WIDE_SPACING)
    return low <= offset <= step - low


def near_allowed_x(layout, x, low, high, wide):
    """Allowed Metal4 positions between low and high on a 5 nm grid, nearest first: x itself
    or the nearest on each side, or with wide every 0.1 um."""
    grid = layout.um(0.005)
    if wide:
        step = layout.um(0.1)
        found = [value for value in range(low - low % grid, high + 1, step) if allowed_x(layout, value)]
        return sorted(found, key=lambda value: abs(value - x))
    if allowed_x(layout, x):
        return [x]
    found = []
    for sign in (-1, 1):
        candidate = x
        while low <= candidate <= high:
            if allowed_x(layout, candidate):
                found.append(candidate)
                break
            candidate += sign * grid
    return sorted(found, key=lambda value: abs(value - x))


def piece_rect(layout, piece):
    """Rectangles of a piece: ('wire', layer, x0, y0, x1, y1, half width) or ('via', name, x, y)."""
    if piece[0] == "via":
        return list(via_boxes(layout, layout.vias[piece[1]], piece[2], piece[3]))
    _, layer, xa, ya, xb, yb, half = piece
    return [(layer, (min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half))]


def pieces_clear(layout, pieces, owner, exempt=()):
    for piece in pieces:
        for layer, rect in piece_rect(layout, piece):
            if layer in layout.shapes and not layout.clear(layer, rect, owner, exempt):
                return False
    return True


def stack_points(layout, boxes):
    """Via1 sites on a pin's Metal1 with the enclosure inside one rectangle."""
    sites = []
    step = layout.um(0.05)
    for layer, (x0, y0, x1, y1) in boxes:
        if layer is None or layer.getName() != "Metal1":
            continue
        for kind, half_x, half_y in (("horizontal", 0.145, 0.105), ("vertical", 0.105, 0.145)):
            hx, hy = layout.um(half_x), layout.um(half_y)
            if x1 - x0 < 2 * hx or y1 - y0 < 2 * hy:
                continue
            yc = (y0 + y1) // 2 // layout.um(0.005) * layout.um(0.005)
            low, high = x0 + hx, x1 - hx
            xs = list(range(low - low % layout.um(0.005) + layout.um(0.005), high + 1, step)) or [low]
            for x in xs + [high - high % layout.um(0.005)]:
                if low <= x <= high:
                    sites.append((kind, x, yc))
    return sites


def pin_accesses(layout, grid, owner, boxes, target, port_layer=None, wide=False):
    """Candidate stacks from a pin to the trunk grid, cheapest first."""
    candidates = []
    half = layout.um(TRUNK_HALF)
    if port_layer == "Metal5":
        for layer, (x0, y0, x1, y1) in boxes:
            yc = (y0 + y1) // 2
            row = (yc - grid.y0) // grid.dy
            if row < 0 or row >= grid.rows or grid.y(row) != yc:
                continue
            xc = (x0 + x1) // 2
            first, last = grid.column_range(x0 - layout.um(12), x1 + layout.um(12))
            for c in range(first, last + 1):
                pieces = [("wire", "Metal5", xc, yc, grid.x(c), yc, half)]
                cost = abs(grid.x(c) - xc) / layout.dbu
                candidates.append(Access(pieces, (5, c, row), cost))
        candidates.sort(key=lambda access: access.cost)
        return candidates
    # The Metal3 step stays within 0.95 um of the pin, inside the rule's 1 um of pin access
    reach = layout.um(0.85)
    pin_low = min(rect[0] for layer, rect in boxes if layer is not None and layer.getName() == "Metal1")
    pin_high = max(rect[2] for layer, rect in boxes if layer is not None and layer.getName() == "Metal1")
    sites = stack_points(layout, boxes)
    if wide and len(sites) > 8:
        sites = sites[::len(sites) // 8]
    for kind, xv, yv in sites:
        first, last = grid.column_range(pin_low - reach + grid.half, pin_high + reach - grid.half)
        on_columns = [grid.x(c) for c in range(first, last + 1)
                      if pin_low - reach <= grid.x(c) <= pin_high + reach]
        on_columns.sort(key=lambda value: abs(value - xv))
        for xa in on_columns + near_allowed_x(layout, xv, pin_low - reach, pin_high + reach, wide):
            low = [("via", VIA1[kind], xv, yv), ("via", VIA2, xv, yv)]
            if xa != xv:
                low.append(("wire", "Metal3", xv, yv, xa, yv, layout.um(0.1)))
            low.append(("via", VIA3, xa, yv))
            base = (yv - grid.y0) // grid.dy
            for row in (base, base + 1, base - 1, base + 2):
                if row < 0 or row >= grid.rows:
                    continue
                yr = grid.y(row)
                column = (xa - grid.x0) // grid.dx
                for c in (column, column + 1):
                    if c < 0 or c >= grid.columns:
                        continue
                    xc = grid.x(c)
                    pieces = list(low)
                    pieces.append(("wire", "Metal4", xa, yv, xa, yr, half))
                    pieces.append(("via", VIA4, xa, yr))
                    if xc != xa:
                        pieces.append(("wire", "Metal5", xa, yr, xc, yr, half))
                    # Prefer a stack whose Metal4 piece lies on the trunk column itself
                    length = (abs(xa - xv) * 2 + abs(yr - yv) + abs(xc - xa)) / layout.dbu + (0 if xa == xc else 2.0)
                    toward = (abs(xc - target[0]) + abs(yr - target[1])) / layout.dbu
                    candidates.append(Access(pieces, (5, c, row), length + 0.05 * toward))
    candidates.sort(key=lambda access: access.cost)
    return candidates


def explain(layout, grid, owner, owner_id, boxes, target, port_layer):
    accesses = pin_accesses(layout, grid, owner, boxes, target, port_layer)
    say(f"    {len(stack_points(layout, boxes))} via sites, {len(accesses)} candidates")
    names = {index: name for name, index in explain.owner_ids.items()} if hasattr(explain, "owner_ids") else {}
    for access in accesses[:3]:
        layer, c, r = access.entry
        say(f"    entry {access.entry} node owner {grid.node[c, r]}")
        for row in range(r + 2, r - 3, -1):
            say("      " + " ".join(f"{grid.node[column, row]:4d}/{grid.m5[column, row]:4d}"
                                    for column in range(c - 3, c + 4)))
        owners = {int(v) for v in grid.node[c - 3:c + 4, r - 2:r + 3].flatten()} | \
                 {int(v) for v in grid.m5[c - 3:c + 4, r - 2:r + 3].flatten()}
        say("      owners: " + ", ".join(f"{v}={names.get(v, '')}" for v in sorted(owners) if v > 0))
        for piece in access.pieces:
            for name, rect in piece_rect(layout, piece):
                if name not in layout.shapes:
                    continue
                width = min(rect[2] - rect[0], rect[3] - rect[1])
                for other, other_owner in layout.shapes[name].near(rect, layout.um(HUGE_SPACING)):
                    if other_owner == owner:
                        continue
                    space = layout.spacing(name, width, min(other[2] - other[0], other[3] - other[1]))
                    dx = max(other[0] - rect[2], rect[0] - other[2])
                    dy = max(other[1] - rect[3], rect[1] - other[3])
                    if dx < space and dy < space:
                        say(f"      {piece[:2]} {name} {rect} against {other_owner} {other}")


def keep_clear(layout, grid, access):
    """Close the grid beside a stack's Metal4 piece to the stack's own net too: a trunk wire or
    Via4 there would leave a notch or a cut too close to the stack's."""
    near = layout.um(0.61)
    for piece in access.pieces:
        if piece[0] != "wire" or piece[1] != "Metal4":
            continue
        x, low, high = piece[2], min(piece[3], piece[5]), max(piece[3], piece[5])
        first, last = grid.column_range(x - near, x + near)
        rows = grid.row_range(low - near, high + near)
        for column in range(first, last + 1):
            if grid.x(column) == x:
                continue
            grid.node[column, rows[0]:rows[1] + 1] = Grid.SHARED
            grid.m4[column, max(0, rows[0] - 1):min(grid.rows - 1, rows[1] + 1)] = Grid.SHARED


def isolate(grid, access, owner_id):
    """Keep a gate's Metal4 to its own stack: no trunk leaves its entry node on Metal4, so the
    trunk reaches the gate over Metal5 and its antenna ratio stays that of the stack. The
    Metal5 on each side of the entry is kept for the gate's own net."""
    layer, column, row = access.entry
    for edge in ((column - 1, row), (column, row)):
        if 0 <= edge[0] < grid.columns - 1 and grid.m5[edge] == Grid.FREE:
            grid.m5[edge] = owner_id
    grid.node[column, row] = Grid.SHARED
    if row > 0:
        grid.m4[column, row - 1] = Grid.SHARED
    if row < grid.rows - 1:
        grid.m4[column, row] = Grid.SHARED


def reserve(layout, grid, pieces, owner, owner_id):
    for piece in pieces:
        for layer, rect in piece_rect(layout, piece):
            if layer in layout.shapes:
                layout.drawn[layer].add(rect, owner)
            if layer in ("Metal4", "Metal5", "Via4"):
                grid.block_shape(layer, rect, owner_id)


def route_net(grid, owner_id, entries, window):
    """Join every pin's entry node to one tree on the grid; None where a pin cannot be reached."""
    tree = {entries[0]}
    moves = []
    order = sorted(entries[1:], key=lambda e: abs(e[1] - entries[0][1]) * grid.dx + abs(e[2] - entries[0][2]) * grid.dy)
    for entry in order:
        if entry in tree:
            continue
        path = None
        for margin in (30, 150, None):
            path = search(grid, owner_id, entry, tree, margin, window)
            if path is not None:
                break
        if path is None:
            return None, entry
        moves.append(path)
        tree.update(path)
    return moves, None


def search(grid, owner_id, start, tree, margin, window):
    columns = [node[1] for node in tree] + [start[1]]
    rows = [node[2] for node in tree] + [start[2]]
    if margin is None:
        ci, cj, ri, rj = 0, grid.columns - 1, 0, grid.rows - 1
    else:
        ci, cj = max(0, min(columns) - margin), min(grid.columns - 1, max(columns) + margin)
        ri, rj = max(0, min(rows) - margin), min(grid.rows - 1, max(rows) + margin)
    tc0, tc1 = min(node[1] for node in tree), max(node[1] for node in tree)
    tr0, tr1 = min(node[2] for node in tree), max(node[2] for node in tree)
    step_x, step_y, via_cost = grid.dx, grid.dy, 3 * grid.dx

    def estimate(node):
        c, r = node[1], node[2]
        return (max(0, tc0 - c, c - tc1)) * step_x + (max(0, tr0 - r, r - tr1)) * step_y

    m4, m5, nodes = grid.m4, grid.m5, grid.node
    best = {start: 0}
    parent = {start: None}
    heap = [(estimate(start), 0, start)]
    while heap:
        _, cost, node = heapq.heappop(heap)
        if cost > best.get(node, 1 << 62):
            continue
        if node in tree:
            path = []
            while node is not None:
                path.append(node)
                node = parent[node]
            return path[::-1]
        layer, c, r = node
        neighbours = []
        if layer == 4:
            if r + 1 <= rj and grid.usable(m4, (c, r), owner_id):
                neighbours.append(((4, c, r + 1), step_y))
            if r - 1 >= ri and grid.usable(m4, (c, r - 1), owner_id):
                neighbours.append(((4, c, r - 1), step_y))
        else:
            if c + 1 <= cj and grid.usable(m5, (c, r), owner_id):
                neighbours.append(((5, c + 1, r), step_x))
            if c - 1 >= ci and grid.usable(m5, (c - 1, r), owner_id):
                neighbours.append(((5, c - 1, r), step_x))
        if grid.usable(nodes, (c, r), owner_id):
            neighbours.append(((9 - layer, c, r), via_cost))
        for other, step in neighbours:
            total = cost + step
            if total < best.get(other, 1 << 62):
                best[other] = total
                parent[other] = node
                heapq.heappush(heap, (total + estimate(other), total, other))
    return None


def path_pieces(grid, path):
    """Wires and vias of a grid path."""
    pieces = []
    half = grid.half
    start = path[0]
    for previous, node in zip(path, path[1:]):
        if node[0] != previous[0]:
            if start != previous:
                pieces.append(segment(grid, start, previous, half))
            pieces.append(("via", VIA4, grid.x(node[1]), grid.y(node[2])))
            start = node
    if start != path[-1]:
        pieces.append(segment(grid, start, path[-1], half))
    return pieces


def segment(grid, a, b, half):
    layer = "Metal4" if a[0] == 4 else "Metal5"
    return ("wire", layer, grid.x(a[1]), grid.y(a[2]), grid.x(b[1]), grid.y(b[2]), half)


def tidy(layout, pieces):
    """Drop repeated vias, and cover each Via4 landing that no wire covers with a 0.4 um square,
    which meets the minimum area."""
    result, seen = [], set()
    for piece in pieces:
        key = tuple(piece)
        if key in seen:
            continue
        seen.add(key)
        result.append(piece)
    # Split each wire where another piece meets it inside: the extraction joins the pieces of
    # a wire only at their ends (a T-junction in a segment left a net with partial parasitics)
    points = set()
    for piece in result:
        if piece[0] == "via":
            via = layout.vias[piece[1]]
            points.add((via.getBottomLayer().getName(), piece[2], piece[3]))
            points.add((via.getTopLayer().getName(), piece[2], piece[3]))
        else:
            points.add((piece[1], piece[2], piece[3]))
            points.add((piece[1], piece[4], piece[5]))
    split = []
    for piece in result:
        if piece[0] != "wire":
            split.append(piece)
            continue
        _, layer, xa, ya, xb, yb, width = piece
        inner = sorted({(x, y) for name, x, y in points if name == layer and
                        min(xa, xb) <= x <= max(xa, xb) and min(ya, yb) <= y <= max(ya, yb) and
                        (xa == xb == x or ya == yb == y) and (x, y) not in ((xa, ya), (xb, yb))},
                       key=lambda point: abs(point[0] - xa) + abs(point[1] - ya))
        start = (xa, ya)
        for point in inner + [(xb, yb)]:
            split.append(("wire", layer, start[0], start[1], point[0], point[1], width))
            start = point
    result = split
    half = layout.um(TRUNK_HALF)
    wires = {"Metal4": [], "Metal5": []}
    for piece in result:
        if piece[0] == "wire" and piece[1] in wires:
            wires[piece[1]].append(piece_rect(layout, piece)[0][1])
    for piece in list(result):
        if piece[0] != "via" or piece[1] != VIA4:
            continue
        for layer, rect in via_boxes(layout, layout.vias[VIA4], piece[2], piece[3]):
            if layer in wires and not any(w[0] <= rect[0] and w[1] <= rect[1] and w[2] >= rect[2] and w[3] >= rect[3]
                                          for w in wires[layer]):
                square = ("wire", layer, piece[2], piece[3], piece[2], piece[3], half)
                result.append(square)
                wires[layer].append(piece_rect(layout, square)[0][1])
    return result


def piece_text(pieces):
    words = []
    for piece in pieces:
        if piece[0] == "via":
            words.append(f"V {piece[1]} {piece[2]} {piece[3]}")
        else:
            words.append(f"W {piece[1]} {piece[2]} {piece[3]} {piece[4]} {piece[5]}")
    return " ; ".join(words)


def antenna_ratios(layout, net, accesses, pieces):
    """Worst ratio of the Metal4 that joins a gate pin before Metal5 joins the driver."""
    metal4 = [piece_rect(layout, piece)[0][1] for piece in pieces if piece[0] == "wire" and piece[1] == "Metal4"]
    parent = list(range(len(metal4)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for a in range(len(metal4)):
        for b in range(a + 1, len(metal4)):
            ra, rb = metal4[a], metal4[b]
            if ra[0] <= rb[2] and rb[0] <= ra[2] and ra[1] <= rb[3] and rb[1] <= ra[3]:
                parent[root(a)] = root(b)
    area = {}
    for index, rect in enumerate(metal4):
        area[root(index)] = area.get(root(index), 0.0) + (rect[2] - rect[0]) * (rect[3] - rect[1]) / layout.dbu ** 2
    worst = 0.0
    driver_islands = set()
    gates = []
    for pin, access in accesses:
        legs = [index for index, rect in enumerate(metal4)
                for piece in access.pieces if piece[0] == "wire" and piece[1] == "Metal4"
                and piece_rect(layout, piece)[0][1] == rect]
        islands = {root(index) for index in legs}
        if isinstance(pin, odb.dbBTerm) or pin.isOutputSignal():
            driver_islands |= islands
        else:
            gates.append((pin, islands))
    for pin, islands in gates:
        gate_area = antenna_gate_area(pin)
        for island in islands - driver_islands:
            if gate_area:
                worst = max(worst, area[island] / gate_area)
    # A net driven from a port has no diffusion at this level: all its metal counts
    if any(isinstance(pin, odb.dbBTerm) for pin, _ in accesses):
        gate_area = sum(antenna_gate_area(pin) for pin, _ in gates)
        metal = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for piece in pieces if piece[0] == "wire"
                    for _, rect in piece_rect(layout, piece)) / layout.dbu ** 2
        if gate_area:
            worst = max(worst, metal / gate_area)
    return worst


def antenna_gate_area(iterm):
    if iterm.getInst().getMaster().isBlock() or not iterm.getMTerm().hasDefaultAntennaModel():
        return 0.0
    values = iterm.getMTerm().getDefaultAntennaModel().getGateArea()
    return sum(area for area, _ in values) if values else 0.0


def reachable(layout, grid, inst, names):
    """Whether every trunk pin of the cell has a clear stack, the stacks of its pins clear
    of each other too."""
    saved = layout.drawn
    layout.drawn = {name: Shapes(layout.um(4.0)) for name in ROUTING + CUTS}
    try:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getName() not in names:
                continue
            found = None
            gate = iterm.isInputSignal()
            for wide in (False, True):
                for access in pin_accesses(layout, grid, net.getName(), pin_boxes(iterm), (0, 0), None, wide):
                    if pieces_clear(layout, access.pieces, net.getName()) and \
                            escape_path(grid, -3, access.entry, gate, distance=3) is not None:
                        found = access
                        break
                if found is not None:
                    break
            if found is None:
                return False
            for piece in found.pieces:
                for layer, rect in piece_rect(layout, piece):
                    if layer in layout.drawn:
                        layout.drawn[layer].add(rect, net.getName())
        return True
    finally:
        layout.drawn = saved


def place_for_stacks(layout, grid, trunks):
    """Mirror, or else move along its row, each tree cell with a trunk pin under a supply strap
    that no stack within the pin's reach can clear. Moves keep a free site to each neighbour."""
    block = layout.block
    names = {net.getName() for net in trunks}
    cells = {}
    for net in trunks:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if TREE_CELL.match(inst.getMaster().getName()):
                cells[inst.getName()] = inst
    rows = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append(inst)
    site = block.getRows()[0].getSite().getWidth()
    core = block.getCoreArea()
    mirror = {"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}
    moved, crowded = [], []
    for name in sorted(cells):
        inst = cells[name]
        if reachable(layout, grid, inst, names):
            continue
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        box = inst.getBBox()
        x0, y0, width = box.xMin(), box.yMin(), box.getDX()
        orient = inst.getOrient()
        done = False
        others = [other for other in rows.get(y0, []) if other.getName() != name]
        shifts = [sign * step * site for step in range(1, 25) for sign in (1, -1)]
        # Free places first; else a place over movable cells, which the legalizer then moves
        trials = [(0, True)] + [(shift, True) for shift in shifts] + [(shift, False) for shift in shifts]
        for shift, free_only in trials:
            left = x0 + shift
            if left < core.xMin() or left + width > core.xMax():
                continue
            blocking = [other for other in others
                        if other.getBBox().xMin() < left + width + site and left - site < other.getBBox().xMax()]
            if shift and free_only and blocking:
                continue
            if any(other.getPlacementStatus() != "PLACED" for other in blocking
                   if other.getBBox().xMin() < left + width and left < other.getBBox().xMax()):
                continue
            for candidate in (orient,) if GATE_CELL.match(inst.getMaster().getName()) else (orient, mirror[orient]):
                if shift == 0 and candidate == orient:
                    continue
                inst.setOrient(candidate)
                inst.setLocation(left, y0)
                if reachable(layout, grid, inst, names):
                    done = True
                    break
            if done:
                break
        if not done:
            inst.setOrient(orient)
            inst.setLocation(x0, y0)
        inst.setPlacementStatus(status)
        if done:
            moved.append(name)
            if not free_only:
                crowded.append(name)
    return moved, crowded


def move_trapped(layout, grid, labels, names, tree_cells):
    """Move each tree cell of a pin that stayed trapped through the attempts to the nearest
    free place within 24 sites along its row or in the two rows above and below, with
    RFI_TREE_PADDING sites (at least one) free on each side and no other tree cell within
    one trunk column (2.4 um) in its row or the rows beside it, where every trunk pin of the
    cell has a clear stack. A shift to the next free site is not enough: the stacks of the
    neighbours' pins that shut the pin in stay where they are (s11's clk_core_tap_6, moved
    0.96 um, stayed shut in). Only free places are taken, so no other cell moves. Returns
    (name, x, y, new x, new y, change of its clock nets' half-perimeter in um) of each cell
    moved."""
    block = layout.block
    near = layout.um(COLUMN_STEP)
    tree_boxes = [(inst.getName(), inst.getBBox()) for inst in tree_cells]
    site = block.getRows()[0].getSite().getWidth()
    row_height = block.getRows()[0].getSite().getHeight()
    margin = max(1, int(os.environ.get("RFI_TREE_PADDING") or 0)) * site
    rows = {}
    for row in block.getRows():
        box = row.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row.getOrient()))
    occupied = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        occupied.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst.getName()))
    families = {"R0": ("R0", "MY"), "MX": ("MX", "R180")}

    def spread(inst):
        """Half-perimeter of the pins of the cell's clock nets, um"""
        total = 0
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getName() not in names:
                continue
            boxes = [pin.getBBox() for pin in net.getITerms()] + [pin.getBBox() for pin in net.getBTerms()]
            total += max(b.xMax() for b in boxes) - min(b.xMin() for b in boxes) + \
                max(b.yMax() for b in boxes) - min(b.yMin() for b in boxes)
        return total / layout.dbu

    moved = []
    for label in labels:
        if label.startswith("port "):
            continue
        name = label.rsplit("/", 1)[0]
        inst = block.findInst(name)
        if inst is None or not TREE_CELL.match(inst.getMaster().getName()) or name in [m[0] for m in moved]:
            continue
        box = inst.getBBox()
        x0, y0, width = box.xMin(), box.yMin(), box.getDX()
        orient, status = inst.getOrient(), inst.getPlacementStatus()
        mirrored = orient in ("MY", "R180")
        before = spread(inst)
        trials = sorted((abs(rows_off) * row_height + steps * site, rows_off, sign * steps * site)
                        for rows_off in (0, 1, -1, 2, -2) for steps in range(25) for sign in (1, -1)
                        if rows_off or steps)
        done = None
        for _, rows_off, shift in trials:
            x, y = x0 + shift, y0 + rows_off * row_height
            segments = [segment for segment in rows.get(y, ()) if segment[0] <= x and x + width <= segment[1]]
            if not segments:
                continue
            if any(a < x + width + margin and x - margin < b for a, b, other in occupied.get(y, ()) if other != name):
                continue
            if any(other != name and abs(box.yMin() - y) <= row_height and
                   box.xMin() < x + width + near and x - near < box.xMax() for other, box in tree_boxes):
                continue
            pair = families.get(segments[0][2])
            if pair is None:
                continue
            if GATE_CELL.match(inst.getMaster().getName()):
                candidates = (orient,) if orient in pair else ()
            else:
                candidates = (pair[1], pair[0]) if mirrored else pair
            for candidate in candidates:
                inst.setPlacementStatus("PLACED")
                inst.setOrient(candidate)
                inst.setLocation(x, y)
                if reachable(layout, grid, inst, names):
                    done = (x, y)
                    break
            if done is not None:
                break
        inst.setPlacementStatus("PLACED")
        if done is None:
            inst.setOrient(orient)
            inst.setLocation(x0, y0)
            inst.setPlacementStatus(status)
            continue
        inst.setPlacementStatus(status)
        occupied[y0] = [item for item in occupied[y0] if item[2] != name]
        occupied.setdefault(done[1], []).append((done[0], done[0] + width, name))
        moved.append((name, x0, y0, done[0], done[1], spread(inst) - before))
    return moved


def pin_label(pin):
    if isinstance(pin, odb.dbBTerm):
        return f"port {pin.getName()}"
    return f"{pin.getInst().getName()}/{pin.getMTerm().getName()}"


def escape_path(grid, owner_id, entry, gate, distance=2, limit=400):
    """Pieces of the shortest way on the grid from an entry to a node that many steps away,
    or None. A gate's entry leaves on Metal5 only."""
    start = entry
    parent = {start: None}
    queue = [start]
    while queue and len(parent) < limit:
        node = queue.pop(0)
        layer, c, r = node
        if abs(c - start[1]) + abs(r - start[2]) >= distance:
            path = []
            while node is not None:
                path.append(node)
                node = parent[node]
            return path_pieces(grid, path[::-1])
        moves = []
        if layer == 4:
            if r + 1 < grid.rows and grid.usable(grid.m4, (c, r), owner_id):
                moves.append((4, c, r + 1))
            if r > 0 and grid.usable(grid.m4, (c, r - 1), owner_id):
                moves.append((4, c, r - 1))
        else:
            if c + 1 < grid.columns and grid.usable(grid.m5, (c, r), owner_id):
                moves.append((5, c + 1, r))
            if c > 0 and grid.usable(grid.m5, (c - 1, r), owner_id):
                moves.append((5, c - 1, r))
        if grid.usable(grid.node, (c, r), owner_id) and not (gate and node == start):
            moves.append((9 - layer, c, r))
        for other in moves:
            if other not in parent:
                parent[other] = node
                queue.append(other)
    return None


def place_stacks(layout, grid, order, owner_ids, avoided=None):
    plans, plans_pins, failed = {}, {}, []
    avoided = avoided or {}
    for net, pin, centre in order:
        owner = net.getName()
        plans.setdefault(owner, [])
        plans_pins.setdefault(owner, [])
        if isinstance(pin, odb.dbBTerm):
            boxes = [(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                     for bpin in pin.getBPins() for box in bpin.getBoxes()]
            port_layer = boxes[0][0].getName()
        else:
            boxes = pin_boxes(pin)
            port_layer = None
            if pin.getInst().getMaster().isBlock():
                port_layer = boxes[0][0].getName()
        gate = not isinstance(pin, odb.dbBTerm) and pin.isInputSignal() and not pin.getInst().getMaster().isBlock()
        owner_id = owner_ids[owner]
        # A partition's abstract covers its whole area, its clock pin included
        exempt = ()
        if not isinstance(pin, odb.dbBTerm) and pin.getInst().getMaster().isBlock():
            exempt = (f"obstruction {pin.getInst().getName()}",)
        chosen = None
        for wide in (False, True):
            for access in pin_accesses(layout, grid, owner, boxes, centre, port_layer, wide):
                if access.entry in avoided.get(pin_label(pin), ()):
                    continue
                layer, c, r = access.entry
                # Keep a way of a few grid steps out of the entry free for this net, so that
                # later stacks cannot close it in
                escape = escape_path(grid, owner_id, access.entry, gate)
                if escape is None:
                    escape = escape_path(grid, owner_id, access.entry, gate, distance=1)
                if escape is None:
                    continue
                if pieces_clear(layout, access.pieces, owner, exempt):
                    chosen = access
                    break
            if chosen is not None or port_layer is not None:
                break
        if chosen is None:
            failed.append(pin_label(pin))
            if os.environ.get("RFI_TRUNK_DEBUG"):
                explain(layout, grid, owner, owner_id, boxes, centre, port_layer)
            continue
        reserve(layout, grid, chosen.pieces + escape, owner, owner_id)
        keep_clear(layout, grid, chosen)
        if gate:
            isolate(grid, chosen, owner_id)
        plans[owner].append(chosen)
        plans_pins[owner].append((pin, chosen))
    return plans, plans_pins, failed


def route_trunks(layout, grid, trunks, plans, plans_pins, owner_ids, first_nets=(), avoided=None):
    """Route every trunk, those in first_nets first, then the largest first; returns the pieces
    of each drawn net, the nets not drawn, and the pins at both ends of each failed connection.
    The entries of those pins go into avoided, so that they take other stacks next time."""
    drawings, unrouted, trapped = {}, [], []
    avoided = {} if avoided is None else avoided
    for net in sorted(trunks, key=lambda n: (n.getName() not in first_nets, -len(plans[n.getName()]))):
        owner = net.getName()
        accesses = plans[owner]
        if len(accesses) < 2:
            unrouted.append(f"{owner}: {len(accesses)} pin stacks")
            continue
        entries = [access.entry for access in accesses]
        moves, missed = route_net(grid, owner_ids[owner], entries, None)
        if moves is None:
            unrouted.append(f"{owner}: no way to {missed}")
            for pin, access in plans_pins[owner]:
                if access.entry in (missed, entries[0]):
                    trapped.append(pin_label(pin))
                    avoided.setdefault(pin_label(pin), set()).add(access.entry)
            if os.environ.get("RFI_TRUNK_DEBUG"):
                for layer, c, r in [missed, entries[0]]:
                    say(f"    {owner} ({owner_ids[owner]}) at {(layer, c, r)}: node {grid.node[c, r]}, "
                        f"Metal5 west {grid.m5[c - 1, r]} east {grid.m5[c, r]}, "
                        f"Metal4 south {grid.m4[c, r - 1]} north {grid.m4[c, r]}")
            continue
        pieces = []
        for access in accesses:
            pieces += access.pieces
        for path in moves:
            pieces += path_pieces(grid, path)
        pieces = tidy(layout, pieces)
        reserve(layout, grid, [p for p in pieces if p[0] == "wire" and p[1] in ("Metal4", "Metal5")] +
                [p for p in pieces if p[0] == "via" and p[1] == VIA4], owner, owner_ids[owner])
        drawings[owner] = pieces
    return drawings, unrouted, trapped


def main():
    parser = argparse.ArgumentParser(description="Draw the clock trunks on Metal4 and Metal5")
    parser.add_argument("odb_in")
    parser.add_argument("odb_out")
    parser.add_argument("--clocks", default="clk_core clk_ctrl")
    parser.add_argument("--only", help="draw only these nets (space separated)")
    parser.add_argument("--strict", action="store_true", help="fail unless every trunk is drawn")
    args = parser.parse_args()

    begin = time.time()
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.odb_in)
    block = design.getBlock()
    db = block.getDb()
    layout = Layout(block)
    trunks = find_trunks(block, args.clocks.split())
    if args.only:
        names = set(args.only.split())
        trunks = [net for net in trunks if net.getName() in names]
    names = {net.getName() for net in trunks}
    say(f"Trunks: {len(trunks)}")

    # Hold the tree's cells where the stacks are drawn
    held = 0
    for net in trunks:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if TREE_CELL.match(inst.getMaster().getName()):
                if inst.getPlacementStatus() == "PLACED":
                    inst.setPlacementStatus("FIRM")
                    held += 1
    say(f"Tree cells held: {held}")

    count = collect_fixed(layout, names)
    grid = Grid(layout)
    say(f"Fixed shapes: {count}; grid {grid.columns} columns x {grid.rows} rows")
    marked = 0
    seen = set()
    for layer in ("Metal4", "Metal5", "Via4"):
        for items in layout.shapes[layer].bins.values():
            for item in items:
                if id(item) in seen:
                    continue
                seen.add(id(item))
                grid.block_shape(layer, item[0], Grid.FIXED)
                marked += 1
    say(f"Grid blocked by {marked} fixed shapes: Metal4 edges {100 * (grid.m4 != 0).mean():.1f}%, "
        f"Metal5 edges {100 * (grid.m5 != 0).mean():.1f}%, nodes {100 * (grid.node != 0).mean():.1f}%")

    moved, crowded = place_for_stacks(layout, grid, trunks)
    say(f"Tree cells mirrored or moved so that their pins reach a trunk position: {len(moved)} {' '.join(moved[:12])}")
    if crowded:
        # Legalize the cells that the moved tree cells now overlap, with the placement rules
        rules = os.path.join(flow_dir(), "common", "rules.tcl")
        design.evalTclString(f"source {rules}")
        design.evalTclString("detailed_placement")
        design.evalTclString("check_placement -verbose")
        say(f"Cells legalized around {len(crowded)} moved tree cells")

    # Stacks of every pin first, so that no trunk takes another's way to its pins. Pins that
    # find no stack go first in the next attempt.
    owner_ids = {net.getName(): index + 1 for index, net in enumerate(trunks)}
    pins = []
    for net in trunks:
        net_pins = [(iterm, iterm.getBBox()) for iterm in net.getITerms()] + \
                   [(bterm, bterm.getBBox()) for bterm in net.getBTerms()]
        centres = [((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2) for _, box in net_pins]
        centre = (sum(c[0] for c in centres) // len(centres), sum(c[1] for c in centres) // len(centres))
        pins += [(net, pin, centre) for pin, _ in net_pins]
    fixed_grid = (grid.m4.copy(), grid.m5.copy(), grid.node.copy())
    explain.owner_ids = owner_ids
    first = []
    missed_nets = set()
    avoided = {}
    attempt = 0
    moved_apart = []
    tree_cells = {}
    for net in trunks:
        for iterm in net.getITerms():
            if TREE_CELL.match(iterm.getInst().getMaster().getName()):
                tree_cells[iterm.getInst().getName()] = iterm.getInst()
    # Rounds of moving trapped cells apart after the first six attempts (RFI_TRUNK_MOVES,
    # 0 in release 1.2's flow)
    rounds = 1 + int(os.environ.get("RFI_TRUNK_MOVES") or 0)
    for round_ in range(1, rounds + 1):
        stuck = []
        for _ in range(6 if round_ == 1 else 3):
            attempt += 1
            grid.m4[...], grid.m5[...], grid.node[...] = fixed_grid
            layout.drawn = {name: Shapes(layout.um(4.0)) for name in ROUTING + CUTS}
            rank = {label: index for index, label in enumerate(first)}
            order = sorted((entry for entry in pins if pin_label(entry[1]) in rank), key=lambda e: rank[pin_label(e[1])]) + \
                    [entry for entry in pins if pin_label(entry[1]) not in rank]
            plans, plans_pins, failed = place_stacks(layout, grid, order, owner_ids, avoided)
            drawings, unrouted, trapped = route_trunks(layout, grid, trunks, plans, plans_pins, owner_ids, missed_nets,
                                                       avoided)
            say(f"Attempt {attempt}: {len(failed)} pins without a stack, {len(unrouted)} trunks not drawn")
            if not failed and not unrouted:
                break
            # The pins that found no stack or could not be reached take their stacks first next
            # time, and the trunks not drawn are routed first, before others wall them in
            missed_nets.update(text.split(":")[0] for text in unrouted)
            first = [label for label in failed + trapped if label not in first] + first
            stuck = failed + trapped
        if (not failed and not unrouted) or round_ == rounds:
            break
        # Six attempts left pins trapped among their neighbours' stacks: move their cells
        # apart to free places nearby, and try again with those pins first
        grid.m4[...], grid.m5[...], grid.node[...] = fixed_grid
        moved_apart = move_trapped(layout, grid, stuck, names, list(tree_cells.values()))
        for name, x0, y0, x1, y1, longer in moved_apart:
            say(f"  moved apart: {name} from ({x0 / layout.dbu:.2f}, {y0 / layout.dbu:.2f}) to "
                f"({x1 / layout.dbu:.2f}, {y1 / layout.dbu:.2f}) um, {(abs(x1 - x0) + abs(y1 - y0)) / layout.dbu:.2f} um; "
                f"its clock nets' half-perimeter {longer:+.2f} um")
        say(f"Tree cells of trapped pins moved apart to free places: {len(moved_apart)}")
        if not moved_apart:
            break
        design.evalTclString("check_placement -verbose")
    failed_pins = list(failed)
    say(f"Pin stacks placed: {sum(len(a) for a in plans.values())}, without a stack: {len(failed_pins)}")
    for text in failed_pins[:20]:
        say(f"  no stack: {text}")

    total = {"Metal4": 0.0, "Metal5": 0.0}
    worst_ratio = (0.0, "")
    for net in trunks:
        owner = net.getName()
        if owner not in drawings:
            continue
        pieces = drawings[owner]
        if net.getNonDefaultRule() is None or net.getNonDefaultRule().getName() != RULE:
            stop(f"{owner} has no rule {RULE}")
        old = odb.dbStringProperty_find(net, PROPERTY)
        if old is not None:
            odb.dbProperty_destroy(old)
        odb.dbStringProperty_create(net, PROPERTY, piece_text(pieces))
        ratio = antenna_ratios(layout, net, plans_pins[owner], pieces)
        if ratio > worst_ratio[0]:
            worst_ratio = (ratio, owner)
        for piece in pieces:
            if piece[0] == "wire" and piece[1] in total:
                total[piece[1]] += (abs(piece[4] - piece[2]) + abs(piece[5] - piece[3])) / layout.dbu
    # Write the drawn pieces as each net's wire, as the routing hooks write them back
    hold = os.path.join(flow_dir(), "common", "trunk_hold.tcl")
    design.evalTclString(f"source {hold}")
    design.evalTclString("foreach net [trunk_nets] { trunk_encode $net }")
    say(f"Trunks drawn: {len(drawings)} of {len(trunks)}; Metal4 {total['Metal4']:.1f} um, Metal5 {total['Metal5']:.1f} um")
    say(f"Largest Metal4 piece over the smallest gate of its net: ratio {worst_ratio[0]:.1f} ({worst_ratio[1]}), "
        f"limit {ANTENNA_RATIO:.0f}")
    for text in unrouted[:20]:
        say(f"  not drawn: {text}")
    # Keep the repairs of the later stages off the drawn nets and their buffers, inverters
    # and delay cells. A clock gate stays free, since its enable is a data net that the
    # repairs must be able to buffer (RSZ-3006 on a held gate); the record below holds it.
    cells = []
    for net in trunks:
        if net.getName() not in drawings:
            continue
        net.setDoNotTouch(True)
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if TREE_CELL.match(inst.getMaster().getName()):
                if not re.search(r"lgcp", inst.getMaster().getName()):
                    inst.setDoNotTouch(True)
                location = inst.getLocation()
                cells.append(f"{inst.getName()} {inst.getMaster().getName()} {location[0]} {location[1]} {inst.getOrient()}")
        record = odb.dbStringProperty_find(net, CELLS)
        if record is not None:
            odb.dbProperty_destroy(record)
        odb.dbStringProperty_create(net, CELLS, " ; ".join(cells))
        cells = []
    odb.write_db(db, args.odb_out)
    say(f"Written {args.odb_out} in {time.time() - begin:.0f} s")
    if (failed_pins or unrouted) and args.strict:
        stop(f"{len(failed_pins)} pins without a stack, {len(unrouted)} trunks not drawn")
    if unrouted:
        # A trunk that could not be drawn is routed like the other nets, and the rule report counts it
        say(f"DONE: {len(drawings)} of {len(trunks)} trunks drawn, {len(unrouted)} left to the router")
    else:
        say("PASS: every trunk drawn")


if __name__ == "__main__":
    main()
