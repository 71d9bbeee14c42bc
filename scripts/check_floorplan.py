#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # Rerun inside OpenROAD, whose Python has the database module
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import pin_order  # noqa: E402
SRAM_ORIENT = {0: "R0", 1: "MX", 2: "MX", 3: "R0"}
SRAM_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TOP_SRAM_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
M4_PITCH, M5_PITCH = 0.48, 0.42
M4_FIRST, M5_FIRST = 0.96, 0.84
GROUP_X, GROUP_Y = 5 * M4_PITCH, 5 * M5_PITCH
ALLOWED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
MAX_CHAIN = 660


def read_config(level):
    """Variables of the level's config.mk, the last assignment winning."""
    values = {}
    path = os.path.join(ROOT, "flow", level, "config.mk")
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and "$(" not in match.group(2):
            values[match.group(1)] = match.group(2)
    return values


class Check:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.notes = []

    def require(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()

    def um(self, value):
        return value / self.dbu

    def box_um(self, box):
        return (self.um(box.xMin()), self.um(box.yMin()), self.um(box.xMax()), self.um(box.yMax()))


def pin_boxes(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            yield box


def edge_of(design, box):
    x0, y0, x1, y1 = design.box_um(box)
    die = design.box_um(design.die)
    sides = []
    if abs(y1 - die[3]) < 1e-3:
        sides.append("north")
    if abs(y0 - die[1]) < 1e-3:
        sides.append("south")
    if abs(x1 - die[2]) < 1e-3:
        sides.append("east")
    if abs(x0 - die[0]) < 1e-3:
        sides.append("west")
    return sides


def is_flop(master):
    return master.isSequential() and master.findMTerm("CLK") is not None and master.findMTerm("Q") is not None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net, seen=None):
    """Pins reached from a net through buffers and delay cells, with the ports."""
    loads, ports = [], [b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if re.match(r"sg13g2_(buf|dlygate)", master):
            out = [t for t in iterm.getInst().getITerms() if t.isOutputSignal()][0].getNet()
            if out is not None:
                more_loads, more_ports = through_buffers(out)
                loads += more_loads
                ports += more_ports
        else:
            loads.append(iterm)
    return loads, ports


def source_port(net, stop_gates=True):
    """The input port behind a net, back through buffers, inverters and clock gates."""
    for _ in range(200):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if re.match(r"sg13g2_(buf|inv|dlygate)", master):
            net = [t for t in inst.getITerms() if t.getMTerm().getName() == "A"][0].getNet()
        elif "lgcp" in master:
            net = inst.findITerm("CLK").getNet()
        else:
            return None
    return None


def check_outline(design, config, check):
    die = design.box_um(design.die)
    wanted = [float(v) for v in config["DIE_AREA"].split()]
    check.require(all(abs(a - b) < 1e-3 for a, b in zip(die, wanted)),
                  f"die {die} differs from DIE_AREA {wanted}")


def check_utilization(design, config, check, target=0.52, tolerance=0.05):
    cells = macros = 0.0
    for inst in design.block.getInsts():
        master = inst.getMaster()
        area = design.um(master.getWidth()) * design.um(master.getHeight())
        if master.isBlock():
            macros += area
        elif not master.isFiller():
            cells += area
    x0, y0, x1, y1 = design.box_um(design.die)
    utilization = (cells + macros) / ((x1 - x0) * (y1 - y0))
    check.notes.append(f"cell area {cells:.0f} um2, macro area {macros:.0f} um2, "
                       f"utilization {100 * utilization:.1f}% of the outline")
    check.require(abs(utilization - target) <= tolerance,
                  f"utilization {100 * utilization:.1f}% is not within {100 * tolerance:.0f} points of {100 * target:.0f}%")
    return cells, macros


def check_partition_macros(design, config, check, stage):
    halo = float(config["RFI_SRAM_HALO"])
    srams = {}
    for index in range(4):
        inst = None
        for name in (f"u_sram{index}.u_macro", f"u_sram{index}/u_macro"):
            inst = inst or design.block.findInst(name)
        if not check.require(inst is not None, f"SRAM {index} (u_sram{index}.u_macro) is missing"):
            return None
        srams[index] = inst
        check.require(inst.getMaster().getName() == SRAM_MASTER, f"SRAM {index} is a {inst.getMaster().getName()}")
        check.require(inst.getOrient() == SRAM_ORIENT[index],
                      f"SRAM {index} is {inst.getOrient()}, not {SRAM_ORIENT[index]}")
        check.require(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                      f"SRAM {index} is not fixed ({inst.getPlacementStatus()})")
        x0, y0, _, _ = design.box_um(inst.getBBox())
        check.require(abs(y0 / GROUP_Y - round(y0 / GROUP_Y)) < 1e-4,
                      f"SRAM {index} at y {y0} is off the 2.1 um Metal5 track group")
    boxes = {index: design.box_um(inst.getBBox()) for index, inst in srams.items()}
    order = sorted(boxes, key=lambda index: boxes[index][1])
    check.require(order == [3, 2, 0, 1], f"SRAM column from south to north is {order}, not [3, 2, 0, 1]")
    check.require(len({round(box[0], 3) for box in boxes.values()}) == 1, "SRAMs are not in one column")
    core = design.box_um(design.core)
    north_channel = core[3] - boxes[1][3]
    shared_channel = boxes[0][1] - boxes[2][3]
    check.notes.append(f"north pin channel {north_channel:.1f} um, shared pin channel {shared_channel:.1f} um")
    check.require(abs(north_channel - float(config["RFI_NORTH_CHANNEL"])) < GROUP_Y,
                  f"north pin channel {north_channel:.1f} um, not {config['RFI_NORTH_CHANNEL']}")
    check.require(abs(shared_channel - float(config["RFI_SHARED_CHANNEL"])) < GROUP_Y,
                  f"shared pin channel {shared_channel:.1f} um, not {config['RFI_SHARED_CHANNEL']}")
    side_channel = core[2] - (boxes[0][2] + halo)
    check.notes.append(f"side channel {side_channel:.1f} um")
    check.require(side_channel >= 190.0, f"side channel is {side_channel:.1f} um, under 190 um")
    check_keepouts(design, boxes.values(), halo, check, cells=stage == "place")
    if stage != "place":
        check.notes.append("cells are checked against the halos once legalized")
    return boxes


def check_keepouts(design, boxes, halo, check, cells=True):
    """No standard cell within a macro's halo, and every macro inside the core."""
    core = design.box_um(design.core)
    for box in boxes:
        check.require(box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and
                      box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3, f"macro at {box} leaves the core")
    intruders = []
    for inst in design.block.getInsts() if cells else []:
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        x0, y0, x1, y1 = design.box_um(inst.getBBox())
        for box in boxes:
            if x1 > box[0] - halo + 1e-3 and x0 < box[2] + halo - 1e-3 and \
               y1 > box[1] - halo + 1e-3 and y0 < box[3] + halo - 1e-3:
                intruders.append(inst.getName())
    check.require(not intruders, f"{len(intruders)} cells inside a macro halo, first {intruders[:3]}")


def port_groups(design):
    groups = {}
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        groups.setdefault(re.sub(r"\[\d+\]$", "", bterm.getName()), []).append(bterm)
    return groups


def check_pin(design, bterm, sides, x_range, check, what):
    boxes = list(pin_boxes(bterm))
    if not check.require(boxes and bterm.getFirstPinPlacementStatus() in ("PLACED", "FIXED", "FIRM", "LOCKED", "COVER"), f"{bterm.getName()} is not placed"):
        return
    for box in boxes:
        layer = box.getTechLayer().getName()
        check.require(layer in ALLOWED_LAYERS, f"{bterm.getName()} is on {layer}")
        edges = edge_of(design, box)
        check.require(any(side in edges for side in sides), f"{bterm.getName()} ({what}) is on {edges or 'no edge'}, not {sides}")
        x0, y0, x1, y1 = design.box_um(box)
        if x_range is not None:
            check.require(x_range[0] - 1e-3 <= x0 and x1 <= x_range[1] + 1e-3,
                          f"{bterm.getName()} ({what}) at x {x0:.2f} is outside {x_range[0]:.1f} to {x_range[1]:.1f}")
        if layer == "Metal4":
            track = ((x0 + x1) / 2 - M4_FIRST) / GROUP_X
            check.require(abs(track - round(track)) > 1e-3, f"{bterm.getName()} sits on a reserved Metal4 track")
        if layer == "Metal5":
            track = ((y0 + y1) / 2 - M5_FIRST) / GROUP_Y
            check.require(abs(track - round(track)) > 1e-3, f"{bterm.getName()} sits on a reserved Metal5 track")


def check_partition_pins(design, boxes, config, check):
    halo = float(config["RFI_SRAM_HALO"])
    die = design.box_um(design.die)
    channel = (boxes[0][2] + halo, die[2])
    for name, bterms in port_groups(design).items():
        if name.startswith("smp_"):
            sides, x_range, what = ["south"], None, "sample link"
        elif name == "clk_core":
            sides, x_range, what = ["north", "south", "east", "west"], None, "clock"
        else:
            sides, x_range, what = ["north"], channel, "north edge above the side channel"
        for bterm in bterms:
            check_pin(design, bterm, sides, x_range, check, what)


def clock_sinks(design):
    sinks = []
    for inst in design.block.getInsts():
        master = inst.getMaster()
        for name in ("CLK", "A_CLK"):
            iterm = inst.findITerm(name)
            if iterm is not None and (is_flop(master) or master.isBlock()) and inst.isPlaced():
                ok, x, y = iterm.getAvgXY()
                if ok:
                    sinks.append((design.um(x), design.um(y)))
    return sinks


def check_clock_pin(design, port, check, margin=0.03):
    """The clock pin faces the channel that the top's driver runs down: east edge, Metal5, a clock track clear of
    the supply, and near the least mean Manhattan distance to the clock sinks along that edge."""
    bterm = design.block.findBTerm(port)
    boxes = list(pin_boxes(bterm)) if bterm is not None else []
    if not check.require(len(boxes) == 1, f"{port} has {len(boxes)} pin shapes, not one"):
        return
    box = boxes[0]
    x0, y0, x1, y1 = design.box_um(box)
    layer = box.getTechLayer().getName()
    px, py = (x0 + x1) / 2, (y0 + y1) / 2
    check.require("east" in edge_of(design, box), f"{port} is on {edge_of(design, box) or 'no edge'}, not the east edge")
    check.require(layer == "Metal5", f"{port} is on {layer}, not Metal5")
    track = py / M5_PITCH
    check.require(abs(track - round(track)) < 1e-3 and round(track) % 5 in (0, 4),
                  f"{port} at y {py:.3f} is not on a Metal5 track two or more from a reserved one (index 0 or 4 modulo 5)")

    # Clear of the supply on Metal5 by the double-width rule's spacing
    near = []
    for net, wire_layer, wire in wire_boxes(design, {"Metal5"}):
        dx = max(design.um(wire.xMin()) - x1, x0 - design.um(wire.xMax()), 0.0)
        dy = max(design.um(wire.yMin()) - y1, y0 - design.um(wire.yMax()), 0.0)
        if (dx * dx + dy * dy) ** 0.5 < 0.42 - 1e-4:
            near.append(f"{net.getName()} {design.box_um(wire)}")
    check.require(not near, f"{port} lies within 0.42 um of {len(near)} Metal5 supply shapes, first {near[:2]}")

    sinks = clock_sinks(design)
    if not check.require(sinks, "no placed clock sinks to measure the pin against"):
        return

    # The first clock trees followed the mean distance to the sinks, not the longest one
    def mean(x, y):
        return sum(abs(x - sx) + abs(y - sy) for sx, sy in sinks) / len(sinks)

    def longest(x, y):
        return max(abs(x - sx) + abs(y - sy) for sx, sy in sinks)

    die = design.box_um(design.die)
    east = [(die[2], die[1] + step * GROUP_Y) for step in range(int((die[3] - die[1]) / GROUP_Y) + 1)]
    best = min(east, key=lambda point: mean(*point))
    chosen, least = mean(px, py), mean(*best)
    check.notes.append(f"{port} on {layer} at ({px:.2f}, {py:.2f}): mean distance to {len(sinks)} sinks {chosen:.0f} um, "
                       f"least along the east edge {least:.0f} um (y {best[1]:.1f}); longest {longest(px, py):.0f} um")
    check.require(chosen <= least * (1 + margin),
                  f"{port} lies a mean {chosen:.0f} um from its sinks, over {100 * margin:.0f}% more than {least:.0f} um "
                  f"at y {best[1]:.1f} on the east edge")


def check_pin_order(design, level, check, table):
    """Every placed pin where the level's written pin order puts it."""
    problems = pin_order.compare(table, pin_order.placed_pins(design.block, design.dbu))
    check.notes.append(f"{len(table)} pins compared with the written order")
    check.require(not problems, f"{len(problems)} pins differ from the written order, first {problems[:3]}")


def check_supply(design, check):
    for name in ("VDD", "VSS"):
        net = design.block.findNet(name)
        if not check.require(net is not None, f"no {name} net"):
            continue
        layers = {box.getTechLayer().getName() for bterm in net.getBTerms() for box in pin_boxes(bterm)}
        check.require(layers == {"TopMetal1"}, f"{name} pins on {sorted(layers) or 'nothing'}, not TopMetal1")
        # every supply pin of a macro or cell is on its net
        loose = [f"{it.getInst().getName()}/{it.getMTerm().getName()}" for it in design.block.getITerms()
                 if it.getSigType() in ("POWER", "GROUND") and it.getNet() is None]
        check.require(not loose, f"{len(loose)} supply pins on no net, first {loose[:3]}")
        break


def wire_boxes(design, layer_names):
    for net in design.block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    for layer in (via.getBottomLayer(), via.getTopLayer()):
                        if layer.getName() in layer_names:
                            yield net, layer.getName(), box
                elif box.getTechLayer().getName() in layer_names:
                    yield net, box.getTechLayer().getName(), box


def check_layers_and_tracks(design, config, check):
    check.require(config.get("MIN_ROUTING_LAYER") == "Metal2" and config.get("MAX_ROUTING_LAYER") == "TopMetal1",
                  f"routing layers {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}, not Metal2 to TopMetal1")
    top2 = [net.getName() for net, layer, box in wire_boxes(design, {"TopMetal2", "TopVia2"})]
    check.require(not top2, f"shapes on TopMetal2 in {sorted(set(top2))}")
    pins_top2 = [b.getName() for b in design.block.getBTerms() for box in pin_boxes(b) if box.getTechLayer().getName() == "TopMetal2"]
    check.require(not pins_top2, f"pins on TopMetal2: {pins_top2[:3]}")

    # Every reserved track is blocked over the whole die
    x0, y0, x1, y1 = design.box_um(design.die)
    found = {"Metal4": set(), "Metal5": set()}
    for obstruction in design.block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer().getName() if box.getTechLayer() else None
        if layer == "Metal4" and abs(design.um(box.yMin()) - y0) < 1e-3 and abs(design.um(box.yMax()) - y1) < 1e-3:
            found[layer].add(round(design.um(box.xMin() + box.xMax()) / 2, 3))
        elif layer == "Metal5" and abs(design.um(box.xMin()) - x0) < 1e-3 and abs(design.um(box.xMax()) - x1) < 1e-3:
            found[layer].add(round(design.um(box.yMin() + box.yMax()) / 2, 3))
    wanted_x = {round(M4_FIRST + GROUP_X * k, 3) for k in range(int((x1 - M4_FIRST) / GROUP_X) + 1) if M4_FIRST + GROUP_X * k < x1}
    wanted_y = {round(M5_FIRST + GROUP_Y * k, 3) for k in range(int((y1 - M5_FIRST) / GROUP_Y) + 1) if M5_FIRST + GROUP_Y * k < y1}
    check.require(wanted_x <= found["Metal4"], f"{len(wanted_x - found['Metal4'])} reserved Metal4 tracks are not blocked")
    check.require(wanted_y <= found["Metal5"], f"{len(wanted_y - found['Metal5'])} reserved Metal5 tracks are not blocked")
    check.notes.append(f"{len(found['Metal4'])} Metal4 and {len(found['Metal5'])} Metal5 tracks reserved")

    # No supply metal on a reserved track, with the wide-metal spacing around it
    clearance = 0.1 + 0.24
    on_track = []
    macros = [inst.getBBox() for inst in design.block.getInsts() if inst.getMaster().isBlock()]
    for net, layer, box in wire_boxes(design, {"Metal4", "Metal5"}):
        # Metal4 over a macro belongs to the macro, which blocks the layer
        if layer == "Metal4" and any(box.xMin() >= m.xMin() and box.xMax() <= m.xMax() and
                                     box.yMin() >= m.yMin() and box.yMax() <= m.yMax() for m in macros):
            continue
        if layer == "Metal4":
            low, high, first = design.um(box.xMin()), design.um(box.xMax()), M4_FIRST
            step = GROUP_X
        else:
            low, high, first = design.um(box.yMin()), design.um(box.yMax()), M5_FIRST
            step = GROUP_Y
        k = round(((low + high) / 2 - first) / step)
        for track in (first + (k - 1) * step, first + k * step, first + (k + 1) * step):
            if high > track - clearance + 1e-4 and low < track + clearance - 1e-4:
                on_track.append(f"{net.getName()} {layer} {design.box_um(box)}")
                break
    check.require(not on_track, f"{len(on_track)} supply shapes on or beside a reserved track, first {on_track[:2]}")


def padded_masters(design):
    padded = set()
    for lib in design.db.getLibs():
        for master in lib.getMasters():
            if master.getType() != "CORE":
                continue
            signals = sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))
            name = master.getName()
            if signals >= 5 or name.startswith("sg13g2_sdf") or "lgcp" in name:
                padded.add(name)
    return padded


