#!/usr/bin/env python3
# Pin order tables

import argparse
import ast
import csv
import functools
import fnmatch
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    # Rerun inside OpenROAD, whose Python has the database module
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("rfi_partition", "gastropod_rfi")
EDGES = ("north", "east", "south", "west")
COLUMNS = ("pin", "direction", "width", "edge", "layer", "order", "position_um")
PIN_LENGTH = 0.8
TOLERANCE = 0.005

INTERFACES = [
    ("clk_", "clocks"),
    ("rst_", "resets"),
    ("scan_", "test"),
    ("test_mode", "test"),
    ("axi_", "AXI4-Lite"),
    ("smp", "sample link"),
    ("bout", "cleaned beams"),
    ("vin_", "visibilities"),
    ("vout_", "visibilities"),
    ("mem_", "memory port"),
    ("intg_", "integration reports and release"),
    ("cfg_", "configuration and status"),
    ("stat_", "configuration and status"),
]


def list_path(level):
    return os.path.join(ROOT, "flow", level, "pin_order.csv")


def table_path(level):
    return os.path.join(ROOT, "doc", f"pin_order_{level}.csv")


def read_config(level):
    """Variables of the level's config.mk, the last assignment winning."""
    values = {}
    for line in open(os.path.join(ROOT, "flow", level, "config.mk")):
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and "$(" not in match.group(2):
            values[match.group(1)] = match.group(2)
    return values


def read_pin_order(level):
    """Groups of the level's pin order; the last column, the reason, may hold commas."""
    with open(list_path(level)) as file:
        lines = [line.rstrip("\n") for line in file if line.strip()]
    columns = lines[0].split(",")
    groups = []
    for line in lines[1:]:
        fields = line.split(",", len(columns) - 1)
        if len(fields) != len(columns):
            raise ValueError(f"{list_path(level)}: '{line}' has {len(fields)} fields, not {len(columns)}")
        groups.append(dict(zip(columns, fields)))
    return groups


def read_table(level, path=None):
    """Rows of a level's per-pin table, keyed by pin name."""
    rows = {}
    with open(path or table_path(level)) as file:
        lines = [line for line in file if not line.startswith("#")]
    for row in csv.DictReader(lines):
        if tuple(row) != COLUMNS:
            raise ValueError(f"{path or table_path(level)} has the columns {list(row)}, not {list(COLUMNS)}")
        rows[row["pin"]] = dict(row, order=int(row["order"]), position=float(row["position_um"]))
    return rows


def dictionary_compare(left, right):
    """Tcl's lsort -dictionary: case ignored, embedded numbers compared as integers."""
    i = j = 0
    while i < len(left) and j < len(right):
        if left[i].isdigit() and right[j].isdigit():
            start_i, start_j = i, j
            while i < len(left) and left[i].isdigit():
                i += 1
            while j < len(right) and right[j].isdigit():
                j += 1
            a, b = int(left[start_i:i]), int(right[start_j:j])
            if a != b:
                return -1 if a < b else 1
            continue
        a, b = left[i].lower(), right[j].lower()
        if a != b:
            return -1 if a < b else 1
        i += 1
        j += 1
    if len(left) - i != len(right) - j:
        return -1 if len(left) - i < len(right) - j else 1
    return (left > right) - (left < right)


