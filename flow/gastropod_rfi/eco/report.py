#!/usr/bin/env python3
"""Cells and nets that the ECO changed, against the released layout

Usage:
  openroad -python -exit flow/gastropod_rfi/eco/report.py BASE.odb ECO.odb FOLDER

Writes FOLDER/eco_cells.csv (every cell added or removed, with its master and place),
FOLDER/eco_nets.csv (every net whose wire differs, with the reason) and
FOLDER/eco_summary.txt. Fill cells are counted apart, by master and place, since the ECO
takes them out and fills again. Fails if a released cell other than fill moved or changed its master, if a
drawn clock trunk's wire or pins changed, or if either database cannot be read.
"""

import csv
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "common"))
from draw_trunks import wire_rects  # noqa: E402  the routed wire's segments and via boxes

FILL = ("sg13g2_fill_", "sg13g2_decap_")


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"FAIL: cannot read {path}")
    return database.getChip().getBlock()


def cells(block):
    result = {}
    for inst in block.getInsts():
        x, y = inst.getLocation()
        result[inst.getName()] = (inst.getMaster().getName(), x, y)
    return result


def nets(block):
    result = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
        pins += sorted(bterm.getName() for bterm in net.getBTerms())
        wire = sorted(wire_rects(net)) if net.getWire() is not None else []
        trunk = odb.dbStringProperty_find(net, "rfi_trunk_wire") is not None
        result[net.getName()] = (tuple(pins), tuple(wire), trunk)
    return result


def nearest_gap(shapes, boxes):
    """Smallest gap between any changed shape and any new cell, in database units."""
    best = None
    for _, (x0, y0, x1, y1) in shapes:
        for bx0, by0, bx1, by1 in boxes:
            gap = max(bx0 - x1, x0 - bx1, 0) + max(by0 - y1, y0 - by1, 0)
            if best is None or gap < best:
                best = gap
    return 0 if best is None else best


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: report.py BASE.odb ECO.odb FOLDER")
    base_path, eco_path, folder = sys.argv[1:]
    os.makedirs(folder, exist_ok=True)
    print(f"ECO report: reading {base_path} and {eco_path}")
    base = load(base_path)
    eco = load(eco_path)
    dbu = base.getDbUnitsPerMicron()
    failures = []

    # Cells added, removed, moved and resized
    before = cells(base)
    after = cells(eco)
    rows = []
    fill = {"added": 0, "removed": 0}
    fill_before = {cell for cell in before.values() if cell[0].startswith(FILL)}
    fill_after = {cell for cell in after.values() if cell[0].startswith(FILL)}
    fill["removed"] = len(fill_before - fill_after)
    fill["added"] = len(fill_after - fill_before)
    for name in sorted(set(before) | set(after)):
        if (before.get(name) or after[name])[0].startswith(FILL) or after.get(name, ("",))[0].startswith(FILL):
            continue
        if name in before and name in after:
            if before[name][1:] != after[name][1:] and not before[name][0].startswith(FILL):
                failures.append(f"released cell {name} moved")
            if before[name][0] != after[name][0]:
                failures.append(f"released cell {name} changed from {before[name][0]} to {after[name][0]}")
            continue
        change = "added" if name in after else "removed"
        master, x, y = after[name] if name in after else before[name]
        rows.append((name, master, change, x / dbu, y / dbu))
    header = f"# written by flow/gastropod_rfi/eco/report.py from {base_path} and {eco_path}\n"
    with open(os.path.join(folder, "eco_cells.csv"), "w", newline="") as handle:
        handle.write(header)
        writer = csv.writer(handle)
        writer.writerow(["cell", "master", "change", "x_um", "y_um"])
        for name, master, change, x, y in rows:
            writer.writerow([name, master, change, f"{x:.2f}", f"{y:.2f}"])
    added = sum(1 for row in rows if row[2] == "added")
    removed = sum(1 for row in rows if row[2] == "removed")

    # Nets whose wire changed, and why
    print("ECO report: comparing the nets' pins and wires")
    net_before = nets(base)
    net_after = nets(eco)
    new_boxes = []
    for inst in eco.getInsts():
        if inst.getName() not in before and not inst.getMaster().getName().startswith(FILL):
            box = inst.getBBox()
            new_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    reasons = {}
    for name, (pins, wire, trunk) in net_after.items():
        if name not in net_before:
            reasons[name] = "new net"
            continue
        old_pins, old_wire, old_trunk = net_before[name]
        if trunk or old_trunk:
            if pins != old_pins or wire != old_wire:
                failures.append(f"drawn trunk {name} changed")
            continue
        if pins != old_pins:
            reasons[name] = "pins changed"
        elif wire != old_wire:
            gap = nearest_gap(set(wire) ^ set(old_wire), new_boxes) / dbu
            reasons[name] = f"wire changed {gap:.1f} um from the nearest new cell"
    for name in net_before:
        if name not in net_after:
            reasons[name] = "removed with its driver"
    with open(os.path.join(folder, "eco_nets.csv"), "w", newline="") as handle:
        handle.write(header)
        writer = csv.writer(handle)
        writer.writerow(["net", "reason"])
        for name in sorted(reasons):
            writer.writerow([name, reasons[name]])
    counts = {}
    for reason in reasons.values():
        counts[reason] = counts.get(reason, 0) + 1

    lines = [
        f"cells added: {added}",
        f"cells removed: {removed}",
        f"fill cells removed and placed again: {fill['removed']} and {fill['added']}",
        f"released cells moved or resized: {sum(1 for failure in failures if failure.startswith('released'))}",
        f"drawn trunks changed: {sum(1 for failure in failures if failure.startswith('drawn'))}",
    ]
    near = sum(1 for reason in reasons.values() if reason.startswith("wire changed"))
    farthest = max((float(reason.split()[2]) for reason in reasons.values() if reason.startswith("wire changed")), default=0.0)
    for reason in ("new net", "pins changed", "removed with its driver"):
        lines.append(f"nets, {reason}: {counts.get(reason, 0)}")
    lines.append(f"nets, wire changed with the same pins: {near}, at most {farthest:.1f} um from a new cell")
    with open(os.path.join(folder, "eco_summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if failures:
        print(f"FAIL: {len(failures)} changes that the ECO must not make")
        sys.exit(1)
    print("PASS: no released cell moved or resized, no drawn trunk changed")


if __name__ == "__main__":
    main()
