"""Cone extraction of the ECO's netlist patch (flow/gastropod_rfi/eco/cones.py) on a small netlist."""

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow", "gastropod_rfi", "eco"))

from cones import patch_lines  # noqa: E402

INPUT = "input"
OUTPUT = "output"


def cell(kind, connections, directions):
    return {"type": kind, "connections": connections, "port_directions": directions}


def flop(data, output, reset=9):
    return cell("sg13g2_dfrbpq_1", {"CLK": [2], "D": [data], "Q": [output], "RESET_B": [reset]},
                {"CLK": INPUT, "D": INPUT, "Q": OUTPUT, "RESET_B": INPUT})


def netlist():
    # u_a.old feeds an AND with port go; the AND reaches u_a.new through a buffer,
    # and an inverter of u_a.old is taken twice by equal gates
    gate = {"A": INPUT, "B": INPUT, "Y": OUTPUT}
    cells = {
        "u_a.old$_DFF_PN0_": flop(20, 10),
        "u_a.new$_DFF_PN0_": flop(13, 14),
        "u_a.other$_DFF_PN0_": flop(16, 17),
        "and": cell("sg13g2_and2_1", {"A": [10], "B": [3], "X": [11]}, {"A": INPUT, "B": INPUT, "X": OUTPUT}),
        "buffer": cell("sg13g2_buf_1", {"A": [11], "X": [12]}, {"A": INPUT, "X": OUTPUT}),
        "nand": cell("sg13g2_nand2_1", {"A": [12], "B": [15], "Y": [13]}, gate),
        "inverter": cell("sg13g2_inv_1", {"A": [10], "Y": [15]}, {"A": INPUT, "Y": OUTPUT}),
        "copy": cell("sg13g2_inv_1", {"A": [10], "Y": [18]}, {"A": INPUT, "Y": OUTPUT}),
        "nor": cell("sg13g2_nor2_1", {"A": [18], "B": [15], "Y": [16]}, gate),
    }
    ports = {"go": {"direction": "input", "bits": [3]}, "clk": {"direction": "input", "bits": [2]},
             "rst_n": {"direction": "input", "bits": [9]}}
    names = {"q_new": {"bits": [14]}, "q_other": {"bits": [17]}}
    return {"cells": cells, "ports": ports, "netnames": names}


def test_cone_stops_at_registers_and_ports_and_passes_buffers():
    lines, count = patch_lines(netlist(), ["u_a.new$_DFF_PN0_"])
    cells = [line for line in lines if line.startswith("eco_cell")]
    assert count == 3
    assert not any("sg13g2_buf" in line for line in cells)
    assert any("sg13g2_and2_1" in line and "{port {go}}" in line and "{pin {u_a.old$_DFF_PN0_} Q}" in line
               for line in cells)
    registers = [line for line in lines if line.startswith("eco_register")]
    assert len(registers) == 1 and "{q_new}" in registers[0]


def test_equal_gates_are_taken_once():
    lines, count = patch_lines(netlist(), ["u_a.new$_DFF_PN0_", "u_a.other$_DFF_PN0_"])
    inverters = [line for line in lines if line.startswith("eco_cell") and "sg13g2_inv_1" in line]
    assert len(inverters) == 1
    assert count == 4


def test_a_register_missing_from_the_synthesis_stops_it():
    with pytest.raises(SystemExit):
        patch_lines(netlist(), ["u_a.gone$_DFF_PN0_"])