class Level:
    """A level's database and the geometry that its pin scripts compute."""

    def __init__(self, level, path):
        self.level = level
        self.config = read_config(level)
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        core = self.block.getCoreArea()
        dbu = float(self.dbu)
        self.values = {
            "core_x0": core.xMin() / dbu, "core_y0": core.yMin() / dbu,
            "core_x1": core.xMax() / dbu, "core_y1": core.yMax() / dbu,
        }
        if level == "rfi_partition":
            sram = self.db.findMaster("RM_IHPSG13_1P_512x64_c2_bm_bist")
            sram_width = sram.getWidth() / dbu
            self.values["channel_x0"] = self.values["core_x0"] + sram_width + float(self.config["RFI_SRAM_HALO"])
        else:
            self.partition = self.db.findMaster("rfi_partition")
            width = self.partition.getWidth() / dbu
            height = self.partition.getHeight() / dbu
            channel = float(self.config["RFI_PARTITION_CHANNEL"])
            for index in range(4):
                self.values[f"partition_x({index})"] = float(self.config["RFI_PARTITION_X"]) + index * (width + channel)
            self.values["strip_y0"] = float(self.config["RFI_PARTITION_Y"]) + height + float(self.config["RFI_SRAM_HALO"])

    def substitute(self, text):
        text = re.sub(r"\$::env\((\w+)\)", lambda m: self.config[m.group(1)], text)
        return re.sub(r"\$(\w+(?:\(\d+\))?)", lambda m: repr(self.values[m.group(1)]), text)

    def evaluate(self, text):
        """A list expression: numbers, geometry names and + - * /."""
        tree = ast.parse(self.substitute(text).strip(), mode="eval")

        def value(node):
            if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
                return node.value
            if isinstance(node, ast.BinOp) and type(node.op) in (ast.Add, ast.Sub, ast.Mult, ast.Div):
                a, b = value(node.left), value(node.right)
                if isinstance(node.op, ast.Add):
                    return a + b
                if isinstance(node.op, ast.Sub):
                    return a - b
                return a * b if isinstance(node.op, ast.Mult) else a / b
            if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
                return -value(node.operand)
            raise ValueError(f"'{text}' is not a pin order expression")

        return value(tree.body)

    def port_names(self, patterns):
        names = []
        ports = [bterm.getName() for bterm in self.block.getBTerms()]
        for pattern in patterns.split():
            found = [name for name in ports if fnmatch.fnmatchcase(name, pattern)]
            if not found:
                raise ValueError(f"{self.level}: no port matches {pattern}")
            for name in sorted(found, key=functools.cmp_to_key(dictionary_compare)):
                if name not in names:
                    names.append(name)
        return names


def edge_pitch(edge):
    return 0.48 if edge in ("north", "south") else 0.42


def tcl_round(value):
    return int(math.floor(value + 0.5)) if value >= 0 else -int(math.floor(-value + 0.5))


def spread_pins(edge, names, start, end, layers):
    """The slots of place_edge_pins in flow/common/pins.tcl, with the same arithmetic."""
    pitch = edge_pitch(edge)
    slots = []
    first = int(math.ceil(start / pitch - 1e-6))
    last = int(math.floor(end / pitch + 1e-6))
    for index in range(first, last + 1):
        for layer in layers:
            if layer in ("Metal4", "Metal5") and index % 5 == 2:
                continue
            if len(layers) > 1 and index % len(layers) != layers.index(layer):
                continue
            slots.append((index * pitch, layer))
    if len(slots) < len(names):
        raise ValueError(f"{len(names)} pins need more than the {len(slots)} slots on the {edge} edge")
    count = len(names)
    spread = (len(slots) - 1) / (count - 1) if count > 1 else 0
    offset = 0 if count > 1 else len(slots) // 2
    return [(name,) + slots[offset + tcl_round(pin * spread)] for pin, name in enumerate(names)]


def clock_pins(edge, names, start, end, layer):
    """The tracks of place_clock_pins: two from a reserved track, five apart."""
    pitch = edge_pitch(edge)
    index = int(math.ceil(start / pitch - 1e-6))
    placed = []
    for name in names:
        while index % 5 not in (0, 4):
            index += 1
        position = index * pitch
        index += 5
        if position > end + 1e-6:
            raise ValueError(f"no clock track for {name} on the {edge} edge up to {end}")
        placed.append((name, position, layer))
    return placed


def across_pins(level, names, offset):
    """Ports straight across the die edge from the partition pin that they feed."""
    placed = []
    for name in names:
        mterm = level.partition.findMTerm(re.sub(r"^([a-z]+)[0-9]_", r"\1_", name))
        if mterm is None:
            raise ValueError(f"rfi_partition has no pin for {name}")
        box = mterm.getMPins()[0].getGeometry()[0]
        position = offset + (box.xMin() + box.xMax()) / 2.0 / level.dbu
        placed.append((name, position, box.getTechLayer().getName()))
    return placed