def check_padding(design, check):
    padded = padded_masters(design)
    site = design.block.getRows()[0].getSite().getWidth()
    rows = {}
    for inst in design.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or master.isFiller():
            continue
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), master.getName() in padded, inst.getName()))
    tight = []
    count = 0
    for cells in rows.values():
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            need = site * (int(left[2]) + int(right[2]))
            count += left[2]
            if right[0] - left[1] < need:
                tight.append(f"{left[3]} and {right[3]}")
    check.notes.append(f"{count} padded cells checked")
    check.require(not tight, f"{len(tight)} padded cells closer than one site to a neighbour, first {tight[:2]}")


def check_scan(design, config, stage, check):
    flops = [inst for inst in design.block.getInsts() if is_flop(inst.getMaster())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    check.require(not plain, f"{len(plain)} flops are not scan flops, first {plain[:3]}")
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("sg13g2_sdf")]
    enables = {source_port(inst.findITerm("SCE").getNet()) for inst in scan}
    check.require(enables == {"scan_en"}, f"scan enables come from {enables}, not only scan_en")
    stitched = [inst for inst in scan if inst.findITerm("SCD").getNet() is not None]
    if not stitched:
        check.require(stage == "floorplan", "no scan flop is stitched")
        check.notes.append("chains are stitched after global placement")
        return
    clock_of = {inst.getName(): source_port(inst.findITerm("CLK").getNet()) for inst in scan}

    # Walk every chain from its scan_in through the SCD pins to its scan_out
    visited = {}
    chains = {}
    for entry in config["RFI_SCAN_PORTS"].split():
        index, clock = entry.split(":")
        port = design.block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        chain = []
        while net is not None and len(chain) <= len(scan):
            loads, ports = through_buffers(net)
            scan_loads = [it for it in loads if it.getMTerm().getName() == "SCD"]
            if ports and not scan_loads:
                check.require(f"scan_out[{index}]" in ports, f"chain {index} ends on {ports}")
                break
            if not check.require(len(scan_loads) == 1, f"chain {index} forks or stops after {len(chain)} flops"):
                break
            inst = scan_loads[0].getInst()
            if not check.require(inst.getName() not in visited, f"{inst.getName()} is in chains {visited.get(inst.getName())} and {index}"):
                break
            visited[inst.getName()] = index
            chain.append(inst)
            net = inst.findITerm("Q").getNet()
        chains[index] = chain
        clocks = {clock_of[inst.getName()] for inst in chain}
        check.require(clocks <= {clock}, f"chain {index} holds flops of {sorted(map(str, clocks))}, not only {clock}")
        check.require(len(chain) <= MAX_CHAIN, f"chain {index} holds {len(chain)} flops, over {MAX_CHAIN}")
    missing = [inst.getName() for inst in scan if inst.getName() not in visited]
    check.require(not missing, f"{len(missing)} scan flops on no chain, first {missing[:3]}")
    check.notes.append("chains " + ", ".join(f"{index}: {len(chain)}" for index, chain in chains.items()))

    # A flop whose output feeds only another flop's data pin is followed by that flop
    position = {inst.getName(): (index, n) for index, chain in chains.items() for n, inst in enumerate(chain)}
    broken = []
    for inst in scan:
        net = inst.findITerm("Q").getNet()
        if net is None or net.getBTerms():
            continue
        loads, ports = through_buffers(net)
        functional = [it for it in loads if it.getMTerm().getName() != "SCD"]
        if len(functional) == 1 and functional[0].getMTerm().getName() == "D" and not ports:
            target = functional[0].getInst().getName()
            here = position.get(inst.getName())
            if clock_of.get(target) == clock_of[inst.getName()] and here is not None:
                if position.get(target) != (here[0], here[1] + 1):
                    broken.append(f"{inst.getName()} -> {target}")
    check.require(not broken, f"{len(broken)} stage pairs not consecutive in a chain (a chain may end on a first stage), first {broken[:2]}")


