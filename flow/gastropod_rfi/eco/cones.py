#!/usr/bin/env python3
"""Fan-in cones of the ECO's changed registers, as a Tcl netlist patch"""

import argparse
import json
import re
import sys

# Registers whose next state the raw visibility mode changes, and the two it adds
CHANGED = [
    # Added: CONTROL.raw and the dump's latched mode
    "u_registers.raw$_DFFE_PN0P_",
    "u_vis_corrector.dump_raw$_DFFE_PN0P_",
    # CONTROL reads both bits
    "u_registers.rsp_rdata[1]$_DFFE_PN0P_",
    # A raw dump leaves its visibilities as they are and counts as passed
    "u_vis_corrector.s1_correct$_DFF_P_",
    "u_vis_corrector.dump_passed$_DFF_PN0_",
    "u_sequencer.dumps_corrected_inc$_DFF_PN0_",
]

PREFIX = "eco_raw"


def is_register(cell_type):
    return re.match(r"sg13g2_s?df", cell_type) is not None


def is_buffer(cell_type):
    return re.match(r"sg13g2_buf_\d+$", cell_type) is not None


def patch_lines(module, changed):
    """Lines of the Tcl netlist patch for the registers named in changed."""
    cells = module["cells"]

    # Driver of every bit, and the port bits
    driver = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "output":
                continue
            for index, bit in enumerate(bits):
                driver[bit] = (name, pin, index, len(bits))
    for name, port in module["ports"].items():
        if port["direction"] != "input":
            continue
        for index, bit in enumerate(port["bits"]):
            driver[bit] = ("PORT", name, index, len(port["bits"]))

    def pin_name(pin, index, width):
        return f"{pin}[{index}]" if width > 1 else pin

    missing = [name for name in changed if name not in cells]
    if missing:
        sys.exit(f"cones: the synthesis has no register {' '.join(missing)}")

    # Walk back from each D pin to registers, macros and ports. Buffers pass their input
    # through, since the layout's own repair buffers the new nets where it must, and a
    # cell equal to one already taken (same type, same inputs) is taken once.
    cone_cells = {}
    net_names = {}
    inputs_of = {}
    hashed = {}
    order = []

    def source(bit):
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                sys.exit(f"cones: undriven bit '{bit}' in a cone")
            return f"{{const {bit}}}"
        if bit not in driver:
            sys.exit(f"cones: bit {bit} has no driver")
        if bit in net_names:
            return f"{{net {net_names[bit]}}}"
        name, pin, index, width = driver[bit]
        if name == "PORT":
            return f"{{port {{{pin_name(pin, index, width)}}}}}"
        cell = cells[name]
        if is_register(cell["type"]) or not cell["type"].startswith("sg13g2_"):
            return f"{{pin {{{name}}} {pin_name(pin, index, width)}}}"
        if is_buffer(cell["type"]):
            return source(cell["connections"]["A"][0])
        if len(cell["connections"]) - sum(1 for direction in cell["port_directions"].values() if direction == "input") != 1:
            sys.exit(f"cones: {name} ({cell['type']}) has more than one output")
        inputs = []
        for input_pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][input_pin] == "input":
                for input_index, input_bit in enumerate(bits):
                    inputs.append((pin_name(input_pin, input_index, len(bits)), source(input_bit)))
        key = (cell["type"], tuple(inputs))
        if key in hashed:
            net_names[bit] = net_names[hashed[key]]
        else:
            hashed[key] = bit
            net_names[bit] = f"{PREFIX}_net_{len(net_names) + 1}"
            cone_cells[name] = f"{PREFIX}_{len(order) + 1}"
            inputs_of[name] = inputs
            order.append(name)
        return f"{{net {net_names[bit]}}}"

    roots = {}
    for register in changed:
        roots[register] = source(cells[register]["connections"]["D"][0])

    # The registers that each cell serves
    serves = {name: [] for name in order}
    owner_of = {}
    for name in order:
        for pin, bits in cells[name]["connections"].items():
            if cells[name]["port_directions"][pin] == "output":
                owner_of[net_names[bits[0]]] = name
    for register in changed:
        stack = [cells[register]["connections"]["D"][0]]
        seen = set()
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen or bit not in driver:
                continue
            seen.add(bit)
            name = driver[bit][0]
            if name == "PORT" or is_register(cells[name]["type"]) or not cells[name]["type"].startswith("sg13g2_"):
                continue
            taken = owner_of.get(net_names.get(bit))
            if taken is not None and register not in serves[taken]:
                serves[taken].append(register)
            for pin, bits in cells[name]["connections"].items():
                if cells[name]["port_directions"][pin] == "input":
                    stack.extend(bits)

    # Patch: new cells in dependency order, then the registers' D pins
    lines = [
        "# ECO netlist patch, written by flow/gastropod_rfi/eco/cones.py from the patched RTL's",
        "# synthesis: every combinational cell of the changed registers' fan-in cones, buffers",
        "# passed through",
        "",
    ]
    for name in order:
        cell = cells[name]
        pins = [f"{pin} {reference}" for pin, reference in inputs_of[name]]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                pins.append(f"{pin} {{net {net_names[bits[0]]}}}")
        role = " ".join(register.split("$")[0] for register in serves[name])
        lines.append(f"eco_cell {cone_cells[name]} {cell['type']} {{{role}}} {{{' '.join(pins)}}}")
    lines.append("")

    # A register that the layout lacks takes its reset from a register on the same reset
    # net, so the siblings are listed, nearest in name first
    resets = {}
    for name, cell in cells.items():
        if is_register(cell["type"]):
            resets.setdefault(cell["connections"]["RESET_B"][0], []).append(name)
    for register in changed:
        cell = cells[register]
        owner = register.split(".")[0]
        siblings = [name for name in resets[cell["connections"]["RESET_B"][0]] if name not in changed]
        siblings.sort(key=lambda name: (name.split(".")[0] != owner, name))
        listed = " ".join(f"{{{name}}}" for name in siblings[:40])
        output = cell["connections"]["Q"][0]
        output_name = next((net for net, entry in sorted(module["netnames"].items())
                            if output in entry["bits"] and not entry.get("hide_name", 0)), register.split("$")[0])
        lines.append(f"eco_register {{{register}}} {cell['type']} {{{output_name}}} {roots[register]} {{{listed}}}")

    return lines, len(order)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the patched RTL's synthesis, written by Yosys as JSON")
    parser.add_argument("patch", help="Tcl netlist patch to write")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        module = json.load(handle)["modules"]["gastropod_rfi"]
    lines, count = patch_lines(module, CHANGED)
    with open(args.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"cones: {count} cells in the cones of {len(CHANGED)} registers, written to {args.patch}")


if __name__ == "__main__":
    main()