def interface_of(name):
    for prefix, interface in INTERFACES:
        if name.startswith(prefix):
            return interface
    raise ValueError(f"{name} belongs to no interface")


def written_order(level):
    """Every pin of the level from its pin order, with its group, edge, layer and position."""
    pins = {}
    for group in read_pin_order(level.level):
        edge = level.substitute(group["edge"]).strip()
        if edge not in EDGES:
            raise ValueError(f"group {group['group']} has no die edge ({edge})")
        names = level.port_names(group["ports"])
        start = level.evaluate(group["from"])
        if group["placement"] == "spread":
            placed = spread_pins(edge, names, start, level.evaluate(group["to"]), group["layers"].split())
        elif group["placement"] == "clock":
            placed = clock_pins(edge, names, start, level.evaluate(group["to"]), group["layers"])
        elif group["placement"] == "across":
            placed = across_pins(level, names, start)
        else:
            raise ValueError(f"unknown placement {group['placement']} of group {group['group']}")
        for name, position, layer in placed:
            if name in pins:
                raise ValueError(f"{name} is in groups {pins[name]['group']} and {group['group']}")
            bterm = level.block.findBTerm(name)
            pins[name] = {"pin": name, "group": group["group"], "interface": interface_of(name),
                          "direction": bterm.getIoType().lower(), "width": 1, "edge": edge, "layer": layer,
                          "position": position}
    loose = [b.getName() for b in level.block.getBTerms()
             if b.getSigType() not in ("POWER", "GROUND") and b.getName() not in pins]
    if loose:
        raise ValueError(f"{level.level}: {len(loose)} ports in no group, first {loose[:3]}")

    # Number the pins along each edge, from west to east or from south to north
    for edge in EDGES:
        on_edge = sorted((pin for pin in pins.values() if pin["edge"] == edge), key=lambda pin: pin["position"])
        for order, pin in enumerate(on_edge, 1):
            pin["order"] = order
    return pins


def placed_pins(block, dbu):
    """Edge, layer and position along the edge of every placed signal pin of a database."""
    die = block.getDieArea()
    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                edges = []
                if box.yMax() == die.yMax():
                    edges.append("north")
                if box.xMax() == die.xMax():
                    edges.append("east")
                if box.yMin() == die.yMin():
                    edges.append("south")
                if box.xMin() == die.xMin():
                    edges.append("west")
                edge = edges[0] if len(edges) == 1 else None
                if edge in ("north", "south"):
                    position = (box.xMin() + box.xMax()) / 2 / dbu
                else:
                    position = (box.yMin() + box.yMax()) / 2 / dbu
                placed[bterm.getName()] = {"edge": edge, "layer": box.getTechLayer().getName(), "position": position}
    for edge in EDGES:
        on_edge = sorted((name for name, pin in placed.items() if pin["edge"] == edge),
                         key=lambda name: placed[name]["position"])
        for order, name in enumerate(on_edge, 1):
            placed[name]["order"] = order
    return placed


def compare(written, placed):
    """Differences between the written and the placed pins, one line each."""
    problems = []
    for name, pin in sorted(written.items()):
        here = placed.get(name)
        if here is None:
            problems.append(f"{name} is written on the {pin['edge']} edge but not placed")
            continue
        if here["edge"] != pin["edge"]:
            problems.append(f"{name} is on the {here['edge'] or 'no'} edge, written {pin['edge']}")
            continue
        if here["layer"] != pin["layer"]:
            problems.append(f"{name} is on {here['layer']}, written {pin['layer']}")
        if abs(here["position"] - float(pin["position"])) > TOLERANCE:
            problems.append(f"{name} is at {here['position']:.3f} um, written {float(pin['position']):.3f} um")
        if here.get("order") != int(pin["order"]):
            problems.append(f"{name} is pin {here.get('order')} along the {pin['edge']} edge, written {pin['order']}")
    for name in sorted(set(placed) - set(written)):
        problems.append(f"{name} is placed but not written")
    return problems