def check_top(design, config, check):
    partitions = {}
    for index in range(4):
        inst = design.block.findInst(f"u_partition{index}")
        if check.require(inst is not None, f"u_partition{index} is missing"):
            partitions[index] = inst
    if len(partitions) < 4:
        return None
    boxes = {index: design.box_um(inst.getBBox()) for index, inst in partitions.items()}
    die = design.box_um(design.die)
    for index, inst in partitions.items():
        x0, y0, _, _ = boxes[index]
        check.require(inst.getOrient() == "R0", f"u_partition{index} is {inst.getOrient()}")
        check.require(abs(x0 / GROUP_X - round(x0 / GROUP_X)) < 1e-4 and abs(y0 / GROUP_Y - round(y0 / GROUP_Y)) < 1e-4,
                      f"u_partition{index} origin ({x0}, {y0}) is not on a multiple of five track pitches")
    order = sorted(boxes, key=lambda index: boxes[index][0])
    check.require(order == [0, 1, 2, 3], f"partitions from west to east are {order}")
    for left, right in zip(order, order[1:]):
        channel = boxes[right][0] - boxes[left][2]
        check.require(0 < channel <= 30.0, f"channel between u_partition{left} and u_partition{right} is {channel:.1f} um")
    check.require(len({round(box[1], 3) for box in boxes.values()}) == 1, "partitions are not in one row")
    strip = die[3] - max(box[3] for box in boxes.values())
    check.notes.append(f"north strip {strip:.1f} um, partition row at y {boxes[0][1]:.1f}")
    width, height = die[2] - die[0], die[3] - die[1]
    check.require(abs(width / height - 2.0) < 0.01, f"outline {width:.1f} x {height:.1f} is not 2:1")
    srams = [inst for inst in design.block.getInsts() if inst.getMaster().getName() == TOP_SRAM_MASTER]
    if check.require(len(srams) == 1, f"{len(srams)} reciprocal SRAMs"):
        box = design.box_um(srams[0].getBBox())
        check.require(box[1] >= max(b[3] for b in boxes.values()) and box[0] >= boxes[3][0],
                      f"reciprocal SRAM at {box} is not at the east end of the strip")
    check_keepouts(design, [design.box_um(inst.getBBox()) for inst in srams], float(config["RFI_SRAM_HALO"]), check)
    for name, bterms in port_groups(design).items():
        match = re.match(r"(smp|bout)(\d)_", name)
        if match:
            box = boxes[int(match.group(2))]
            sides = ["south"] if match.group(1) == "smp" else ["north"]
            for bterm in bterms:
                check_pin(design, bterm, sides, (box[0], box[2]), check, f"partition {match.group(2)}")
        elif name.startswith(("vin_", "vout_")):
            for bterm in bterms:
                check_pin(design, bterm, ["east"], None, check, "visibilities")
        else:
            for bterm in bterms:
                check_pin(design, bterm, ["west"], None, check, "clocks, resets, test and AXI4-Lite")
    return boxes


