#!/usr/bin/env python3
# Sign-off power breakdown

import argparse
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

CLOCK_HZ = 118e6
TOLERANCE = 0.005
TOP_GROUPS = 25
MANY_UNITS = "two or more units"
NO_REGISTER = "no register"
PHYSICAL_ROW = "physical cells"

# Levels by the top module that sign-off names
LEVELS = {
    "rfi_partition": {
        "clocks": ["clk_core"],
        "units": [
            (r"u_input", "input"),
            (r"u_correlator", "correlator"),
            (r"u_updater", "updater"),
            (r"u_canceller", "canceller"),
            (r"u_memory_port", "memory port"),
            (r"u_sram\d*", "SRAMs"),
            ("", "partition registers"),
        ],
        # Yosys names some of u_memory_port's flops after the partition wires that they drive.
        "net_units": {"sram_enable": "u_memory_port", "sram_write": "u_memory_port",
                      "sram_addr": "u_memory_port", "sram_wdata": "u_memory_port"},
        "partitions": False,
        "liberty": [
            "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
            "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
        ],
    },
    "gastropod_rfi": {
        "clocks": ["clk_core", "clk_ctrl"],
        "units": [
            (r"u_registers", "registers"),
            (r"u_axi_slave", "AXI4-Lite slave"),
            (r"u_control_bridge", "control bridge"),
            (r"u_sequencer", "sequencer"),
            (r"u_sequencer\.u_reciprocal", "reciprocal"),
            (r"u_fetch_router", "fetch router"),
            (r"u_vis_corrector", "visibility corrector"),
            (r"u_recip_sram", "reciprocal SRAM"),
            (r"u_partition\d", "partitions"),
            ("", "top registers"),
        ],
        "net_units": {},
        "partitions": True,
        # The partition's own Liberty comes from its views, which only the caller knows.
        "liberty": [
            "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
            "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
        ],
    },
}

CLASSES = [
    "clock tree buffers",
    "clock gates",
    "tree padding and delay cells",
    "flops",
    "hold buffers",
    "repair and fanout buffers",
    "other logic",
    "SRAM macros",
    "physical cells",
]
SCRIPTED_CLASS = "scripted trunk and H buffers"
PARTITION_CLASS = "partitions"
CLOCK_CLASSES = ["clock tree buffers", SCRIPTED_CLASS, "clock gates", "tree padding and delay cells"]
PHYSICAL = re.compile(r"sg13g2_(fill|decap|tap|antenna)")
MACRO = re.compile(r"RM_IHPSG13_")
TREE_BUFFER = re.compile(r"clkbuf_")
SCRIPTED_BUFFER = re.compile(r"clk_(core|ctrl)_(root|trunk|h|partition|feed|tap|sram)")
SCRIPTED_PARTS = [
    (re.compile(r"clk_core_(root|trunk_)"), "clk_core root and run to the H centre"),
    (re.compile(r"clk_core_h_(west|east)_"), "H branches"),
    (re.compile(r"clk_core_h_\d"), "H arms to the partition pins"),
    (re.compile(r"clk_core_partition_"), "partition pin drivers"),
    (re.compile(r"clk_core_feed_"), "tap feeds"),
    (re.compile(r"clk_core_tap_"), "taps"),
    (re.compile(r"clk_core_sram_"), "SRAM clock buffer"),
    (re.compile(r"clk_ctrl_"), "clk_ctrl root, run and tap"),
]
PARTITION_NOTE = re.compile(r"each (\S+) counts with the ([0-9.]+) mW of its own run")
HOLD_BUFFER = re.compile(r"hold")
REPAIR_BUFFER = re.compile(r"(place|wire|fanout|rebuffer|split|max_cap|max_length|input|output|delaybuf|load_slew)")
YOSYS_NAME = re.compile(r"_\d+_$")
YOSYS_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*$")
BIT_INDEX = re.compile(r"\[\d+\]")

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)|(.)", re.S)
LIBERTY_GROUP = re.compile(r'(\w+)\s*\(([^{]*)\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;')
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TCL_ESCAPE = re.compile(r"\\(.)")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = [
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
]


def stop(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"power: {message}", file=sys.stderr, flush=True)


def read_text(path, what):
    if not os.path.isfile(path):
        stop(f"{what} {path} is missing")
    if os.path.getsize(path) == 0:
        stop(f"{what} {path} is empty")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def some(names, count=5):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", read_text(path, "Liberty"), flags=re.S)
    stack = []
    cell = pin = None
    for line in text.splitlines():
        line = line.strip()
        group = LIBERTY_GROUP.match(line)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = cells[name] = {"inputs": [], "outputs": [], "clocks": [], "functions": {},
                                      "sequential": False, "gate": False}
            elif kind in ("pin", "bus") and len(stack) == 3 and stack[1] == "cell":
                pin = name.split("[")[0]
            elif kind in ("ff", "latch") and len(stack) == 3:
                cell["sequential"] = True
            line = line[group.end():]
        attribute = LIBERTY_ATTRIBUTE.match(line)
        if attribute and len(stack) == 3 and stack[1] == "cell" and stack[2] in ("pin", "bus"):
            key, value = attribute.groups()
            if key == "direction" and value in ("input", "output", "inout"):
                cell["outputs" if value == "output" else "inputs"].append(pin)
            elif key == "clock" and value == "true":
                cell["clocks"].append(pin)
            elif key == "function":
                cell["functions"][pin] = value.replace(" ", "")
        elif attribute and len(stack) == 2 and attribute.group(1) == "clock_gating_integrated_cell":
            cell["gate"] = True
        for _ in range(line.count("}")):
            if not stack:
                stop(f"{path}: unbalanced braces")
            stack.pop()
    if stack:
        stop(f"{path}: unbalanced braces at the end")