def write_table(level, pins):
    rows = sorted(pins.values(), key=lambda pin: (EDGES.index(pin["edge"]), pin["order"]))
    with open(table_path(level), "w", newline="") as file:
        file.write(f"# Generated by scripts/pin_order.py from flow/{level}/pin_order.csv, one row per bit; do not edit\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(COLUMNS)
        for pin in rows:
            writer.writerow([pin["pin"], pin["direction"], pin["width"], pin["edge"], pin["layer"], pin["order"],
                             f"{pin['position']:.3f}"])
    print(f"Wrote {table_path(level)} with {len(rows)} pins")


def placement_text(level, group):
    """The group's placement in words, with its range in um."""
    def value(field):
        name = group[field].replace("$::env(", "").replace("$", "").replace(")", "").strip()
        number = level.evaluate(group[field])
        return f"{number:.3f} um" if re.fullmatch(r"[0-9.]+", name) else f"{number:.3f} um ({name})"

    if group["placement"] == "spread":
        return f"spread over free tracks from {value('from')} to {value('to')}"
    if group["placement"] == "clock":
        return f"clock tracks from {value('from')} up to {value('to')}"
    return f"across from the partition pins, offset {value('from')}"


def level_section(title, level, pins, groups, edge_notes):
    lines = [title, "-" * len(title), ""]
    lines += edge_notes + [""]
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - Group", "     - Ports", "     - Edge",
              "     - Layers", "     - Placement", "     - Reason"]
    for group in groups:
        ports = " ".join(f"``{pattern}``" for pattern in group["ports"].split())
        lines += [f"   * - {group['group']}", f"     - {ports}", f"     - {level.substitute(group['edge'])}",
                  f"     - {group['layers']}", f"     - {placement_text(level, group)}", f"     - {group['reason']}"]
    lines += ["", f"Every pin of ``{level.level}`` follows, by edge and in order along it. Positions are the pin "
              "centres along the edge.", ""]
    lines += [".. csv-table::", "   :header: Pin, Interface, Direction, Edge, Layer, Order, Position (um)", ""]
    for pin in sorted(pins.values(), key=lambda pin: (EDGES.index(pin["edge"]), pin["order"])):
        lines.append(f"   ``{pin['pin']}``, {pin['interface']}, {pin['direction']}, {pin['edge']}, {pin['layer']}, "
                     f"{pin['order']}, {pin['position']:.3f}")
    return lines + [""]