def run_checks(design, level, config, stage, table):
    checks = []

    def new(name):
        checks.append(Check(name))
        return checks[-1]

    check_outline(design, config, new("outline"))
    check_pin_order(design, level, new("pin order"), table)
    if level == "rfi_partition":
        check_utilization(design, config, new("utilization"))
        boxes = check_partition_macros(design, config, new("macros and keep-outs"), stage)
        if boxes:
            check_partition_pins(design, boxes, config, new("pin sides"))
        if stage != "floorplan":
            check_clock_pin(design, "clk_core", new("clock pin"))
    else:
        check_top(design, config, new("partitions, macros and pins"))
    check_supply(design, new("supply pins"))
    check_layers_and_tracks(design, config, new("layers and reserved tracks"))
    if stage == "place":
        check_padding(design, new("padding"))
    check_scan(design, config, stage, new("scan"))
    return checks


def report(checks, waivers=None):
    waivers = dict(waivers or {})
    failed = 0
    for check in checks:
        reason = waivers.pop(check.name, None)
        verdict = "FAIL" if check.failures else "pass"
        if reason is not None:
            verdict = "WAIVED" if check.failures else "STALE"
        print(f"{verdict:4}  {check.name}")
        for note in check.notes:
            print(f"      {note}")
        for failure in check.failures:
            print(f"      {failure}")
        if reason is not None:
            print(f"      waived: {reason}")

        # A waiver under which nothing fails is itself a failure
        if reason is not None and not check.failures:
            print("      the waiver is stale: the check passes, so remove it")
        failed += (reason is None) == bool(check.failures)
    for name in waivers:
        print(f"FAIL  waiver of '{name}' matches no check")
        failed += 1
    return failed


