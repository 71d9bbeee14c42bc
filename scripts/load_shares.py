#!/usr/bin/env python3
# Register group load shares on the workload

import argparse
import io
import json
import os
import re
import shutil
import subprocess
import sys
import tarfile
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MONITOR = os.path.join(ROOT, "scripts", "load_shares_monitor.sv")
PARTITIONS = 4
TEST = "workload"

# Verilator settings of the project's bench runs, built as one binary
VERILATOR_FLAGS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "--x-initial", "unique",
    "--x-assign", "unique", "--binary",
]
KIT_SRAMS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
             "RM_IHPSG13_1P_256x32_c2_bm_bist.v"]
CLOCK_GATE_CELL = "sg13g2_slgcp_1"

# Register groups: unit, counter, name in the table, flops, load condition
EVERY_EDGE = "every edge"
GROUPS = [
    ("u_memory_port", "entry_wdata[0]", "``u_memory_port.entry_wdata[0]`` (``sram_wdata`` after synthesis)", "64",
     "``issue || (mem_req_ready && push_slot == 0)``"),
    ("u_memory_port", "entry_wdata[1]", "``u_memory_port.entry_wdata[1]``", "64",
     "``issue || (mem_req_ready && push_slot == 1)``"),
    ("u_memory_port", "entry_wdata[2]", "``u_memory_port.entry_wdata[2]``", "64",
     "``issue || (mem_req_ready && push_slot == 2)``"),
    ("u_memory_port", "entry_wdata[3]", "``u_memory_port.entry_wdata[3]``", "64",
     "``mem_req_ready && push_slot == 3`` (the shift does not write entry 3)"),
    ("u_memory_port", "entry_wdata[3:1]", "``u_memory_port.entry_wdata[3:1]`` (the synthesis group)", "192",
     "``issue || (mem_req_ready && push_slot != 0)``"),
    ("u_memory_port", "entry_request[0]", "``u_memory_port.entry_addr``, ``entry_sram``, ``entry_write`` of entry 0",
     "12", "as ``entry_wdata[0]``"),
    ("u_memory_port", "entry_request[3:1]",
     "``u_memory_port.entry_addr``, ``entry_sram``, ``entry_write`` of entries 1 to 3", "36",
     "as ``entry_wdata[3:1]``"),
    ("u_memory_port", "gain_written", "``u_memory_port.gain_written``", "128",
     "``gain_flag_set || gain_clear`` (one bit on ``gain_flag_set``, the bank ``gain_clear_bank`` on ``gain_clear``)"),
    ("u_memory_port", "mem_rsp_data", "``u_memory_port.mem_rsp_data``", "64", EVERY_EDGE),
    ("u_memory_port", "reply_answer",
     "``u_memory_port.reply_valid``, ``reply_read``, ``reply_sram``, ``answer_valid``, ``answer_read``, "
     "``answer_sram``", "8", EVERY_EDGE),
    ("u_correlator", "ant_product_re", "``u_correlator.ant_product_re``", "72", EVERY_EDGE),
    ("u_correlator", "ant_product_im", "``u_correlator.ant_product_im``", "72 (64 after synthesis)", EVERY_EDGE),
    ("u_correlator", "ant_acc_re", "``u_correlator.ant_acc_re``", "136", EVERY_EDGE),
    ("u_correlator", "ant_acc_im", "``u_correlator.ant_acc_im``", "136", EVERY_EDGE),
    ("u_correlator", "beam_product", "``u_correlator.beam_product_rr``, ``_ii``, ``_ir``, ``_ri``", "64", EVERY_EDGE),
    ("u_correlator", "beam_acc", "``u_correlator.beam_acc_re``, ``beam_acc_im``", "50", EVERY_EDGE),
    ("u_correlator", "power_product", "``u_correlator.power_product``", "8", EVERY_EDGE),
    ("u_correlator", "power_acc", "``u_correlator.power_acc``", "16", EVERY_EDGE),
    ("u_input", "sample_ant", "``u_input.sample_ant``", "64", EVERY_EDGE),
    ("u_canceller", "stage_beam", "``u_canceller.stage_beam``", "48", EVERY_EDGE),
]

