#!/usr/bin/env python3
# Scan shift simulation of a routed netlist

import argparse
import os
import random
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
PRIMITIVES = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|`[^\n]*|\S", re.S)


def stop(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.flop = False


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*") or token.startswith("`"):
            continue
        yield token


def parse(path, modules):
    """Modules of a structural netlist or a cell model file: ports, and for netlists their instances."""
    stream = list(tokens(open(path).read()))
    position = 0

    def statement():
        nonlocal position
        start = position
        depth = 0
        while True:
            token = stream[position]
            position += 1
            if token in "({":
                depth += 1
            elif token in ")}":
                depth -= 1
            elif token == ";" and depth == 0:
                return stream[start:position - 1]

    while position < len(stream):
        token = stream[position]
        if token == "primitive":
            while stream[position] != "endprimitive":
                position += 1
            position += 1
            continue
        if token != "module":
            position += 1
            continue
        header = statement()
        module = Module(header[1])
        module.path = path
        module.ports = [name for name in header[2:] if name not in "(),"]
        while stream[position] != "endmodule":
            if stream[position] == "specify":
                while stream[position] != "endspecify":
                    position += 1
                position += 1
                continue
            if stream[position] in ("begin", "end", "initial", "always"):
                position += 1
                continue
            words = statement()
            if not words:
                continue
            kind = words[0]
            # A cell model built on the kit's flop primitive is a flop
            if kind.startswith("ihp_dff"):
                module.flop = True
            if kind in ("input", "output", "inout"):
                rest = words[1:]
                width = 1
                low = 0
                if rest and rest[0] in ("wire", "reg"):
                    rest = rest[1:]
                if rest and rest[0] == "[":
                    close = rest.index("]")
                    if close == 4 and rest[1].isdigit() and rest[3].isdigit():
                        msb, lsb = int(rest[1]), int(rest[3])
                        width, low = abs(msb - lsb) + 1, min(msb, lsb)
                    else:
                        # A parameter range, as in the behavioural part of a model file
                        width, low = 0, 0
                    rest = rest[close + 1:]
                for name in rest:
                    if name != ",":
                        module.direction[name] = kind
                        module.width[name] = (width, low) if width != 1 else None
            elif len(words) > 2 and words[2] == "(" and kind not in ("assign", "wire", "reg", "supply0", "supply1"):
                module.instances.append((kind, words[1], words[3:-1]))
            elif kind == "assign":
                module.instances.append(("assign", None, words[1:]))
        position += 1
        modules[module.name] = module


def expression_bits(words, widths):
    """Net names, most significant first, of a connection expression."""
    bits = []
    items = []
    depth = 0
    current = []
    for word in words:
        if word == "{":
            depth += 1
            continue
        if word == "}":
            depth -= 1
            continue
        if word == "," and depth <= 1:
            items.append(current)
            current = []
            continue
        current.append(word)
    if current:
        items.append(current)
    for item in items:
        if not item:
            continue
        if len(item) == 4 and item[1] == "[":
            bits.append(f"{item[0]}[{item[2]}]")
        elif len(item) == 1 and "'" in item[0]:
            bits.append(None)
        elif len(item) == 1 and widths.get(item[0]):
            width, low = widths[item[0]]
            bits += [f"{item[0]}[{index}]" for index in range(low + width - 1, low - 1, -1)]
        elif len(item) == 1:
            bits.append(item[0])
        else:
            raise ValueError(f"cannot read the connection {' '.join(item)}")
    return bits


