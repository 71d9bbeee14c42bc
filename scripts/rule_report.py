#!/usr/bin/env python3
# Manufacturability rule report

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # Rerun inside OpenROAD, whose Python has the database module
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb_wires  # noqa: E402

TRUNK_LAYERS = {"Metal4", "Metal5"}
TRUNK_WIDTH = 0.4
RESERVED = {"Metal4": (0.96, 2.4), "Metal5": (0.84, 2.1)}
RESERVED_HALF_WIDTH = 0.1
TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate|slgcp|lgcp)")
SRAM = re.compile(r"RM_IHPSG13_")


def stop(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


class Rule:
    def __init__(self, name):
        self.name = name
        self.checked = 0
        self.violations = []
        self.notes = []

    def violate(self, text):
        self.violations.append(text)


def load(args):
    db = odb.dbDatabase.create()
    if args.layout.endswith(".odb"):
        odb.read_db(db, args.layout)
    else:
        if not args.lef:
            stop("a DEF needs its LEF files (--lef)")
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.layout)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"no block in {args.layout}")
    return db, chip.getBlock()


def signal_pins(master):
    return sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))


def routing_shapes(shapes):
    """Layer name, rectangle and via flag of the shapes on routing layers, vias' cuts left out."""
    for layer, box, is_via in shapes:
        if layer is not None and layer.getType() == "ROUTING":
            yield layer.getName(), box, is_via


# Clock nets above the leaf level
def clock_tree(block, clocks):
    """Nets of each clock's tree, and those among them that feed a tree cell or a partition."""
    roots = [block.findBTerm(name) for name in clocks]
    roots = [bterm.getNet() for bterm in roots if bterm is not None and bterm.getNet() is not None]
    if not roots:
        stop(f"none of the clock ports {clocks} is connected")
    tree, trunks, sinks = set(), set(), 0
    queue = list(roots)
    while queue:
        net = queue.pop()
        if net.getName() in tree:
            continue
        tree.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            if TREE_CELL.match(master.getName()):
                trunks.add(net.getName())
                for out in iterm.getInst().getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        queue.append(out.getNet())
            elif master.isBlock() and not SRAM.match(master.getName()):
                trunks.add(net.getName())
            else:
                sinks += 1
    return tree, trunks, sinks


def double_width(net, dbu):
    """Whether the net's non-default rule sets Metal4 and Metal5 to the trunk width or more."""
    rule = net.getNonDefaultRule()
    if rule is None:
        return False
    tech = net.getBlock().getDb().getTech()
    for name in TRUNK_LAYERS:
        layer = rule.getLayerRule(tech.findLayer(name))
        if layer is None or layer.getWidth() / dbu < TRUNK_WIDTH - 1e-3:
            return False
    return True


def check_clock_rule(block, clocks, access):
    rule = Rule("clock trunks on Metal4/Metal5 at 0.4 um")
    dbu = block.getDbUnitsPerMicron()
    tree, trunks, sinks = clock_tree(block, clocks)
    rule.notes.append(f"{len(tree)} clock nets, {len(trunks)} above the leaf level, {sinks} sink pins")
    low_length = 0.0
    off_layer = {}
    unrouted = []
    reach = round(access * dbu)
    for name in sorted(trunks):
        net = block.findNet(name)
        rule.checked += 1
        if not double_width(net, dbu):
            rule.violate(f"{name}: no rule of {TRUNK_WIDTH} um on Metal4 and Metal5")
        if net.getWire() is None:
            unrouted.append(name)
            continue
        pins = [odb_wires.corners(iterm.getBBox()) for iterm in net.getITerms()]
        pins += [box for bterm in net.getBTerms() for _, box in odb_wires.pin_shapes(bterm)]

        def near_pin(box):
            return any(box[0] >= pin[0] - reach and box[2] <= pin[2] + reach and
                       box[1] >= pin[1] - reach and box[3] <= pin[3] + reach for pin in pins)

        for tech_layer, box, is_via in odb_wires.wire_shapes(net):
            if is_via:
                continue
            layer = tech_layer.getName()
            width = min(box[2] - box[0], box[3] - box[1]) / dbu
            length = max(box[2] - box[0], box[3] - box[1]) / dbu
            if layer in TRUNK_LAYERS:
                if width < TRUNK_WIDTH - 1e-3:
                    rule.violate(f"{name}: {layer} wire {width:.2f} um wide at {box_text(box, dbu)}")
            elif near_pin(box):
                low_length += length - width
            else:
                rule.violate(f"{name}: {length - width:.2f} um of {layer} at {box_text(box, dbu)}")
                off_layer[layer] = off_layer.get(layer, 0.0) + length - width
    for name in unrouted:
        rule.violate(f"{name}: not routed")
    rule.notes.append(f"pin access below Metal4: {low_length:.1f} um, each piece within {access} um of a pin")
    for layer, length in sorted(off_layer.items()):
        rule.notes.append(f"{layer} beyond pin access: {length:.1f} um")
    return rule