# Conditions behind the loads: unit, counter, description
SIGNALS = [
    ("u_input", "sample_valid", "``sample_valid`` (``rfi_input``)"),
    ("u_input", "transfer", "``transfer`` at the sample link (``smp_valid && smp_ready``)"),
    ("u_input", "sample_ref_idle", "``sample_ref`` nonzero while ``sample_valid`` is low"),
    ("u_correlator", "sample_ref_nonzero", "``sample_ref`` nonzero"),
    ("u_correlator", "ant_product_nonzero", "an antenna product register nonzero"),
    ("u_correlator", "block_first", "``block_first``"),
    ("u_memory_port", "mem_req_ready", "``mem_req_ready``"),
    ("u_memory_port", "push", "``push`` (``mem_req_valid && mem_req_ready``)"),
    ("u_memory_port", "issue", "``issue``"),
]

# Accumulators shown bit by bit, with their element widths
BIT_PROFILES = [("u_correlator", "ant_acc_re", 17), ("u_correlator", "ant_acc_im", 17)]

LOADS_LINE = re.compile(
    r"^LOADS (\S+) group (\S+) bits (\d+) edges (\d+) loads (\d+) changes (\d+) bit_changes((?: \d+)+)\s*$")
INSTANCE = re.compile(r"\.u_partition(\d)\.(u_\w+)\.u_loads\.")
CYCLE = re.compile(r"^\[cycle (\d+)\]")


class Refused(Exception):
    pass


def progress(message):
    print(f"load-shares: {message}", flush=True)