# Defects for the self-test, each with the check that must catch it
def flip_sram(design):
    inst = design.block.findInst("u_sram1.u_macro") or design.block.findInst("u_sram1/u_macro")
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0")


def move_sample_pin(design):
    bterm = next(b for b in design.block.getBTerms() if re.match(r"smp\d?_", b.getName()))
    box = next(pin_boxes(bterm))
    height = box.yMax() - box.yMin()
    replace_pin(design, bterm, box.getTechLayer(), box.xMin(), design.die.yMax() - height, box.xMax(), design.die.yMax())


def replace_pin(design, bterm, layer, x0, y0, x1, y1):
    for bpin in list(bterm.getBPins()):
        odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, layer, x0, y0, x1, y1)
    bpin.setPlacementStatus("FIRM")


def swap_sample_pins(design):
    bterms = sorted((b for b in design.block.getBTerms() if re.match(r"smp\d?_", b.getName())),
                    key=lambda b: next(pin_boxes(b)).xMin())
    first, second = bterms[0], bterms[1]
    a, b = next(pin_boxes(first)), next(pin_boxes(second))
    layer_a, layer_b = a.getTechLayer(), b.getTechLayer()
    box_a, box_b = (a.xMin(), a.yMin(), a.xMax(), a.yMax()), (b.xMin(), b.yMin(), b.xMax(), b.yMax())
    replace_pin(design, first, layer_b, *box_b)
    replace_pin(design, second, layer_a, *box_a)