# One free site each side of scan flops, clock gates and cells with five or more signal pins
def check_padding(block):
    rule = Rule("one free site beside padded cells")
    rows = block.getRows()
    if not rows:
        stop("the block has no rows")
    site = rows[0].getSite().getWidth()
    dbu = block.getDbUnitsPerMicron()
    by_row = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        pins = signal_pins(master)
        if pins == 0:
            continue
        name = master.getName()
        padded = pins >= 5 or name.startswith("sg13g2_sdf") or "lgcp" in name
        box = inst.getBBox()
        by_row.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), padded, inst.getName()))
    for cells in by_row.values():
        cells.sort()
        for index, (left, right, padded, name) in enumerate(cells):
            if not padded:
                continue
            rule.checked += 1
            if index > 0 and left - cells[index - 1][1] < site:
                rule.violate(f"{name}: {(left - cells[index - 1][1]) / dbu:.2f} um from {cells[index - 1][3]}")
            if index + 1 < len(cells) and cells[index + 1][0] - right < site:
                rule.violate(f"{name}: {(cells[index + 1][0] - right) / dbu:.2f} um from {cells[index + 1][3]}")
    rule.notes.append(f"site {site / dbu:.2f} um; fill, decap and tap cells count as free")
    return rule


# No wire, via or pin shape on a reserved track
def check_reserved(block):
    rule = Rule("reserved Metal4/Metal5 tracks free")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    half = round(RESERVED_HALF_WIDTH * dbu)
    tracks = {}
    for layer, (first, step) in RESERVED.items():
        tracks[layer] = (round(first * dbu), round(step * dbu))

    def on_track(layer, box):
        first, step = tracks[layer]
        if layer == "Metal4":
            low, high = box[0] - die.xMin(), box[2] - die.xMin()
        else:
            low, high = box[1] - die.yMin(), box[3] - die.yMin()
        # Nearest reserved track at or above the shape's low edge minus the half width
        k = -(-(low - half - first) // step)
        track = first + k * step
        return track - half < high and track + half > low

    # Metal4 inside an SRAM belongs to the macro, which blocks that layer to routing
    srams = [odb_wires.corners(inst.getBBox()) for inst in block.getInsts() if SRAM.match(inst.getMaster().getName())]
    inside = [0]

    def judge(what, layer, box):
        if layer not in tracks:
            return
        if layer == "Metal4" and any(box[0] >= sram[0] and box[2] <= sram[2] and
                                     box[1] >= sram[1] and box[3] <= sram[3] for sram in srams):
            inside[0] += 1
            return
        rule.checked += 1
        if on_track(layer, box):
            rule.violate(f"{what}: {layer} at {box_text(box, dbu)}")

    for net in block.getNets():
        for layer, box, is_via in routing_shapes(odb_wires.wire_shapes(net)):
            judge(f"{net.getName()} {'via' if is_via else 'wire'}", layer, box)
        for layer, box, _ in routing_shapes(odb_wires.special_shapes(net)):
            judge(f"{net.getName()} special wire", layer, box)
    for bterm in block.getBTerms():
        for layer, box in odb_wires.pin_shapes(bterm):
            judge(f"pin {bterm.getName()}", layer.getName(), box)
    rule.notes.append("tracks at x = 0.96 + 2.4k um (Metal4) and y = 0.84 + 2.1k um (Metal5), 0.2 um wide")
    rule.notes.append(f"{inside[0]} Metal4 shapes inside SRAMs left to the macro")
    return rule


def box_text(box, dbu):
    return f"({box[0] / dbu:.2f}, {box[1] / dbu:.2f}) to ({box[2] / dbu:.2f}, {box[3] / dbu:.2f})"


def clock_lines(paths):
    """Summary lines and verdict of each clock report; an unreadable report is a failure."""
    lines, failures = [], []
    for path in paths:
        if not os.path.isfile(path):
            failures.append(f"no clock report {path}")
            continue
        text = open(path).read()
        found = re.findall(r"^(?:CLOCK|BOTH) .*$", text, re.M)
        if not found:
            failures.append(f"{path} holds no clock summary")
        lines += found
        if not re.search(r"^PASS: clock insertion and skew", text, re.M):
            verdict = re.findall(r"^FAIL: .*$", text, re.M)
            failures.append(f"{path}: {verdict[-1] if verdict else 'no verdict'}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Manufacturability rules of a final layout")
    parser.add_argument("layout", help="final database (.odb) or DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF, technology first")
    parser.add_argument("--clocks", default="clk_core clk_ctrl", help="clock ports")
    # The via stack from a cell pin to Metal4 lands its cuts on the track grids of Metal2,
    # Metal3 and Metal4 (0.48, 0.42 and 0.48 um), which are offset from each other and from
    # the pin's access point, and a trunk's Metal4 track can lie two tracks over, past a
    # reserved track or its own spacing. So a piece below Metal4 within 1 um of the pin is
    # the stack; anything reaching farther is routing.
    parser.add_argument("--access", type=float, default=1.0,
                        help="distance from a pin within which clock trunk wire below Metal4 is its via stack, um")
    parser.add_argument("--clock-report", action="append", default=[], help="log of clock_report.tcl, per corner")
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("--examples", type=int, default=5, help="violations listed for each rule")
    args = parser.parse_args()

    print(f"Reading {args.layout}")
    if not os.path.isfile(args.layout):
        stop(f"cannot read {args.layout}")
    db, block = load(args)
    print(f"Block {block.getName()}: {len(block.getInsts())} instances, {len(block.getNets())} nets")

    rules = []
    print("Checking clock trunk layers and width")
    rules.append(check_clock_rule(block, args.clocks.split(), args.access))
    print("Checking padding")
    rules.append(check_padding(block))
    print("Checking reserved tracks")
    rules.append(check_reserved(block))
    print("Reading clock reports")
    clocks, clock_failures = clock_lines(args.clock_report)
    if not args.clock_report:
        clock_failures.append("no clock report given")

    # Write the report
    out = [f"Manufacturability rules of {block.getName()} ({args.layout})", ""]
    out.append(f"{'Rule':42} {'Checked':>9} {'Violations':>11}")
    for rule in rules:
        out.append(f"{rule.name:42} {rule.checked:9d} {len(rule.violations):11d}")
    for rule in rules:
        out.append("")
        out.append(f"{rule.name}:")
        out += [f"  {note}" for note in rule.notes]
        out += [f"  violation: {text}" for text in rule.violations[:args.examples]]
        if len(rule.violations) > args.examples:
            out.append(f"  ... {len(rule.violations) - args.examples} more")
    out += ["", "Clock insertion and skew (flat, both levels):"]
    out += [f"  {line}" for line in clocks]
    out += [f"  failure: {text}" for text in clock_failures]
    failed = any(rule.violations for rule in rules) or clock_failures or any(rule.checked == 0 for rule in rules)
    for rule in rules:
        if rule.checked == 0:
            out.append(f"failure: nothing to check for '{rule.name}'")
    out += ["", "FAIL: manufacturability rules" if failed else "PASS: manufacturability rules"]
    text = "\n".join(out) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