def stop(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


# Sources

def export_revision(revision, work):
    folder = os.path.join(work, f"rtl_{revision}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    result = subprocess.run(["git", "-C", ROOT, "archive", "--format=tar", revision, "rtl"], capture_output=True)
    if result.returncode != 0 or not result.stdout:
        stop(f"git archive {revision} rtl: {result.stderr.decode().strip() or 'empty archive'}")
    with tarfile.open(fileobj=io.BytesIO(result.stdout)) as archive:
        archive.extractall(folder, filter="data")
    return os.path.join(folder, "rtl")


def design_sources(rtl):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            stop(f"design.json names {name} outside rtl/")
        path = os.path.join(rtl, name[len("rtl/"):])
        if not os.path.isfile(path):
            stop(f"{path} is missing from the RTL folder")
        files.append(path)
    bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    return files, bench, design["bench"]["top"]


def kit_models(work):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        stop("PDK_ROOT is not set")
    sram = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    models = [os.path.join(sram, name) for name in KIT_SRAMS]
    for path in models + [os.path.join(cells, "sg13g2_stdcell.v"), os.path.join(cells, "sg13g2_udp.v")]:
        if not os.path.isfile(path):
            stop(f"kit model {path} is missing")

    # Take the clock gate cell alone from the kit's cell models
    with open(os.path.join(cells, "sg13g2_stdcell.v")) as handle:
        text = handle.read()
    found = re.search(rf"^module {CLOCK_GATE_CELL} .*?^endmodule", text, re.S | re.M)
    if not found:
        stop(f"{CLOCK_GATE_CELL} not found in the kit's sg13g2_stdcell.v")
    cell = os.path.join(work, "clock_gate_cell.v")
    with open(cell, "w") as handle:
        handle.write(found.group(0) + "\n")
    return models + [cell, os.path.join(cells, "sg13g2_udp.v")]


# Simulation

def build(rtl, work, threads):
    files, bench, top = design_sources(rtl)
    sources = kit_models(work) + files + bench + [MONITOR]
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator"] + VERILATOR_FLAGS + ["-j", str(threads), "--Mdir", objects, "--top-module", top,
                                                 "-o", "bench"] + sources
    log = os.path.join(work, "build.log")
    progress(f"building the bench with the monitor on {rtl} ({threads} threads)")
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    errors = [line.rstrip() for line in open(log) if line.startswith("%Error")]
    if result.returncode != 0 or errors:
        for line in errors[:8]:
            print(line)
        stop(f"verilator failed (exit {result.returncode}), see {log}")
    binary = os.path.join(objects, "bench")
    if not os.access(binary, os.X_OK):
        stop(f"verilator wrote no {binary}")
    progress(f"built in {time.time() - start:.0f} s")
    return binary


def simulate(binary, work, timeout):
    log = os.path.join(work, "run.log")
    command = [binary, "+verilator+seed+1", f"+test={TEST}", "+period_ns=8.474"]
    progress(f"running +test={TEST}")
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        stop(f"the simulation ran over {timeout} s, see {log}")
    if result.returncode != 0:
        stop(f"the simulation exited {result.returncode}, see {log}")
    progress(f"simulated in {time.time() - start:.1f} s")
    return log


# Log

def read_log(path):
    if not os.path.isfile(path):
        raise Refused(f"{path} does not exist")
    if os.path.getsize(path) == 0:
        raise Refused(f"{path} is empty")
    counts = {}
    last_cycle = None
    passed = started = summary = False
    for number, line in enumerate(open(path, errors="replace"), 1):
        line = line.rstrip("\n")
        cycle = CYCLE.match(line)
        if cycle:
            last_cycle = int(cycle.group(1))
        if line.startswith("BENCH FAIL"):
            raise Refused(f"line {number}: {line}")
        if line == "BENCH PASS":
            passed = True
        if f"test {TEST}, core period" in line:
            started = True
        if "beam samples" in line and "checked" in line and "visibilities" in line:
            summary = True
        if not line.startswith("LOADS"):
            continue
        found = LOADS_LINE.match(line)
        instance = INSTANCE.search(line)
        if not found or not instance:
            raise Refused(f"line {number}: unreadable monitor line: {line[:120]}")
        partition, unit = int(instance.group(1)), instance.group(2)
        group = found.group(2)
        bits, edges, loads, changes = (int(found.group(k)) for k in range(3, 7))
        bit_changes = [int(value) for value in found.group(7).split()]
        if len(bit_changes) != bits:
            raise Refused(f"line {number}: {group} has {len(bit_changes)} bit counts for {bits} bits")
        key = (partition, unit, group)
        if key in counts:
            raise Refused(f"line {number}: {unit}.{group} of partition {partition} reported twice")
        counts[key] = {"bits": bits, "edges": edges, "loads": loads, "changes": changes,
                       "bit_changes": bit_changes}
    if not started:
        raise Refused(f"{path}: the bench never started +test={TEST}")
    if not passed or not summary:
        raise Refused(f"{path}: the workload did not reach its end (no summary or BENCH PASS)")

    # Every group in every partition, all on the same edges as the bench
    wanted = [(unit, group) for unit, group, *_ in GROUPS] + [(unit, group) for unit, group, _ in SIGNALS]
    missing = [f"u_partition{p}.{unit}.{group}" for p in range(PARTITIONS) for unit, group in wanted
               if (p, unit, group) not in counts]
    if missing:
        raise Refused(f"{path}: no count of {', '.join(missing[:5])}" + (" and more" if len(missing) > 5 else ""))
    edges = {entry["edges"] for entry in counts.values()}
    if len(edges) != 1:
        raise Refused(f"{path}: the counters saw different edge counts {sorted(edges)}")
    edges = edges.pop()
    if last_cycle is None or abs(edges - last_cycle) > 1:
        raise Refused(f"{path}: {edges} edges counted, the bench ended at cycle {last_cycle}")
    return counts, edges


# Table

def share(part, whole):
    value = 100.0 * part / whole
    if part == 0:
        return "0%"
    return f"{value:.2f}%" if value >= 0.01 else f"{value:.4f}%"


def list_table(lines, title, header, rows, widths=None):
    lines += [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")


def write_table(counts, edges, source, out):
    lines = [f".. Generated by scripts/load_shares.py (make load-shares) from +test={TEST} of the top-level",
             f"   testbench on {source}, with scripts/load_shares_monitor.sv bound into every partition.", ""]
    lines += ["Register group load shares", "==========================", "",
              f"Partition 0 on the workload, {edges:,} clock edges. A load condition is read before the edge, "
              "and a value counts as changed when any of its flops differs after the edge. "
              "The last column gives the share of flop edges on which the flop changes.", ""]

    rows = []
    for unit, group, name, flops, condition in GROUPS:
        entry = counts[(0, unit, group)]
        rows.append([name, flops, condition, share(entry["loads"], edges), share(entry["changes"], edges),
                     share(sum(entry["bit_changes"]), entry["bits"] * edges)])
    list_table(lines, "Load condition and value changes, partition 0",
               ["Group", "Flops", "Load condition", "Share of cycles load condition true",
                "Share of cycles value changes", "Share of flop edges with a change"], rows, [24, 8, 30, 12, 12, 12])

    rows = [[name, share(counts[(0, unit, group)]["loads"], edges)] for unit, group, name in SIGNALS]
    list_table(lines, "Conditions behind the loads, partition 0", ["Signal", "Share of cycles true"], rows)

    rows = []
    width = max(element for _, _, element in BIT_PROFILES)
    for bit in range(width):
        row = [str(bit)]
        for unit, group, element in BIT_PROFILES:
            entry = counts[(0, unit, group)]
            elements = entry["bits"] // element
            flips = sum(entry["bit_changes"][bit + element * k] for k in range(elements))
            row.append(share(flips, elements * edges))
        rows.append(row)
    list_table(lines, "Share of edges on which an accumulator bit changes, mean of the eight antennas, partition 0",
               ["Bit"] + [f"``{group}``" for _, group, _ in BIT_PROFILES], rows)

    rows = []
    for unit, group, name, *_ in GROUPS:
        rows.append([name] + [f"{share(counts[(p, unit, group)]['loads'], edges)} / "
                              f"{share(counts[(p, unit, group)]['changes'], edges)}" for p in range(PARTITIONS)])
    for unit, group, name in SIGNALS:
        rows.append([name] + [share(counts[(p, unit, group)]["loads"], edges) for p in range(PARTITIONS)])
    list_table(lines, "Every partition: load condition true / value changes, as shares of cycles",
               ["Group or signal"] + [f"Partition {p}" for p in range(PARTITIONS)], rows)

    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    progress(f"wrote {out}")


# Broken logs, each of which must be refused

def self_test(log):
    good = open(log).read()
    lines = good.splitlines(keepends=True)
    loads = [index for index, line in enumerate(lines) if line.startswith("LOADS")]
    first = loads[0]
    cases = {
        "empty log": "",
        "no BENCH PASS": good.replace("BENCH PASS\n", ""),
        "a bench failure": good.replace("BENCH PASS\n", "BENCH FAIL: [cycle 5] planted\n"),
        "a counter missing": "".join(line for index, line in enumerate(lines) if index != first),
        "a counter twice": "".join(lines + [lines[first]]),
        "an unreadable counter": "".join(lines[:first] + [lines[first].replace(" edges ", " edge ")] + lines[first + 1:]),
        "a bit count missing": "".join(lines[:first] + [lines[first].rstrip().rsplit(" ", 1)[0] + "\n"]
                                       + lines[first + 1:]),
        "an edge count off": "".join(lines[:first] + [re.sub(r" edges (\d+)", lambda m: f" edges {int(m[1]) - 7}",
                                                             lines[first])] + lines[first + 1:]),
        "another test": good.replace(f"test {TEST}, core period", "test stalls, core period"),
    }
    read_log(log)
    progress("the good log is read")
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, text in cases.items():
            path = os.path.join(folder, "run.log")
            with open(path, "w") as handle:
                handle.write(text)
            try:
                read_log(path)
                print(f"FAIL: {name}: accepted")
                failed += 1
            except Refused as refused:
                progress(f"{name}: refused ({refused})")
    if failed:
        stop(f"{failed} of {len(cases)} broken logs accepted")
    progress(f"all {len(cases)} broken logs refused")


parser = argparse.ArgumentParser(description="Load conditions of the partition's register groups on the workload")
source = parser.add_mutually_exclusive_group()
source.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder with common/, partition/, top/")
source.add_argument("--revision", help="take rtl/ of this commit (git archive) into the work folder")
parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "load_shares"), help="work folder")
parser.add_argument("--out", help="reStructuredText table (default WORK/load_shares.rst)")
parser.add_argument("--log", help="read this simulation log and skip the build and the run")
parser.add_argument("--threads", type=int, default=2, help="threads of the Verilator build")
parser.add_argument("--timeout", type=int, default=900, help="seconds allowed for the simulation")
parser.add_argument("--self-test", action="store_true", help="check that broken copies of the log are refused")
args = parser.parse_args()

if args.self_test:
    if not args.log:
        stop("--self-test needs --log of a good run")
    try:
        self_test(args.log)
    except Refused as refused:
        stop(f"the good log is refused: {refused}")
    sys.exit(0)

work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)
if args.log:
    log = args.log
    label = f"the log {log}"
else:
    if args.revision:
        rtl = export_revision(args.revision, work)
        label = f"the RTL of revision {args.revision}"
    else:
        rtl = os.path.abspath(args.rtl)
        inside = os.path.relpath(rtl, ROOT)
        label = f"the RTL in {inside}/" if not inside.startswith("..") else f"the RTL in {rtl}"
    if not os.path.isdir(rtl):
        stop(f"RTL folder {rtl} does not exist")
    binary = build(rtl, work, args.threads)
    log = simulate(binary, work, args.timeout)

try:
    counts, edges = read_log(log)
except Refused as refused:
    stop(str(refused))
progress(f"{len(counts)} counters over {PARTITIONS} partitions, {edges} edges each")
write_table(counts, edges, label, args.out or os.path.join(work, "load_shares.rst"))