def table_layer_changed(design, table):
    table = {name: dict(row) for name, row in table.items()}
    name = sorted(table)[0]
    table[name]["layer"] = "Metal3" if table[name]["layer"] != "Metal3" else "Metal2"
    return table


def move_clock_pin(design, edge=None, y=None, layer=None):
    bterm = design.block.findBTerm("clk_core")
    box = next(pin_boxes(bterm))
    y = int(round(y * design.dbu)) if y is not None else (box.yMin() + box.yMax()) // 2
    layer = design.db.getTech().findLayer(layer) if layer else box.getTechLayer()
    if edge == "west":
        replace_pin(design, bterm, layer, design.die.xMin(), y - 100, design.die.xMin() + 800, y + 100)
    else:
        replace_pin(design, bterm, layer, design.die.xMax() - 800, y - 100, design.die.xMax(), y + 100)


def clock_pin_west(design):
    move_clock_pin(design, edge="west")


def clock_pin_low(design):
    move_clock_pin(design, y=239 * M5_PITCH)


def clock_pin_high(design):
    move_clock_pin(design, y=2255 * M5_PITCH)


def clock_pin_metal3(design):
    move_clock_pin(design, layer="Metal3")


def clock_pin_beside_reserved(design):
    bterm = design.block.findBTerm("clk_core")
    box = next(pin_boxes(bterm))
    index = int(round((box.yMin() + box.yMax()) / 2 / design.dbu / M5_PITCH))
    move_clock_pin(design, y=(index - index % 5 + 3) * M5_PITCH)