class Netlist:
    """Each module's loads by net and each instance's pins, bit by bit."""

    def __init__(self, modules, top, leaves):
        self.modules = modules
        self.leaves = leaves
        self.top = top
        self.loads = {}
        self.drivers = {}
        self.pins = {}
        self.scan_flops = {}
        self.plain_flops = {}
        for name in self.walk(top):
            self.build(modules[name])

    def walk(self, name, seen=None):
        seen = seen if seen is not None else []
        if name in seen:
            return seen
        seen.append(name)
        for cell, _, _ in self.modules[name].instances:
            if cell in self.modules and cell not in self.leaves:
                self.walk(cell, seen)
        return seen

    def build(self, module):
        loads, drivers, pins, flops, plain = {}, {}, {}, [], []
        widths = {}
        for port, width in module.width.items():
            if width:
                widths[port] = width
        for cell, name, words in module.instances:
            if cell == "assign":
                split = words.index("=")
                target, source = expression_bits(words[:split], widths), expression_bits(words[split + 1:], widths)
                for left, right in zip(target, source):
                    loads.setdefault(right, []).append(("assign", left, None))
                    drivers[left] = ("assign", right, None)
                continue
            if cell not in self.modules:
                raise ValueError(f"{module.name}: no model of {cell} (instance {name})")
            master = self.modules[cell]
            connections = {}
            index = 0
            while index < len(words):
                if words[index] == ",":
                    index += 1
                    continue
                if words[index] != ".":
                    raise ValueError(f"{module.name}/{name}: positional connection")
                pin = words[index + 1]
                depth, end = 0, index + 2
                while True:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                bits = expression_bits(words[index + 3:end], widths)
                width = master.width.get(pin)
                if width and width[0] == 0:
                    raise ValueError(f"{module.name}/{name}.{pin}: the width of {cell}.{pin} is a parameter")
                if width:
                    size, low = width
                    if len(bits) != size:
                        raise ValueError(f"{module.name}/{name}.{pin}: {len(bits)} bits for {size}")
                    for offset, bit in enumerate(bits):
                        connections[f"{pin}[{low + size - 1 - offset}]"] = bit
                elif bits:
                    connections[pin] = bits[0]
                index = end + 1
            pins[name] = (cell, connections)
            for pin, net in connections.items():
                if net is not None and master.direction.get(pin.split("[")[0]) == "input":
                    loads.setdefault(net, []).append((cell, name, pin))
                elif net is not None and master.direction.get(pin.split("[")[0]) == "output":
                    drivers[net] = (cell, name, pin)
            if "SCD" in master.direction and "SCE" in master.direction:
                flops.append(name)
            elif master.flop:
                plain.append(name)
        self.loads[module.name] = loads
        self.drivers[module.name] = drivers
        self.pins[module.name] = pins
        self.scan_flops[module.name] = flops
        self.plain_flops[module.name] = plain

    def targets(self, module, net):
        """Scan targets reached from a net through buffers and inverters: (kind, name, pin, inverted)."""
        found = []
        queue = [(net, 0)]
        seen = set()
        ports = self.modules[module]
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if ports.direction.get(current.split("[")[0]) == "output" and current.startswith("scan_out"):
                found.append(("port", current, None, inverted))
            for cell, name, pin in self.loads[module].get(current, []):
                if cell == "assign":
                    queue.append((name, inverted))
                elif PASS_THROUGH.match(cell) or INVERTER.match(cell):
                    output = [net for pin_name, net in self.pins[module][name][1].items()
                              if self.modules[cell].direction.get(pin_name) == "output"]
                    for out in output:
                        if out is not None:
                            queue.append((out, inverted ^ bool(INVERTER.match(cell))))
                elif pin == "SCD" and name in self.scan_flops[module]:
                    found.append(("flop", name, pin, inverted))
                elif cell in self.pins and pin.startswith("scan_in"):
                    found.append(("instance", name, pin, inverted))
        return found

    def chain(self, module, port, cache):
        """Flops, in order, from an input port bit to the scan_out bit it reaches, with the inversion."""
        key = (module, port)
        if key in cache:
            return cache[key]
        flops, inverted, net = [], 0, port
        while True:
            found = self.targets(module, net)
            if len(found) != 1:
                where = f"{module}: after {flops[-1] if flops else port}"
                raise ValueError(f"{where} the chain reaches {len(found)} scan targets {[t[:3] for t in found][:4]}")
            kind, name, pin, flip = found[0]
            inverted ^= flip
            if kind == "port":
                cache[key] = (flops, inverted, name)
                return cache[key]
            if kind == "flop":
                flops.append(name)
                net = self.pins[module][name][1].get("Q")
                if net is None:
                    raise ValueError(f"{module}: {name} has no Q net")
                continue
            cell, connections = self.pins[module][name]
            inner, inner_inverted, out_port = self.chain(cell, pin, cache)
            flops += [f"{name}/{flop}" for flop in inner]
            inverted ^= inner_inverted
            net = connections.get(out_port)
            if net is None:
                raise ValueError(f"{module}: {name}.{out_port} is not connected")

    def feeds_only_data(self, path):
        """Whether a flop's output, through buffers, reaches only flops' D pins besides the scan path."""
        parts = path.split("/")
        module = self.top
        for instance in parts[:-1]:
            module = self.pins[module][instance][0]
        queue, seen, data = [self.pins[module][parts[-1]][1].get("Q")], set(), 0
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if self.modules[module].direction.get(net.split("[")[0]) == "output":
                if not net.startswith("scan_out"):
                    return False
                continue
            for cell, name, pin in self.loads[module].get(net, []):
                if cell == "assign":
                    queue.append(name)
                elif PASS_THROUGH.match(cell):
                    queue += [out for pin_name, out in self.pins[module][name][1].items()
                              if self.modules[cell].direction.get(pin_name) == "output"]
                elif pin == "D" and self.modules[cell].flop:
                    data += 1
                elif pin != "SCD":
                    return False
        return data > 0

    def clock_port(self, module, net):
        """The input port of a module that drives a clock net through buffers, inverters and clock gates."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if self.modules[module].direction.get(net.split("[")[0]) == "input":
                return net
            driver = self.drivers[module].get(net)
            if driver is None:
                return None
            cell, name, _ = driver
            if cell == "assign":
                net = name
                continue
            connections = self.pins[module][name][1]
            inputs = [pin for pin in connections if self.modules[cell].direction.get(pin) == "input"]
            if CLOCK_GATE.match(cell):
                net = connections.get("CLK")
            elif (PASS_THROUGH.match(cell) or INVERTER.match(cell)) and len(inputs) == 1:
                net = connections[inputs[0]]
            else:
                return None
        return None

    def flop_clock(self, path):
        """The top-level port that clocks a flop given by its hierarchical name."""
        parts = path.split("/")
        modules, module = [], self.top
        for instance in parts[:-1]:
            modules.append((module, instance))
            module = self.pins[module][instance][0]
        port = self.clock_port(module, self.pins[module][parts[-1]][1].get("CLK"))
        for parent, instance in reversed(modules):
            if port is None:
                return None
            port = self.clock_port(parent, self.pins[parent][instance][1].get(port))
        return port

    def all_scan_flops(self, module, kind="scan"):
        flops = list(self.scan_flops[module] if kind == "scan" else self.plain_flops[module])
        for name, (cell, _) in self.pins[module].items():
            if cell in self.pins:
                flops += [f"{name}/{flop}" for flop in self.all_scan_flops(cell, kind)]
        return flops


def timed_cells(build):
    """The kit's cell models with 0.1 ns on every flop output, so that bits are not lost behind a
    zero-delay clock tree in an event-driven simulator."""
    text = open(CELLS).read()
    out = []
    delayed = 0
    for block in re.split(r"(?=^module )", text, flags=re.M):
        if "ihp_dff" in block:
            block, count = re.subn(r"\bbuf \(Q,", "buf #0.1 (Q,", block)
            delayed += count
            block = re.sub(r"\bnot \(Q_N,", "not #0.1 (Q_N,", block)
        out.append(block)
    if delayed == 0:
        stop(f"found no flop output to delay in {CELLS}")
    path = os.path.join(build, "sg13g2_stdcell_timed.v")
    with open(path, "w") as handle:
        handle.write("".join(out))
    return path


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the level and its partitions")
    parser.add_argument("--build", required=True, help="folder for the bench")
    parser.add_argument("--extra", type=int, default=256, help="cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)

    # Read the netlists and the models of the cells they use
    modules = {}
    for path in [CELLS] + [os.path.join(SRAM_MODELS, name) for name in sorted(os.listdir(SRAM_MODELS))]:
        parse(path, modules)
    models = set(modules)
    for path in args.netlist:
        print(f"Reading {path}")
        if not os.path.isfile(path):
            stop(f"cannot read {path}")
        parse(path, modules)
    if args.top not in modules:
        stop(f"no module {args.top} in the netlists")
    try:
        netlist = Netlist(modules, args.top, models)
    except ValueError as error:
        stop(str(error))
    top = modules[args.top]

    # Trace every chain from its scan_in bit to a scan_out bit
    width = top.width.get("scan_in")
    count = width[0] if width else 1
    low = width[1] if width else 0
    chains = []
    cache = {}
    for index in range(low, low + count):
        port = f"scan_in[{index}]" if width else "scan_in"
        try:
            flops, inverted, end = netlist.chain(args.top, port, cache)
        except ValueError as error:
            stop(f"chain {index}: {error}")
        if end != port.replace("scan_in", "scan_out"):
            stop(f"{port} reaches {end}")
        chains.append((index, flops, inverted))
        clocks = {netlist.flop_clock(flop) for flop in flops}
        print(f"Chain {index}: {len(flops)} flops{', inverted' if inverted else ''}, "
              f"clocked by {', '.join(sorted(str(clock) for clock in clocks))}")
        if None in clocks or len(clocks) != 1:
            stop(f"chain {index} is clocked by {len(clocks)} ports ({', '.join(sorted(str(c) for c in clocks))}), not one")
        # A flop that feeds only another flop's D is stitched just before it, so that no chain
        # ends on a synchronizer's first stage
        if flops and netlist.feeds_only_data(flops[-1]):
            stop(f"chain {index} ends on {flops[-1]}, whose output feeds only flops' data pins")
    stitched = [flop for _, flops, _ in chains for flop in flops]
    every = netlist.all_scan_flops(args.top)
    if len(set(stitched)) != len(stitched):
        stop("a scan flop lies on two chains")
    missing = set(every) - set(stitched)
    if missing:
        stop(f"{len(missing)} of {len(every)} scan flops are on no chain, first {sorted(missing)[:3]}")
    print(f"All {len(every)} scan flops lie on the {len(chains)} chains")
    plain = netlist.all_scan_flops(args.top, "plain")
    if plain:
        stop(f"{len(plain)} flops have no scan input, first {sorted(plain)[:3]}")
    if not every:
        stop(f"{args.top} has no scan flop")

    # Tie the level into the bench: one shift clock, resets released, scan and test mode on
    known = {"clk_core": "clock", "clk_ctrl": "clock", "rst_core_n": "1'b1", "rst_ctrl_n": "1'b1",
             "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    for port in ("clk_core", "scan_en", "test_mode", "scan_in", "scan_out"):
        if port not in top.direction:
            stop(f"{args.top} has no port {port}")
    connections = ",\n    ".join(f".{port}({known[port]})" for port in top.ports if port in known)
    wrapper = os.path.join(args.build, "scan_shift_dut.v")
    with open(wrapper, "w") as handle:
        handle.write(f"module scan_shift_dut (input clock, input [{count - 1}:0] scan_in, output [{count - 1}:0] scan_out);\n"
                     f"  {args.top} level (\n    {connections});\nendmodule\n")

    # Write a random pattern, most significant chain first as $readmemb reads it
    cycles = max(len(flops) for _, flops, _ in chains) + args.extra
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(count)] for _ in range(cycles)]
    with open(os.path.join(args.build, "pattern.txt"), "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")

    # Compile and run
    sources = [os.path.join(HERE, "scan_shift_tb.v"), wrapper] + args.netlist + [timed_cells(args.build), PRIMITIVES]
    # Add the SRAM models and the behavioural cores they instantiate
    used = {cell for module in netlist.walk(args.top) for cell, _, _ in modules[module].instances if cell in models}
    wanted = [cell for cell in used if modules[cell].path.startswith(SRAM_MODELS)]
    files = []
    while wanted:
        cell = wanted.pop()
        if modules[cell].path not in files:
            files.append(modules[cell].path)
        wanted += [inner for inner, _, _ in modules[cell].instances if inner in modules and modules[inner].path not in files]
    sources += files
    binary = os.path.join(args.build, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", f"-Pscan_shift_tb.CHAINS={count}",
               f"-Pscan_shift_tb.CYCLES={cycles}"] + sources
    print(f"Compiling {len(sources)} files")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        stop(f"iverilog stopped:\n{result.stderr[-3000:]}")
    print(f"Shifting {cycles} cycles")
    samples = os.path.join(args.build, "scan_out.txt")
    result = subprocess.run(["vvp", "-n", binary, f"+pattern={os.path.join(args.build, 'pattern.txt')}",
                             f"+samples={samples}"], capture_output=True, text=True, cwd=args.build)
    print(result.stdout[-2000:], end="")
    if result.returncode or not os.path.isfile(samples):
        stop(f"the simulation stopped:\n{result.stderr[-3000:]}")

    # Each chain's output must be its input, delayed by exactly its length
    rows = [line.strip() for line in open(samples) if line.strip()]
    if len(rows) != cycles or any(len(row) != count for row in rows):
        stop(f"{len(rows)} samples of the {cycles} expected, or of the wrong width")
    failures = 0
    for position, (index, flops, inverted) in enumerate(chains):
        length = len(flops)
        seen = [row[count - 1 - position] for row in rows]
        wrong = [cycle for cycle in range(length, cycles)
                 if seen[cycle] != str(pattern[cycle - length][position] ^ inverted)]
        if wrong:
            failures += 1
            shift = next((lag for lag in range(cycles - 16) if all(
                seen[cycle] == str(pattern[cycle - lag][position] ^ inverted) for cycle in range(lag, cycles))), None)
            print(f"FAIL: chain {index} ({length} flops): {len(wrong)} of {cycles - length} bits wrong, first at cycle "
                  f"{wrong[0]}; the pattern arrives after {shift if shift is not None else 'no'} cycles")
        else:
            print(f"Chain {index}: {cycles - length} bits arrived after exactly {length} cycles")
    if failures:
        stop(f"{failures} of {len(chains)} chains")
    print(f"PASS: scan shift through {len(chains)} chains of {args.top}")


if __name__ == "__main__":
    main()
