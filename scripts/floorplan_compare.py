#!/usr/bin/env python3
# Floorplan comparison

import argparse
import difflib
import hashlib
import os
import re
import sys
import tempfile

try:
    import odb
except ImportError:
    # Rerun inside OpenROAD, whose Python has the database module
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Sections in file order. A digest section keeps one count and SHA-256 per group of its
# sorted lines, because the grid alone has some 35,000 shapes.
SECTIONS = ["block", "die", "core", "rows", "tracks", "pins", "macros", "blockages", "obstructions",
            "vias", "special nets", "grid"]
DIGESTS = {"obstructions", "grid"}
REQUIRED = {"block", "die", "core", "rows", "tracks", "pins", "macros", "special nets", "grid"}
SHOWN = 5


def log(message):
    print(f"floorplan_compare: {message}", flush=True)


def rect(box):
    return f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"


class FloorplanError(Exception):
    pass


def load(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise FloorplanError(f"the database {path} is missing or empty")
    log(f"reading {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        raise FloorplanError(f"the database {path} holds no block")
    return db, block


def digest(lines):
    return hashlib.sha256("".join(line + "\n" for line in sorted(lines)).encode()).hexdigest()


def natural(line):
    return [int(part) if index % 2 else part for index, part in enumerate(re.split(r"(-?\d+)", line))]


def grouped(groups):
    """One line per group with its count and digest, then the whole section's."""
    lines = [f"{key} count {len(items)} sha256 {digest(items)}" for key, items in groups.items()]
    every = [item for items in groups.values() for item in items]
    if every:
        lines.append(f"all count {len(every)} sha256 {digest(every)}")
    return lines


def via_name(box):
    via = box.getTechVia() or box.getBlockVia()
    return via.getName() if via is not None else "none"


def canonical(block):
    """Sorted lines of each floorplan section, standard cells left out."""
    sections = {}
    sections["block"] = [f"{block.getName()} dbu {block.getDbUnitsPerMicron()}"]
    sections["die"] = [rect(block.getDieArea())]
    sections["core"] = [rect(block.getCoreArea())]

    # Rows without their names
    sections["rows"] = [f"{row.getSite().getName()} {row.getOrigin()[0]} {row.getOrigin()[1]} {row.getOrient()} "
                        f"{row.getDirection()} {row.getSiteCount()} {row.getSpacing()}" for row in block.getRows()]

    # Track grids
    tracks = []
    for grid in block.getTrackGrids():
        layer = grid.getTechLayer().getName()
        for index in range(grid.getNumGridPatternsX()):
            tracks.append(f"{layer} x " + " ".join(str(value) for value in grid.getGridPatternX(index)))
        for index in range(grid.getNumGridPatternsY()):
            tracks.append(f"{layer} y " + " ".join(str(value) for value in grid.getGridPatternY(index)))
    sections["tracks"] = tracks

    # Block pins, supply pins included
    pins = []
    for bterm in block.getBTerms():
        bpins = list(bterm.getBPins())
        if not bpins:
            pins.append(f"{bterm.getName()} {bterm.getIoType()} {bterm.getSigType()} no pin")
        for bpin in bpins:
            head = f"{bterm.getName()} {bterm.getIoType()} {bterm.getSigType()} {bpin.getPlacementStatus()}"
            boxes = list(bpin.getBoxes())
            if not boxes:
                pins.append(f"{head} no shape")
            for box in boxes:
                pins.append(f"{head} {box.getTechLayer().getName()} {rect(box)}")
    sections["pins"] = pins

    # Partitions and SRAMs with their halos
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        halo = inst.getHalo()
        halo_text = "halo none" if halo is None else f"halo {rect(halo)}"
        x, y = inst.getLocation()
        macros.append(f"{inst.getName()} {master.getName()} {master.getWidth()} {master.getHeight()} "
                      f"{x} {y} {inst.getOrient()} {inst.getPlacementStatus()} {halo_text}")
    sections["macros"] = macros

    # Placement blockages and routing obstructions
    blockages = []
    for blockage in block.getBlockages():
        owner = blockage.getInstance().getName() if blockage.getInstance() is not None else "-"
        blockages.append(f"{rect(blockage.getBBox())} soft {int(blockage.isSoft())} "
                         f"density {blockage.getMaxDensity():g} instance {owner}")
    sections["blockages"] = blockages
    obstructions = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer().getName() if box.getTechLayer() is not None else "none"
        owner = obstruction.getInstance().getName() if obstruction.getInstance() is not None else "-"
        spacing = obstruction.getMinSpacing() if obstruction.hasMinSpacing() else "-"
        width = obstruction.getEffectiveWidth() if obstruction.hasEffectiveWidth() else "-"
        obstructions.setdefault(layer, []).append(
            f"{layer} {rect(box)} instance {owner} slot {int(obstruction.isSlotObstruction())} "
            f"fill {int(obstruction.isFillObstruction())} pg {int(obstruction.isExceptPGNetsObstruction())} "
            f"spacing {spacing} width {width}")
    sections["obstructions"] = grouped(dict(sorted(obstructions.items())))

    # Via definitions that the grid uses
    vias = []
    for via in block.getVias():
        shapes = " ".join(sorted(f"{box.getTechLayer().getName()} {rect(box)}" for box in via.getBoxes()))
        vias.append(f"{via.getName()} {shapes}")
    sections["vias"] = vias

    # Power grid, grouped by net, wire type, shape type and layer or via
    nets, grid = [], {}
    for net in block.getNets():
        swires = list(net.getSWires())
        if not net.isSpecial() and not swires:
            continue
        nets.append(f"{net.getName()} {net.getSigType()} {net.getWireType()} special {int(net.isSpecial())} "
                    f"swires {len(swires)}")
        for swire in swires:
            for box in swire.getWires():
                if box.isVia():
                    name = via_name(box)
                    x, y = box.getViaXY()
                    line = f"{swire.getWireType()} {box.getWireShapeType()} {name} at {x} {y}"
                else:
                    name = box.getTechLayer().getName()
                    line = (f"{swire.getWireType()} {box.getWireShapeType()} {name} {rect(box)} "
                            f"width {box.getDesignRuleWidth()} mask {box.getLayerMask()}")
                key = f"{net.getName()} {swire.getWireType()} {box.getWireShapeType()} {name}"
                grid.setdefault(key, []).append(f"{net.getName()} {line}")
    sections["special nets"] = nets
    sections["grid"] = grouped(dict(sorted(grid.items())))

    return {name: sorted(lines, key=natural) if name not in DIGESTS else lines for name, lines in sections.items()}


def shown_path(path):
    """A database path as the repository names it, from its build folder on."""
    path = os.path.realpath(path)
    parts = path.split(os.sep)
    if "build" in parts:
        index = len(parts) - 1 - parts[::-1].index("build")
        return "/".join(parts[index:])
    return os.path.basename(path)


def write(sections, path, database, run):
    with open(database, "rb") as handle:
        database_sum = hashlib.sha256(handle.read()).hexdigest()
    target = os.path.relpath(os.path.abspath(path), ROOT)
    with open(path, "w") as out:
        out.write(f"# Floorplan of {sections['block'][0].split()[0]} in run {run}, generated from that run's build by\n")
        out.write(f"#   python3 scripts/floorplan_compare.py {shown_path(database)} --write {target}\n")
        out.write(f"# Database sha256 {database_sum}\n")
        out.write("# Coordinates are in database units. The obstructions and grid sections hold a count and the\n")
        out.write("# SHA-256 of each group's sorted lines. Check a layout with scripts/floorplan_compare.py --compare.\n")
        for name in SECTIONS:
            lines = sections[name]
            out.write(f"== {name} {len(lines)}{' digest' if name in DIGESTS else ''}\n")
            for line in lines:
                out.write(line + "\n")


def read_reference(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise FloorplanError(f"the reference {path} is missing or empty")
    sections, current, expected = {}, None, {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("#"):
            continue
        if line.startswith("== "):
            words = line[3:].split()
            if words and words[-1] == "digest":
                words = words[:-1]
            if len(words) < 2 or not words[-1].isdigit():
                raise FloorplanError(f"{path}:{number}: unreadable section line '{line}'")
            current = " ".join(words[:-1])
            if current in sections:
                raise FloorplanError(f"{path}:{number}: section '{current}' given twice")
            sections[current], expected[current] = [], int(words[-1])
        elif current is None:
            raise FloorplanError(f"{path}:{number}: line outside any section")
        else:
            sections[current].append(line)
    for name, lines in sections.items():
        if len(lines) != expected[name]:
            raise FloorplanError(f"{path}: section '{name}' has {len(lines)} lines, its header says {expected[name]}")
    return sections


def empty_sections(sections, what):
    return [f"{name}: no {name} in the {what}" for name in SECTIONS if name in REQUIRED and not sections.get(name)]


def compare(reference, sections):
    """Failures by section, each with its first differing lines."""
    failures = []
    failures += empty_sections(reference, "reference")
    failures += empty_sections(sections, "database")
    for name in sorted(set(reference) - set(SECTIONS)):
        failures.append(f"{name}: the reference has a section that this script does not write")
    for name in SECTIONS:
        if name not in reference:
            failures.append(f"{name}: the reference has no such section")
            continue
        old, new = reference[name], sections[name]
        if old == new:
            continue
        changes = [line for line in difflib.unified_diff(old, new, lineterm="", n=0)
                   if line[:1] in "+-" and not line.startswith(("+++", "---"))]
        text = f"{name}: {len(old)} lines in the reference, {len(new)} in the database"
        for line in changes[:SHOWN]:
            text += f"\n      {'reference' if line[0] == '-' else 'database '}  {line[1:]}"
        if len(changes) > SHOWN:
            text += f"\n      and {len(changes) - SHOWN} more differing lines"
        failures.append(text)
    return failures


def report(failures):
    sections = sorted({failure.split(":")[0] for failure in failures})
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"FAIL: floorplan differs from the reference in {len(sections)} sections ({', '.join(sections)})")
    else:
        print(f"PASS: floorplan equals the reference in all {len(SECTIONS)} sections")
    return 1 if failures else 0


def run_compare(reference_path, database):
    reference = read_reference(reference_path)
    log(f"reference {reference_path}: " + ", ".join(f"{name} {len(reference.get(name, []))}" for name in SECTIONS))
    _, block = load(database)
    sections = canonical(block)
    log("database: " + ", ".join(f"{name} {len(sections[name])}" for name in SECTIONS))
    return compare(reference, sections)


# Defects for the self-test, each planted in a fresh read of the database
def move_macro(db, block):
    inst = sorted((i for i in block.getInsts() if i.getMaster().isBlock()), key=lambda i: i.getName())[0]
    site = block.getRows()[0].getSite().getWidth()
    x, y = inst.getLocation()

    # The database refuses to move a FIRM instance, so release it for the move
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + site, y)
    inst.setPlacementStatus(status)
    return f"{inst.getName()} moved east by one site ({site} units)"


def move_pin(db, block):
    bterm = sorted((b for b in block.getBTerms() if b.getSigType() == "SIGNAL"), key=lambda b: b.getName())[0]
    bpin = list(bterm.getBPins())[0]
    box = list(bpin.getBoxes())[0]
    layer, status = box.getTechLayer(), bpin.getPlacementStatus()
    step = block.getDbUnitsPerMicron()
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, layer, x0, y0 + step, x1, y1 + step)
    bpin.setPlacementStatus(status)
    return f"pin {bterm.getName()} moved north by 1 um"


def extra_strap(db, block):
    net = block.findNet("VDD")
    swire = odb.dbSWire.create(net, "ROUTED")
    layer = db.getTech().findLayer("Metal4")
    core = block.getCoreArea()
    odb.dbSBox.create(swire, layer, core.xMin() + 100000, core.yMin(), core.xMin() + 102200, core.yMax(), "STRIPE")
    return "Metal4 strap added to VDD"


def drop_row(db, block):
    row = block.getRows()[0]
    name = row.getName()
    odb.dbRow.destroy(row)
    return f"row {name} removed"


def remove_macros(db, block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        odb.dbInst.destroy(inst)
    return f"all {len(macros)} macros removed"


def add_blockage(db, block):
    core = block.getCoreArea()
    odb.dbBlockage.create(block, core.xMin(), core.yMax() - 20000, core.xMin() + 20000, core.yMax())
    return "placement blockage added in the north-west corner"


DEFECTS = [(move_macro, "macros"), (move_pin, "pins"), (extra_strap, "grid"), (drop_row, "rows"),
           (add_blockage, "blockages"), (remove_macros, "macros")]


def self_test(reference_path, database):
    reference = read_reference(reference_path)
    missed = 0

    # The database as it is must match
    db, block = load(database)
    failures = compare(reference, canonical(block))
    print(f"{'pass  ' if not failures else 'FAIL  '}  unchanged database against the reference")
    for failure in failures[:3]:
        print(f"        {failure}")
    missed += bool(failures)

    # Each planted defect must fail its own section
    for defect, section in DEFECTS:
        db, block = load(database)
        what = defect(db, block)
        failures = compare(reference, canonical(block))
        caught = [failure for failure in failures if failure.split(":")[0] == section]
        print(f"{'caught' if caught else 'MISSED'}  {what}, expected in '{section}'")
        for line in (caught or failures)[:1]:
            print("        " + line.replace("\n", "\n        "))
        missed += not caught

    # Broken references and a missing database must fail too
    db, block = load(database)
    sections = canonical(block)
    scratch = tempfile.mkdtemp(prefix="floorplan_compare_")
    lines = open(reference_path).read().splitlines()
    start = lines.index(next(line for line in lines if line.startswith("== macros ")))
    count = int(lines[start].split()[-1])
    moved = lines[start + 1].split()
    moved[4] = str(int(moved[4]) + 1000)
    cases = {
        "empty reference": "",
        "reference without macros": lines[:start] + ["== macros 0"] + lines[start + 1 + count:],
        "reference with a macro line lost": lines[:start + 1] + lines[start + 2:],
        "reference with a macro 1 um east": lines[:start + 1] + [" ".join(moved)] + lines[start + 2:],
    }
    for name, text in cases.items():
        path = os.path.join(scratch, name.replace(" ", "_") + ".txt")
        with open(path, "w") as out:
            out.write("".join(line + "\n" for line in text))
        try:
            failures = compare(read_reference(path), sections)
        except FloorplanError as error:
            failures = [str(error)]
        print(f"{'caught' if failures else 'MISSED'}  {name}")
        print(f"        {failures[0].splitlines()[0] if failures else 'compare passed'}")
        missed += not failures
        os.remove(path)
    try:
        run_compare(reference_path, os.path.join(scratch, "missing.odb"))
        print("MISSED  missing database")
        missed += 1
    except FloorplanError as error:
        print(f"caught  missing database\n        {error}")
    os.rmdir(scratch)

    total = 1 + len(DEFECTS) + len(cases) + 1
    print(f"{'FAIL' if missed else 'PASS'}: self-test {total - missed} of {total} cases as expected")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Write or compare the canonical floorplan of a level's database.")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write", metavar="REF", help="write the database's floorplan as the reference REF")
    group.add_argument("--compare", metavar="REF", help="compare the database's floorplan with REF")
    group.add_argument("--self-test", nargs=2, metavar=("REF", "ODB"),
                       help="plant defects in copies of ODB and require the compare with REF to fail")
    parser.add_argument("odb", nargs="?", help="floorplan database (2_floorplan.odb)")
    parser.add_argument("--run", help="run named in the reference's header (default: the database's folder)")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(*args.self_test)
        if not args.odb:
            parser.error("a database is needed with --write and --compare")
        if args.compare:
            log(f"comparing {args.odb} with {args.compare}")
            return report(run_compare(args.compare, args.odb))
        db, block = load(args.odb)
        sections = canonical(block)
        empty = empty_sections(sections, "database")
        for failure in empty:
            print(f"FAIL  {failure}")
        if empty:
            print("FAIL: no reference written")
            return 1
        run = args.run or os.path.basename(os.path.dirname(os.path.realpath(args.odb)))
        write(sections, args.write, args.odb, run)
        for name in SECTIONS:
            log(f"{name}: {len(sections[name])} lines")
        print(f"WROTE: {args.write}, {os.path.getsize(args.write)} bytes, from run {run}")
        return 0
    except FloorplanError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    # OpenROAD's Python returns 0 whatever the script raised, so exit explicitly
    try:
        code = main()
    except SystemExit as exit:
        code = exit.code if isinstance(exit.code, int) else 1
    except BaseException:
        import traceback
        traceback.print_exc()
        code = 2
    sys.stdout.flush()
    os._exit(code)