def strap_by_clock_pin(design):
    box = next(pin_boxes(design.block.findBTerm("clk_core")))
    swire = odb.dbSWire.create(design.block.findNet("VSS"), "ROUTED")
    layer = design.db.getTech().findLayer("Metal5")
    top = box.yMax() + int(round(0.3 * design.dbu))
    odb.dbSBox.create(swire, layer, design.core.xMax() - 40000, top, design.die.xMax() - int(round(design.dbu)), top + 1400, "STRIPE")


def strap_on_track(design):
    net = design.block.findNet("VDD")
    swire = odb.dbSWire.create(net, "ROUTED")
    layer = design.db.getTech().findLayer("Metal4")
    x = int(round((M4_FIRST + GROUP_X * 40) * design.dbu))
    odb.dbSBox.create(swire, layer, x - 400, design.core.yMin(), x + 400, design.core.yMin() + 20000, "STRIPE")


def break_chain(design):
    inst = next(i for i in design.block.getInsts() if i.getMaster().getName().startswith("sg13g2_sdf")
                and i.findITerm("SCD").getNet() is not None)
    inst.findITerm("SCD").disconnect()


def cell_in_halo(design):
    sram = design.block.findInst("u_sram3.u_macro") or design.block.findInst("u_sram3/u_macro")
    inst = next(i for i in design.block.getInsts() if i.getMaster().getType() == "CORE" and i.isPlaced())
    inst.setLocation(sram.getBBox().xMin() + 10000, sram.getBBox().yMin() - 2000)