def write_document(levels, pins, groups, path):
    header = [
        ".. Generated by scripts/pin_order.py from flow/rfi_partition/pin_order.csv and",
        "   flow/gastropod_rfi/pin_order.csv with the ports of each level's floorplan; do not edit.",
        "",
        "Gastropod-RFI pin order",
        "=======================",
        "",
        "The pins of both levels are placed by the flow's pin scripts from one written list for each level "
        "(``flow/rfi_partition/pin_order.csv`` and ``flow/gastropod_rfi/pin_order.csv``). Each row of a list is a "
        "group of ports with its edge, layers, range and reason. This document and the per-pin tables "
        "``doc/pin_order_rfi_partition.csv`` and ``doc/pin_order_gastropod_rfi.csv`` are generated from the same "
        "lists by ``scripts/pin_order.py``, which computes every position with the arithmetic of the pin scripts "
        "and requires the floorplan databases that it reads to carry exactly those pins. The floorplan check "
        "compares the placed pins of a level with its table (edge, layer, order along the edge and position "
        "within 0.005 um) and fails on any difference.",
        "",
        "Three placements are used. A spread group is laid evenly over the free tracks of its layers between two "
        "coordinates along the edge (Metal2 and Metal4 at 0.48 um across the north and south edges, Metal3 and "
        "Metal5 at 0.42 um across the east and west edges), skipping the reserved Metal4 and Metal5 tracks "
        "(index 2 modulo 5). With two layers a group alternates between them by track. A clock group takes the "
        "first tracks from its start whose index is 0 or 4 modulo 5, five tracks apart, so that a double-width "
        "trunk keeps its spacing to the reserved track's obstruction. An across group puts each top port on the "
        "die edge straight across from the partition pin that it feeds, on that pin's layer.",
        "",
        "Order counts along each edge from west to east (north and south edges) or from south to north (east "
        "and west edges). Every table has one row per bit. The CSV tables have the columns ``pin``, "
        "``direction``, ``width`` (1 in every row, as each row is one bit), ``edge``, ``layer``, ``order`` and "
        "``position_um``, after one comment line that starts with ``#``.",
        "",
    ]
    notes = {
        "rfi_partition": [
            "The sample link enters on the south edge under the logic region, where the input stage and the "
            "correlator take it. The cleaned beams and every port that faces the top leave on the north edge "
            "above the side channel, because the SRAM column blocks Metal1 to Metal4 and the top's strip lies "
            "to the north. The clock pin is on the east edge on Metal5, facing the channel that the top's "
            "driver runs down (the Gastropod-RFI specification, section Floorplan, gives its rule)."],
        "gastropod_rfi": [
            "Each sample link pin lies on the south edge straight under the partition pin that it feeds, and "
            "each cleaned-beam pin on the north edge straight above its partition pin. Visibilities use the east "
            "edge of the strip. Clocks, resets, test and AXI4-Lite use the west edge of the strip, with the "
            "clocks first on Metal5."],
    }
    lines = list(header)
    for level, title in (("rfi_partition", "Partition"), ("gastropod_rfi", "Top level")):
        lines += level_section(title, levels[level], pins[level], groups[level], notes[level])
    with open(path, "w") as file:
        file.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"Wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Generate the pin order tables from the written pin lists.")
    parser.add_argument("partition_odb", help="floorplan database of rfi_partition placed from its list")
    parser.add_argument("top_odb", help="floorplan database of gastropod_rfi placed from its list")
    parser.add_argument("--check", action="store_true", help="compare the committed tables instead of writing them")
    args = parser.parse_args()

    failed = 0
    levels, pins, groups = {}, {}, {}
    for level_name, path in zip(LEVELS, (args.partition_odb, args.top_odb)):
        if not os.path.isfile(path):
            print(f"FAIL: {path} does not exist")
            return 1
        print(f"Reading {level_name} from {path}")
        level = levels[level_name] = Level(level_name, path)
        pins[level_name] = written_order(level)
        groups[level_name] = read_pin_order(level_name)
        problems = compare({name: dict(pin) for name, pin in pins[level_name].items()}, placed_pins(level.block, level.dbu))
        for problem in problems[:20]:
            print(f"  {problem}")
        print(f"{level_name}: {len(pins[level_name])} pins written, {len(problems)} differ from the database")
        failed += bool(problems)

    # The top's across pins keep the partition pins' offsets along the edge
    offsets = {}
    for name, pin in pins["gastropod_rfi"].items():
        if pin["group"].startswith(("sample_link_", "beams_")):
            index = int(re.match(r"[a-z]+([0-9])_", name).group(1))
            inner = pins["rfi_partition"].get(re.sub(r"^([a-z]+)[0-9]_", r"\1_", name))
            if inner is None or inner["edge"] != pin["edge"]:
                print(f"  {name} has no partition pin on its edge")
                failed += 1
                continue
            offsets.setdefault(index, set()).add(round(pin["position"] - inner["position"], 3))
    for index, values in sorted(offsets.items()):
        print(f"partition {index}: top pins {sorted(values)} um across from the partition pins")
        failed += len(values) != 1

    if args.check:
        for level_name in LEVELS:
            if not os.path.isfile(table_path(level_name)):
                print(f"FAIL: {table_path(level_name)} does not exist")
                return 1
            committed = read_table(level_name)
            stale = compare(committed, pins[level_name])
            for problem in stale[:20]:
                print(f"  committed table: {problem}")
            print(f"{level_name}: committed table {'differs' if stale else 'matches'}")
            failed += bool(stale)
    elif not failed:
        for level_name in LEVELS:
            write_table(level_name, pins[level_name])
        write_document(levels, pins, groups, os.path.join(ROOT, "doc", "pin_order.rst"))
    print(f"{'FAIL' if failed else 'PASS'}: {failed} failing")
    return 1 if failed else 0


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