def read_expression(tokens, position, vectors):
    kind, text = tokens[position]
    if text == "{":
        bits = []
        position += 1
        while tokens[position][1] != "}":
            part, position = read_expression(tokens, position, vectors)
            bits += part
            if tokens[position][1] == ",":
                position += 1
        return bits, position + 1
    if kind == "number":
        width = int(text.split("'")[0]) if "'" in text else 1
        return [None] * width, position + 1
    if kind not in ("name", "escaped"):
        stop(f"netlist: unexpected '{text}' in a connection")
    position += 1
    if tokens[position][1] == "[":
        high = int(tokens[position + 1][1])
        if tokens[position + 2][1] == ":":
            low = int(tokens[position + 3][1])
            position += 5
        else:
            low = high
            position += 3
        step = -1 if high >= low else 1
        return [f"{text}[{bit}]" for bit in range(high, low + step, step)], position
    if text in vectors:
        high, low = vectors[text]
        step = -1 if high >= low else 1
        return [f"{text}[{bit}]" for bit in range(high, low + step, step)], position
    return [text], position


def table(output, title, header, rows, notes):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    output.append(title)
    output.append("-" * len(title))
    output.append("")
    output.append(rule)
    for index, row in enumerate(cells):
        output.append("  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                                for column, (value, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0 or index == len(cells) - 1:
            output.append(rule)
    output.append("")
    for note in notes:
        output.append(note)
        output.append("")


def milliwatt(value):
    return f"{round(value, 4) + 0.0:.4f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f} %" if whole else "-"


def unit_of(name):
    found, length = None, 0
    for index, (pattern, _) in enumerate(UNITS[:HOME]):
        match = re.match(f"(?:{pattern})(?=\\.|$)", name)
        if match and match.end() > length:
            found, length = index, match.end()
    return found


def register_group(name):
    return BIT_INDEX.sub("", YOSYS_SUFFIX.sub("", name))


def self_test(args):
    work = tempfile.mkdtemp(prefix="power_breakdown_")
    sources = {
        "power": os.path.join(args.signoff, "power", "instances.tsv"),
        "activity": os.path.join(args.signoff, "activity", "activity.tcl"),
        "report": os.path.join(args.signoff, "report.json"),
        "netlist": args.netlist,
    }
    if args.partition_signoff:
        sources["partition"] = os.path.join(args.partition_signoff, "report.json")
    texts = {key: read_text(path, key) for key, path in sources.items()}
    flop_line = re.search(r"^set \"::so::activity\(u_\S*\\\$_DFF\S*\.CLK\)\" \{.*$", texts["activity"], re.M).group(0)
    power_lines = texts["power"].splitlines(keepends=True)
    flop_row = next(index for index, line in enumerate(power_lines) if "$_DFF" in line)
    figures = json.loads(texts["report"])

    # Break one input per case
    cases = [
        ("intact copy", None, None),
        ("missing report.json", "report", None),
        ("empty instances.tsv", "power", ""),
        ("instances.tsv line cut short", "power",
         power_lines[0] + power_lines[1].rsplit("\t", 1)[0] + "\n" + "".join(power_lines[2:])),
        ("instances.tsv value not a number", "power",
         "".join(power_lines[:2]) + power_lines[2].replace("e-", "x-", 1) + "".join(power_lines[3:])),
        ("instances.tsv flop row missing", "power", "".join(power_lines[:flop_row] + power_lines[flop_row + 1:])),
        ("empty activity.tcl", "activity", ""),
        ("activity.tcl line garbled", "activity", texts["activity"].replace(flop_line, flop_line[:-8], 1)),
        ("activity.tcl flop clock missing", "activity", texts["activity"].replace(flop_line + "\n", "", 1)),
        ("netlist missing one instance", "netlist",
         re.sub(r"\n sg13g2_nand2_1 [^;]*;", "", texts["netlist"], count=1)),
        ("netlist with an instance renamed", "netlist",
         re.sub(r"\n sg13g2_xor2_1 (\S+)", r"\n sg13g2_xor2_1 \1_renamed", texts["netlist"], count=1)),
        ("sign-off total 1 % off", "report",
         json.dumps({**figures, "figures": {**figures["figures"],
                                            "power_mw": figures["figures"]["power_mw"] * 1.01}})),
        ("missing Liberty", "liberty", None),
    ]
    if args.partition_signoff:
        partition = json.loads(texts["partition"])
        macro = partition["top"]
        macro_row = next(index for index, line in enumerate(power_lines) if line.split("\t")[1:2] == [macro])
        power_check = figures["checks"]["power"]
        cases += [
            ("missing partition report.json", "partition", None),
            ("partition report.json of another run", "partition",
             json.dumps({**partition, "figures": {**partition["figures"], **{
                 key: partition["figures"][key] * 1.001 for key in
                 ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")}}})),
            ("instances.tsv partition row missing", "power",
             "".join(power_lines[:macro_row] + power_lines[macro_row + 1:])),
            ("netlist without one partition", "netlist",
             re.sub(rf"\n {macro} [^;]*;", "", texts["netlist"], count=1)),
            ("sign-off silent on the partitions' power", "report",
             json.dumps({**figures, "checks": {**figures["checks"], "power": {
                 **power_check, "notes": [note for note in power_check["notes"] if not PARTITION_NOTE.search(note)]}}})),
        ]
    missed = []
    for index, (label, key, text) in enumerate(cases):
        folder = os.path.join(work, f"case{index}")
        for sub in ("power", "activity"):
            os.makedirs(os.path.join(folder, "signoff", sub))
        targets = {
            "power": os.path.join(folder, "signoff", "power", "instances.tsv"),
            "activity": os.path.join(folder, "signoff", "activity", "activity.tcl"),
            "report": os.path.join(folder, "signoff", "report.json"),
            "netlist": os.path.join(folder, "6_final.v"),
        }
        if args.partition_signoff:
            os.makedirs(os.path.join(folder, "partition"))
            targets["partition"] = os.path.join(folder, "partition", "report.json")
        for name, target in targets.items():
            if name != key:
                os.symlink(os.path.abspath(sources[name]), target)
            elif text is not None:
                with open(target, "w", encoding="utf-8") as handle:
                    handle.write(text)
        liberty = [os.path.join(folder, "missing.lib")] if key == "liberty" else args.liberty
        command = [sys.executable, os.path.abspath(__file__), "--signoff", os.path.join(folder, "signoff"),
                   "--netlist", targets["netlist"], "--out", os.path.join(folder, "breakdown.rst")]
        if args.partition_signoff:
            command += ["--partition-signoff", os.path.join(folder, "partition")]
        for path in liberty:
            command += ["--liberty", path]
        started = time.time()
        run = subprocess.run(command, capture_output=True, text=True)
        reason = ([line for line in run.stdout.splitlines() if line.startswith("FAIL:")] or ["no FAIL line"])[-1]
        seconds = time.time() - started
        if key is None:
            verdict = "passes" if run.returncode == 0 else "FAILS, so no case below means anything"
            print(f"self-test: {label}: {verdict} ({seconds:.1f} s)", flush=True)
            if run.returncode != 0:
                print(run.stdout + run.stderr)
                missed.append(label)
        elif run.returncode != 0 and reason.startswith("FAIL:"):
            print(f"self-test: {label}: caught ({seconds:.1f} s) {reason}", flush=True)
        else:
            print(f"self-test: {label}: NOT CAUGHT, exit {run.returncode} ({seconds:.1f} s)", flush=True)
            missed.append(label)
    shutil.rmtree(work)
    if missed:
        print(f"self-test: FAIL: {len(missed)} of {len(cases)} cases wrong: {', '.join(missed)}")
        return 1
    print(f"self-test: PASS: the intact copy passes and all {len(cases) - 1} broken copies fail")
    return 0


parser = argparse.ArgumentParser(description="Sign-off power breakdown on the workload")
parser.add_argument("--signoff", required=True, help="sign-off folder of rfi_partition or of the top")
parser.add_argument("--netlist", required=True, help="final netlist, 6_final.v")
parser.add_argument("--partition-signoff", help="sign-off folder of rfi_partition, for the top's partitions")
parser.add_argument("--liberty", action="append", help="Liberty for pin directions (repeat)")
parser.add_argument("--out", help="reStructuredText output (default stdout)")
parser.add_argument("--self-test", action="store_true", help="check that broken copies of the inputs fail")
args = parser.parse_args()
started = time.time()


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path, "sign-off report"))
        figures = {key: float(report["figures"][key]) for key, _ in FIGURES}
        return path, report, figures, report["name"], report["top"]
    except (ValueError, KeyError, TypeError) as error:
        stop(f"{path}: no usable figures ({error!r})")


# Read sign-off figures
report_path, report, signoff, design, top = read_report(args.signoff)
if top not in LEVELS:
    stop(f"{report_path}: no breakdown is set up for top module {top!r}")
level = LEVELS[top]
UNITS = level["units"]
HOME = len(UNITS) - 1
CLOCK_PORTS = level["clocks"]
if level["partitions"]:
    CLASSES = CLASSES[:1] + [SCRIPTED_CLASS] + CLASSES[1:8] + [PARTITION_CLASS] + CLASSES[8:]
if not args.liberty:
    args.liberty = [os.path.expandvars(path) for path in level["liberty"]]
if level["partitions"] and not args.partition_signoff:
    stop(f"{design} holds partitions: give the partition's sign-off folder with --partition-signoff")
if args.partition_signoff and not level["partitions"]:
    stop(f"{design} holds no partitions, yet --partition-signoff was given")
if args.self_test:
    sys.exit(self_test(args))
progress(f"sign-off total {signoff['power_mw']:.4f} mW from {report_path}")

# Read the partition's own sign-off
macro = None
if level["partitions"]:
    macro_path, _, macro_figures, _, macro = read_report(args.partition_signoff)
    macro_parts = [macro_figures[key] for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw")]
    if abs(sum(macro_parts) - macro_figures["power_mw"]) > 1e-6 * macro_figures["power_mw"]:
        stop(f"{macro_path}: internal, switching and leakage do not add up to power_mw")
    read = [key for key in report.get("inputs", {}) if key.endswith("/report.json")]
    if len(read) != 1:
        stop(f"{report_path} lists {len(read)} sign-off reports among its inputs, not the partition's alone")
    with open(macro_path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if report["inputs"][read[0]] != digest:
        stop(f"{macro_path} is not the {read[0]} that {design}'s sign-off read (sha256 differs)")
    counted = [PARTITION_NOTE.search(note) for note in report.get("checks", {}).get("power", {}).get("notes", [])]
    counted = [match for match in counted if match and match.group(1) == macro]
    if len(counted) != 1:
        stop(f"{report_path}: the power check does not say once what it counts for each {macro}")
    note_mw = counted[0].group(2)
    places = len(note_mw.split(".")[1]) if "." in note_mw else 0
    if abs(float(note_mw) - macro_figures["power_mw"]) > 0.5 * 10 ** -places + 1e-9:
        stop(f"{design}'s sign-off counts each {macro} with {note_mw} mW, its own run has "
             f"{macro_figures['power_mw']:.4f} mW")
    progress(f"each {macro} counts with {macro_figures['power_mw']:.4f} mW from {macro_path}")

# Read Liberty
library = {}
for path in args.liberty:
    read_liberty(path, library)
progress(f"{len(library)} Liberty cells from {len(args.liberty)} files")

# Read power per instance
power_path = os.path.join(args.signoff, "power", "instances.tsv")
power_lines = read_text(power_path, "power table").splitlines()
if power_lines[0].split("\t") != POWER_HEADER:
    stop(f"{power_path}:1: header is not {' '.join(POWER_HEADER)}")
power = {}
power_cell = {}
for number, line in enumerate(power_lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != 6:
        stop(f"{power_path}:{number}: {len(fields)} fields instead of 6: {line[:120]!r}")
    try:
        values = [float(value) * 1e3 for value in fields[2:]]
    except ValueError:
        stop(f"{power_path}:{number}: a power value is not a number: {line[:120]!r}")
    if not all(math.isfinite(value) for value in values):
        stop(f"{power_path}:{number}: a power value is not finite: {line[:120]!r}")
    if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
        stop(f"{power_path}:{number}: internal, switching and leakage do not add up to the total")
    if fields[0] in power:
        stop(f"{power_path}:{number}: instance {fields[0]} listed twice")
    power[fields[0]] = values
    power_cell[fields[0]] = fields[1]
progress(f"{len(power)} instances with power from {power_path}")

# Count each partition with its own run, as sign-off does
listed = {}
if macro:
    for name in power:
        if power_cell[name] == macro:
            listed[name] = power[name][3]
            power[name] = macro_parts + [macro_figures["power_mw"]]
    if not listed:
        stop(f"{power_path} lists no instance of {macro}")
    progress(f"{len(listed)} instances of {macro} at {macro_figures['power_mw']:.4f} mW each, "
             f"{sum(listed.values()):.4f} mW in all in the power table")

# Read the netlist
netlist_text = read_text(args.netlist, "netlist")
tokens = []
for match in TOKEN.finditer(netlist_text):
    if match.group(1) is not None:
        tokens.append(("escaped", match.group(1)))
    elif match.group(2) is not None:
        tokens.append(("name", match.group(2)))
    elif match.group(3) is not None:
        tokens.append(("number", match.group(3)))
    elif match.group(4) is not None:
        tokens.append(("symbol", match.group(4)))
tokens.append(("end", ""))
vectors = {}
ports = {}
cell_of = {}
pins_of = {}
position = 0
try:
    while tokens[position][0] != "end":
        kind, word = tokens[position]
        if word == "module":
            while tokens[position][1] != ";":
                position += 1
            position += 1
        elif word == "endmodule":
            break
        elif word in ("input", "output", "inout", "wire"):
            position += 1
            bounds = None
            if tokens[position][1] == "[":
                bounds = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                position += 5
            while tokens[position][1] != ";":
                if tokens[position][1] != ",":
                    name = tokens[position][1]
                    if bounds:
                        vectors[name] = bounds
                    if word != "wire":
                        step = -1 if bounds and bounds[0] >= bounds[1] else 1
                        bits = [f"{name}[{bit}]" for bit in range(bounds[0], bounds[1] + step, step)] if bounds else [name]
                        for bit in bits:
                            ports[bit] = word
                position += 1
            position += 1
        elif word == "assign":
            stop("netlist: assign statements are not read; write the netlist without them")
        elif kind in ("name", "escaped"):
            cell, name = word, tokens[position + 1][1]
            if tokens[position + 2][1] != "(":
                stop(f"netlist: instance {name} of {cell} has no connection list")
            if name in cell_of:
                stop(f"netlist: instance {name} defined twice")
            position += 3
            connections = []
            while tokens[position][1] != ")":
                if tokens[position][1] == ",":
                    position += 1
                    continue
                if tokens[position][1] != "." or tokens[position + 2][1] != "(":
                    stop(f"netlist: instance {name}: connection by position or malformed near '{tokens[position][1]}'")
                pin = tokens[position + 1][1]
                position += 3
                bits = []
                if tokens[position][1] != ")":
                    bits, position = read_expression(tokens, position, vectors)
                if tokens[position][1] != ")":
                    stop(f"netlist: instance {name} pin {pin}: unexpected '{tokens[position][1]}'")
                position += 1
                if len(bits) == 1:
                    connections.append((pin, bits[0]))
                else:
                    connections += [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            if tokens[position + 1][1] != ";":
                stop(f"netlist: instance {name} does not end with ';'")
            position += 2
            cell_of[name] = cell
            pins_of[name] = connections
        else:
            stop(f"netlist: unexpected '{word}'")
except (IndexError, ValueError):
    stop(f"netlist {args.netlist} is cut short or malformed in a statement that begins with '{word}'")
del tokens
progress(f"{len(cell_of)} instances and {len(ports)} port bits from {args.netlist}")

# Check both lists of instances
missing_cells = {cell for cell in cell_of.values() if cell not in library}
if missing_cells:
    stop(f"cells without Liberty: {some(missing_cells)}")
unpowered = [name for name in cell_of if name not in power and not PHYSICAL.match(cell_of[name])]
if unpowered:
    stop(f"{len(unpowered)} netlist instances have no row in {power_path}: {some(unpowered)}")
unknown = [name for name in power if name not in cell_of and not PHYSICAL.match(power_cell[name])]
if unknown:
    stop(f"{len(unknown)} instances of {power_path} are not in the netlist: {some(unknown)}")
renamed = [name for name in cell_of if name in power and power_cell[name] != cell_of[name]]
if renamed:
    stop(f"{len(renamed)} instances have another cell in the netlist than in {power_path}: {some(renamed)}")
physical_only = [name for name in power if name not in cell_of]
progress(f"instances agree; {len(physical_only)} physical cells are in the power table only")

# Connect pins to nets
loads = {}
driver = {}
outputs_of = {}
for name, connections in pins_of.items():
    info = library[cell_of[name]]
    outputs = []
    for pin, net in connections:
        base = pin.split("[")[0]
        if base not in info["inputs"] and base not in info["outputs"]:
            stop(f"netlist: {name} ({cell_of[name]}) has no pin {pin} in Liberty")
        if net is None:
            continue
        if base in info["outputs"]:
            if net in driver:
                stop(f"netlist: net {net} has two drivers, {driver[net][0]} and {name}")
            driver[net] = (name, pin)
            outputs.append(net)
        else:
            loads.setdefault(net, []).append((name, pin))
    outputs_of[name] = outputs

# Read activity
activity_path = os.path.join(args.signoff, "activity", "activity.tcl")
activity = {}
applier = 0
activity_lines = read_text(activity_path, "activity file").splitlines()
for number, line in enumerate(activity_lines, 1):
    if applier:
        applier += 1
        continue
    if not line.strip():
        continue
    match = ACTIVITY.match(line)
    if match:
        key = TCL_ESCAPE.sub(r"\1", match.group(1))
        try:
            density, _ = float(match.group(2)), float(match.group(3))
        except ValueError:
            stop(f"{activity_path}:{number}: activity is not two numbers: {line[:120]!r}")
        if key in activity:
            stop(f"{activity_path}:{number}: {key} set twice")
        activity[key] = density
    elif line.startswith("foreach ") and activity:
        # The file ends with the loop that applies the values in sign-off; it holds no values.
        applier = 1
    else:
        stop(f"{activity_path}:{number}: cannot read {line[:120]!r}")
if not activity:
    stop(f"{activity_path} sets no activity")
if applier and "".join(activity_lines[-applier:]).count("{") != "".join(activity_lines[-applier:]).count("}"):
    stop(f"{activity_path}: the closing loop is cut short")
known = set(cell_of) | set(physical_only)
strays = [key for key in activity if ("." in key and key.rsplit(".", 1)[0] not in known) or ("." not in key and key not in ports)]
if strays:
    stop(f"{len(strays)} activity entries name pins of instances or ports that do not exist: {some(strays)}")
for port in CLOCK_PORTS:
    if port not in activity:
        stop(f"{activity_path} has no activity for {port}")
progress(f"{len(activity)} pin activities ({applier} lines of the applying loop not read), "
         + ", ".join(f"{port} at {activity[port] / 2e6:.1f} MHz" for port in CLOCK_PORTS))

# Find buffers and inverters
buffers = set()
for cell, info in library.items():
    if len(info["inputs"]) == 1 and len(info["outputs"]) == 1:
        pin = info["inputs"][0]
        if info["functions"].get(info["outputs"][0]) in (pin, "!" + pin, pin + "'"):
            buffers.add(cell)

# Trace the clocks
clock_nets = {}
clock_sinks = 0
clock_logic = set()
for port in CLOCK_PORTS:
    if port not in ports:
        stop(f"netlist has no port {port}")
    clock_nets[port] = port
    pending = [port]
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            info = library[cell_of[name]]
            if cell_of[name] in buffers or (info["gate"] and pin in info["clocks"]):
                for output in outputs_of[name]:
                    if output not in clock_nets:
                        clock_nets[output] = port
                        pending.append(output)
            elif pin.split("[")[0] in info["clocks"]:
                clock_sinks += 1
            else:
                clock_logic.add(f"{name}.{pin}")
if clock_logic:
    stop(f"the clock reaches pins that are neither clock pins nor buffers: {some(clock_logic)}")
progress(f"clock: {len(clock_nets)} nets from {' and '.join(CLOCK_PORTS)}, {clock_sinks} clock pins")

# Classify cells
class_of = {}
for name, cell in cell_of.items():
    info = library[cell]
    on_clock = any(net in clock_nets for net in outputs_of[name])
    if cell == macro:
        class_of[name] = PARTITION_CLASS
    elif MACRO.match(cell):
        class_of[name] = "SRAM macros"
    elif PHYSICAL.match(cell):
        class_of[name] = "physical cells"
    elif info["gate"]:
        class_of[name] = "clock gates"
    elif info["sequential"]:
        class_of[name] = "flops"
    elif on_clock and TREE_BUFFER.match(name):
        class_of[name] = "clock tree buffers"
    elif on_clock and macro and SCRIPTED_BUFFER.match(name):
        class_of[name] = SCRIPTED_CLASS
    elif on_clock:
        class_of[name] = "tree padding and delay cells"
    elif HOLD_BUFFER.match(name):
        class_of[name] = "hold buffers"
    elif cell in buffers and REPAIR_BUFFER.match(name):
        class_of[name] = "repair and fanout buffers"
    else:
        class_of[name] = "other logic"
for name in physical_only:
    class_of[name] = "physical cells"
stray_tree = [name for name in cell_of if TREE_BUFFER.match(name) and class_of[name] != "clock tree buffers"]
stray_scripted = [name for name in cell_of if macro and SCRIPTED_BUFFER.match(name) and class_of[name] != SCRIPTED_CLASS]
other_buffers = {}
for name, cell in cell_of.items():
    if class_of[name] == "other logic" and cell in buffers and not YOSYS_NAME.match(name):
        prefix = re.split(r"(?<=[a-z_])\d", name)[0]
        other_buffers[prefix] = other_buffers.get(prefix, 0) + 1

# Sum power by class
classes = {label: [0, 0.0, 0.0, 0.0, 0.0] for label in CLASSES}
for name, values in power.items():
    row = classes[class_of[name]]
    row[0] += 1
    for index, value in enumerate(values):
        row[index + 1] += value
class_total = sum(row[4] for row in classes.values())
mismatch = abs(class_total - signoff["power_mw"]) / signoff["power_mw"]
if mismatch > TOLERANCE:
    stop(f"classes add up to {class_total:.4f} mW, sign-off's total is {signoff['power_mw']:.4f} mW "
         f"({100 * mismatch:.2f} % apart, more than {100 * TOLERANCE:.1f} %)")
progress(f"classes add up to {class_total:.4f} mW, {100 * mismatch:.3f} % from sign-off")

# Assign register and macro units
unit_bit = {}
flops = [name for name in cell_of if class_of[name] == "flops"]
for name in flops + [name for name in cell_of if class_of[name] in ("SRAM macros", PARTITION_CLASS)]:
    index = unit_of(name)
    if index is None and ("." in name or not YOSYS_NAME.match(name)):
        index = HOME
    if index is not None:
        unit_bit[name] = 1 << index

# Place Yosys-named flops
q_net = {name: dict(pins_of[name]).get("Q") for name in flops}
fallback = {}
for name in flops:
    if name in unit_bit:
        continue
    net = q_net[name] or ""
    index = unit_of(level["net_units"].get(register_group(net), net))
    if index is None:
        stop(f"flop {name} has no unit in its name or in its Q net {net or '(none)'}")
    unit_bit[name] = 1 << index
    fallback[name] = net

# Walk cones forward
reach = {}
for start in outputs_of.values():
    for root in start:
        if root in reach:
            continue
        stack = [root]
        open_nets = set()
        while stack:
            net = stack[-1]
            if net in reach:
                stack.pop()
                continue
            mask = 0
            waiting = []
            for name, _ in loads.get(net, []):
                if name in unit_bit:
                    mask |= unit_bit[name]
                    continue
                for output in outputs_of[name]:
                    if output in reach:
                        mask |= reach[output]
                    elif output in open_nets:
                        stop(f"combinational loop through net {output}")
                    else:
                        waiting.append(output)
            if waiting:
                open_nets.add(net)
                stack += waiting
            else:
                reach[net] = mask
                open_nets.discard(net)
                stack.pop()
progress(f"cones of {len(reach)} nets walked")

# Sum power by unit
unit_labels = [label for _, label in UNITS] + [MANY_UNITS, NO_REGISTER, PHYSICAL_ROW]
units = {label: [0, 0.0, 0.0] for label in unit_labels}
for name, values in power.items():
    if name not in cell_of:
        label = PHYSICAL_ROW
    else:
        mask = unit_bit.get(name)
        if mask is None:
            mask = 0
            for net in outputs_of[name]:
                mask |= reach[net]
        if mask == 0:
            label = NO_REGISTER
        elif mask & (mask - 1):
            label = MANY_UNITS
        else:
            label = UNITS[mask.bit_length() - 1][1]
    row = units[label]
    row[0] += 1
    row[1] += values[3]
    if class_of[name] == "clock tree buffers":
        row[2] += values[3]

# Group registers
groups = {}
weighted_hold = 0.0
for name in flops:
    group = register_group(q_net[name] if YOSYS_NAME.match(name) and q_net[name] else name)
    clock_pin = library[cell_of[name]]["clocks"][0]
    output_pin = "Q" if "Q" in library[cell_of[name]]["outputs"] else library[cell_of[name]]["outputs"][0]
    for pin in (clock_pin, output_pin):
        if f"{name}.{pin}" not in activity:
            stop(f"{activity_path} has no activity for {name}.{pin}")
    edges = activity[f"{name}.{clock_pin}"] / 2
    hold = 1.0 - activity[f"{name}.{output_pin}"] / edges if edges else 1.0
    entry = groups.setdefault(group, [0, 0.0, 0.0, 0.0, set()])
    entry[0] += 1
    entry[1] += power[name][3]
    entry[2] += edges / CLOCK_HZ
    entry[3] += hold
    weighted_hold += power[name][3] * hold
    if len(CLOCK_PORTS) > 1:
        clock_net = dict(pins_of[name]).get(clock_pin)
        if clock_net not in clock_nets:
            stop(f"flop {name} is clocked by {clock_net or '(nothing)'}, which no clock port drives")
        entry[4].add(clock_nets[clock_net])
flop_power = sum(entry[1] for entry in groups.values())
weighted_hold /= flop_power

# Write the tables
total = signoff["power_mw"]
output = [f"Power breakdown of {design}", "=" * len(f"Power breakdown of {design}"), ""]
if macro:
    output.append(f"Sign-off folder ``{args.signoff}``, the partition's ``{args.partition_signoff}``, "
                  f"netlist ``{args.netlist}``.")
else:
    output.append(f"Sign-off folder ``{args.signoff}``, netlist ``{args.netlist}``.")
output.append("")
rows = [[label, milliwatt(signoff[key]), percent(signoff[key], total)] for key, label in FIGURES]
largest = max(FIGURES[4:], key=lambda item: signoff[item[0]])
notes = [
    f"Internal power is {percent(signoff['internal_power_mw'], total)} of the total; "
    f"of the groups, {largest[1]} is the largest at {percent(signoff[largest[0]], total)}.",
]
if macro:
    partitions_mw = len(listed) * macro_figures["power_mw"]
    own = sum(signoff[key] for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
    notes.append(
        f"Sign-off counts each of the {len(listed)} {macro} instances with the {note_mw} mW of the partition's own "
        f"run (power_mw {milliwatt(macro_figures['power_mw'])} mW in its report.json, which the top's sign-off "
        f"read), {milliwatt(partitions_mw)} mW in all. Its power table lists them at "
        f"{milliwatt(sum(listed.values()))} mW, so every table below takes the partition's own figures. "
        f"Internal, switching and leakage add up to {milliwatt(own)} mW, and the total less the partitions is "
        f"{milliwatt(total - partitions_mw)} mW, so these three cover the top's own cells alone. The macro group "
        f"less the partitions leaves {milliwatt(signoff['macro_power_mw'] - partitions_mw)} mW, against "
        f"{milliwatt(classes['SRAM macros'][4])} mW for the SRAM macros.")
table(output, "Sign-off figures", ["Figure", "mW", "Share"], rows, notes)

rows = []
for label in CLASSES:
    count, internal, switching, leakage, class_power = classes[label]
    rows.append([label, count, milliwatt(internal), milliwatt(switching), milliwatt(leakage),
                 milliwatt(class_power), percent(class_power, total)])
rows.append(["total", sum(row[0] for row in classes.values()),
             *[milliwatt(sum(row[index] for row in classes.values())) for index in range(1, 5)],
             percent(class_total, total)])
ranked = sorted(CLASSES, key=lambda label: -classes[label][4])
clock_network = sum(classes[label][4] for label in CLASSES if label in CLOCK_CLASSES)
network = "tree buffers, scripted trunk and H, gates, padding" if macro else "tree buffers, gates, padding"
ports_traced = f"ports {' and '.join(CLOCK_PORTS)}" if len(CLOCK_PORTS) > 1 else f"port {CLOCK_PORTS[0]}"
scripted = ("scripted trunk and H buffers drive a clock net and carry the trunk script's names "
            "(clk_core_root, clk_core_trunk_*, clk_core_h_*, clk_core_partition_*, clk_core_feed_*, "
            "clk_core_tap_*, clk_core_sram_* and clk_ctrl_*); " if macro else "")
partitions = f"partitions are the {macro} macros; " if macro else ""
notes = [
    f"Largest: {ranked[0]} {percent(classes[ranked[0]][4], total)}, {ranked[1]} "
    f"{percent(classes[ranked[1]][4], total)}, {ranked[2]} {percent(classes[ranked[2]][4], total)}. "
    f"The clock network ({network}) draws {milliwatt(clock_network)} mW against "
    f"sign-off's clock group of {milliwatt(signoff['clock_power_mw'])} mW; the classes add up to "
    f"{milliwatt(class_total)} mW, {100 * mismatch:.3f} % from sign-off's total.",
    f"Found as follows. The clock is traced in the netlist from {ports_traced} through buffers, "
    f"inverters and the clock pins of clock gates ({len(clock_nets)} nets, {clock_sinks} clock pins). "
    "Clock tree buffers drive a clock net and are named clkbuf_*; " + scripted + "clock gates are the integrated clock "
    "gates of Liberty; tree padding and delay cells drive a clock net under any other name; flops have an "
    "ff or latch group in Liberty; hold buffers are named hold* and drive no clock net; repair and fanout "
    "buffers are buffers or inverters named place*, wire*, fanout*, rebuffer*, split*, max_cap*, "
    "max_length*, input*, output*, delaybuf* or load_slew* off the clock; SRAM macros are RM_IHPSG13_*; "
    + partitions + f"physical cells are fill, decap, tap and antenna cells ({len(physical_only)} of them in the power "
    "table only, not in the netlist); other logic is the rest.",
]
if macro:
    parts = {}
    for name in cell_of:
        if class_of[name] == SCRIPTED_CLASS:
            label = next(label for pattern, label in SCRIPTED_PARTS if pattern.match(name))
            entry = parts.setdefault(label, [0, 0.0, set()])
            entry[0] += 1
            entry[1] += power[name][3]
            entry[2].add(cell_of[name])
    notes.append("Scripted trunk and H buffers by part: " + ", ".join(
        f"{label} {parts[label][0]} ({milliwatt(parts[label][1])} mW)" for _, label in SCRIPTED_PARTS
        if label in parts) + "; cells " + ", ".join(sorted(set().union(*[entry[2] for entry in parts.values()])))
        + ".")
    for label in ("clock tree buffers", "tree padding and delay cells"):
        cells = {}
        for name in cell_of:
            if class_of[name] == label:
                entry = cells.setdefault(cell_of[name], [0, 0.0, 0, 0.0])
                entry[0] += 1
                entry[1] += power[name][3]
                # Count a buffer as a leaf when it drives a clock pin of a register or macro
                if any(pin.split("[")[0] in library[cell_of[load]]["clocks"]
                       for net in outputs_of[name] for load, pin in loads.get(net, [])):
                    entry[2] += 1
                    entry[3] += power[name][3]
        leaf = label == "clock tree buffers"
        notes.append(f"{label.capitalize()} by cell: " + ", ".join(
            f"{cell} {count} ({milliwatt(cell_power)} mW"
            + (f"; {leaves} of them drive clock pins, {milliwatt(leaf_power)} mW)" if leaf else ")")
            for cell, (count, cell_power, leaves, leaf_power) in sorted(cells.items(), key=lambda item: -item[1][1]))
            + ".")
    notes.append(f"The partitions' row is {len(listed)} times the partition's own internal, switching, leakage "
                 f"and total figures; the top's own cells draw {milliwatt(class_total - classes[PARTITION_CLASS][4])} mW.")
if other_buffers:
    notes.append("Named buffers left in other logic: "
                 + ", ".join(f"{prefix}* {count}" for prefix, count in sorted(other_buffers.items())) + ".")
if stray_tree:
    notes.append(f"Cells named clkbuf_* off the clock net, classed by their other traits: {some(stray_tree)}.")
if stray_scripted:
    notes.append(f"Cells with the trunk script's names off the clock net, classed by their other traits: "
                 f"{some(stray_scripted)}.")
table(output, "By cell class", ["Class", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share"],
      rows, notes)

rows = []
for label in unit_labels:
    count, unit_power, tree_power = units[label]
    rows.append([label, count, milliwatt(unit_power), percent(unit_power, total), milliwatt(tree_power),
                 percent(tree_power, unit_power)])
rows.append(["total", sum(row[0] for row in units.values()), milliwatt(sum(row[1] for row in units.values())),
             percent(sum(row[1] for row in units.values()), total),
             milliwatt(sum(row[2] for row in units.values())),
             percent(sum(row[2] for row in units.values()), sum(row[1] for row in units.values()))])
ranked = sorted(unit_labels, key=lambda label: -units[label][1])
notes = [
    f"Largest: {ranked[0]} {percent(units[ranked[0]][1], total)}, {ranked[1]} "
    f"{percent(units[ranked[1]][1], total)}, {ranked[2]} {percent(units[ranked[2]][1], total)}.",
]
if macro:
    home = sorted({register_group(name.split(".")[0]) for name, bit in unit_bit.items() if bit == 1 << HOME})
    notes.append(
        "Flops and macros belong to the unit of their instance name (u_sequencer.u_reciprocal to the reciprocal "
        "and the rest of u_sequencer to the sequencer, u_recip_sram's macro and wrapper to the reciprocal SRAM, "
        f"u_partition0 to u_partition3 together, {', '.join(home) or 'no name'} outside the units to the top's "
        "registers). Every other cell takes the units that its output cone reaches, through combinational "
        "cells, buffers and clock gates, at register pins (clock pins included), SRAM pins and partition pins. "
        f"The partitions' row holds their {milliwatt(classes[PARTITION_CLASS][4])} mW from the partition's own "
        "run and the cells that feed partition pins alone. Tree buffers is the clock tree buffers' power in "
        "the row.")
else:
    notes.append(
        "Flops and SRAM macros belong to the unit of their instance name (u_sram0 to u_sram3 together, "
        "u_reset_sync and other names outside the units to the partition's registers). Every other cell "
        "takes the units that its output cone reaches, through combinational cells, buffers and clock gates, "
        "at register pins (clock pins included) and SRAM pins. Tree buffers is the clock tree buffers' "
        "power in the row.")
if fallback:
    wires = {}
    for net in fallback.values():
        wires[register_group(net)] = wires.get(register_group(net), 0) + 1
    notes.append(f"{len(fallback)} flops have a Yosys name and take the unit of their Q net ("
                 + ", ".join(f"{wire} {count}" for wire, count in sorted(wires.items()))
                 + ("); the partition wires sram_enable, sram_write, sram_addr and sram_wdata count as "
                    "u_memory_port's, which drives them." if level["net_units"] else ")."))
table(output, "By unit", ["Unit", "Cells", "Total mW", "Share", "Tree buffers mW", "Tree buffer share"],
      rows, notes)

ranked = sorted(groups, key=lambda group: -groups[group][1])
rows = []
for group in ranked[:TOP_GROUPS]:
    count, group_power, clock, hold, domains = groups[group]
    row = [group, count, milliwatt(group_power), percent(group_power, flop_power),
           f"{clock / count:.3f}", percent(hold, count)]
    if len(CLOCK_PORTS) > 1:
        row.insert(4, " and ".join(sorted(domains)))
    rows.append(row)
row = [f"total ({len(groups)} groups)", len(flops), milliwatt(flop_power), percent(flop_power, flop_power),
       f"{sum(entry[2] for entry in groups.values()) / len(flops):.3f}",
       percent(sum(entry[3] for entry in groups.values()), len(flops))]
header = ["Group", "Flops", "Flop mW", "Flop share", "Clock activity", "Hold share"]
if len(CLOCK_PORTS) > 1:
    row.insert(4, "")
    header.insert(4, "Clock")
rows.append(row)
notes = [
    f"Largest: {ranked[0]} with {percent(groups[ranked[0]][1], flop_power)} of the flop power and "
    f"{percent(groups[ranked[0]][3], groups[ranked[0]][0])} hold share. Flop power-weighted hold share "
    f"over all {len(flops)} flops: {100 * weighted_hold:.1f} %.",
    "A group is the register name without bit indices and Yosys suffix (the Q net's name for flops "
    "named by Yosys). Clock activity is the mean of CLK rising edges per second over "
    f"{CLOCK_HZ / 1e6:.0f} MHz; hold share is 1 - Q transitions / CLK rising edges, averaged over the "
    f"group's flops. Top {TOP_GROUPS} groups by flop power.",
]
if len(CLOCK_PORTS) > 1:
    notes.append("On the workload " + ", ".join(
        f"{port} runs at {activity[port] / 2e6:.1f} MHz and clocks "
        f"{sum(entry[0] for entry in groups.values() if port in entry[4])} flops" for port in CLOCK_PORTS)
        + f"; the clock activity of every clock counts against {CLOCK_HZ / 1e6:.0f} MHz.")
table(output, "Register groups", header, rows, notes)

text = "\n".join(output).rstrip() + "\n"
if args.out:
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(text)
    progress(f"wrote {args.out} in {time.time() - started:.1f} s")
else:
    sys.stdout.write(text)