DEFECTS = [
    (flip_sram, "macros and keep-outs"),
    (move_sample_pin, "pin sides"),
    (swap_sample_pins, "pin order"),
    (table_layer_changed, "pin order"),
    (strap_on_track, "layers and reserved tracks"),
    (break_chain, "scan"),
    (cell_in_halo, "macros and keep-outs"),
    (clock_pin_west, "clock pin"),
    (clock_pin_low, "clock pin"),
    (clock_pin_high, "clock pin"),
    (clock_pin_metal3, "clock pin"),
    (clock_pin_beside_reserved, "clock pin"),
    (strap_by_clock_pin, "clock pin"),
]
PARTITION_ONLY = {flip_sram, cell_in_halo, clock_pin_west, clock_pin_low, clock_pin_high, clock_pin_metal3,
                  clock_pin_beside_reserved, strap_by_clock_pin}


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=["rfi_partition", "gastropod_rfi"])
    parser.add_argument("odb")
    parser.add_argument("--stage", choices=["floorplan", "global", "place"], default="place",
                        help="floorplan: chains not yet stitched; global: cells not yet legal")
    parser.add_argument("--self-test", action="store_true",
                        help="also plant each known defect in a fresh copy and require its check to fail")
    parser.add_argument("--waive", action="append", default=[], metavar="CHECK=REASON",
                        help="report a failing check as waived with its written reason")
    parser.add_argument("--pin-order", help="per-pin table of the written pin order (default doc/pin_order_LEVEL.csv)")
    args = parser.parse_args()
    args.pin_order = args.pin_order or pin_order.table_path(args.level)
    waivers = {}
    for entry in args.waive:
        name, _, reason = entry.partition("=")
        if not reason.strip():
            print(f"FAIL: the waiver '{entry}' has no reason")
            sys.exit(1)
        waivers[name.strip()] = reason.strip()
    config = read_config(args.level)
    if not os.path.isfile(args.odb):
        print(f"FAIL: {args.odb} does not exist")
        sys.exit(1)

    if not os.path.isfile(args.pin_order):
        print(f"FAIL: the written pin order {args.pin_order} does not exist")
        sys.exit(1)
    table = pin_order.read_table(args.level, args.pin_order)

    print(f"Checking {args.odb} as {args.level} after {args.stage} against {os.path.relpath(args.pin_order, ROOT)}")
    failed = report(run_checks(Design(args.odb), args.level, config, args.stage, table), waivers)

    if args.self_test:
        for defect, name in DEFECTS:
            if args.level != "rfi_partition":
                if defect in PARTITION_ONLY:
                    continue
                name = {"pin sides": "partitions, macros and pins"}.get(name, name)
            # Chains are stitched and clock sinks placed only after the floorplan, cells legal only after placement
            if args.stage == "floorplan" and (name == "clock pin" or defect is break_chain):
                continue
            if defect is cell_in_halo and args.stage != "place":
                continue
            design = Design(args.odb)
            if defect is table_layer_changed:
                checks = run_checks(design, args.level, config, args.stage, defect(design, table))
            else:
                defect(design)
                checks = run_checks(design, args.level, config, args.stage, table)
            caught = any(check.name == name and check.failures for check in checks)
            print(f"{'caught' if caught else 'MISSED':6}  planted {defect.__name__}, expected in '{name}'")
            if caught:
                for check in checks:
                    if check.name == name:
                        print(f"        {check.failures[0]}")
            failed += not caught

    print(f"{'FAIL' if failed else 'PASS'}: {failed} failing")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    # OpenROAD's Python returns 0 whatever the script raised, so exit explicitly
    try:
        main()
    except SystemExit as exit:
        sys.stdout.flush()
        os._exit(exit.code if isinstance(exit.code, int) else 1)
    except BaseException:
        import traceback
        traceback.print_exc()
        sys.stdout.flush()
        os._exit(2)
